source [file join [file dirname [info script]] .. .. scripts read_level.tcl]

# one planted fault a run, in a scratch copy of a placed level
set fault $::env(FAULT)
switch $fault {
  macro_r90 {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        puts "fault: [$inst getName] turned to R90"
        break
      }
    }
  }
  m6_band {
    set obstruction [lindex [$block getObstructions] 0]
    set box [$obstruction getBBox]
    puts "fault: M6 band at [$box yMin] removed"
    odb::dbObstruction_destroy $obstruction
  }
  pin_side {
    set bterm [$block findBTerm rsp_valid]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer 0 0 $width $height
    $bpin setPlacementStatus PLACED
    puts "fault: rsp_valid moved to the south-west corner"
  }
  scan_break {
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        puts "fault: [$inst getName] SI left open"
        break
      }
    }
  }
  default {
    puts "fault: unknown fault $fault"
    exit 1
  }
}

if {[string match *.def $::env(FAULT_DB)]} {
  write_def $::env(FAULT_DB)
} else {
  write_db $::env(FAULT_DB)
}
