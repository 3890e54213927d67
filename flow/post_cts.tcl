# ----------------------------------------------------------------------------
# post_cts.tcl: constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the SDC is read again before repair. The flow's
# own repair in the tree step is skipped (SKIP_CTS_REPAIR_TIMING).

set ::clock_tree_built 1
read_sdc $::env(MRA_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
