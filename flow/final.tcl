source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
read_stage fill

# hand-off layout and netlist
# written before extraction, which drops the router's patches
save_stage final
write_def $out/final.def
set physical_cells {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical_cells $master
  }
}
write_verilog -remove_cells $physical_cells $out/final.v

# extracted timing at both corners
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_extraction_spef $out/final.spef
set stage final
source $::env(FLOW_DIR)/reports.tcl
