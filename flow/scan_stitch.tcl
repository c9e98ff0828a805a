set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine over bins of rows: along x in alternate directions, bins taken
# north to south or the other way
proc serpentine {flops bin_height downward} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set bin [expr {int($y / $bin_height)}]
    if {$downward} {
      set bin [expr {-$bin}]
    }
    set along [expr {($bin % 2) ? -$x : $x}]
    lappend keyed [list $bin $along $flop]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc sort_by_x {flops} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [centre $flop] 0] $flop]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# the clock net that a flop hangs on: a clock gate's output or the root
proc gate_key {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return root
  }
  return [[$driver getInst] getName]
}

# flops behind one clock gate stay together, in their order along the strip,
# so that a scan hop seldom runs between registers that the tree clocks apart
proc by_gate {order} {
  if {![info exists ::scan_order_by_gate] || !$::scan_order_by_gate} {
    return $order
  }
  set groups [dict create]
  foreach flop $order {
    dict lappend groups [gate_key $flop] $flop
  }
  return [concat {*}[dict values $groups]]
}

# flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  set clock [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : [lindex [dict keys $scan_chains] 0]}]
  dict lappend domains $clock $inst
}

# chains
# each clock's flops are cut into strips by x, one strip a chain; a chain runs
# down the west half of its strip and back up the east half, so that both of
# its ends lie near the ports on the north edge
set bin_height [expr {int(4.32 * $dbu)}]
dict for {clock ports} $scan_chains {
  if {![dict exists $domains $clock]} {
    puts "scan stitch: no flops on $clock"
    continue
  }
  set flops [sort_by_x [dict get $domains $clock]]
  set count [llength $flops]
  set chains [llength $ports]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [by_gate [serpentine [lrange $strip 0 [expr {$half - 1}]] $bin_height 1]] \
      [by_gate [serpentine [lrange $strip $half end] $bin_height 0]]]

    # a chain must not end on a synchronizer, whose first stage would then
    # drive the scan output straight from the crossing
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match -nocase $sync_pattern [[lindex $order $end] getName]]} {
      incr end -1
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    set port [lindex $ports $chain]
    set previous [port_net "scan_in\[$port\]"]
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $flop]
    }

    # the scan output was tied low; it now follows the chain's last flop
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } else {
          lappend drivers [$iterm getInst]
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tied
      }
    }
    puts "scan stitch: chain $port on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    if {[llength $order] > $max_chain_flops} {
      puts "scan stitch: chain $port is longer than $max_chain_flops flops"
    }
  }
}
