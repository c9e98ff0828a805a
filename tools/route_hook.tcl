# layer range for the clock trunks, which the router keeps to
set_net_routing -layers $clock_layers $trunk_nets
