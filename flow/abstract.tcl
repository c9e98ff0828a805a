source $::env(FLOW_DIR)/setup.tcl
set level $::env(LEVEL)
set views $::env(VIEWS)
file mkdir $views

# a driving cell on the clock port would be counted into every arc of the
# timing view, so the ports are read without one
rename set_driving_cell set_driving_cell_from_library
proc set_driving_cell {args} {}

set stage $::env(STAGE)
set ::clock_tree_built [expr {$stage in {cts route final}}]
read_db $out/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# the SDC after the parasitics, which its port reference is chosen on
if {$stage in {route final}} {
  read_spef $out/$stage.spef
} else {
  estimate_parasitics -placement
}
read_sdc $::env(SDC)

# The supply pins are the slice's M6 straps, each one rectangle the width of
# the slice. A drop analysis at the top feeds a block's current in at the
# middle of each pin rectangle, so that all of a slice's current entered the
# top's grid on one line down the slice's middle (13.4% of drop in the
# sign-off of top run 19). Inside the slice the current leaves each strap
# through its M5 straps all along it. The abstract therefore describes each
# strap as abutting pieces of about one band period, the same metal, so that
# the current enters the top's grid all over the slice.
proc split_supply_pins {path piece} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set result {}
  set pin ""
  set split 0
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line - name]} {
      set pin $name
    } elseif {[regexp {^\s*END (\S+)\s*$} $line - name] && $name eq $pin} {
      set pin ""
    }
    if {$pin in {VDD VSS}
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line - indent x0 y0 x1 y1]
        && $x1 - $x0 > 2 * $piece} {
      set count [expr {int(round(($x1 - $x0) / $piece))}]
      # piece edges on the 1 nm grid
      set edges [list $x0]
      for {set i 1} {$i < $count} {incr i} {
        lappend edges [format %.3f [expr {$x0 + ($x1 - $x0) * $i / $count}]]
      }
      lappend edges $x1
      for {set i 0} {$i < $count} {incr i} {
        lappend result "${indent}RECT  [lindex $edges $i] $y0 [lindex $edges [expr {$i + 1}]] $y1 ;"
      }
      incr split
      continue
    }
    lappend result $line
  }
  set file [open $path w]
  puts -nonewline $file [join $result \n]
  close $file
  puts "abstract: $split supply pin rectangles split into pieces of about $piece um"
}

# An abstract that blocks every occupied layer closes M6 over the whole die,
# and with it the tracks reserved for the SoC's links. The heights of the
# level's own M6 band blockages are opened again across the full width of the
# die, over the slices too, whose bands lie at the same heights.
proc m6_band_heights {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set m6 [[ord::get_db_tech] findLayer M6]
  set heights {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      lappend heights [list [$box yMin] [$box yMax]]
    }
  }

  # merged, in database units
  set merged {}
  foreach span [lsort -integer -index 0 [lsort -unique $heights]] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# a signal pin on M6 inside a band would draw the SoC's router into it
proc check_band_pins {bands} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set blocked {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $m6} {
          continue
        }
        foreach band $bands {
          if {[$box yMin] < [lindex $band 1] && [$box yMax] > [lindex $band 0]} {
            lappend blocked [$term getName]
          }
        }
      }
    }
  }
  if {[llength $blocked]} {
    error "abstract: [llength $blocked] M6 pins inside reserved bands: [lrange [lsort -unique $blocked] 0 9]"
  }
}

proc open_m6_bands {path} {
  set bands [m6_band_heights]
  if {![llength $bands]} {
    error "abstract: no M6 band blockage in [[ord::get_db_block] getName]"
  }
  check_band_pins $bands
  set dbu [[ord::get_db_block] getDefUnits]

  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set result {}
  set in_obstruction 0
  set layer ""
  set opened 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line - name]} {
      set layer $name
    }
    if {!$in_obstruction || $layer ne "M6"
        || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line - indent x0 y0 x1 y1]} {
      lappend result $line
      continue
    }

    # the rectangle less every band, cut along y
    set low [expr {round($y0 * $dbu)}]
    set high [expr {round($y1 * $dbu)}]
    foreach band $bands {
      lassign $band band_low band_high
      if {$band_high <= $low || $band_low >= $high} {
        continue
      }
      if {$band_low > $low} {
        lappend result [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 [expr {$low / double($dbu)}] $x1 [expr {$band_low / double($dbu)}]]
      }
      set low [expr {max($low, $band_high)}]
      incr opened
    }
    if {$high > $low} {
      lappend result [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 [expr {$low / double($dbu)}] $x1 [expr {$high / double($dbu)}]]
    }
  }
  set file [open $path w]
  puts -nonewline $file [join $result \n]
  close $file
  puts "abstract: [llength $bands] M6 bands opened, $opened band cuts in the M6 blockage"
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  source $::env(FLOW_DIR)/m6_bands.tcl
  if {[info exists ::env(SPLIT_SUPPLY_PINS)] && $::env(SPLIT_SUPPLY_PINS)} {
    split_supply_pins $views/$level.lef $band_period
  }
  if {[info exists ::env(OPEN_M6_BANDS)] && $::env(OPEN_M6_BANDS)} {
    open_m6_bands $views/$level.lef
  }
}
write_timing_model -library_name ${level}_[string tolower $corner] \
  $views/${level}_[string tolower $corner].lib
