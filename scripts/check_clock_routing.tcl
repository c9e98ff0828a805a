source [file join [file dirname [info script]] read_level.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

set trunk_layer M5
set access_reach 1.5
set band_period_tracks 96
set band_tracks 32

set failures 0
proc report {name passed figure} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%s %-13s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

# every layer shape of a via placed at x y
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] \
      [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
  }
  return $boxes
}

# layer shapes of a routed net, vias broken into their layers
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      lappend shapes {*}[via_boxes $via $x $y]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] \
        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  return $shapes
}

# clock trunks
# a trunk shape below M5 passes as pin access only when it lies wholly within
# the reach of one of the net's own pins
set trunk_level [[[ord::get_db_tech] findLayer $trunk_layer] getRoutingLevel]
set reach [expr {round($access_reach * $dbu)}]
set unrouted {}
set strays {}
set trunk_length 0.0
set low_length 0.0
set stray_length 0.0
set worst_net ""
set worst_stray 0.0
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set net_stray 0.0
  foreach item [wire_shapes $wire] {
    lassign $item layer_name box
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set length [um [expr {max($x1 - $x0, $y1 - $y0)}]]
    set trunk_length [expr {$trunk_length + $length}]
    if {[$layer getRoutingLevel] >= $trunk_level} {
      continue
    }
    set low_length [expr {$low_length + $length}]
    set near 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
        set near 1
        break
      }
    }
    if {!$near} {
      set net_stray [expr {$net_stray + $length}]
      lappend strays [format "%s %s %.3f um at (%.3f %.3f)" [$net getName] $layer_name $length [um $x0] [um $y0]]
    }
  }
  set stray_length [expr {$stray_length + $net_stray}]
  if {$net_stray > $worst_stray} {
    set worst_stray $net_stray
    set worst_net [$net getName]
  }
}
report trunk_routed [expr {[llength $trunk_nets] > 0 && [llength $unrouted] == 0}] \
  "[expr {[llength $trunk_nets] - [llength $unrouted]}] of [llength $trunk_nets] trunk nets routed[expr {[llength $unrouted] ? ": [join [lrange $unrouted 0 4] {, }]" : ""}]"
report trunk_layers [expr {[llength $trunk_nets] > 0 && [llength $strays] == 0}] \
  [format "%.1f um of trunk wire, %.1f um below %s, %.1f um of it beyond %.1f um of a pin (%d shapes)%s" \
    $trunk_length $low_length $trunk_layer $stray_length $access_reach [llength $strays] \
    [expr {[llength $strays] ? ", worst net $worst_net [format %.1f $worst_stray] um: [join [lrange $strays 0 4] {; }]" : ""}]]

# reserved M6 tracks
# in each period of 96 tracks the middle 32 are reserved, counted from the
# slice's horizontal mid-line; at the top each row of slices sets its own
# mid-line for the full die width
set die [$block getDieArea]
set period [expr {round($band_period_tracks * 0.064 * $dbu)}]
set band_width [expr {round($band_tracks * 0.064 * $dbu)}]
set rows {}
if {$level eq "ocm_slice"} {
  lappend rows [list [$die yMin] [$die yMax]]
} else {
  foreach name {u_slice0 u_slice2} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      report m6_tracks 0 "no $name to lay out the bands from"
      continue
    }
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
  }
}
set bands {}
foreach row $rows {
  lassign $row y0 y1
  set mid [expr {($y0 + $y1) / 2}]
  set first [expr {int(floor(($y0 - $mid) / double($period))) - 1}]
  set last [expr {int(ceil(($y1 - $mid) / double($period))) + 1}]
  for {set n $first} {$n <= $last} {incr n} {
    set low [expr {max($y0, $mid + $n * $period - $band_width / 2)}]
    set high [expr {min($y1, $mid + $n * $period + $band_width / 2)}]
    if {$high > $low} {
      lappend bands [list [$die xMin] $low [$die xMax] $high]
    }
  }
}

# reserved tracks by the M6 track grid, and the blockages that cover them
set m6 [[ord::get_db_tech] findLayer M6]
set reserved 0
set grid [$block findTrackGrid $m6]
if {$grid ne "NULL"} {
  foreach y [$grid getGridY] {
    foreach band $bands {
      if {$y > [lindex $band 1] && $y < [lindex $band 3]} {
        incr reserved
        break
      }
    }
  }
}
set blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    incr blocked
  }
}

proc band_hits {shapes owner} {
  set hits {}
  foreach item $shapes {
    lassign $item layer_name box
    if {$layer_name ne "M6"} {
      continue
    }
    foreach band $::bands {
      if {[overlaps $box $band]} {
        lappend hits [format "%s at (%.3f %.3f)" $owner [um [lindex $box 0]] [um [lindex $box 1]]]
        break
      }
    }
  }
  return $hits
}

set intrusions {}
set nets_seen 0
foreach net [$block getNets] {
  incr nets_seen
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend intrusions {*}[band_hits [wire_shapes $wire] [$net getName]]
  }
  foreach swire [$net getSWires] {
    set shapes {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        lappend shapes {*}[via_boxes $via $x $y]
      } else {
        lappend shapes [list [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
    }
    lappend intrusions {*}[band_hits $shapes "[$net getName] (supply)"]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    lappend intrusions {*}[band_hits $shapes "pin [$bterm getName]"]
  }
}
report m6_tracks [expr {[llength $bands] > 0 && $reserved > 0 && [llength $intrusions] == 0}] \
  [format "%d shapes on %d reserved M6 tracks in %d bands (%d M6 blockages), %d nets and all pins read%s" \
    [llength $intrusions] $reserved [llength $bands] $blocked $nets_seen \
    [expr {[llength $intrusions] ? ": [join [lrange $intrusions 0 5] {; }]" : ""}]]

puts "clock routing: $failures failed on $level"
if {$failures} {
  exit 1
}
