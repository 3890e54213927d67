# ----------------------------------------------------------------------------
# tracks.tcl: routing tracks on the standard-cell grid
# ----------------------------------------------------------------------------
# Signal layers use the site width (0.48 um) across and the Metal1 pin pitch
# (0.42 um) along the rows, counted from the core origin, so that every cell
# pin lies on a track. The platform's tracks swap the two pitches.

set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

set x_pitch  0.48
set y_pitch  0.42
set x_offset [format %.3f [expr {fmod($core_x, $x_pitch)}]]
set y_offset [format %.3f [expr {fmod($core_y, $y_pitch)}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Supply layers
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
