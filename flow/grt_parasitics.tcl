# ----------------------------------------------------------------------------
# grt_repair.tcl: setup and electrical repair on global-route parasitics
# ----------------------------------------------------------------------------
# Placement estimates run straight over the SRAMs, whose obstructions leave
# only Metal5 above them, so the routed design first showed its long nets
# after detailed routing (setup -3.452 ns before the ECO of run 10, against
# -0.004 ns after the tree). Slew, capacitance and setup are repaired here
# on the global route. Hold is left to the tree stage and the ECO: on these
# parasitics the resizer legalizes after every hold buffer, and run 10's
# database took 15 minutes for 30 of its 202 hold endpoints.

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# The margin covers the detours that detailed routing adds to the global
# route.

repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Parasitics for the clock tree check
# ----------------------------------------------------------------------------
# make grt runs scripts/clock_tree.sh on these. The estimate is written
# once a corner, as 5_1_grt_slow.spef and 5_1_grt_fast.spef, with the same
# values in both.

estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
