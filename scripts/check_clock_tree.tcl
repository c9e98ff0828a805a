set slice_skew_limit 60.0
set level_skew_limit 120.0
set insertion_limit 650.0

# a level alone from its database, or the top flat with every slice's
# netlist and parasitics
if {[info exists ::env(CHECK_FLAT)] && $::env(CHECK_FLAT) ne ""} {
  set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
  }
  # the physical views let the constraints' wire settings find their layers
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
  }
  foreach netlist $::env(CHECK_NETLISTS) {
    if {![file exists $netlist]} {
      puts "FAIL netlist       $netlist is missing"
      exit 1
    }
    read_verilog $netlist
  }
  set level $::env(CHECK_FLAT)
  link_design -hier $level
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  set partitions {}
  foreach {path spef} $::env(CHECK_SPEFS) {
    if {![file exists $spef]} {
      puts "FAIL parasitics    $spef is missing"
      exit 1
    }
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
      lappend partitions $path
    }
  }
  puts "INFO timing        $level flat, corner $corner, partitions $partitions"
} else {
  set ::env(CHECK_MODE) func
  source [file join [file dirname [info script]] read_timing.tcl]
  set partitions {}
}

# arrivals without on-chip variation, so that skew and insertion are the
# tree's own
unset_timing_derate

set failures 0
proc report {name passed figure} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%s %-13s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}

# rising-edge arrival at every register and SRAM clock pin of a clock
proc sink_arrivals {clock} {
  set arrivals {}
  set pins [all_registers -edge_triggered -clock_pins -clock $clock]
  foreach pin [get_pins -quiet -hierarchical -filter "is_clock == 1 && direction == input" */clk] {
    foreach pin_clock [get_property $pin clocks] {
      if {[get_name $pin_clock] eq [get_name $clock]} {
        lappend pins $pin
      }
    }
  }
  foreach pin [lsort -unique $pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals [list [get_full_name $pin] $arrival]
    }
  }
  return $arrivals
}

proc spread {arrivals} {
  set sorted [lsort -real -index 1 $arrivals]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  return [list [lindex $first 1] [lindex $last 1] [lindex $first 0] [lindex $last 0]]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [sink_arrivals $clock]
  if {[llength $arrivals] == 0} {
    report skew_$name 0 "$corner: no clocked register or SRAM pin"
    continue
  }
  lassign [spread $arrivals] early late early_pin late_pin
  set skew [expr {$late - $early}]
  set limit [expr {[llength $partitions] || $level ne "ocm_slice" ? $level_skew_limit : $slice_skew_limit}]
  report skew_$name [expr {$skew <= $limit}] \
    [format "%s: %.1f ps over %d sinks, %.1f at %s to %.1f at %s (at most %.0f)" \
      $corner $skew [llength $arrivals] $early $early_pin $late $late_pin $limit]
  report insertion_$name [expr {$late <= $insertion_limit}] \
    [format "%s: %.1f ps at %s (at most %.0f)" $corner $late $late_pin $insertion_limit]

  # each slice of a flat top against the slice limit
  foreach path $partitions {
    set inside {}
    foreach item $arrivals {
      if {[string match $path/* [lindex $item 0]]} {
        lappend inside $item
      }
    }
    if {[llength $inside] == 0} {
      continue
    }
    lassign [spread $inside] early late early_pin late_pin
    set skew [expr {$late - $early}]
    report skew_$path [expr {$skew <= $slice_skew_limit}] \
      [format "%s %s: %.1f ps over %d sinks (at most %.0f)" $corner $name $skew [llength $inside] $slice_skew_limit]
  }
}

puts "clock tree: $failures failed on $level at $corner"
if {$failures} {
  exit 1
}
