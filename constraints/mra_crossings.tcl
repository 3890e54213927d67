# ----------------------------------------------------------------------------
# mra_crossings.tcl: bounds on clock-domain crossings and resets
# ----------------------------------------------------------------------------

# The functional periods are 15, 16 and 32 steps of 0.5008 ns, so an
# unconstrained crossing would be timed at 0.5 ns. Every path between two of
# these clocks is a crossing through a synchronizer, a Gray pointer, or held
# data qualified by a synchronized level, and is bounded by the faster
# clock's period with latency ignored. Hold is not checked across them.
# No clock groups are declared, because they would remove these bounds.

# Sample FIFO pointers and storage, slot time, overflow count, reset clear
set_max_delay 7.512 -ignore_clock_latency -from [get_clocks smp_clk]  -to [get_clocks core_clk]
set_false_path -hold                      -from [get_clocks smp_clk]  -to [get_clocks core_clk]

# FIFO read pointer and core reset clear into the sample domain
set_max_delay 7.512 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold                      -from [get_clocks core_clk] -to [get_clocks smp_clk]

# Host request level with its held address and data
set_max_delay 7.512 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold                      -from [get_clocks host_clk] -to [get_clocks core_clk]

# Acknowledge level with its read data, and core reset clear
set_max_delay 7.512 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold                      -from [get_clocks core_clk] -to [get_clocks host_clk]

# The raw resets are asynchronous. They reach only reset synchronizers and
# the first stages of foreign-reset synchronizers, within one core period.
# Each is referred to its own domain's clock, so that the bound below has a
# start point, and its hold check is removed.
set reset_inputs [get_ports {core_rst_n smp_rst_n host_rst_n}]
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock smp_clk  [get_ports smp_rst_n]
set_input_delay 0.0 -clock host_clk [get_ports host_rst_n]
set_max_delay 7.512 -ignore_clock_latency -from $reset_inputs
set_false_path -hold                      -from $reset_inputs
