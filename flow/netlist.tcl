read_db $::env(DATABASE)

# taps, fill and decaps have no function, and the equivalence check has no model for them
set physical_cells {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical_cells $master
  }
}
write_verilog -remove_cells $physical_cells $::env(NETLIST)
