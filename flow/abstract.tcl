source $::env(FLOW_DIR)/setup.tcl
set views $::env(BLOCK_VIEWS)
file mkdir $views

# a driving cell on the clock port would be counted into every arc of the
# timing view, so the ports are read without one
rename set_driving_cell set_driving_cell_from_library
proc set_driving_cell {args} {}

set stage $::env(STAGE)
set ::clock_tree_built [expr {$stage in {cts route final}}]
read_db $out/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC)
if {$stage in {route final}} {
  read_spef $out/$stage.spef
} else {
  estimate_parasitics -placement
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/ocm_slice.lef
}
write_timing_model -library_name ocm_slice_[string tolower $corner] \
  $views/ocm_slice_[string tolower $corner].lib
