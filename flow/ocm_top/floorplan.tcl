source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/m6_bands.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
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

# the south margin holds a buffer for every NoC pin, filling its rows to the
# share that the level sets (half unless set), since nothing can stand on the
# 140 um of M7 up to the spine; it ends on the M6 track grid
set noc_pins 0
foreach bterm [$block getBTerms] {
  if {[string match noc* [$bterm getName]]} {
    incr noc_pins
  }
}
set port_buffer [$db findMaster BUFx6f_ASAP7_75t_L]
set buffer_width [expr {[$port_buffer getWidth] / double($dbu)}]
set margin_fill [expr {[info exists margin_buffer_fill] ? $margin_buffer_fill : 0.5}]
set buffer_rows [expr {int(ceil($noc_pins * $buffer_width / $margin_fill / (2 * $slice_width + $channel)))}]
set south_margin [snap_up [expr {2 * $row_height + $buffer_rows * $row_height + $halo}] [expr {2 * 0.032}]]

# spine height
# the largest of: the upright log macros with their keep-outs, the wires that
# cross the spine's middle on M2, M4 and M6 (about 40 tracks a micron), and
# the rows for the top's own cells. Those are sized for the cells after
# repair, hold buffers and the clock tree (spine_growth over the scan-swapped
# netlist) at a placement density of spine_density. With the top's own logic
# at about twice the planned 36,000 cells and the log macros upright, the die
# comes out near 1.7:1 rather than 2:1.
set crossing_wires 1470
set crossing_tracks_per_um 40.0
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
set spine_cells [expr {$cell_area * $spine_growth / $spine_density / $spine_cell_width}]
set spine [expr {max($log_height + 2 * $halo, $crossing_wires / $crossing_tracks_per_um, $spine_cells)}]
puts [format "top: spine %.2f um for the cells, %.2f um for the log macros, %.2f um for the crossing" \
  $spine_cells [expr {$log_height + 2 * $halo}] [expr {$crossing_wires / $crossing_tracks_per_um}]]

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

# entries of a pin mux
# the registers that feed only the mux are its entries, and the select
# registers, which drive a whole lane, are left to placement
proc entry_registers {mux} {
  set entries {}
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 1} {
      lappend entries [$driver getInst]
    }
  }
  return $entries
}

# port registers
# Every NoC pin has a register of its own, which is put in the spine's south
# rows straight above the pin and fixed, so that the climb over the slice on
# M7 is the whole of the port path. The APB output registers stand at the
# east end by their pins. The fault register is left beside the fault logic,
# which is spread out with the FCU.
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set input [expr {[$bterm getIoType] eq "INPUT"}]
      if {$input != [$iterm isInputSignal]} {
        continue
      }
      if {[$master isSequential]} {
        return $inst
      }
      if {!$input && [string match noc* [$bterm getName]] && ![regexp {^(BUF|INV)} [$master getName]]} {
        return [concat [entry_registers $inst] [list $inst]]
      }
      if {![regexp {^(BUF|INV)} [$master getName]]} {
        return "NULL"
      }
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other isInputSignal] != $input} {
          set next [$other getNet]
        }
      }
    }
    set net $next
  }
  return "NULL"
}

# free stretches of the rows between two heights, less taps and the log
# macros with a keep-out
set core_box [$block getCoreArea]
set site_step [$site getWidth]
set row_step [$site getHeight]
proc free_rows {y0 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set keepout [expr {round($::halo * $dbu)}]
  set obstacles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$inst getPlacementStatus] eq "FIRM" && ![$master isBlock]} {
      lappend obstacles [$inst getBBox] 0
    } elseif {[$master isBlock] && [$master getName] ne "ocm_slice"} {
      lappend obstacles [$inst getBBox] $keepout
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($y0 * $dbu) || [$box yMax] > round($y1 * $dbu)} {
      continue
    }
    set stretches [list [list [$box xMin] [$box xMax]]]
    foreach {obstacle margin} $obstacles {
      if {[$obstacle yMax] + $margin <= [$box yMin] || [$obstacle yMin] - $margin >= [$box yMax]} {
        continue
      }
      set left [expr {[$obstacle xMin] - $margin}]
      set right [expr {[$obstacle xMax] + $margin}]
      set cut {}
      foreach stretch $stretches {
        lassign $stretch x0 x1
        if {$right <= $x0 || $left >= $x1} {
          lappend cut $stretch
          continue
        }
        if {$left > $x0} {
          lappend cut [list $x0 $left]
        }
        if {$right < $x1} {
          lappend cut [list $right $x1]
        }
      }
      set stretches $cut
    }
    lappend rows [list [$box yMin] [$row getOrient] [lsort -integer -index 0 $stretches]]
  }
  return [lsort -integer -index 0 $rows]
}

# cells side by side at the free x nearest the target, in the lowest of the
# rows where they land no more than a micron aside for each row they go up;
# the place taken is cut out of the row, and a spread over 1 cuts out that
# much more, as room for other cells
proc place_near {rows_name cells target {spread 1.0}} {
  upvar $rows_name rows
  set dbu [[ord::get_db_block] getDefUnits]
  set step [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set taken [expr {max($width, int($spread * $width / $step) * $step)}]
  set best ""
  set best_cost 0
  set index 0
  foreach row $rows {
    set rise [expr {$index * $dbu}]
    if {$best ne "" && $rise >= $best_cost} {
      break
    }
    set stretches [lindex $row 2]
    set middle [lsearch -sorted -integer -index 0 -bisect $stretches $target]
    set count [llength $stretches]
    foreach direction {-1 1} {
      set at [expr {$direction < 0 ? max($middle, 0) : $middle + 1}]
      for {} {$at >= 0 && $at < $count} {incr at $direction} {
        lassign [lindex $stretches $at] x0 x1
        set place [expr {min(max($target, $x0), $x1 - $width)}]
        set aside [expr {abs($place - $target)}]
        if {$best ne "" && ($direction < 0 ? $target - $x1 : $x0 - $target) + $rise >= $best_cost} {
          break
        }
        if {$place >= $x0 && ($best eq "" || $aside + $rise < $best_cost)} {
          set best [list $index $at $place]
          set best_cost [expr {$aside + $rise}]
        }
      }
    }
    incr index
  }
  lassign $best index at place
  lassign [lindex $rows $index] y orient stretches
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $place $y
    $inst setPlacementStatus FIRM
    incr place [[$inst getMaster] getWidth]
  }
  lassign [lindex $stretches $at] x0 x1
  set left [expr {$place - $width}]
  set right [expr {min($left + $taken, $x1)}]
  set pieces {}
  if {$left - $x0 >= $step} {
    lappend pieces [list $x0 $left]
  }
  if {$x1 - $right >= $step} {
    lappend pieces [list $right $x1]
  }
  lset rows $index 2 [lreplace $stretches $at $at {*}$pieces]
}

# the register of each pin on one edge, in pin order along the edge
proc edge_registers {edge} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    switch $edge {
      south {
        if {![string match noc* $name]} {
          continue
        }
        set along [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
      east {
        if {![string match apb_* $name] || [$bterm getIoType] ne "OUTPUT"} {
          continue
        }
        set along [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      }
    }
    set register [port_register $bterm]
    if {$register ne "NULL" || ($edge eq "south" && [$bterm getNet] ne "NULL")} {
      lappend registers [list $along $register $bterm]
    }
  }
  return [lsort -integer -index 0 $registers]
}

# climb buffers
# A buffer in the south margin drives each NoC pin or takes it in, and an
# output register drives the climb through a buffer beside it; an input that
# feeds logic as well as a register ends its climb in a buffer. The climbing
# net is left alone by repair: placement estimates price it with the average
# layer, on which 140 um always misses the slew limit, and buffers that repair
# put over a slice would be legalized to both ends of the climb in turn.
set south_registers [edge_registers south]
set pin_cells {}
set spine_cells {}
set index 0
foreach triple $south_registers {
  lassign $triple along register bterm
  set pin_net [$bterm getNet]
  set pin_buffer [odb::dbInst_create $block $port_buffer noc_pin_buffer_$index]
  set climb [odb::dbNet_create $block noc_climb_$index]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$pin_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [[lindex $loads 0] getInst] eq $register} {
      set fanout $climb
      lappend spine_cells [list $along $register]
    } else {
      set spine_buffer [odb::dbInst_create $block $port_buffer noc_spine_buffer_$index]
      set fanout [odb::dbNet_create $block noc_fanout_$index]
      [$spine_buffer findITerm A] connect $climb
      [$spine_buffer findITerm Y] connect $fanout
      $spine_buffer setDoNotTouch 1
      lappend spine_cells [list $along $spine_buffer]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $fanout
    }
    [$pin_buffer findITerm A] connect $pin_net
    [$pin_buffer findITerm Y] connect $climb
  } else {
    # the port keeps its net, which carries its name, and the logic behind
    # it moves to a net of its own
    set spine_buffer [odb::dbInst_create $block $port_buffer noc_spine_buffer_$index]
    set inner [odb::dbNet_create $block noc_inner_$index]
    foreach iterm [$pin_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$spine_buffer findITerm A] connect $inner
    [$spine_buffer findITerm Y] connect $climb
    [$pin_buffer findITerm A] connect $climb
    [$pin_buffer findITerm Y] connect $pin_net
    $spine_buffer setDoNotTouch 1
    lappend spine_cells [list $along {*}$register $spine_buffer]
  }
  $pin_buffer setDoNotTouch 1
  $climb setDoNotTouch 1
  lappend pin_cells [list $along $pin_buffer]
  incr index
}

# cells in pin order over a few rows
# Each group of cells goes into the row where it lands nearest its target,
# never left of the cells already in that row, so that every row keeps the
# pin order and a climb leaves its cell about where it reaches it. Over a
# slice a climb has M7 alone, so climbs that swap places at either end
# would have to cross where the router finds no other layer. The rows are
# filled to about two thirds so that the groups do not drift along.
proc place_in_order {rows_name groups} {
  upvar $rows_name rows
  set step [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set demand 0
  set first ""
  foreach group $groups {
    lassign $group target cells
    foreach inst $cells {
      incr demand [[$inst getMaster] getWidth]
    }
    if {$first eq ""} {
      set first $target
    }
    set last $target
  }
  set span [expr {max($last - $first, 1)}]

  # the west and east rows at one height are one row here, and rows that
  # reach only beside a slice are left out
  set orients [dict create]
  set heights [dict create]
  foreach row $rows {
    lassign $row y orient stretches
    dict set orients $y $orient
    dict lappend heights $y {*}$stretches
  }
  set rows {}
  foreach y [lsort -integer [dict keys $heights]] {
    set stretches [lsort -integer -index 0 [dict get $heights $y]]
    set free 0
    foreach stretch $stretches {
      incr free [expr {[lindex $stretch 1] - [lindex $stretch 0]}]
    }
    if {$free >= $span / 2} {
      lappend rows [list $y [dict get $orients $y] $stretches]
    }
  }
  set count [expr {min([llength $rows], int(ceil(1.5 * $demand / $span)))}]
  set cursors [lrepeat $count 0]
  set drift 0
  foreach group $groups {
    lassign $group target cells
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set best ""
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {max($target, [lindex $cursors $index])}]
      set x [expr {($x + $step - 1) / $step * $step}]
      foreach stretch [lindex $rows $index 2] {
        lassign $stretch x0 x1
        if {$x1 - max($x, $x0) >= $width} {
          set x [expr {max($x, $x0)}]
          break
        }
      }
      if {$best eq "" || $x - $target < [lindex $best 1] - $target} {
        set best [list $index $x]
      }
    }
    lassign $best index x
    set drift [expr {max($drift, $x - $target)}]
    lassign [lindex $rows $index] y orient
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    lset cursors $index $x
  }
  set dbu [[ord::get_db_block] getDefUnits]
  puts [format "top: %d groups over %d rows, at most %.2f um right of their target" \
    [llength $groups] $count [expr {double($drift) / $dbu}]]
}

# port registers and climb buffers above their pins, pin buffers in the
# south margin below; the cell that the climb reaches stands over the pin
set groups {}
foreach cells $spine_cells {
  set width 0
  foreach inst [lrange $cells 1 end] {
    incr width [[$inst getMaster] getWidth]
  }
  set target [expr {[lindex $cells 0] - $width + [[[lindex $cells end] getMaster] getWidth] / 2}]
  lappend groups [list [expr {$target / $site_step * $site_step}] [lrange $cells 1 end]]
}
set rows [free_rows $spine_y0 $spine_y1]
place_in_order rows [lsort -integer -index 0 $groups]
puts "top: [llength $spine_cells] NoC port registers in the spine's south rows"
set groups {}
foreach cells $pin_cells {
  set target [expr {[lindex $cells 0] - [$port_buffer getWidth] / 2}]
  lappend groups [list [expr {$target / $site_step * $site_step}] [lrange $cells 1 end]]
}
set rows [free_rows 0 $south_row]
place_in_order rows [lsort -integer -index 0 $groups]
puts "top: [llength $pin_cells] NoC pin buffers in the south margin"

# crossbar output registers
# Each stands in a column over the NoC pins of its word bit, beside the port
# registers and heads of that bit, so that the grant path from the arbiter
# through the request mux stays short. The wire on to the slice, which may
# cross to the other half of the spine, has the whole next cycle.
set rows [free_rows $spine_y0 $spine_y1]
set crossbar_registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_crossbar\.g_slice\[\d\]\.output_data\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> bit]} {
    dict lappend crossbar_registers $bit $inst
  }
}
foreach bit [lsort -integer [dict keys $crossbar_registers]] {
  set along 0
  foreach port {0 1 2 3} {
    set pin_box [[lindex [[$block findBTerm noc${port}_req_data\[$bit\]] getBPins] 0] getBBox]
    incr along [expr {([$pin_box xMin] + [$pin_box xMax]) / 8}]
  }
  foreach inst [dict get $crossbar_registers $bit] {
    set target [expr {($along - [[$inst getMaster] getWidth] / 2) / $site_step * $site_step}]
    place_near rows [list $inst] $target 2.0
  }
}
puts "top: [llength [concat {*}[dict values $crossbar_registers]]] crossbar output registers over their bits"

# east: each register as far east as it fits, in the rows nearest its pin
set spine_rows [free_rows $spine_y0 $spine_y1]
set east_registers [edge_registers east]
foreach triple $east_registers {
  lassign $triple along inst
  set distances {}
  set index 0
  foreach row $spine_rows {
    lappend distances [list [expr {abs([lindex $row 0] + $row_step / 2 - $along)}] $index]
    incr index
  }
  set nearest [lmap pair [lrange [lsort -integer -index 0 $distances] 0 7] {lindex $pair 1}]
  set near [lmap index $nearest {lindex $spine_rows $index}]
  place_near near [list $inst] [expr {[$core_box xMax] - [[$inst getMaster] getWidth]}]
  foreach index $nearest row $near {
    lset spine_rows $index $row
  }
}
puts "top: [llength $east_registers] APB output registers at the east end"

set used_area [scan_cell_area]
foreach inst [concat $slices $logs] {
  set used_area [expr {$used_area + [master_area [$inst getMaster]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "top: utilization %.1f%% over the core, %.1f%% of the spine's free area" \
  [expr {100 * $used_area / $core_area}] \
  [expr {100 * $cell_area / ($spine_cell_width * $spine)}]]

save_stage floorplan
