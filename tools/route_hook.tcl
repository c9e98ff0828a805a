# layer range for the clock trunks, which the router keeps to
set_net_routing -layers $clock_layers $trunk_nets
# each detailed route stops after 12 iterations with what is left, so that
# a route that does not close still reaches its reports; a count of
# iterations and not of seconds, so that a run repeats on any machine
lappend route_options -droute_end_iter 12
