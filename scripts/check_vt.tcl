source [file join [file dirname [info script]] read_level.tcl]

set slvt_limit 32.0

# threshold mix of the logic cells
# macros and physical-only cells (taps, end caps, fill, decaps) are left out,
# which can only raise the SLVT share
set mix [dict create SLVT 0 LVT 0 RVT 0]
set unknown {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    incr physical
    continue
  }
  switch -regexp -- [$master getName] {
    {_SL$} {dict incr mix SLVT}
    {_L$} {dict incr mix LVT}
    {_R$} {dict incr mix RVT}
    default {lappend unknown [$master getName]}
  }
}
set cells [expr {[dict get $mix SLVT] + [dict get $mix LVT] + [dict get $mix RVT] + [llength $unknown]}]
set share [expr {$cells ? 100.0 * [dict get $mix SLVT] / $cells : 0.0}]
set passed [expr {$cells > 0 && [llength $unknown] == 0 && $share <= $slvt_limit}]
puts [format "%s vt_mix        SLVT %.2f%% of %d cells (at most %.0f%%): SLVT %d, LVT %d, RVT %d, unknown %d, %d physical-only left out" \
  [expr {$passed ? "PASS" : "FAIL"}] $share $cells $slvt_limit \
  [dict get $mix SLVT] [dict get $mix LVT] [dict get $mix RVT] [llength $unknown] $physical]
if {[llength $unknown]} {
  puts "INFO unknown Vt    [lsort -unique $unknown]"
}
if {!$passed} {
  exit 1
}
