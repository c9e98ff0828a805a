lassign $argv top file_list out_dir threads
set root [file normalize [file join [file dirname [info script]] ..]]
set kit $env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM
set_thread_count $threads

# LVT at SS maps the logic. The RVT cells serve only the instantiated clock gate and the
# driver that the constraints name, and SLVT is left to timing repair in layout.
set cell_libs {
    AO_%s_SS_nldm_211120.lib.gz
    INVBUF_%s_SS_nldm_220122.lib.gz
    OA_%s_SS_nldm_211120.lib.gz
    SEQ_%s_SS_nldm_220123.lib
    SIMPLE_%s_SS_nldm_211120.lib.gz
}
foreach name $cell_libs {
    read_liberty $lib_dir/asap7sc7p5t_[format $name LVT]
}
foreach name $cell_libs {
    read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_[format $name RVT]
}
set macros {fakeram_256x128 fakeram7_256x32 fakeram_256x64}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, so every flop stays a DFFHQN for the scan swap in layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
unset_dont_use ICGx1_ASAP7_75t_R

# wires
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
    read_lef $kit/lef/$macro.lef
}
flow_source $kit/setRC.tcl

# rtl
set list [open $file_list]
set sources {}
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} {
        lappend sources [file join $root [string trim $line]]
    }
}
close $list
if {$top eq "ocm_top"} {
    read_rtl -top $top -blackbox ocm_slice $sources
} else {
    read_rtl -top $top $sources
}

# The decoder and corrector copies are built apart so that no check is shared between them.
set_keep_hierarchy -in_place ocm_secded_*

# registers pair one to one with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $root/flow -read_dir /opt/signoff $root/constraints/${top}_func.sdc

# Port budgets count from the registers' mean clock arrival, so the depth of the clock tree
# that synthesis would otherwise assume is not charged to the ports.
set_clock_latency 0 [all_clocks]

# Aim at 90% of the period: spare time left to synthesis goes back into smaller cells,
# and placement wires then take the margin away.
set_layout_estimate -figures {aim 0.9}

synthesize -stages $out_dir/stages

write_netlist $out_dir/netlist.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/ref.findings $out_dir/ref.v

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types -violators > $out_dir/design_rules.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt

# equivalence job for the netlist against the rtl
set job [open [file join $root tools eqcheck.yaml]]
set template [read $job]
close $job
set liberty_files {}
foreach name $cell_libs {
    lappend liberty_files '$lib_dir/asap7sc7p5t_[format $name LVT]'
    lappend liberty_files '$lib_dir/asap7sc7p5t_[format $name RVT]'
}
foreach macro $macros {
    lappend liberty_files '$lib_dir/$macro.lib'
}
set liberty_files [join $liberty_files ", "]
if {$top eq "ocm_top"} {
    set clocks "'clk', 'pclk'"
    set control_rule "\ncontrol_rule: off"
} else {
    set clocks "'clk'"
    set control_rule ""
}

# An x that the rtl leaves open may take any value in the netlist.
set golden_x free
set findings [open $out_dir/ref.findings]
foreach line [split [read $findings] \n] {
    if {[regexp {^(x|undriven|full_case|parallel_case) } $line]} {
        set golden_x dont_care
    }
}
close $findings
set job [open $out_dir/lec.yaml w]
puts -nonewline $job [subst -nocommands $template]
close $job
