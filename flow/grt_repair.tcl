# ----------------------------------------------------------------------------
# grt_repair.tcl: global-route capacity and repair settings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] grt_layers.tcl]

# ----------------------------------------------------------------------------
# Setup repair only
# ----------------------------------------------------------------------------
# Placement estimates run straight over the SRAMs, whose obstructions leave
# only Metal5 above them, so run 10 first saw its long nets after detailed
# routing (setup -3.452 ns before the ECO, against -0.004 ns after the
# tree). The flow's repair on the global route (SKIP_INCREMENTAL_REPAIR = 0)
# fixes slew, capacitance and setup on parasitics that see those routes.
# Its hold repair legalizes after every buffer, and took 15 minutes for 30
# of 202 hold endpoints on run 10's database, so this stage repairs setup
# alone; hold is repaired after the tree and in the ECO. The margin covers
# what detailed routing adds to the global route.

proc repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
}

# ----------------------------------------------------------------------------
# Electrical repair with margins
# ----------------------------------------------------------------------------
# Detailed routing raises long nets by about 40% over the global route (run
# 21: a nand2_1 driving 0.226 pF at 2.1 ns of slew on the global route,
# 0.324 pF and 3.0 ns once routed, setup -1.304 ns before the ECO against
# +0.277 ns on the global route). The kit's limits (2.5 ns, 0.3 pF) let such
# a driver stand through every repair, so the repairs on the global route
# hold data nets to 40% of the transition limit (1.0 ns) and 70% of the
# capacitance limit (0.21 pF), which leaves room for that rise.

proc repair_design_helper {} {
  log_cmd repair_design -slew_margin 60 -cap_margin 30 -verbose
}
