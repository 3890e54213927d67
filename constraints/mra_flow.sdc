# ----------------------------------------------------------------------------
# mra_flow.sdc: implementation constraints covering both modes
# ----------------------------------------------------------------------------

# The flow repairs both modes at once. test_mode and scan_en are left free,
# so the shift paths get hold repair, and scan_clk is added to the
# functional clocks. Sign-off reads mra_func.sdc and mra_shift.sdc instead.

set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/mra_clocks.tcl

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.480 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# scan_clk and the functional clocks meet only at the root muxes, which
# select one of them, so no path runs between the two sets.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk smp_clk host_clk}]

source $constraints_dir/mra_ports.tcl
source $constraints_dir/mra_crossings.tcl

# ----------------------------------------------------------------------------
# Test ports against scan_clk
# ----------------------------------------------------------------------------

set scan_arrival [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_arrival -max 8.0 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay  {*}$scan_arrival -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$scan_arrival -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -min 0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05
