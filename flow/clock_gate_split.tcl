# Clock gate copies by location
#
# A clock gate whose registers spread wider than clock_gate_span um is split:
# its registers are taken in order along x (or y, the wider way) into groups
# of at most that span, and each group after the first gets a copy of the
# gate, with the same clock, enable and test enable, placed at the group's
# centre. The tree behind each copy then spans one group, so its trunks are
# short, and the free-running tree carries the clock to the copies.
#
# Needs a placement; the copies stand unlegalized. It runs after the first
# placement, so that the chains are ordered copy by copy, and again before
# the tree, since timing-driven placement spreads some groups once more.
# Sets ::clock_gate_copies to the number of copies made.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set span_limit [expr {$clock_gate_span * $dbu}]
set ::clock_gate_copies 0
set split_gates 0

proc gate_pin {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock gate split: [$inst getName] has none of $names"
}

# the first free copy number of a gate, which a second split goes on from
proc next_copy_index {inst} {
  set block [$inst getBlock]
  set index 1
  while {[$block findInst "[$inst getName]_copy$index"] ne "NULL"} {
    incr index
  }
  return $index
}

if {![info exists clock_gate_min_loads]} {
  set clock_gate_min_loads 12
}

foreach inst [by_name [$block getInsts]] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gclk [gate_pin $inst GCLK]
  set gated_net [$gclk getNet]
  if {$gated_net eq "NULL"} {
    continue
  }

  # the gate's loads, with their places
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list [[$iterm getInst] getName] [$iterm getMTerm] $x $y $iterm]
  }
  if {[llength $loads] < 2} {
    continue
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 2}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 3}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set extent [expr {max($width, $height)}]
  if {$extent <= $span_limit} {
    continue
  }

  # groups along the wider way, each at most the span long; a group of fewer
  # than clock_gate_min_loads registers joins the neighbour that it widens
  # least, since the tree builder may leave so small a clock without a tree
  set axis [expr {$width >= $height ? 2 : 3}]
  set ordered [lsort -integer -index $axis [lsort -dictionary -index 0 $loads]]
  set groups {}
  set group {}
  foreach load $ordered {
    if {[llength $group] && [lindex $load $axis] - [lindex $group 0 $axis] > $span_limit} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group
  while {[llength $groups] > 1} {
    set smallest -1
    foreach candidate $groups index [lsearch -all $groups *] {
      if {[llength $candidate] < $clock_gate_min_loads
          && ($smallest < 0 || [llength $candidate] < [llength [lindex $groups $smallest]])} {
        set smallest $index
      }
    }
    if {$smallest < 0} {
      break
    }
    set best ""
    foreach neighbour [list [expr {$smallest - 1}] [expr {$smallest + 1}]] {
      if {$neighbour < 0 || $neighbour >= [llength $groups]} {
        continue
      }
      set first [expr {min($smallest, $neighbour)}]
      set joined [concat [lindex $groups $first] [lindex $groups [expr {$first + 1}]]]
      set joined_span [expr {[lindex $joined end $axis] - [lindex $joined 0 $axis]}]
      if {$best eq "" || $joined_span < [lindex $best 1]} {
        set best [list $first $joined_span $joined]
      }
    }
    lassign $best first - joined
    set groups [lreplace $groups $first [expr {$first + 1}] $joined]
  }
  if {[llength $groups] < 2} {
    continue
  }

  set enable_net [[gate_pin $inst ENA] getNet]
  set test_net [[gate_pin $inst SE] getNet]
  set clock_net [[gate_pin $inst CLK] getNet]
  set copy_index [next_copy_index $inst]
  foreach members [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block $master "[$inst getName]_copy$copy_index"]
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$copy_index"]
    incr copy_index
    $copy_net setSigType CLOCK
    [$copy findITerm CLK] connect $clock_net
    [$copy findITerm ENA] connect $enable_net
    [$copy findITerm SE] connect $test_net
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set iterm [lindex $member 4]
      $iterm disconnect
      $iterm connect $copy_net
      set sum_x [expr {$sum_x + [lindex $member 2]}]
      set sum_y [expr {$sum_y + [lindex $member 3]}]
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    incr ::clock_gate_copies
  }

  # the original gate moves to the centre of the first group
  set members [lindex $groups 0]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 2]}]
    set sum_y [expr {$sum_y + [lindex $member 3]}]
  }
  $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  incr split_gates
}
puts "clock gate split: $split_gates gates wider than $clock_gate_span um, $::clock_gate_copies copies"
