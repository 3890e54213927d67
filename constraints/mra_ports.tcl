# ----------------------------------------------------------------------------
# mra_ports.tcl: functional port budgets, drivers and loads
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Sample bus, west: against smp_clk's edge at the pins
# ----------------------------------------------------------------------------

set sample_inputs [get_ports {smp_data[*] smp_slot smp_time[*]}]
set_input_delay -clock smp_clk -max 3.2 $sample_inputs
set_input_delay -clock smp_clk -min 0.4 $sample_inputs

# ----------------------------------------------------------------------------
# Keystream port, north: core_clk
# ----------------------------------------------------------------------------

set core_arrival [at_mean_arrival core_clk]
set keystream_inputs [get_ports {ks_valid ks_addr[*] ks_data[*]}]
set_input_delay  {*}$core_arrival -max 3.4 $keystream_inputs
set_input_delay  {*}$core_arrival -min 0.0 $keystream_inputs
set_output_delay {*}$core_arrival -max 3.4 [get_ports ks_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports ks_ready]

# ----------------------------------------------------------------------------
# Result port, east: core_clk
# ----------------------------------------------------------------------------

set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$core_arrival -max 3.8 [get_ports res_ready]
set_input_delay  {*}$core_arrival -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_arrival -max 3.8 $result_outputs
set_output_delay {*}$core_arrival -min 0.0 $result_outputs

# ----------------------------------------------------------------------------
# Host port, north: host_clk
# ----------------------------------------------------------------------------

set host_arrival [at_mean_arrival host_clk]
set host_inputs  [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set host_outputs [get_ports {host_ack host_rdata[*]}]
set_input_delay  {*}$host_arrival -max 6.4 $host_inputs
set_input_delay  {*}$host_arrival -min 0.0 $host_inputs
set_output_delay {*}$host_arrival -max 6.4 $host_outputs
set_output_delay {*}$host_arrival -min 0.0 $host_outputs
