# layer range for the clock trunks, which the router keeps to
set_net_routing -layers $clock_layers $trunk_nets
# each detailed route stops after 8 iterations with what is left, so that
# a route that does not close still reaches its reports; a count of
# iterations and not of seconds, so that a run repeats on any machine
lappend route_options -droute_end_iter 8
# the NoC climbs over the slices are routed first and keep off their
# neighbours, since over a slice they have M7 alone
set climb_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match noc_climb_* [$net getName]]} {
    lappend climb_nets [$net getName]
  }
}
if {[llength $climb_nets]} {
  lappend route_options -first_nets $climb_nets
}
