set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc layer_pitch {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  return [expr {max([$layer getPitchX], [$layer getPitchY]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# M2 follows the cell rows: the LEF's first-and-last pitch from each row
# edge, its own pitch between, and a track on the row edge itself
set row_height 0.270
set m2_edge 0.045
set m2_pitch [expr {[[$tech findLayer M2] getPitchY] / double($dbu)}]
set m2_tracks [expr {int(round(($row_height - 2 * $m2_edge) / $m2_pitch)) + 1}]
for {set track 0} {$track < $m2_tracks} {incr track} {
  make_tracks M2 -x_offset [expr {$m2_pitch / 4}] -x_pitch $m2_pitch \
    -y_offset [expr {$m2_edge + $track * $m2_pitch}] -y_pitch $row_height
}
make_tracks M2 -x_offset [expr {$m2_pitch / 4}] -x_pitch $m2_pitch -y_offset $row_height -y_pitch $row_height

# M4 sits on the macros' pin grid, M6 on the grid that the reserved bands
# are drawn for; the others a quarter or half pitch in
set m4_pitch [layer_pitch M4]
set m4_offset [expr {$m4_pitch / 4}]
foreach macro $::env(MACROS) {
  set pin [lindex [[[ord::get_db] findMaster $macro] getMTerms] 0]
  set box [$pin getBBox]
  set m4_offset [expr {fmod(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $m4_pitch)}]
}
foreach {layer fraction} {M1 0.25 M3 0.25 M5 0.25 M7 0.25 M8 0.5 M9 0.5} {
  set pitch [layer_pitch $layer]
  set offset [expr {$fraction * $pitch}]
  make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}
make_tracks M4 -x_offset [expr {[layer_pitch M3] / 4}] -x_pitch [layer_pitch M3] \
  -y_offset $m4_offset -y_pitch $m4_pitch
make_tracks M6 -x_offset [expr {[layer_pitch M5] / 4}] -x_pitch [layer_pitch M5] \
  -y_offset $m6_track_offset -y_pitch $m6_track_pitch
