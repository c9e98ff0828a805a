source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# trunk rule
# twice the width and spacing of each clock layer, unless a level names the
# layers that take the wider spacing alone (both levels name M5)
lassign [split $clock_layers -] low_layer high_layer
set scale "*$::clock_trunk_scale"
if {[info exists clock_rule_layers]} {
  create_ndr -name $::clock_trunk_rule -spacing [list $clock_rule_layers $scale]
} else {
  create_ndr -name $::clock_trunk_rule -width [list $low_layer:$high_layer $scale] \
    -spacing [list $low_layer:$high_layer $scale]
}

# macro clock pins
# The tree builder gives the macros a tree of their own, which clocked them
# about 60 ps ahead of the registers. Their clock pins are taken off the clock
# here and hung on the register tree once it is built.
set block [ord::get_db_block]
set macro_clock_pins {}
if {[info exists macro_clocks_on_register_tree] && $macro_clocks_on_register_tree} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACROS)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]
          && [get_property [get_pins [$iterm getName]] is_clock]} {
        lappend macro_clock_pins $iterm
        $iterm disconnect
      }
    }
  }
}

# wide clock gates split again on the final placement, where a level asks
if {[info exists clock_gate_span]} {
  source $::env(FLOW_DIR)/clock_gate_split.tcl
  if {$::clock_gate_copies} {
    detailed_placement
  }
}

# clock tree
set cts_options {}
if {[info exists clock_buffer_distance]} {
  lappend cts_options -distance_between_buffers $clock_buffer_distance
}
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -apply_ndr none {*}$cts_options

# free-running leaf buffers
# a leaf buffer drives registers, and its chain of buffers back to the clock
# port passes no clock gate
proc free_running {driver} {
  while {1} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    if {[llength [$input_net getBTerms]]} {
      return 1
    }
    set driver [$input_net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
  }
}
if {[llength $macro_clock_pins]} {
  set leaf_buffers {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers && [free_running $driver]} {
      lappend leaf_buffers [$driver getInst]
    }
  }

  # each macro gets a copy of the nearest leaf buffer, fed from the same net and
  # placed at its clock pin, so that it is clocked with the registers beside it
  set index 0
  foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set nearest ""
    set nearest_distance 1e18
    foreach buffer $leaf_buffers {
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest $buffer
        set nearest_distance $distance
      }
    }
    set master [$nearest getMaster]
    set copy [odb::dbInst_create $block $master clock_macro_buffer_$index]
    set net [odb::dbNet_create $block clock_macro_net_$index]
    $net setSigType CLOCK
    foreach buffer_term [$nearest getITerms] {
      if {[$buffer_term isInputSignal]} {
        [$copy findITerm [[$buffer_term getMTerm] getName]] connect [$buffer_term getNet]
      } elseif {[$buffer_term isOutputSignal]} {
        [$copy findITerm [[$buffer_term getMTerm] getName]] connect $net
      }
    }
    $iterm connect $net
    $copy setLocation $pin_x $pin_y
    $copy setPlacementStatus PLACED
    puts [format "clock tree: %s on a copy of %s, %.1f um away" [[$iterm getInst] getName] \
      [$nearest getName] [expr {$nearest_distance / double([$block getDefUnits])}]]
    incr index
  }
  detailed_placement
  global_connect
}

# a port stage's branch clocked after the mean arrival, where a level asks
if {[info exists port_clock_cells]} {
  source $::env(FLOW_DIR)/port_clock.tcl
}

# scan chains taken leaf by leaf, where a level asks for it
if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
  source $::env(FLOW_DIR)/scan_leaf_order.tcl
}

# delay cells between the scan inputs and their first flops, where a level
# asks for them
if {[info exists scan_port_delay_cells]} {
  source $::env(FLOW_DIR)/scan_port_delay.tcl
}

# a clock net that reaches only buffers, inverters and clock gates is a trunk
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr $::clock_trunk_rule -net [$net getName]
    incr trunks
  }
}
puts "clock tree: $trunks trunk nets on $::clock_trunk_rule"

# trunk cells off the reserved M6 bands, where a level asks
if {[info exists clock_cells_off_bands] && $clock_cells_off_bands} {
  source $::env(FLOW_DIR)/clock_cell_rows.tcl
}
save_stage tree

# timing behind the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_on_parasitics
apply_cell_rules 1
repair_timing -setup -skip_pin_swap
apply_hold_cell_rules
repair_timing -hold -hold_margin $hold_margin
apply_cell_rules
detailed_placement

# trunk cells held off the bands are free again
if {[info exists clock_cells]} {
  foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
  }
}
check_placement
save_stage cts

estimate_parasitics -placement
set stage cts
source $::env(FLOW_DIR)/reports.tcl
