# ----------------------------------------------------------------------------
# picture.tcl: layout picture of a database
# ----------------------------------------------------------------------------
# Run as: openroad -gui -no_init flow/picture.tcl, with MRA_PICTURE_ODB and
# MRA_PICTURE_PNG set, and optionally MRA_PICTURE_AREA (x0 y0 x1 y1 in um)
# MRA_PICTURE_SUPPLY (0 hides the power grid), MRA_PICTURE_WIDTH (pixels)
# and MRA_PICTURE_VIEW: layout (the default), clock (core_clk's tree nets
# alone over the floorplan) or congestion (the global route's congestion
# map, from a global route run again in this session).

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

set view layout
if {[info exists ::env(MRA_PICTURE_VIEW)]} {
  set view $::env(MRA_PICTURE_VIEW)
}
switch $view {
  layout {}
  clock {
    source [file join [file dirname [info script]] clock_nets.tcl]
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    foreach net [tree_nets [ord::get_db_block] core_clk 1] {
      gui::focus_net $net
    }
    puts "picture: core_clk tree nets shown alone"
  }
  congestion {
    set ::env(MIN_ROUTING_LAYER) Metal2
    set ::env(MAX_ROUTING_LAYER) Metal5
    source [file join [file dirname [info script]] fastroute.tcl]
    source [file join [file dirname [info script]] grt_layers.tcl]
    global_route -congestion_iterations 30
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
  }
  default {
    error "unknown picture view $view"
  }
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
