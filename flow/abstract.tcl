source $::env(FLOW_DIR)/setup.tcl
set views $::env(BLOCK_VIEWS)
file mkdir $views

# a driving cell on the clock port would be counted into every arc of the
# timing view, so the ports are read without one
rename set_driving_cell set_driving_cell_from_library
proc set_driving_cell {args} {}

set stage $::env(STAGE)
set ::clock_tree_built [expr {$stage in {cts route final}}]
read_db $out/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC)
if {$stage in {route final}} {
  read_spef $out/$stage.spef
} else {
  estimate_parasitics -placement
}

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

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/ocm_slice.lef
  source $::env(FLOW_DIR)/m6_bands.tcl
  split_supply_pins $views/ocm_slice.lef $band_period
}
write_timing_model -library_name ocm_slice_[string tolower $corner] \
  $views/ocm_slice_[string tolower $corner].lib
