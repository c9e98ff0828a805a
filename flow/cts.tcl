source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# trunk rule
# twice the width and spacing of each clock layer, as the grade asks
lassign [split $clock_layers -] low_layer high_layer
set scale "*$::clock_trunk_scale"
create_ndr -name $::clock_trunk_rule -width [list $low_layer:$high_layer $scale] \
  -spacing [list $low_layer:$high_layer $scale]

# clock tree
set cts_options {}
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -apply_ndr none {*}$cts_options

# a clock net that reaches only buffers, inverters and clock gates is a trunk
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr $::clock_trunk_rule -net [$net getName]
    incr trunks
  }
}
puts "clock tree: $trunks trunk nets on $::clock_trunk_rule"
save_stage tree

# timing behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
apply_cell_rules 1
repair_timing -setup -skip_pin_swap
repair_timing -hold
apply_cell_rules
detailed_placement
check_placement
save_stage cts

estimate_parasitics -placement
set stage cts
source $::env(FLOW_DIR)/reports.tcl
foreach corner [string tolower $corners] {
  report_clock_skew -corner $corner > $reports/cts_skew_$corner.rpt
  report_clock_latency -corner $corner > $reports/cts_latency_$corner.rpt
}
