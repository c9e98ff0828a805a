source [file join [file dirname [info script]] read_timing.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

set slew_limit 60.0

# slew at every pin of the tree
# a pin with no slew is not timed, which a case value can cause, and fails
set worst 0.0
set worst_pin ""
set over {}
set untimed {}
set counts [dict create]
dict for {iterm role} $clock_pins {
  set pin [sta::db_to_sta_pin $iterm]
  set slew [sta::pin_property $pin slew_max]
  dict incr counts $role
  if {$slew eq "" || $slew <= 0.0} {
    lappend untimed "[$iterm getName] ($role)"
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin "[$iterm getName] ($role)"
  }
  if {$slew > $slew_limit} {
    lappend over [list $slew "[$iterm getName] ($role)"]
  }
}
foreach port $clock_ports {
  set found [get_ports -quiet $port]
  if {[llength $found]} {
    set slew [get_property $found slew_max]
    dict incr counts port
    if {$slew > $worst} {
      set worst $slew
      set worst_pin "$port (port)"
    }
    if {$slew > $slew_limit} {
      lappend over [list $slew "$port (port)"]
    }
  }
}

set over [lsort -real -decreasing -index 0 $over]
set listed {}
foreach item [lrange $over 0 4] {
  lappend listed [format "%s %.1f" [lindex $item 1] [lindex $item 0]]
}
puts [format "INFO clock pins    %s" $counts]
set passed [expr {[dict size $clock_pins] > 0 && [llength $over] == 0 && [llength $untimed] == 0}]
puts [format "%s clock_slew    %s %s: worst %.1f ps at %s (at most %.0f), %d pins over, %d untimed%s%s" \
  [expr {$passed ? "PASS" : "FAIL"}] $corner $mode $worst $worst_pin $slew_limit [llength $over] [llength $untimed] \
  [expr {[llength $listed] ? ": [join $listed {; }]" : ""}] \
  [expr {[llength $untimed] ? ", untimed: [join [lrange $untimed 0 4] {; }]" : ""}]]
if {!$passed} {
  exit 1
}
