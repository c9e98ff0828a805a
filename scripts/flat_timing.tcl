# Setup and hold across the hierarchy: the top's final netlist with every
# slice's own final netlist in place of its timing view, each with its own
# parasitics, at one corner and in one mode a session. A level without
# partitions is read the same way from its own netlist and parasitics.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set level $::env(CHECK_FLAT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*] 0]
  }
}

# the SRAM views are typical only and serve every corner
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
# a hierarchical link keeps each slice an instance, whose parasitics are
# then read under its path
link_design -hier $level
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc

proc read_partition_spefs {} {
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
  return $partitions
}
set partitions [read_partition_spefs]

# the SDC once more on the read wires, so that the port reference is the
# register nearest the extracted mean clock arrival, and the SPEFs once more
# for the port loads that it sets (scripts/read_timing.tcl)
read_sdc constraints/${level}_$mode.sdc
read_partition_spefs
puts "INFO timing        $level flat, corner $corner, mode $mode, partitions $partitions"

# every slice instance must be linked to its netlist, not left a black box
foreach path $partitions {
  if {[llength [get_cells -quiet $path/*]] == 0} {
    puts "FAIL partition     $path has no cells in the flat design"
    exit 1
  }
}

set report_dir [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "."}]
file mkdir $report_dir
set stem $report_dir/${level}_flat_${corner}_$mode
report_checks -path_delay max -group_path_count 10 -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > ${stem}_hold.rpt

set failures 0
foreach {check side} {setup max hold min} {
  # the timer's own units are seconds
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set ends 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -slack_max 0] {
    incr ends
  }
  set name flat_${check}_[string tolower $corner]_$mode
  if {![string is double -strict $worst]} {
    puts [format "FAIL %-18s no %s slack was computed" $name $check]
    incr failures
  } elseif {$worst < 0} {
    puts [format "FAIL %-18s worst %.1f ps, total %.1f ps, %d ends miss (%s)" \
      $name $worst $total $ends ${stem}_$check.rpt]
    incr failures
  } else {
    puts [format "PASS %-18s worst %.1f ps (%s)" $name $worst ${stem}_$check.rpt]
  }
}
exit [expr {$failures ? 1 : 0}]
