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
set summary [open $reports/${stage}_summary.txt w]
puts $summary "wns_ps [sta::format_time $wns 1]"
puts $summary "tns_ps [sta::format_time $tns 1]"
puts $summary "hold_wns_ps [sta::format_time $hold 1]"
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
close $summary
puts "$stage: [exec cat $reports/${stage}_summary.txt]"
