source [file join [file dirname [info script]] .. .. scripts read_level.tcl]
source [file join [file dirname [info script]] .. .. scripts clock_nets.tcl]

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc redraw {net layer_name points} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
  foreach point $points {
    $encoder addPoint {*}$point
  }
  $encoder end
}

# one planted fault a run, in a scratch copy of a routed level
set fault $::env(FAULT)
switch $fault {
  trunk_m3 {
    set net [lindex $trunk_nets end]
    set box [[$net getWire] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / 36 * 36 + 18}]
    set y [expr {min([$box yMin], [[$block getDieArea] yMax] - 60 * $dbu)}]
    redraw $net M3 [list [list $x $y] [list $x [expr {$y + 60 * $dbu}]]]
    puts "fault: trunk [$net getName] drawn on M3 and renamed fault_trunk"
    $net rename fault_trunk
  }
  m6_wire {
    set die [$block getDieArea]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    set net [$block findNet [[[$block findBTerm rsp_valid] getNet] getName]]
    redraw $net M6 [list [list [expr {20 * $dbu}] $y] [list [expr {30 * $dbu}] $y]]
    puts "fault: [$net getName] drawn on M6 at the mid-line"
  }
  weak_leaf {
    set busiest ""
    set most 0
    foreach net $leaf_nets {
      if {[sinks $net] > $most} {
        set most [sinks $net]
        set busiest $net
      }
    }
    set driver [[$busiest getFirstOutput] getInst]
    $driver swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
    puts "fault: [$driver getName] driving $most clock pins swapped to HB1xp67"
  }
  late_leaf {
    set net [lindex $leaf_nets 0]
    set driver [[$net getFirstOutput] getInst]
    $driver swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    puts "fault: [$driver getName] swapped to the delay cell HB4xp67"
  }
  default {
    puts "fault: unknown fault $fault"
    exit 1
  }
}
write_db $::env(FAULT_DB)
