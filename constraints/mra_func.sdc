# ----------------------------------------------------------------------------
# mra_func.sdc: functional mode constraints
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/mra_clocks.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode selects the functional clock at each root mux and holds
# the scan enable low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/mra_ports.tcl
source $constraints_dir/mra_crossings.tcl

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# The chain outputs carry data only in shift mode, which mra_shift.sdc
# times against scan_clk. In this mode they hold the last flop of each
# chain and nothing outside reads them.
set_false_path -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05
