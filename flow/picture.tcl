# ----------------------------------------------------------------------------
# picture.tcl: layout picture of a database
# ----------------------------------------------------------------------------
# Run as: openroad -gui -no_init flow/picture.tcl, with MRA_PICTURE_ODB and
# MRA_PICTURE_PNG set, and optionally MRA_PICTURE_AREA (x0 y0 x1 y1 in um)
# MRA_PICTURE_SUPPLY (0 hides the power grid) and MRA_PICTURE_WIDTH (pixels).

read_db $::env(MRA_PICTURE_ODB)
gui::fit

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(MRA_PICTURE_SUPPLY)] && !$::env(MRA_PICTURE_SUPPLY)} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# Without an area the offscreen view has no size, so the die is named.
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(MRA_PICTURE_AREA)]} {
  set area $::env(MRA_PICTURE_AREA)
}
set width 1600
if {[info exists ::env(MRA_PICTURE_WIDTH)]} {
  set width $::env(MRA_PICTURE_WIDTH)
}
save_image -area $area -width $width $::env(MRA_PICTURE_PNG)
exit
