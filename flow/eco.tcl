source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
read_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set started [clock seconds]

# routed parasitics
# Each corner reads the extraction by itself, because one read for all
# corners left the fast corner's hold some ps off. The stage extracts its own
# input, so that a SPEF left by an earlier route is never read. The
# extraction refuses a layout with an open or a short, and the stage then
# stops, since repair on the global route's estimate answers misses that the
# layout may not have: with one net left open, the estimate put 145 pins over
# the slew limit where the extraction had put none.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_extraction_spef $spef
}

# violations
# a clock pin counts from clock_slew_aim on, 4 ps under the clock limit, for
# the new wires that an estimate prices
set clock_slew_aim 56.0

# a net of the clock network, as the reports take it
proc is_clock_net {net} {
  set type [$net getSigType]
  if {$type eq "CLOCK"} {
    return 1
  }
  if {$type in {POWER GROUND}} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_property [get_pins [$iterm getName]] is_clock]
    }
  }
  return 0
}

proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[is_clock_net $net]} {
      lappend nets $net
    }
  }
  return $nets
}

proc worst_sink_slew {nets} {
  set worst 0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
      }
    }
  }
  return $worst
}

# the timer's pin and the database's net of a name in a report
proc report_pin {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return [list [sta::get_port_pin $port] [[sta::sta_to_db_port $port] getNet]]
  }
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    return {}
  }
  return [list $pin [[sta::sta_to_db_pin $pin] getNet]]
}

# setup and hold at each corner, pins over their slew and load limits, and
# the data nets that hold them
# Trunk steps below M5
# A trunk of the tree keeps to M5 and above beyond 1.5 um of its pins. Where
# the router steps between two M5 tracks on M4, it found no room for the
# trunk rule's spacing beside a signal wire on the next track (slice, one
# 0.12 um step on clknet_leaf_0_clk beside the M5 wires of two signal nets).
# Such a trunk and the nets with M4 or M5 wire within 0.3 um across and 3 um
# along the step lose their wires and are routed again, the trunk with them.
set trunk_reach 1.5
proc trunk_steps {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {round($::trunk_reach * $dbu)}]
  set level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
  set steps {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      set box [$iterm getBBox]
      list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
    }]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $level} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set near 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {[lindex $box 0] >= $x0 && [lindex $box 1] >= $y0 && [lindex $box 2] <= $x1 && [lindex $box 3] <= $y1} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend steps [list $net $box]
      }
    }
  }
  return $steps
}

# the trunks with steps and the nets beside each step
proc trunk_step_nets {steps} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set across [expr {round(0.3 * $dbu)}]
  set along [expr {round(3.0 * $dbu)}]
  set regions {}
  set names {}
  foreach step $steps {
    lassign $step net box
    lappend names [$net getName]
    lassign $box x0 y0 x1 y1
    lappend regions [list [expr {$x0 - $across}] [expr {$y0 - $along}] [expr {$x1 + $across}] [expr {$y1 + $along}]]
  }
  if {![llength $regions]} {
    return {}
  }
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    set beside 0
    while {!$beside && [$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M4 M5}} {
        continue
      }
      foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          set beside 1
          break
        }
      }
    }
    if {$beside} {
      lappend names [$net getName]
    }
  }
  return [lsort -unique $names]
}

proc census {label} {
  set figures [dict create]
  foreach corner_name [string tolower $::corners] {
    set scene [sta::find_scene $corner_name]
    dict set figures setup_$corner_name [sta::format_time [sta::worst_slack_scene $scene max] 1]
    dict set figures hold_$corner_name [sta::format_time [sta::worst_slack_scene $scene min] 1]
  }

  set report $::reports/eco_[string map {" " _} $label]_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set kind ""
  set data_slews {}
  set loads {}
  set clock_misses 0
  set nets [dict create]
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name limit value]} {
      continue
    }
    lassign [report_pin $name] pin net
    if {$kind eq "slew" && $pin ne "" && $net ne "NULL" && [is_clock_net $net]} {
      incr clock_misses
      continue
    }
    if {$kind eq "slew"} {
      lappend data_slews $value
    } else {
      lappend loads [expr {$value / $limit}]
    }
    if {$pin ne "" && $net ne "NULL"} {
      set known [expr {[dict exists $nets $net] ? [dict get $nets $net] : 0}]
      if {$kind eq "slew" && ($known == 0 || $limit < $known)} {
        dict set nets $net $limit
      } elseif {![dict exists $nets $net]} {
        dict set nets $net 0
      }
    }
  }
  dict set figures data_slew_pins [llength $data_slews]
  dict set figures data_slew_ps [format %.1f [tcl::mathfunc::max 0 {*}$data_slews]]
  dict set figures load_pins [llength $loads]
  dict set figures load_ratio [format %.2f [tcl::mathfunc::max 0 {*}$loads]]
  dict set figures clock_slew_pins $clock_misses
  dict set figures clock_slew_ps [format %.1f [worst_sink_slew [clock_nets]]]
  dict set figures data_nets $nets
  set steps [trunk_steps]
  dict set figures trunk_steps [llength $steps]
  dict set figures trunk_step_list $steps

  puts [format "eco: %s: setup %s, hold %s; data slew %d pins, worst %s ps; load %d pins; clock pins over the limit %d, worst %s ps; trunk steps below M5 %d" \
    $label [join [lmap corner_name [string tolower $::corners] {format "%s %s" $corner_name [dict get $figures setup_$corner_name]}] ", "] \
    [join [lmap corner_name [string tolower $::corners] {format "%s %s" $corner_name [dict get $figures hold_$corner_name]}] ", "] \
    [dict get $figures data_slew_pins] [dict get $figures data_slew_ps] [dict get $figures load_pins] \
    [dict get $figures clock_slew_pins] [dict get $figures clock_slew_ps] [dict get $figures trunk_steps]]
  return $figures
}

# cells and their nets before the edits
proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# a new master, also for a dont_touch cell
proc swap_cell {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
}

# larger cells of the same kind and threshold, smallest first
proc larger_masters {inst} {
  set name [[$inst getMaster] getName]
  set cell [lindex [get_lib_cells */$name] 0]
  if {[get_property $cell is_buffer]} {
    set kind is_buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind is_inverter
  } else {
    return {}
  }
  set area [get_property $cell area]
  set suffix [lindex [split $name _] end]
  set candidates [dict create]
  foreach candidate [get_lib_cells */*_$suffix] {
    set candidate_name [get_name $candidate]
    if {[get_property $candidate $kind] && ![get_property $candidate dont_use]
        && [get_property $candidate area] > $area} {
      dict set candidates $candidate_name [get_property $candidate area]
    }
  }
  set masters {}
  foreach pair [lsort -real -index 1 [lmap {key value} $candidates {list $key $value}]] {
    lappend masters [[ord::get_db] findMaster [lindex $pair 0]]
  }
  return $masters
}

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
  }
  foreach bterm [$net getBTerms] {
    set worst [expr {max($worst, [get_property [sta::get_port_pin [get_ports [$bterm getName]]] slew_max])}]
  }
  return $worst
}

proc free_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  return [list ${prefix}_$index ${prefix}_net_$index]
}

# the sinks in two groups along the wider spread of the net, split where
# the sum of squared distances to the group centres is least
proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ordered [lsort -real -index $axis $sinks]
  set best_cost ""
  for {set cut 1} {$cut < [llength $ordered]} {incr cut} {
    set cost 0.0
    foreach group [list [lrange $ordered 0 $cut-1] [lrange $ordered $cut end]] {
      set values [lmap sink $group {lindex $sink $axis}]
      set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      foreach value $values {
        set cost [expr {$cost + ($value - $mean) ** 2}]
      }
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best_cut $cut
    }
  }
  return [list [lrange $ordered 0 $best_cut-1] [lrange $ordered $best_cut end]]
}

proc centre {sinks} {
  set count [llength $sinks]
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double($count))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double($count))}]
  return [list $x $y]
}

# a new cell of the given master on a new clock net, its inputs on the given
# nets, the sinks moved onto the new net; returns what takes it back
proc add_clock_cell {master inputs sinks rule_net} {
  set block [ord::get_db_block]
  lassign [free_name eco_clock] inst_name net_name
  set inst [odb::dbInst_create $block $master $inst_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach {pin input_net} $inputs {
    [$inst findITerm $pin] connect $input_net
  }
  [$inst findITerm [lindex [signal_pins $master OUTPUT] 0]] connect $net
  set undo {}
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    lappend undo [list $iterm [$iterm getNet]]
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation {*}[centre $sinks]
  $inst setPlacementStatus PLACED
  set rule [$rule_net getNonDefaultRule]
  if {$rule ne "NULL"} {
    assign_ndr -ndr [$rule getName] -net $net_name
  }
  return [list $inst $net $undo]
}

proc remove_clock_cell {added} {
  lassign $added inst net undo
  foreach pair $undo {
    lassign $pair iterm old_net
    $iterm disconnect
    $iterm connect $old_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc signal_pins {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

# A clock net with a sink over clock_slew_aim takes the first of three edits
# that brings every clock pin around it under the aim: a larger driver; a copy
# of the driver on the same inputs for the group of sinks that holds the worst
# pin, placed at their centre; or one of the level's clock buffers on the net
# itself for that group, smallest first. The copy keeps the depth of the tree
# and the buffer adds a stage, so it comes last. A changed net is timed on
# its estimated wires, the driver's clock input net included. An edit that
# falls short is taken back, and the best one is kept if none meets the aim.
proc mend_clock_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list 0 "no driving cell"]
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set cell [lindex [get_lib_cells */[$master getName]] 0]
  if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter]
      || [string match ICG* [$master getName]])} {
    return [list 0 "driven by [$master getName], left as it is"]
  }
  set inputs {}
  set watched [list $net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      if {[is_clock_net [$iterm getNet]]} {
        lappend watched [$iterm getNet]
      }
    }
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend sinks [list $iterm $x $y [get_property [get_pins [$iterm getName]] slew_max]]
    }
  }
  set start [worst_sink_slew $watched]
  set best [list $start none {}]

  foreach larger [larger_masters $inst] {
    swap_cell $inst $larger
    set slew [worst_sink_slew $watched]
    if {$slew <= $::clock_slew_aim} {
      return [list 1 [format "%s sized to %s, %.1f to %.1f ps" [$inst getName] [$larger getName] $start $slew]]
    }
    if {$slew < [lindex $best 0]} {
      set best [list $slew size $larger]
    }
  }
  swap_cell $inst $master

  set candidates {}
  if {[llength $sinks] > 1} {
    set worst_sink [lindex [lsort -real -decreasing -index 3 $sinks] 0]
    foreach group [split_sinks $sinks] {
      if {$worst_sink in $group} {
        set far $group
      }
    }
    lappend candidates [list copy $master $inputs]
    foreach name $::clock_buffers {
      set buffer [[ord::get_db] findMaster $name]
      lappend candidates [list buffer $buffer [list [lindex [signal_pins $buffer INPUT] 0] $net]]
    }
  }
  foreach candidate $candidates {
    lassign $candidate kind cell_master cell_inputs
    set added [add_clock_cell $cell_master $cell_inputs $far $net]
    set slew [worst_sink_slew [concat $watched [list [lindex $added 1]]]]
    if {$slew <= $::clock_slew_aim} {
      return [list 1 [format "%s %s of %s for %d of %d sinks, %.1f to %.1f ps" $kind [$cell_master getName] \
        [$inst getName] [llength $far] [llength $sinks] $start $slew]]
    }
    remove_clock_cell $added
    if {$slew < [lindex $best 0]} {
      set best [list $slew $kind $candidate]
    }
  }

  lassign $best slew kind detail
  if {$kind eq "size"} {
    swap_cell $inst $detail
  } elseif {$kind ne "none"} {
    lassign $detail - cell_master cell_inputs
    add_clock_cell $cell_master $cell_inputs $far $net
  }
  return [list 0 [format "best edit %s on %s, %.1f to %.1f ps, over the aim" $kind [$inst getName] $start $slew]]
}

proc route_violations {report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $name
    }
  }
  return [list [regexp -all -line {^\s*violation type} $text] [lsort -unique $nets]]
}

proc clear_wires {names} {
  set block [ord::get_db_block]
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# nets named in the log lines that hold the given text
proc nets_in_log {log message} {
  set block [ord::get_db_block]
  set file [open $log]
  set names {}
  foreach line [split [read $file] \n] {
    if {[string first $message $line] < 0} {
      continue
    }
    foreach word [regexp -all -inline {[^\s'",()]+} $line] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [string first / $word] > 0} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL"} {
        lappend names [$net getName]
      }
    }
  }
  close $file
  return [lsort -unique $names]
}

# slack under half the level's setup or hold margin at either corner, or a
# pin over its slew or load limit, calls for a round of repair; sign-off's own
# extraction read the slice's port hold up to 2.9 ps under the flow's (slice
# run I at FF) and the top's setup 2.1 ps under it (top run 48 at SS)
proc misses {figures} {
  set setup_floor [expr {$::setup_margin / 2.0}]
  set hold_floor [expr {$::hold_margin / 2.0}]
  foreach corner_name [string tolower $::corners] {
    if {[dict get $figures setup_$corner_name] < $setup_floor || [dict get $figures hold_$corner_name] < $hold_floor} {
      return 1
    }
  }
  return [expr {[dict get $figures data_slew_pins] + [dict get $figures load_pins]
    + [dict get $figures clock_slew_pins] + [dict get $figures trunk_steps] > 0}]
}

read_extraction $out/eco.spef
set before [census before]
set figures $before
lassign [route_violations $reports/route_drc.rpt] violations nets

# Each round mends what the last extraction shows, legalizes, routes and
# extracts again. A rerouted net can come out a few ps worse than its
# estimate, so a later round takes what the one before left over.
set rounds 0
if {[misses $figures]} {
  remove_fillers

  # global routes, as the route stage sets them
  set_global_routing_layer_adjustment $signal_layers 0.25
  lassign [split $signal_layers -] bottom_layer top_layer
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(BLOCKS)} {
      continue
    }
    set box [$inst getBBox]
    set_global_routing_region_adjustment \
      [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
      -layer $top_layer -adjustment 1.0
  }
} else {
  puts "eco: nothing to mend, the routed layout is passed on"
}

while {$rounds < 3 && [misses $figures]} {
  incr rounds
  set state [layout_state]
  global_route -start_incremental -allow_congestion

  # clock nets
  set given_up {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set offending {}
    foreach net [clock_nets] {
      set slew [worst_sink_slew [list $net]]
      if {$slew > $clock_slew_aim && [$net getName] ni $given_up} {
        lappend offending [list $net $slew]
      }
    }
    if {![llength $offending]} {
      break
    }
    foreach pair [lsort -real -decreasing -index 1 $offending] {
      set net [lindex $pair 0]
      lassign [mend_clock_net $net] met outcome
      puts "eco: round $rounds, clock net [$net getName]: $outcome"
      if {!$met} {
        lappend given_up [$net getName]
      }
    }
  }

  # pin buffers and other dont_touch drivers
  # repair leaves a dont_touch cell as it is, so a buffer or inverter of that
  # kind whose net misses its slew limit takes the next larger size here,
  # until the net is 4 ps under the limit
  set resized 0
  dict for {net limit} [dict get $figures data_nets] {
    set driver [$net getFirstOutput]
    if {$limit == 0 || $driver eq "NULL" || ![[$driver getInst] isDoNotTouch]} {
      continue
    }
    set inst [$driver getInst]
    foreach master [larger_masters $inst] {
      swap_cell $inst $master
      if {[net_slew $net] <= $limit - 4.0} {
        break
      }
    }
    if {[[$inst getMaster] getName] ne [lindex [dict get $state [$inst getName]] 0]} {
      incr resized
    }
  }
  puts "eco: round $rounds, $resized dont_touch drivers resized"

  # data nets
  # the scan enable's tree is repaired as well, free of case analysis for
  # this step alone, as in the route stage
  unset_case_analysis [get_ports scan_en]
  repair_design
  if {![info exists scan_enable_free] || !$scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
  }

  # timing, which the clock edits may have moved
  apply_cell_rules 1
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin / 2.0} {
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  }
  apply_hold_cell_rules
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin / 2.0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  apply_cell_rules

  # legalization
  # Cells that kept their master and place are locked, so that only new and
  # resized cells move. A resized cell of the port stage, which the floorplan
  # fixed as FIRM, is freed for this step alone.
  set locked {}
  set freed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set kept 0
    if {[dict exists $state $name]} {
      lassign [dict get $state $name] master location
      set kept [expr {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location}]
    }
    if {$kept && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {!$kept && $status eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend freed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $freed {
    $inst setPlacementStatus FIRM
  }
  check_placement

  # nets whose pins changed or moved
  set touched {}
  set changed 0
  set edited [layout_state]
  dict for {name entry} $state {
    if {![dict exists $edited $name]} {
      incr changed
      lappend touched {*}[lindex $entry 3]
    } elseif {[dict get $edited $name] ne $entry} {
      incr changed
      lappend touched {*}[lindex $entry 3] {*}[lindex [dict get $edited $name] 3]
    }
  }
  dict for {name entry} $edited {
    if {![dict exists $state $name]} {
      incr changed
      lappend touched {*}[lindex $entry 3]
    }
  }
  set stepped [trunk_step_nets [dict get $figures trunk_step_list]]
  set cleared [clear_wires [lsort -unique [concat $touched $stepped]]]
  puts "eco: round $rounds, $changed cells new, removed or changed, [llength $stepped] nets at trunk steps, wires taken off $cleared nets"

  set trunk_nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend trunk_nets [$net getName]
    }
  }
  set route_options {}
  if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
    source $::env(ROUTE_HOOK)
  }
  global_route -end_incremental

  # An ECO's detailed route can stop on a pin without an access point, on
  # nets that the edits did not touch. The wires of the nets that the
  # router's error names are taken off as well, and the route runs again.
  set drc_report $reports/eco_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    set route_log $reports/eco_route.log
    set command [list detailed_route {*}$route_options -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -output_drc $drc_report]
    if {![catch {tee -file $route_log $command} message]} {
      break
    }
    set stuck [nets_in_log $route_log {[ERROR }]
    if {$attempt >= 3 || ![llength $stuck]} {
      error "eco: detailed route stopped ($message)"
    }
    global_route -start_incremental -allow_congestion
    set cleared [clear_wires $stuck]
    global_route -end_incremental
    puts "eco: no pin access on [llength $stuck] nets, wires taken off $cleared, routed again"
  }
  file delete $route_log
  lassign [route_violations $drc_report] violations nets

  # the route stage's rounds on the nets left in a violation
  for {set reroute 1} {$reroute <= 3 && $violations > 0 && $violations <= 1000} {incr reroute} {
    global_route -start_incremental -allow_congestion
    set cleared [clear_wires $nets]
    global_route -end_incremental
    detailed_route {*}$route_options -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $drc_report
    lassign [route_violations $drc_report] violations nets
    puts "eco: $violations router violations after rerouting $cleared nets (reroute $reroute)"
  }
  if {$violations > 0} {
    break
  }

  read_extraction $out/eco.spef
  set figures [census "round $rounds"]
}
puts "eco: $rounds rounds"
puts "eco: $violations router violations"

# signal nets with two or more pins and no wire at all
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $unrouted unrouted nets"

# A failed ECO leaves its layout under another name, so that make does not
# take it for the stage's result.
if {$violations > 0 || $unrouted > 0} {
  write_db $out/eco_failed.odb
  error "eco: $violations router violations and $unrouted unrouted nets left, see $out/eco_failed.odb"
}
save_stage eco

set summary [open $reports/eco_figures.txt w]
puts $summary "rounds $rounds"
foreach {label values} [list before $before after $figures] {
  dict for {key value} $values {
    if {$key ni {data_nets trunk_step_list}} {
      puts $summary "${label}_$key $value"
    }
  }
}
close $summary
puts [format "eco: %d s" [expr {[clock seconds] - $started}]]
set stage eco
source $::env(FLOW_DIR)/reports.tcl
