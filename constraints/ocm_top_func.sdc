# clk and pclk
create_clock -name clk -period 714 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shifting is timed in the shift mode alone
set_case_analysis 0 [get_ports scan_en]

# clk to pclk crossings end in synchronizers or in registers that the handshake holds still
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# crossings are sampled a cycle or more later, so hold has no meaning here
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk crossings, bounded like the other direction
set_max_delay 714 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The bridge loads its held write, address and data in the pclk edge that toggles the request,
# and the register file uses them only after the toggle has passed two synchronizer flops and
# the request register, so the held word is stable two clk cycles before its use. Two periods
# bound these paths, which cross the spine from the bridge to the checkers' arm registers.
set_max_delay 1428 -ignore_clock_latency -from [get_cells {u_bridge.hold_*}] -to [get_clocks clk]
# sampled a cycle or more later, as above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

source [file join [file dirname [info script]] .. flow grade.tcl]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# resets are asserted asynchronously and go straight into their synchronizers
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# the synchronizers resample the reset, so no hold check applies
set_false_path -hold -from [get_ports {rst_n presetn}]

# noc ports
set noc_inputs [get_ports -filter "direction == input" noc*]
set noc_outputs [get_ports -filter "direction == output" noc*]
set_input_delay {*}$core -max 320 $noc_inputs
set_input_delay {*}$core -min 0 $noc_inputs
set_output_delay {*}$core -max 320 $noc_outputs
set_output_delay {*}$core -min 0 $noc_outputs

# fault line
set_output_delay {*}$core -max 350 [get_ports fault]
set_output_delay {*}$core -min 0 [get_ports fault]

# apb
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 2200 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2200 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports take the budget of the interface on the same clock. Chain 57 runs on pclk.
set scan_inputs [delete_from_list [get_ports scan_in*] [get_ports {scan_in[57]}]]
set scan_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[57]}]]
set_input_delay {*}$core -max 320 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 320 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$apb -max 2200 [get_ports {scan_in[57]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[57]}]
set_output_delay {*}$apb -max 2200 [get_ports {scan_out[57]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[57]}]

# Scan data moves only while scan_en is 1, which the shift mode times. The chains run through
# the slices and across the top, far beyond a functional port budget.
set_false_path -from [get_ports scan_in*]
# the chain outputs, for the same reason
set_false_path -to [get_ports scan_out*]
