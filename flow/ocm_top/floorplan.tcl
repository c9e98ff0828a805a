source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/m6_bands.tcl
read_physical_views
read_verilog $::env(NETLIST)
link_design ocm_top
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site [[$db findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set slices {}
set logs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ocm_slice"} {
    lappend slices $inst
  } elseif {[$master isBlock]} {
    lappend logs $inst
  }
}
set slices [by_name $slices]
set logs [by_name $logs]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set log_master [[lindex $logs 0] getMaster]
set log_width [expr {[$log_master getWidth] / double($dbu)}]
set log_height [expr {[$log_master getHeight] / double($dbu)}]

# margins and the centre channel
# the sides and the centre channel take the whole 12 um cap (on the M3 and M5
# track grids) to bring the die nearer 2:1; the north margin is a row pair
set halo [expr {4 * $row_height}]
set side_margin [snap_down 12.0 0.144]
set channel $side_margin
set north_margin [expr {2 * $row_height}]

# the south margin holds a buffer for every NoC pin, half filling its rows,
# since nothing can stand on the 130 um of M7 up to the spine; it ends on the
# M6 track grid
set noc_pins 0
foreach bterm [$block getBTerms] {
  if {[string match noc* [$bterm getName]]} {
    incr noc_pins
  }
}
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set buffer_width [expr {[$port_buffer getWidth] / double($dbu)}]
set buffer_rows [expr {int(ceil(2.0 * $noc_pins * $buffer_width / (2 * $slice_width + $channel)))}]
set south_margin [snap_up [expr {2 * $row_height + $buffer_rows * $row_height + $halo}] [expr {2 * 0.032}]]

# spine height
# the largest of: the upright log macros with their keep-outs, the wires that
# cross the spine's middle on M2, M4 and M6 (about 40 tracks a micron), and
# the top's own cells at the slice's utilization over the spine beside the
# centre column and the log macros
set crossing_wires 1470
set crossing_tracks_per_um 40.0
set utilization 0.62
set cell_area [scan_cell_area]
set core_width [expr {2 * $slice_width + $channel}]
set log_pins 0
foreach mterm [$log_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr log_pins
  }
}
set log_channel [snap_up [expr {2 * $halo + 2 * $log_pins * 0.048 / 0.75}] $site_width]
set spine_cell_width [expr {$core_width - $channel - 2 * $log_width - 2 * $log_channel}]
set spine [expr {max($log_height + 2 * $halo, $crossing_wires / $crossing_tracks_per_um, \
  $cell_area / $utilization / $spine_cell_width)}]

# the north row is moved by whole M6 band periods from the south row, so the
# two rows share one band pattern and the supply straps one set of free tracks
set row_pitch [expr {ceil(($slice_height + $spine) / $band_period - 1e-9) * $band_period}]
set spine [expr {$row_pitch - $slice_height}]
set south_row $south_margin
set north_row [expr {$south_margin + $row_pitch}]
set die_width [expr {2 * $side_margin + $core_width}]
set die_height [expr {$north_row + $slice_height + $north_margin}]
set core_x0 [expr {8 * $site_width}]
set core_y0 [expr {2 * $row_height}]
set core_x1 [expr {$core_x0 + [snap_down [expr {$die_width - 2 * $core_x0}] $site_width]}]
set core_y1 [expr {$core_y0 + [snap_down [expr {$die_height - 2 * $core_y0}] $row_height]}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
puts [format "top: cells %.1f um2, spine %.3f um, die %.3f x %.3f um (%.2f:1)" \
  $cell_area $spine $die_width $die_height [expr {$die_width / $die_height}]]

source $::env(FLOW_DIR)/tracks.tcl

# slices
# the south row at R0 and the north row mirrored, so that every port edge
# faces the spine
set west_x $side_margin
set east_x [expr {$side_margin + $slice_width + $channel}]
set places [list \
  [list $west_x $south_row R0] [list $east_x $south_row R0] \
  [list $west_x $north_row MX] [list $east_x $north_row MX]]
foreach inst $slices place $places {
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "top: [$inst getName] $orient at $x $y"
}

# log macros
# upright at the east end of the spine, facing each other across a channel
# for the log writer, with a strip east of them for the APB bridge
set spine_y0 [expr {$south_row + $slice_height}]
set spine_y1 $north_row
set log_y [snap_up [expr {($spine_y0 + $spine_y1 - $log_height) / 2}] 0.048]
set log_east [expr {$core_x1 - $log_channel}]
set log_x1 [snap_down [expr {$log_east - $log_width}] $site_width]
set log_x0 [snap_down [expr {$log_x1 - $log_channel - $log_width}] $site_width]
place_macro -macro_name [[lindex $logs 0] getName] -location [list $log_x0 $log_y] -orientation MY
place_macro -macro_name [[lindex $logs 1] getName] -location [list $log_x1 $log_y] -orientation R0
foreach inst $logs {
  $inst setPlacementStatus FIRM
  puts "top: [$inst getName] [$inst getOrient] [$inst getLocation]"
}

proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set left [expr {round($x0 * $dbu)}]
  set right [expr {round($x1 * $dbu)}]
  set low [expr {round($y0 * $dbu)}]
  set high [expr {round($y1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $low || [$box yMin] >= $high || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x_start [$box xMin]
    set x_end [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $x_start) / $step}]
    set east_start [expr {$x_start + int(ceil(double($right - $x_start) / $step)) * $step}]
    set east_sites [expr {($x_end - $east_start) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x_start $y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}

# rows only in the spine and along the south and north edges
# the margins and the channel beside the slices stay plain routing channels,
# since no layer that the top routes on runs east-west over a slice; the
# spine's middle column stays free of cells so that the wires between its
# west and east halves find free horizontal tracks there
foreach row [list $south_row $north_row] {
  cut_rows 0 $row $die_width [expr {$row + $slice_height}]
}
set column_x0 [expr {$side_margin + $slice_width}]
set column_x1 [expr {$column_x0 + $channel}]
cut_rows $column_x0 $spine_y0 $column_x1 $spine_y1

# the rows along the south and north edges are for the port buffers alone;
# a soft blockage keeps the logic out during placement, and the legalizer may
# still put buffers there
create_blockage -soft -region [list 0 0 $die_width $south_row]
create_blockage -soft -region [list 0 [expr {$north_row + $slice_height}] $die_width $die_height]

# rows and taps
tapcell -distance 25.0 -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo

# south pins
# the NoC lanes 0 and 1 of all ports under the west slice, lanes 2 and 3 under
# the east one, address and control between them with clk and rst_n in the
# middle; every bit of the four ports side by side
proc noc_lane_bits {lanes} {
  set bits {}
  foreach lane $lanes {
    for {set bit [expr {72 * $lane}]} {$bit < 72 * $lane + 72} {incr bit} {
      for {set port 0} {$port < 4} {incr port} {
        lappend bits "noc${port}_req_data\[$bit\]" "noc${port}_rsp_data\[$bit\]"
      }
    }
  }
  return $bits
}
set noc_control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match noc* $name] && ![regexp {_(req|rsp)_data\[} $name]} {
    lappend noc_control $name
  }
}
set noc_control [lsort -dictionary $noc_control]
set middle [expr {[llength $noc_control] / 2}]
set noc_control [linsert $noc_control $middle clk rst_n]
set south_pins [concat [noc_lane_bits {0 1}] $noc_control [noc_lane_bits {2 3}]]

proc place_edge_pins {pins edge start end layers} {
  set pitches [dict create M4 0.048 M6 0.064 M7 0.064]
  set offsets [dict create M4 0.012 M6 0.016 M7 0.016]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set step [expr {($end - $start) / max([llength $pins] - 1, 1)}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set pitch [dict get $pitches $layer]
    set offset [dict get $offsets $layer]
    set along [expr {$start + $index * $step}]
    set along [expr {round(($along - $offset) / $pitch) * $pitch + $offset}]
    switch $edge {
      south {set location [list $along 0]}
      west {set location [list 0 $along]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $along]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "top: [llength $pins] pins on the $edge edge, [format %.3f $step] um apart"
}
place_edge_pins $south_pins south [expr {$west_x + 1.0}] [expr {$east_x + $slice_width - 1.0}] M7

# east and west pins
# APB, its clock and reset and the fault line on the east edge, the scan
# ports on the west edge, both within the spine
set east_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match apb_* $name] || $name in {pclk presetn fault}} {
    lappend east_pins $name
  } elseif {[string match scan_* $name]} {
    lappend west_pins $name
  }
}
set spine_pins_start [expr {$spine_y0 + 1.0}]
set spine_pins_end [expr {$spine_y1 - 1.0}]
place_edge_pins [lsort -dictionary $east_pins] east $spine_pins_start $spine_pins_end {M4 M6}
place_edge_pins [lsort -dictionary $west_pins] west $spine_pins_start $spine_pins_end {M4 M6}

# reserved M6 bands in the margins and the centre channel beside each row
foreach row [list $south_row $north_row] {
  set mid [expr {$row + $slice_height / 2}]
  set top [expr {$row + $slice_height}]
  set bands 0
  foreach strip [list [list 0 $west_x] [list $column_x0 $column_x1] [list [expr {$east_x + $slice_width}] $die_width]] {
    incr bands [block_m6_bands {*}[lindex $strip 0] $row [lindex $strip 1] $top $mid]
  }
  puts "top: $bands reserved M6 band pieces beside the row at $row"
}

source $::env(FLOW_DIR)/scan_swap.tcl

set used_area [scan_cell_area]
foreach inst [concat $slices $logs] {
  set used_area [expr {$used_area + [master_area [$inst getMaster]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "top: utilization %.1f%% over the core, %.1f%% of the spine's free area" \
  [expr {100 * $used_area / $core_area}] \
  [expr {100 * $cell_area / ($spine_cell_width * $spine)}]]

save_stage floorplan
