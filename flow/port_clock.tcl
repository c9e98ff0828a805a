# Clock arrival of a port stage's branch
#
# The tree builder balances every register to about the same arrival. A level
# may ask for the registers of one of its port stages to be clocked a set time
# after the mean arrival, which the port budgets count from: the registers
# whose names match $port_clock_cells are clocked $port_clock_offset ps after
# the mean arrival of all registers of $port_clock_name, without derate, at
# the slowest corner loaded. Each leaf net of the tree whose registers all
# belong to that branch gets buffers of $port_clock_delay_cell in front of its
# driver, one a round, until its mean arrival is within half a buffer's delay
# of the aim. Leaf nets that also clock other registers keep their arrival and
# are counted.

set block [ord::get_db_block]
set clock [get_clocks $port_clock_name]

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_on_parasitics
unset_timing_derate

proc clock_arrival {iterm} {
  set pin [get_pins -quiet [$iterm getName]]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

proc register_clock_iterms {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [$master getName]]
        && [get_property [get_pins [$iterm getName]] is_clock]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc in_branch {iterm} {
  set name [[$iterm getInst] getName]
  foreach pattern $::port_clock_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the aim: the mean arrival of every register of the clock, before any change
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
if {$count == 0} {
  puts "port clock: no register of $port_clock_name has an arrival"
  exit 1
}
set mean [expr {$total / $count}]
set aim [expr {$mean + $port_clock_offset}]

# the branch's leaf nets
set leaf_nets {}
set shared_nets 0
set branch_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks [register_clock_iterms $net]
  if {![llength $sinks]} {
    continue
  }
  set inside 0
  foreach iterm $sinks {
    incr inside [in_branch $iterm]
  }
  if {$inside == 0} {
    continue
  }
  if {$inside < [llength $sinks]} {
    incr shared_nets
    continue
  }
  lappend leaf_nets $net
  incr branch_registers $inside
}
puts [format "port clock: mean arrival %.1f ps over %d registers, aim %.1f ps; %d leaf nets with %d registers in the branch, %d leaf nets shared" \
  $mean $count $aim [llength $leaf_nets] $branch_registers $shared_nets]
if {![llength $leaf_nets]} {
  puts "port clock: no leaf net in the branch $port_clock_cells"
  exit 1
}

proc net_mean_arrival {net} {
  set total 0.0
  set count 0
  foreach iterm [register_clock_iterms $net] {
    set arrival [clock_arrival $iterm]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# one buffer in front of the driver of a leaf net
set master [[ord::get_db] findMaster $port_clock_delay_cell]
set inserted 0
proc delay_driver {net} {
  set driver [[$net getFirstOutput] getInst]
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set input $iterm
    }
  }
  if {$input eq ""} {
    return 0
  }
  set feed [$input getNet]
  set buffer [odb::dbInst_create $::block $::master port_clock_delay_$::inserted]
  set delayed [odb::dbNet_create $::block port_clock_delay_net_$::inserted]
  $delayed setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $delayed
    }
  }
  $input disconnect
  $input connect $delayed
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::inserted
  return 1
}

# until a round has measured it, a buffer is taken to give half the offset
set step [expr {$port_clock_offset / 2.0}]
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach net $leaf_nets {
    set arrival [net_mean_arrival $net]
    if {$arrival eq ""} {
      continue
    }
    set need [expr {$aim - $arrival}]
    if {$need > $step / 2.0} {
      lappend short [list $net $need]
    }
  }
  if {![llength $short]} {
    break
  }
  set before $inserted
  foreach item $short {
    delay_driver [lindex $item 0]
  }
  estimate_parasitics -placement
  # the delay of one buffer, from the nets that took one this round
  set gained {}
  foreach item $short {
    set arrival [net_mean_arrival [lindex $item 0]]
    lappend gained [expr {$arrival - ($aim - [lindex $item 1])}]
  }
  set gained [lsort -real $gained]
  set step [lindex $gained [expr {[llength $gained] / 2}]]
  puts [format "port clock: round %d, %d buffers, %.1f ps each (median)" $round [expr {$inserted - $before}] $step]
}

# the branch as built, with the buffers legalized beside their drivers
detailed_placement
estimate_parasitics -placement
set arrivals {}
foreach net $leaf_nets {
  foreach iterm [register_clock_iterms $net] {
    set arrival [clock_arrival $iterm]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
}
set arrivals [lsort -real $arrivals]
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + $arrival}]
}
puts [format "port clock: %d buffers; branch arrival mean %.1f ps, %.1f to %.1f ps, against the aim of %.1f ps" \
  $inserted [expr {$total / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end] $aim]
read_sdc_on_parasitics
