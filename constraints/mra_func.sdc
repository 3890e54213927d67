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

# The chain ports carry data only in shift mode, which mra_shift.sdc times
# against scan_clk. Here the inputs reach only the unselected scan inputs
# and the outputs hold the last flop of each chain, so both are referred to
# core_clk's mean register arrival with a nominal 1 ns budget, like the
# other core_clk ports. A chain that ends in another domain reaches its
# output through that domain's crossing bound.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_core_arrival [at_mean_arrival core_clk]
set_input_delay  {*}$scan_core_arrival -max 1.0 $scan_inputs
set_input_delay  {*}$scan_core_arrival -min 0.0 $scan_inputs
set_output_delay {*}$scan_core_arrival -max 1.0 $scan_outputs
set_output_delay {*}$scan_core_arrival -min 0.0 $scan_outputs

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05
