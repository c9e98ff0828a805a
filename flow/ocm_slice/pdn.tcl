source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/m6_bands.tcl
read_db $out/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M6 straps come in pairs, one pair in the free part of every band period,
# splitting it into three equal gaps
set m6_width 0.288
set free_width [expr {$band_period - $band_width}]
set m6_spacing [expr {($free_width - 2 * $m6_width) / 3}]
set free_centre [expr {[lindex [m6_band_centres $core_y0 $core_y1 [expr {$die_height / 2}]] 0] + $band_period / 2}]
while {$free_centre - $m6_width - $m6_spacing / 2 < $core_y0} {
  set free_centre [expr {$free_centre + $band_period}]
}
set m6_offset [expr {$free_centre - $m6_width - $m6_spacing / 2 - $core_y0}]

# M5 runs at half the band period. At the full period the rows in the macro
# channels, where the hold buffers of the macro inputs gather, reached a via
# stack only every 6 um and read 1.1% of static drop against the 0.6% budget.
set m5_width 0.120
set m5_pitch [expr {$band_period / 2}]
set m5_spacing [expr {$m5_pitch / 2 - $m5_width}]

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $band_period -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# their supply pins are M4 rails across the whole macro, reached from the
# M5 straps above
define_pdn_grid -name macros -macro -default -halo 1.08
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage pdn
