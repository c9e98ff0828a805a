# On-chip variation (5%) with the 4% aging of the mission profile on top of it: every late
# cell and net delay, clock and data alike, takes 1.05 x 1.04 = 1.092. In a setup check that
# covers the launch clock beyond the common point and the data path. The timer also applies a
# late clock derate to the capture clock of a hold check, which only tightens hold.
set_timing_derate -early 0.95
set_timing_derate -late 1.092

# A derate on a library cell replaces the design's, so the macros get their typical-only
# 10% and the 4% aging together (1.10 x 1.04 late) and 10% early.
set macro_cells [get_lib_cells -quiet */fakeram*]
if {[llength $macro_cells]} {
    set_timing_derate -late 1.144 -cell_delay $macro_cells
    set_timing_derate -early 0.90 -cell_delay $macro_cells
}

# transition limits
set_max_transition 90 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# The clock tree stage builds its trunks from these, on M5 up to the level's top layer, with
# a rule of twice the spacing on M5. In a layout session the clock wires are estimated on M5,
# after the kit's layer values, which the technology LEF lacks.
set ::clock_trunk_layer M5
set ::clock_trunk_rule clock_trunk
set ::clock_trunk_scale 2
if {[llength [info commands ord::get_db_tech]] && [ord::get_db_tech] ne "NULL"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer $::clock_trunk_layer
}
