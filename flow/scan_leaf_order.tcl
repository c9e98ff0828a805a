# Scan order by leaf clock net, after the clock tree.
#
# The stitch after the first placement orders each chain by place (and, where
# a level asks, by clock gate). Two neighbours in a chain may still hang on
# different leaves of the tree, and a scan hop, which has no logic between
# the flops, then misses hold by the skew between the leaves: the top's run
# 24 ended with 15,240 hold buffers, whose chains ended at 2,829 data inputs
# and 1,567 scan inputs. Here each chain keeps its flops, its first scan
# input and its last flop, and the flops between are taken leaf by leaf: the
# leaves in the order in which the chain first met them, the flops of one
# leaf in their order in the chain. A hop between two flops of one leaf has
# almost no skew. Buffers that fed only a moved scan input are removed.

set block [ord::get_db_block]

proc scan_leaf_is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# the scan input reached from a net through buffers and inverters, or the
# scan output port
proc scan_leaf_next {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[lsearch -exact $seen $current] >= 0} {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $iterm]
      }
      if {[scan_leaf_is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

# a net that drives nothing any more loses the buffers that fed only it
proc scan_leaf_sweep {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads || $driver eq "" || ![scan_leaf_is_buffer $driver] || [$driver isDoNotTouch]} {
      break
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

set leaf_hops_before 0
set leaf_hops_after 0
set leaf_swept 0
foreach port [concat {*}[dict values $scan_chains]] {
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }

  # the chain as stitched
  set chain {}
  set in_chain [dict create]
  set next [scan_leaf_next [$scan_in getNet]]
  while {[lindex $next 0] eq "flop"} {
    set flop [[lindex $next 1] getInst]
    if {[dict exists $in_chain [$flop getName]]} {
      error "scan leaf order: chain $port loops at [$flop getName]"
    }
    dict set in_chain [$flop getName] 1
    lappend chain $flop
    set next [scan_leaf_next [[$flop findITerm QN] getNet]]
  }
  if {[lindex $next 0] ne "port"} {
    error "scan leaf order: chain $port does not reach a scan output"
  }
  if {[llength $chain] < 3} {
    continue
  }
  set head_net [[[lindex $chain 0] findITerm SI] getNet]

  # leaves in the order the chain first meets them
  set leaves [dict create]
  foreach flop [lrange $chain 0 end-1] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [concat {*}[dict values $leaves] [list [lindex $chain end]]]

  set previous_leaf ""
  foreach flop $chain {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_hops_before
    }
    set previous_leaf $leaf
  }

  # restitch
  set previous $head_net
  set previous_leaf ""
  set left {}
  foreach flop $order {
    set si [$flop findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      lappend left [$old getName]
    }
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_hops_after
    }
    set previous_leaf $leaf
    set previous [[$flop findITerm QN] getNet]
  }
  foreach name [lsort -unique $left] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr leaf_swept [scan_leaf_sweep $net]
    }
  }
  puts "scan leaf order: chain $port, [llength $order] flops on [dict size $leaves] leaves"
}
puts "scan leaf order: $leaf_hops_before hops between leaves before, $leaf_hops_after after; $leaf_swept buffers left with no load removed"
