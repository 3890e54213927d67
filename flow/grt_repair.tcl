# ----------------------------------------------------------------------------
# grt_repair.tcl: global-route capacity and repair settings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] grt_layers.tcl]
source [file join [file dirname [info script]] reset_arcs.tcl]

# ----------------------------------------------------------------------------
# Wire capacitance of each corner
# ----------------------------------------------------------------------------
# Sign-off's extraction scales the capacitance of the slow corner by 1.12
# and of the fast corner by 0.88 (flow/spef_corners.py), while the
# platform's layer values, which the global route's estimates use, hold
# for the typical corner. Repair on the typical values leaves setup and
# slew failures that appear only at sign-off, so the repairs of this stage
# see each corner's capacitance. mra_corner_rc 1 puts back the platform's
# values for all corners, for the estimate that make grt scales itself.

proc mra_corner_rc {{plain 0}} {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $stream]
  close $stream
  set count 0
  foreach {all layer res cap} [regexp -all -inline -line \
      {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$} $text] {
    if {$plain} {
      set_layer_rc -layer $layer -resistance $res -capacitance $cap
    } else {
      foreach {corner factor} {slow 1.12 fast 0.88} {
        set_layer_rc -corner $corner -layer $layer -resistance $res \
          -capacitance [expr {$cap * $factor}]
      }
    }
    incr count
  }
  if {$count != 5} {
    utl::error FLW 980 "setRC.tcl gave $count layers of Metal1 to Metal5, not 5"
  }
  puts "mra: layer capacitance [expr {$plain ? {of the platform} : {scaled by 1.12 (slow) and 0.88 (fast)}}]"
}
mra_corner_rc

# ----------------------------------------------------------------------------
# Setup repair only
# ----------------------------------------------------------------------------
# Placement estimates run straight over the SRAMs, whose obstructions leave
# only Metal5 above them, and miss the detours of the long nets round them.
# The flow's repair on the global route (SKIP_INCREMENTAL_REPAIR = 0)
# fixes slew, capacitance and setup on parasitics that see those routes.
# Its hold repair legalizes after every buffer and is far too slow for
# this design, so this stage repairs setup alone. Hold is repaired after
# the tree and in the ECO. The margin covers what detailed routing adds to
# the global route.

proc repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
}

# ----------------------------------------------------------------------------
# Electrical repair with margins
# ----------------------------------------------------------------------------
# Detailed routing raises the load of long nets by about 40% over the
# global route, and the kit's limits (2.5 ns, 0.3 pF) let such a driver
# stand through every repair. So the repairs on the global route
# hold data nets to 40% of the transition limit (1.0 ns) and 70% of the
# capacitance limit (0.21 pF), which leaves room for that rise.

proc repair_design_helper {} {
  log_cmd repair_design -slew_margin 60 -cap_margin 30 -verbose
}
