# a hardened partition's clock pin is a trunk sink, since its tree goes on
# inside the partition and is checked at its own level
set partition_masters [expr {[info exists ::env(CHECK_PARTITIONS)] ? $::env(CHECK_PARTITIONS) : "ocm_slice"}]
set clock_ports [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : "clk pclk"}]

proc pin_role {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {$name in $::partition_masters} {
      return partition
    }
    return sram
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $name]} {
    return [expr {$pin eq "CLK" ? "register" : "data"}]
  }
  if {[regexp {^(BUF|INV|CKINV|HB\d)} $name]} {
    return buffer
  }
  if {[string match ICG* $name]} {
    return [expr {$pin eq "CLK" ? "gate" : "data"}]
  }
  return logic
}

# trace from the clock ports
# a net that reaches only register and SRAM clock pins is a leaf, every other
# clock net is a trunk
set clock_nets [dict create]
set clock_pins [dict create]
set trunk_nets {}
set leaf_nets {}
set sink_pins {}
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend pending [list [$bterm getNet] $port]
  }
}

while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net root
  if {[dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net $root
  set leaf 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      if {[$iterm getIoType] eq "OUTPUT"} {
        dict set clock_pins $iterm output
      }
      continue
    }
    incr sinks
    set role [pin_role $iterm]
    dict set clock_pins $iterm $role
    switch $role {
      register -
      sram {
        lappend sink_pins $iterm
      }
      partition {
        lappend sink_pins $iterm
        set leaf 0
      }
      data {
        set leaf 0
      }
      default {
        set leaf 0
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $root]
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
      set leaf 0
    }
  }
  if {$sinks == 0} {
    continue
  }
  if {$leaf} {
    lappend leaf_nets $net
  } else {
    lappend trunk_nets $net
  }
}
puts [format "INFO clock tree    %d nets from %s: %d trunk, %d leaf, %d sink pins" \
  [dict size $clock_nets] [lsort -unique [dict values $clock_nets]] [llength $trunk_nets] \
  [llength $leaf_nets] [llength $sink_pins]]
