# clk from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] .. flow grade.tcl]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# the same 56% share of the period as in the functional mode
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
set_input_delay {*}$core -max 5600 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 5600 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
