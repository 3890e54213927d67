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

# Shift mode also times the functional ports against scan_clk, as
# mra_shift.sdc does, at scan_clk's mean register arrival. The host and
# sample domains get scan_clk through their balancing delays, later than
# that arrival, so their input ports need hold margin in shift mode that
# the functional budgets do not ask for.
#
# The reset and sample ports are left out: their functional input delays
# have no reference pin, and the sign-off's SDC helpers refuse a second
# reading (the flow reads this file again after the tree) of a port that
# holds a referenced delay beside an unreferenced one. Their functional
# hold budgets (0.4 ns on the sample inputs) stand.
set functional_inputs [get_ports {
    ks_valid ks_addr[*] ks_data[*]
    host_req host_we host_addr[*] host_wdata[*]
    res_ready
}]
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match {scan_out*} [get_name $port]]} {
    lappend functional_outputs $port
  }
}
# Only the hold side is added: the setup side (8 ns of a 40 ns period) is
# never near binding, and against the crossing bounds on the reset ports
# (set_max_delay, mra_crossings.tcl) its 8 ns would count into paths that
# sign-off times against the functional clocks only.
set_input_delay  {*}$scan_arrival -min 0.0 -add_delay $functional_inputs
set_output_delay {*}$scan_arrival -min 0.0 -add_delay $functional_outputs

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05
