source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/m6_bands.tcl
read_db $out/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# the band pattern of the south slice row, which the north row repeats
set south_slice [$block findInst u_slice0]
set slice_box [$south_slice getBBox]
set slice_mid [expr {([$slice_box yMin] + [$slice_box yMax]) / 2.0 / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M5 pairs at the band period (6.144 um), where the slices' M5 pairs repeat at
# half of it (3.072 um); M6 pairs in the free tracks between the bands;
# M7 crosses the slices' M6 supply pins; M8 and M9 carry only power, M9 at a
# bump pitch of 50 um a rail. M7 to M9 have 0.4 ohm a square, so the upper
# straps are wide: M8 at its largest width of 2 um with a strap of each rail
# every 12.5 um, and M9 at 4 um under each bump column, 2.5 times the metal of
# the 1.6 um straps of top run 19. An analysis of run 19's layout with the
# slices' current entering all over their pins gave 2.4% of drop on VDD and
# 3.6% on VSS with its straps, and 1.9% and 3.1% with its M8 and M9 straps
# widened to 4 um; the rest lay at a cluster of clock buffers beside the
# centre channel.
set m6_width 0.288
set m6_spacing [expr {($band_period - $band_width - 2 * $m6_width) / 3}]
set free_centre [expr {$slice_mid + $band_period / 2}]
while {$free_centre - $m6_width - $m6_spacing / 2 - $band_period > $core_y0} {
  set free_centre [expr {$free_centre - $band_period}]
}
while {$free_centre - $m6_width - $m6_spacing / 2 < $core_y0} {
  set free_centre [expr {$free_centre + $band_period}]
}
set m6_offset [expr {$free_centre - $m6_width - $m6_spacing / 2 - $core_y0}]

set m5_width 0.120
set m5_spacing [expr {$band_period / 2 - $m5_width}]
set m7_width 0.544
set m7_pitch [expr {2 * $band_period}]
set bump_pitch 50.0
set m8_width 2.0
set m9_width 4.0

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $band_period -offset [expr {$band_period / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $band_period -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$bump_pitch / 8 - $m8_width}] \
  -pitch [expr {$bump_pitch / 4}] -offset [expr {$bump_pitch / 16}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] \
  -pitch $bump_pitch -offset [expr {$bump_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default vias above M6 stand closer than the kit's cut spacing allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices and log macros
# a slice's supply pins are M6 straps, met by the M7 straps above; a log
# macro's are M4 rails, met by M5
define_pdn_grid -name slices -macro -cells ocm_slice -halo 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name logs -macro -default -halo 1.08
add_pdn_connect -grid logs -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage pdn
