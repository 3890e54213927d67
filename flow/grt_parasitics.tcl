# ----------------------------------------------------------------------------
# grt_parasitics.tcl: second repair on the global route, and its parasitics
# ----------------------------------------------------------------------------
# The flow's hook after the global route (POST_GLOBAL_ROUTE_TCL), before the
# stage writes its database.
#
# Second repair. The stage's own repair (flow/grt_repair.tcl) times the
# nets that it changes before the incremental route that follows it. In
# run 18 that route lengthened the nets it had repaired: the repair ended
# at -0.024 ns against its 0.2 ns margin, the written database at -0.567
# ns, with an a221oi_1 driving 0.175 pF at 3.4 ns of slew into
# u_regs.response_rdata[0], and detailed routing then left -1.794 ns.
# The repair runs once more on the routes as they now stand, with the
# electrical margins of flow/grt_repair.tcl; only the
# nets that it changes are routed again.

estimate_parasitics -global_routing
repair_design_helper
log_cmd repair_timing -setup -setup_margin 0.2 -repair_tns 100
global_route -start_incremental
detailed_placement
# This route may end with a few overflowing edges, which detailed routing
# clears: on run 37 two edges at the east end of channel B, by one track
# each, stopped the stage after 27 minutes. The count is reported, and the
# stage fails on more than ten.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
set overflow_edges 0
if {[file exists $::env(REPORTS_DIR)/congestion_post_second_repair.rpt]} {
  set stream [open $::env(REPORTS_DIR)/congestion_post_second_repair.rpt]
  set overflow_edges [regexp -all {violation type} [read $stream]]
  close $stream
}
puts "grt_parasitics: $overflow_edges overflowing edges after the second repair's route"
if {$overflow_edges > 10} {
  utl::error FLW 993 "$overflow_edges overflowing edges after the second repair's route"
}
report_worst_slack -max -digits 3

# make grt runs scripts/clock_tree.sh on these, so that the trees are judged
# on their routed nets. The estimate is written once a corner, as
# 5_1_grt_slow.spef and 5_1_grt_fast.spef, with the platform's values in
# both (make grt scales them to each corner); the stage's reports after it
# see the scaled values of flow/grt_repair.tcl again.

mra_corner_rc 1
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
mra_corner_rc
estimate_parasitics -global_routing
