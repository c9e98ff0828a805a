# floorplan
# the NoC pins take three quarters of the slots under the column, which
# leaves a micron clear at each side; at nine tenths (a column of 97 um) the
# port stage's rows asked for up to 1.9 times their vertical tracks in global
# routing (top run 37)
set pin_slot_fill 0.75
set pin_edge_clearance 1.0

# about 1,700 wires leave the junction each way (the request and response
# words of the two slices on that side, events and control), at about 40
# usable tracks a micron on M2, M4 and M6; the arm is sized for 1,900, since
# at 1,700 (44 um) its ends by the column overflowed (top run 37)
set junction_wires 1900
set arm_tracks_per_um 40.0

# the log macros stand a few rows above the arm, central to the checkers
set log_gap 6.0

# each NoC output pin has a buffer of its own beside its register; with the
# pin's 10 fF a BUFx2 reached 135.7 ps of slew (top run 43)
set output_pin_buffer BUFx6f_ASAP7_75t_L

# The port registers fill three tenths of the rows of the column's south
# end, because each NoC input register needs about three delay cells for
# hold at FF beside it.
set port_stage_depth 60.0
set port_stage_fill 0.3

# placement
# the placer spreads cells where its own routing estimate crowds; without it
# the column's south end overflowed twice as much (top runs 38 and 39).
# Cells are spread to 60% at most, where 68% left the arm's ends beside the
# column without room for the hold cells that the grade's late clock derate
# asks for: hold repair after the tree put in 6,508 cells against 3,919 in
# release 1.0, global routing then found 23,812 tracks over its adjusted
# capacity there, and the route left 39 violations and -111.1 ps (top run
# 52). At 60%: 4,397 hold cells, 17,268 tracks, 0 violations and +13.5 ps
# after routing (top run 54).
set place_density 0.60
set place_routability 1
set port_buffer BUFx2_ASAP7_75t_L
set signal_layers M2-M7
set scan_chains [dict create \
  clk {40 41 42 43 44 45 46 47 48 49 50 51 52 53 54 55 56} \
  pclk {57}]
set max_chain_flops 1500

# scan hops between registers behind different clock gates each need hold
# buffers at the fast corner, several thousand at the top's wide gates
set scan_order_by_gate 1
set sync_pattern *_sync.meta*

# after the clock tree each chain is taken leaf by leaf, so that a scan hop
# seldom runs between two leaves of the tree (flow/scan_leaf_order.tcl)
set scan_order_by_leaf 1

# three LVT delay cells (about 165 ps at SS and 93 ps at FF) between each
# scan input and its loads (flow/scan_port_delay.tcl)
set scan_port_delay_cells {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# hold repair takes the LVT delay cells: in run 24 it put in over 15,000
# buffers, 10,667 of them driving another hold buffer
set hold_delay_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# clock tree
set clock_layers M5-M7
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 50

# four fifths of the 60 ps clock transition limit, for the wires to come; an
# aim of 40 ps built a tree with fewer cells and 78.5 ps of routed slew, where
# 48 gave 61.7 ps (runs 33 and 31)
set clock_slew_target 48

# Cells of the tree stand at most 60 um apart. Without that bound one
# BUFx16f drove ten leaf buffers over 127 um of trunk wire and the routed
# clock-pin slew reached 71.7 ps; with it, 58.6 ps (top runs 43 and 45, on
# one placement). Under the first floorplan the same bound at 50 um made the
# spine unroutable (runs 22 and 23).
set clock_buffer_distance 60

# The wide clock gates of the response path, the response buffers, the
# crossbar and the port stages each clock about 290 registers spread over
# the whole 560 um of the spine, so their trees' trunks ran up to 160 um and
# reached 167.5 ps of slew (run 29). Each such gate is split into copies by
# location, into groups of registers at most 100 um apart, after the first
# placement and again before the tree (flow/clock_gate_split.tcl). Split at
# 120 um after the first placement alone, the routed clock slew fell to
# 85.2 ps and the hold miss at FF from -55.9 to -10.5 ps (run 30).
set clock_gate_span 100

# Trunk cells in or beside a reserved M6 band move off it, and the trunk rule
# takes double spacing on M5 alone, as in the slice. With the rule on M5 to
# M7, trunk wire below M5 beyond pin access fell from 195.5 to 15.4 um on one
# placement (top runs 45 and 46) but came back on the next ones (176.3 and
# 147.3 um, runs 47 and 48), in the gate trees of the column's band rows: a
# rule on M6, a third of whose tracks are reserved there, prices a trunk's
# horizontal runs onto M4, which the slice's trials measured (106.5 um with
# the rule on M5 and M6, 0 with M5 alone, slice run H).
set clock_rule_layers M5
set clock_cells_off_bands 1

# Trunk cells keep 3 um from the sides of the log macros, whose rows end there
# with rails fed from one side: two BUFx12f tree cells against the east log
# macro read 2.71% of drop on VSS in the sign-off of top run 54 (limit 2.4%),
# where the rest of the die read at most 1.87%.
set clock_cells_off_macro_sides 3.0

# The response port stage (output registers, their skid, the selects that
# nocN_rsp_ready steers and the order queues) is clocked 24 ps after the mean
# arrival that the port budgets count from (flow/port_clock.tcl). An input
# port path counts its launch from the reference register's late arrival and
# its capture at the port register's early one, with no common path removed,
# so under the grade it loses about 100 ps to the tree at SS where the
# registers are clocked at the mean. On the release 1.0 layout under the
# corrected grade the response port stage's paths read, at SS: from
# nocN_rsp_ready -11.4 ps, from other registers +40.8 ps, to the NoC outputs
# +42.2 ps, to other registers +38.6 ps. Setup gains 0.95 and loses 1.092 of
# each picosecond, so 24 ps leaves about +11 ps on both sides. The sign-off
# holds every port register within 5% of the period (35.7 ps) of the mean
# arrival, and with 24 ps the branch's latest registers reached 36.5 ps (9 of
# 3,661 over, whole sign-off of top run 55), so the branch aims at 16 ps: its
# latest registers stand about 14 ps above its mean. The request
# port stage stays at the mean: its inputs read -3.2 ps of setup at SS and
# +2.3 ps of hold at FF on the same paths, a port buffer and delay cells, so a
# later branch moves that window and does not widen it.
set port_clock_name clk
set port_clock_cells {u_response.g_port*}
set port_clock_offset 16
set port_clock_delay_cell BUFx4_ASAP7_75t_L

# Sign-off's extraction read the top's setup 2.1 ps under the flow's (run 48);
# the stage after routing repairs setup under 5 ps, to 10 ps
set setup_margin 10
