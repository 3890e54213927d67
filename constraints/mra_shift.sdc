# ----------------------------------------------------------------------------
# mra_shift.sdc: scan shift mode constraints
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.480 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode selects scan_clk at every root mux. The scan enable is not held
# constant: it is timed as an input below, so that one mode covers the
# shift cycles (scan_en 1: every flop shifts, every clock gate is open) and
# the capture cycles (scan_en 0: the functional paths, across the core,
# sample and host domains too, each clocked by scan_clk through its own
# tree). Setup and hold at scan_clk then cover the enable's net to every
# scan flop and clock gate, and every capture path.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Ports: 20% of the scan period, against scan_clk
# ----------------------------------------------------------------------------

# The functional clock ports reach only the unselected inputs of the root
# muxes in this mode and carry no data, and test_mode is constant.
set data_inputs [get_ports {
    core_rst_n smp_rst_n host_rst_n scan_in[*] scan_en
    smp_data[*] smp_slot smp_time[*]
    ks_valid ks_addr[*] ks_data[*]
    host_req host_we host_addr[*] host_wdata[*]
    res_ready
}]

set scan_arrival [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_arrival -max 8.0 $data_inputs
set_input_delay  {*}$scan_arrival -min 0.0 $data_inputs
set_output_delay {*}$scan_arrival -max 8.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05
