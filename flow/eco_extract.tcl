# ----------------------------------------------------------------------------
# eco_extract.tcl: extraction of a written database, in a session of its own
# ----------------------------------------------------------------------------
# Run by flow/eco.tcl. Extraction drops the router's patches from the
# database in memory, so the ECO session never extracts after its route.
# This session extracts the database that the ECO wrote, and the ECO reads
# the SPEF back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MRA_ECO_DB) 5_1_grt.sdc
source [file join [file dirname [info script]] reset_trees_off.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(MRA_ECO_SPEF).spef
