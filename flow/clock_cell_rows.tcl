# Clock cells off the reserved M6 bands
#
# M6 is the only horizontal clock layer, and a third of it is reserved in
# bands. A trunk between two tree cells that stand in the same band has no
# M6 track along its run, and the router took such runs on M4 (slice run G).
# Every cell on a trunk net that stands in a band, or in the row beside it,
# is moved to the nearest free place in a row clear of the bands and held
# there while the other cells are legalized around it.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend keepouts [list [$box xMin] [expr {[$box yMin] - $row_height}] \
      [$box xMax] [expr {[$box yMax] + $row_height}]]
  }
}

# Strips beside the sides of the level's macros, where a level asks for them.
# The rails of a row that ends at a macro are fed from one side only, and two
# BUFx12f tree cells of the top against a log macro's side read 2.71% of drop
# on VSS in the sign-off of top run 54, where the rest of the die read at
# most 1.87%.
if {[info exists clock_cells_off_macro_sides]} {
  set strip [expr {round($clock_cells_off_macro_sides * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACROS)} {
      continue
    }
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] - $row_height}]
    set y1 [expr {[$box yMax] + $row_height}]
    lappend keepouts [list [expr {[$box xMin] - $strip}] $y0 [$box xMin] $y1]
    lappend keepouts [list [$box xMax] $y0 [expr {[$box xMax] + $strip}] $y1]
  }
}

proc in_band {x0 y0 x1 y1} {
  foreach keepout $::keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      return 1
    }
  }
  return 0
}

# cells on trunk nets
set clock_cells {}
foreach inst [by_name [$block getInsts]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      lappend clock_cells $inst
      break
    }
  }
}

# rows by height, and what no moved cell may cover in them: macros, taps,
# fixed cells, blockages and the clock cells that stay
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken [dict create]
proc take {x0 y0 x1 y1} {
  if {[dict exists $::rows $y0] && $y1 - $y0 == $::row_height} {
    dict lappend ::taken $y0 [list $x0 $x1]
    return
  }
  dict for {y -} $::rows {
    if {$y < $y1 && $y + $::row_height > $y0} {
      dict lappend ::taken $y [list $x0 $x1]
    }
  }
}
proc free {y x0 x1} {
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$inst getPlacementStatus] in {FIRM LOCKED}} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set in_bands {}
foreach inst $clock_cells {
  set box [$inst getBBox]
  if {[in_band [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend in_bands $inst
  } else {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# the bands' x spans over each row
set row_bands [dict create]
dict for {y -} $rows {
  set spans {}
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$y < $ky1 && $y + $row_height > $ky0} {
      lappend spans [list $kx0 $kx1]
    }
  }
  dict set row_bands $y $spans
}

# nearest free site within 4 um, in any row clear of the bands
set reach [expr {4 * $dbu}]
set moved {}
set total_move 0
set longest_move 0
foreach inst $in_bands {
  set box [$inst getBBox]
  set width [$box getDX]
  set height [$box getDY]
  set best {}
  dict for {y extents} $rows {
    set dy [expr {abs($y - [$box yMin])}]
    if {$dy > $reach} {
      continue
    }
    set covered 0
    foreach span [dict get $row_bands $y] {
      if {[lindex $span 0] <= [$box xMin] - $reach && [lindex $span 1] >= [$box xMax] + $reach} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    foreach extent $extents {
      lassign $extent row_x0 row_x1 orient site
      set start [expr {$row_x0 + (([$box xMin] - $row_x0) / $site) * $site}]
      for {set step 0} {$step <= $reach} {incr step $site} {
        set found 0
        foreach x [list [expr {$start - $step}] [expr {$start + $step}]] {
          if {$x < $row_x0 || $x + $width > $row_x1
              || [in_band $x $y [expr {$x + $width}] [expr {$y + $height}]]
              || ![free $y $x [expr {$x + $width}]]} {
            continue
          }
          set cost [expr {$dy + abs($x - [$box xMin])}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y $orient]
          }
          set found 1
          break
        }
        if {$found} {
          break
        }
      }
    }
  }
  if {$best eq ""} {
    continue
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  dict lappend taken $y [list $x [expr {$x + $width}]]
  lappend moved $inst
  set total_move [expr {$total_move + $cost}]
  set longest_move [expr {max($longest_move, $cost)}]
}

# Every trunk cell is held, or legalization and repair push some that stood
# clear into a band. The stage frees them once repair is legalized.
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}
detailed_placement

set left 0
foreach inst $clock_cells {
  set box [$inst getBBox]
  if {[in_band [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr left
  }
}
puts [format "clock tree: %d of %d trunk cells moved off the M6 bands and keep-out strips (%.2f um on average, at most %.2f), %d left in them" \
  [llength $moved] [llength $clock_cells] \
  [expr {[llength $moved] ? $total_move / double($dbu) / [llength $moved] : 0}] \
  [expr {$longest_move / double($dbu)}] $left]
