# clk
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shifting is timed in the shift mode alone
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. flow grade.tcl]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port is registered on both sides of the slice edge. The slice keeps 314 ps for its
# register, the pin buffer and the short run to its north band, and leaves 400 ps (56%) to
# the top, whose registers sit along the spine up to a slice width away.
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
set_input_delay {*}$core -max 400 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 400 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
