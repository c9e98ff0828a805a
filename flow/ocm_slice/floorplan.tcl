source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/m6_bands.tcl
read_physical_views
read_verilog $::env(NETLIST)
link_design ocm_slice
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site [[$db findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# cell and macro area
# flops are counted at the size of their scan twin, which replaces them below
set cell_area [scan_cell_area]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
  }
}

# outline
# a 2:1 core at 62% utilization as routed, counting cells, taps and macros
# The cells are sized at what routing leaves, not at what synthesis gives. The
# routed run of the outline sized from the synthesized area grew them from
# 8,422 to 10,980 um2 (timing and electrical repair 1,722, hold buffers 708,
# clock tree 129), so the scan netlist's area is scaled by 1.30. The taps are
# estimated from a first outline, one per tap step and two end caps a row.
set utilization 0.62
set aspect 2.0
set cell_growth 1.30
set final_cell_area [expr {$cell_growth * $cell_area}]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [master_area $tap_master]
set tap_distance 25.0
set core_height [expr {sqrt(($final_cell_area + $macro_area) / $utilization / $aspect)}]
set rows [expr {$core_height / $row_height}]
set taps [expr {$rows * (ceil($aspect * $core_height / (2 * $tap_distance)) + 2)}]
set used_area [expr {$final_cell_area + $macro_area + $taps * $tap_area}]
set core_height [snap_up [expr {sqrt($used_area / $utilization / $aspect)}] $row_height]
set core_width [snap_up [expr {$aspect * $core_height}] [expr {8 * $site_width}]]

# margins
# the north margin holds the pins; the die height is then stretched so that
# the mid-line lies half a track between two M6 tracks, which keeps the
# reserved M6 bands on whole tracks in R0 and MX copies alike
set side_margin [expr {8 * $site_width}]
set south_margin [expr {2 * $row_height}]
set north_margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$south_margin + $core_height + $north_margin}]
set mid_phase [expr {$m6_track_offset + $m6_track_pitch / 2}]
set stretch [expr {fmod(2 * $mid_phase - $die_height, 2 * $m6_track_pitch)}]
if {$stretch < 0} {
  set stretch [expr {$stretch + 2 * $m6_track_pitch}]
}
set die_height [expr {$die_height + $stretch}]
set core_x0 $side_margin
set core_y0 $south_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
puts [format "slice: cells %.1f um2 (%.1f um2 expected as routed), macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $final_cell_area $macro_area $core_width $core_height $die_width $die_height]

# routing tracks
# M1 to M3 follow the cell grid, M2 with its seven tracks in each row
source $::env(FLOW_DIR)/tracks.tcl

# macros
# banks stand west to east in bank order along the south edge; the two
# 256x128 macros face each other across the bank's read channel (the west one
# mirrored), and the 256x32 follows with its pins toward a narrow channel
set halo [expr {4 * $row_height}]
set wide_macros {}
set narrow_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match *256x128 [[$inst getMaster] getName]]} {
    lappend wide_macros $inst
  } else {
    lappend narrow_macros $inst
  }
}
set wide_macros [by_name $wide_macros]
set narrow_macros [by_name $narrow_macros]
set banks [llength $narrow_macros]

set wide_master [[lindex $wide_macros 0] getMaster]
set narrow_master [[lindex $narrow_macros 0] getMaster]
set wide_width [expr {[$wide_master getWidth] / double($dbu)}]
set narrow_width [expr {[$narrow_master getWidth] / double($dbu)}]
set narrow_height [expr {[$narrow_master getHeight] / double($dbu)}]

# the narrow channel holds about five hold buffers on every macro input at a
# quarter of the row space, or the M5 escape of all its signal pins if that
# is wider
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set narrow_inputs 0
set narrow_pins 0
foreach mterm [$narrow_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr narrow_pins
  if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
    incr narrow_inputs
  }
}
set hold_width [expr {5 * $narrow_inputs * [master_area $hold_buffer] / (0.25 * $narrow_height)}]
set escape_width [expr {$narrow_pins * 0.048 / 0.75}]
set narrow_channel [snap_up [expr {2 * $halo + max($hold_width, $escape_width)}] $site_width]
set bank_pitch [snap_down [expr {$core_width / $banks}] $site_width]
set read_channel [expr {$bank_pitch - 2 * $wide_width - $narrow_width - $narrow_channel}]
puts [format "slice: bank pitch %.3f um, read channel %.3f um, narrow channel %.3f um" \
  $bank_pitch $read_channel $narrow_channel]

set macro_y [snap_up $core_y0 0.048]
for {set bank 0} {$bank < $banks} {incr bank} {
  set x [expr {$core_x0 + $bank * $bank_pitch}]
  place_macro -macro_name [[lindex $wide_macros [expr {2 * $bank}]] getName] \
    -location [list $x $macro_y] -orientation MY
  set x [expr {$x + $wide_width + $read_channel}]
  place_macro -macro_name [[lindex $wide_macros [expr {2 * $bank + 1}]] getName] \
    -location [list $x $macro_y] -orientation R0
  set x [expr {$x + $wide_width + $narrow_channel}]
  place_macro -macro_name [[lindex $narrow_macros $bank] getName] \
    -location [list $x $macro_y] -orientation R0
}
foreach inst [concat $wide_macros $narrow_macros] {
  $inst setPlacementStatus FIRM
  puts "slice: [$inst getName] [$inst getOrient] [$inst getLocation]"
}

# rows, taps and keep-outs
# the tap cell also ends every row, so short rows in the narrow channels
# still have a tap within reach
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo

# pins
# all signal pins on the north edge in lane order: lanes 0 and 1 of both
# data buses west, control in the middle, lanes 2 and 3 east
proc lane_bits {lanes} {
  set bits {}
  foreach lane $lanes {
    for {set bit [expr {72 * $lane}]} {$bit < 72 * $lane + 72} {incr bit} {
      lappend bits "req_data\[$bit\]" "rsp_data\[$bit\]"
    }
  }
  return $bits
}
set control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(req|rsp)_data\[} $name]} {
    continue
  }
  lappend control $name
}
set control [lsort -dictionary $control]
set pin_order [concat [lane_bits {0 1}] $control [lane_bits {2 3}]]

set pin_layers {M5 M3}
set pin_pitches {0.048 0.036}
set pin_offsets {0.012 0.009}
set edge_start [expr {$core_x0 + 1.0}]
set edge_end [expr {$core_x1 - 1.0}]
set step [expr {($edge_end - $edge_start) / ([llength $pin_order] - 1)}]
set index 0
foreach pin $pin_order {
  set choice [expr {$index % 2}]
  set pitch [lindex $pin_pitches $choice]
  set offset [lindex $pin_offsets $choice]
  set x [expr {$edge_start + $index * $step}]
  set x [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
  place_pin -pin_name $pin -layer [lindex $pin_layers $choice] \
    -location [list $x $die_height] -force_to_die_boundary
  incr index
}
puts "slice: [llength $pin_order] pins, [format %.3f $step] um apart"

# reserved M6 bands
set bands [block_m6_bands 0 0 $die_width $die_height [expr {$die_height / 2}]]
puts "slice: $bands reserved M6 bands"

source $::env(FLOW_DIR)/scan_swap.tcl

# utilization at the floorplan, before repair and the clock tree
set used_area $macro_area
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set used_area [expr {$used_area + [master_area [$inst getMaster]]}]
  }
}
puts [format "slice: utilization %.1f%%" [expr {100 * $used_area / ($core_width * $core_height)}]]

save_stage floorplan
