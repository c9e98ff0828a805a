set platform $::env(PLATFORM_DIR)
set out $::env(OUT)
file mkdir $out

# libraries
# one corner, the slow one, unless a stage names several; with several, each
# is read for its own corner and the first leads
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
set lib_dir $platform/lib/NLDM
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
foreach corner $corners {
  set scope {}
  if {[llength $corners] > 1} {
    set scope [list -corner [string tolower $corner]]
  }
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$scope [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*] 0]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }
  foreach block $::env(BLOCKS) {
    read_liberty {*}$scope $::env(BLOCK_VIEWS)/${block}_[string tolower $corner].lib
  }
}
set corner [lindex $corners 0]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# cell area with every flop at the size of its scan twin
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc read_physical_views {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $::env(BLOCKS) {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
  }
}

proc read_stage {name} {
  read_db $::env(OUT)/$name.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_sdc $::env(SDC)
  free_scan_enable
  apply_cell_rules
}

# The functional constraints hold scan_en at 0, and a net under case analysis
# is neither buffered, sized nor checked for slew, so a level can free it for
# layout. Sign-off reads the enable's tree in every mode.
proc free_scan_enable {} {
  if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    unset_case_analysis [get_ports scan_en]
  }
}

# Port budgets count from the register whose clock arrival lies nearest the
# mean (at_mean_arrival in the SDC), and that register is chosen when the SDC
# is read. Chosen before the extraction, on unloaded wires, it was clocked
# 5.7 ps after the mean at FF once the wires were extracted (slice run I): the
# flow read hold +5.0 ps at scan_in[8] where sign-off, which chooses on the
# extracted layout, read -3.6 ps. A stage that brings in new parasitics reads
# the SDC again after them.
proc read_sdc_on_parasitics {} {
  read_sdc $::env(SDC)
  free_scan_enable
}

# the extraction in a SPEF, read for each corner on its own, and the SDC after
# it
proc read_extraction_spef {spef} {
  if {[llength $::corners] > 1} {
    foreach corner_name [string tolower $::corners] {
      read_spef -corner $corner_name $spef
    }
  } else {
    read_spef $spef
  }
  read_sdc_on_parasitics
}

proc save_stage {name} {
  write_db $::env(OUT)/$name.odb
}

# hold slack that repair keeps in hand, unless a level's settings raise it
set hold_margin 0

# setup slack that the stage after routing keeps in hand, unless a level's
# settings raise it
set setup_margin 0

# cell choice
# small-drive cells crowd the pin tracks, and RVT stays out of repair so that
# the only RVT cells are the instantiated clock gates; SLVT only where a step
# repairs timing
# hold repair may also take the delay cells that a level names, which
# otherwise fall under the small-drive rule: one delay cell stands for a
# chain of small buffers
proc apply_hold_cell_rules {} {
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use $::hold_delay_cells
  }
}

proc apply_cell_rules {{slvt 0}} {
  unset_dont_use *_ASAP7_75t_*
  set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* *_ASAP7_75t_R}
  set_dont_use {SDF* ICG* DFF* DHL* DLL*}
  if {!$slvt} {
    set_dont_use *_ASAP7_75t_SL
  }
}
