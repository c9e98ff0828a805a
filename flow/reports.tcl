set reports $out/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# cell counts and threshold mix
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# clock tree at each corner
# the skew is read from the latency report, which takes the late derate on the
# latest register and the early one on the earliest
set clock_figures {}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach corner_name [string tolower $corners] {
    report_clock_skew -corner $corner_name > $reports/${stage}_skew_$corner_name.rpt
    report_clock_latency -corner $corner_name > $reports/${stage}_latency_$corner_name.rpt
    set latency_report [open $reports/${stage}_latency_$corner_name.rpt]
    set skews [regexp -all -inline -line {^\s*([-0-9.]+)\s+skew\s*$} [read $latency_report]]
    close $latency_report
    set worst_skew 0.0
    foreach {- skew} $skews {
      set worst_skew [expr {max($worst_skew, $skew)}]
    }
    lappend clock_figures [format "clock_skew_%s_ps %.1f" $corner_name $worst_skew]
  }

  # slew at every pin of the clock network, buffers, gates and sinks alike
  set clock_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne "" && [$iterm isInputSignal]} {
        lappend pins $pin
      }
    }
    if {![llength $pins] || ([$net getSigType] ne "CLOCK" && ![get_property [lindex $pins 0] is_clock])} {
      continue
    }
    foreach pin $pins {
      lappend clock_pins [list [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
  set clock_pins [lsort -real -decreasing -index 1 $clock_pins]
  set slew_report [open $reports/${stage}_clock_slew.rpt w]
  puts $slew_report "worst clock pin slews over the loaded corners ($corners)"
  foreach pin [lrange $clock_pins 0 19] {
    puts $slew_report [format "%-70s %6.1f" {*}$pin]
  }
  close $slew_report
  lappend clock_figures [format "clock_pins %d" [llength $clock_pins]]
  lappend clock_figures [format "clock_slew_ps %.1f" [lindex $clock_pins 0 1]]

  # spread of the late arrivals at register and macro clock pins without the
  # derates, which the latency report counts twice on the whole latency
  unset_timing_derate
  set arrivals {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne "" && [get_property $pin is_register_clock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  lappend clock_figures [format "clock_arrival_ps %.1f %.1f" [lindex $arrivals 0] [lindex $arrivals end]]
  lappend clock_figures [format "clock_spread_ps %.1f" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

set summary [open $reports/${stage}_summary.txt w]
puts $summary "wns_ps [sta::format_time $wns 1]"
puts $summary "tns_ps [sta::format_time $tns 1]"
puts $summary "hold_wns_ps [sta::format_time $hold 1]"
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
foreach figure $clock_figures {
  puts $summary $figure
}
close $summary
puts "$stage: [exec cat $reports/${stage}_summary.txt]"
