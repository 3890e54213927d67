# ----------------------------------------------------------------------------
# grt_parasitics.tcl: second repair on the global route, and its parasitics
# ----------------------------------------------------------------------------
# The flow's hook after the global route (POST_GLOBAL_ROUTE_TCL), before the
# stage writes its database.
#
# Second repair. The stage's own repair (flow/grt_repair.tcl) times the
# nets that it changes before the incremental route that follows it, and
# that route can lengthen them far beyond the repair's margin. The repair
# runs once more on the routes as they now stand, with the electrical
# margins of flow/grt_repair.tcl, and only the nets that it changes are
# routed again.

estimate_parasitics -global_routing
repair_design_helper
log_cmd repair_timing -setup -setup_margin 0.2 -repair_tns 100
global_route -start_incremental
detailed_placement
# This route may end with a few overflowing edges, which detailed routing
# clears, so congestion does not stop the stage. The count is reported,
# and the stage fails on more than ten.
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
