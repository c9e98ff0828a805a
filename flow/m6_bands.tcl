# every 96 M6 tracks (6.144 um) the middle 32 are kept free of wires for
# links that cross the memory; the bands are laid out from a mid-line so that
# a mirrored copy covers the same tracks
set m6_track_pitch 0.064
set m6_track_offset 0.016
set band_period [expr {96 * $m6_track_pitch}]
set band_width [expr {32 * $m6_track_pitch}]

proc m6_band_centres {y0 y1 mid} {
  set centres {}
  set first [expr {int(floor(($y0 - $mid) / $::band_period)) - 1}]
  set last [expr {int(ceil(($y1 - $mid) / $::band_period)) + 1}]
  for {set n $first} {$n <= $last} {incr n} {
    lappend centres [expr {$mid + $n * $::band_period}]
  }
  return $centres
}

proc block_m6_bands {x0 y0 x1 y1 mid} {
  set half [expr {$::band_width / 2}]
  set bands 0
  foreach centre [m6_band_centres $y0 $y1 $mid] {
    set low [expr {max($y0, $centre - $half)}]
    set high [expr {min($y1, $centre + $half)}]
    if {$high - $low < 0.064} {
      continue
    }
    create_obstruction -region [list $x0 $low $x1 $high] -layer M6
    incr bands
  }
  return $bands
}
