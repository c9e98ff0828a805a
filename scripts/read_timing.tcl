# one corner a session, as the sign-off timing does; several corners in one
# session mix their clock arrivals
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*] 0]
  }
}

# the SRAM views are typical only and serve every corner
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(CHECK_VIEWS)]} {
  foreach view $::env(CHECK_VIEWS) {
    read_liberty [string map [list CORNER [string tolower $corner]] $view]
  }
}

source [file join [file dirname [info script]] read_level.tcl]

set ::clock_tree_built 1
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/${level}_$mode.sdc"}]
read_sdc $sdc

# parasitics
# a SPEF of the same layout is read when one is named; otherwise the layout
# is extracted afresh, and the timer sees that only through a SPEF file
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
  if {![file exists $spef]} {
    puts "FAIL parasitics    $spef is missing"
    exit 1
  }
} else {
  set spef [file join $::env(CHECK_WORK) ${level}_${corner}_$mode.spef]
  file mkdir [file dirname $spef]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# The SDC once more, now that the wires are read: its port budgets count from
# the register nearest the mean clock arrival, chosen when the SDC is read,
# and chosen on unloaded wires it put the top's port reference 55 ps after the
# extracted mean at SS (the grade report of release 1.0 read -6.9 ps at a port
# path that the sign-off passed). The SPEF once more after it, for the port
# loads that the SDC sets.
read_sdc $sdc
read_spef $spef
puts "INFO timing        corner $corner, mode $mode, $sdc, $spef"
