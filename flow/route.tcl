source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
read_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $out/reports
file mkdir $reports

# clock trunks
# the trunk nets, which carry the trunk rule, keep to the clock layers; the
# layer range of the clock nets alone leaves out those that feed clock gates
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets [$net getName]
  }
}
set route_options {}
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

# global routes
# a quarter of every layer is held back for pin access and vias
set_global_routing_layer_adjustment $signal_layers 0.25

# no signal wire over a hardened block: its abstract blocks its own layers,
# and the top layer gets no capacity over it
lassign [split $signal_layers -] bottom_layer top_layer
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(BLOCKS)} {
    continue
  }
  set box [$inst getBBox]
  set_global_routing_region_adjustment \
    [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
    -layer $top_layer -adjustment 1.0
}
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# the scan enable's tree is repaired on the routes too, with the enable
# lifted from case analysis for this step alone
unset_case_analysis [get_ports scan_en]
repair_design
if {![info exists scan_enable_free] || !$scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}
apply_cell_rules 1
repair_timing -setup -skip_pin_swap
apply_hold_cell_rules
repair_timing -hold -hold_margin $hold_margin
apply_cell_rules
detailed_placement
# a route with overflow left goes on, and the router's violations show it
global_route -congestion_report_file $reports/congestion_repaired.rpt -allow_congestion
save_stage global_route

# wires
proc route_violations {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $name
    }
  }
  return [list [regexp -all -line {^\s*violation type} $text] [lsort -unique $nets]]
}
detailed_route {*}$route_options -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt
lassign [route_violations $reports/route_drc.rpt] violations nets
puts "route: $violations router violations after the first route"

# Over a slice the climbs have M7 alone, and two that the router once put on
# one track stay shorted from end to end, however long it searches. Each
# round takes the wires off every signal net in a violation and routes those
# nets again around the wires that are sound. Where crowding leaves
# thousands, rerouting two thousand nets made it worse (run 23), so the
# rounds are for a few violations only.
set block [ord::get_db_block]
for {set round 1} {$round <= 3 && $violations > 0 && $violations <= 1000} {incr round} {
  global_route -start_incremental
  set cleared 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_options -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt
  lassign [route_violations $reports/route_drc.rpt] violations nets
  puts "route: $violations router violations after rerouting $cleared nets (round $round)"
}
puts "route: $violations router violations"

# signal nets with two or more pins and no wire at all
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "route: $unrouted unrouted nets"

save_stage route
write_def $out/route.def

# routed timing at both corners
# The extraction reaches the timer only through a SPEF file. It refuses a
# layout with shorts left, and the reports then fall back on the global
# route's estimate, which the log says.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "route: no extraction ($message); the reports use the global route's estimate"
  estimate_parasitics -global_routing
} else {
  write_spef $out/route.spef
  read_extraction_spef $out/route.spef
}
set stage route
source $::env(FLOW_DIR)/reports.tcl
