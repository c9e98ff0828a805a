# Static drop of one supply net of the top, for trying grids before sign-off.
#
# A design probe, not a sign-off check: it reads a layout DEF with the views
# it was made with, sets each instance's power from a table, feeds the net at
# bump points on its M9 straps (the rule of scripts/bump_sources.py: one bump
# a rail every 50 um along a strap, four points across its pad) and reports
# the worst drop. Layer resistances are the kit's figures for ASAP7.
#
# Environment:
#   DEF      the layout
#   LEFS     technology LEF first, then cell, macro and block LEFs
#   POWERS   a file of "instance watts" lines
#   NET      VDD or VSS
#   VOLTAGE  the supply, 0.7 by default
#   OUT      folder for NET.voltage.csv
#
# run with: openroad -no_splash -exit scripts/ir_probe.tcl

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set supply [expr {[info exists ::env(VOLTAGE)] ? $::env(VOLTAGE) : 0.7}]
set net_name $::env(NET)

# sheet resistance of each metal in ohm a square, of each cut in ohm
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set file [open $::env(POWERS)]
set set_count 0
while {[gets $file line] >= 0} {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line name watts
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  incr set_count
}
close $file
puts "ir probe: power set on $set_count instances"

# the net's own pins become plain wires, and the bump points its only pins
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_probe_source]
}
set pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
set first [expr {$net_name eq "VDD" ? 25.0 : 50.0}]
set half [expr {int(0.8 * $dbu)}]
set points 0
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box getDX] > [$box getDY]} {
      continue
    }
    set key "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {$key in $straps} {
      continue
    }
    lappend straps $key
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    for {set y $first} {$y + 8 <= $y1} {set y [expr {$y + 50.0}]} {
      if {$y - 8 < $y0} {
        continue
      }
      foreach step {-6 -2 2 6} {
        set at [expr {int(($y + $step) * $dbu)}]
        odb::dbBox_create $pin $m9 [expr {$centre - $half}] [expr {$at - $half}] \
          [expr {$centre + $half}] [expr {$at + $half}]
        incr points
      }
    }
  }
}
if {!$points} {
  error "ir probe: no M9 strap of $net_name carries a bump"
}
$pin setPlacementStatus FIRM
puts "ir probe: $points feed points on [llength $straps] M9 straps of $net_name"
analyze_power_grid -net $net_name -voltage_file $::env(OUT)/$net_name.voltage.csv
