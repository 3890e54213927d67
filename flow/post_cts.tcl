# ----------------------------------------------------------------------------
# post_cts.tcl: tree fixes, SRAM offset and timing repair
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the SDC is read again before repair. The flow's
# own repair in the tree step is skipped (SKIP_CTS_REPAIR_TIMING).

# The tree as built, for a restart of this hook
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

source [file join [file dirname [info script]] scan_balance.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] gate_latency.tcl]
source [file join [file dirname [info script]] sram_offset.tcl]

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(MRA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
