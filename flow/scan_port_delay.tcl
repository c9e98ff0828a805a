# Delay cells on the scan inputs
#
# A chain's scan input port reaches its first flop's SI pin with almost no
# wire, and sign-off times the port against the mean clock arrival of the
# whole design, the slices' registers included, where the layout of a top
# alone sees only its own registers. A first flop behind a clock gate is
# clocked later than that mean, and the flow, which holds scan_en at 0, does
# not repair the path: the hold in shift mode missed by 73.7 ps at SS and
# 61.9 ps at FF (flat timing of run 31). Each scan input whose loads are the
# level's own cells gets the chain of delay cells that the level names in
# scan_port_delay_cells, between the port and its loads and placed at the
# first load. That takes in the slices' scan inputs too, which reach the
# slices through port buffers, and leaves out one that drives a block's pin
# directly. Shifting at 100 MHz leaves the setup of these paths nine and a
# half nanoseconds to spare.

set block [ord::get_db_block]
set delayed 0
foreach bterm [by_name [$block getBTerms]] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads] || [llength [lsearch -all -inline -not -exact \
      [lmap iterm $loads {[[$iterm getInst] getMaster] isBlock}] 0]]} {
    continue
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set previous $net
  set index 0
  foreach master_name $scan_port_delay_cells {
    set master [[ord::get_db] findMaster $master_name]
    set cell [odb::dbInst_create $block $master scan_port_delay_${name}_$index]
    set next [odb::dbNet_create $block scan_port_net_${name}_$index]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $previous
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $next
      }
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    set previous $next
    incr index
  }
  foreach load $loads {
    $load disconnect
    $load connect $previous
  }
  incr delayed
}
global_connect
puts "scan port delay: $delayed scan inputs, [llength $scan_port_delay_cells] delay cells each"
