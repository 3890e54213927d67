# ----------------------------------------------------------------------------
# grt_parasitics.tcl: global-route parasitics for the clock tree check
# ----------------------------------------------------------------------------
# make grt runs scripts/clock_tree.sh on these, so that the trees are judged
# on their routed nets. The estimate is written once a corner, as
# 5_1_grt_slow.spef and 5_1_grt_fast.spef, with the same values in both.

estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
