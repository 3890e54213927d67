# ----------------------------------------------------------------------------
# mra_clocks.tcl: functional clocks of mra
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 7.512   [get_ports core_clk]
create_clock -name smp_clk  -period 8.0128  [get_ports smp_clk]
create_clock -name host_clk -period 16.0256 [get_ports host_clk]

set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -setup 0.240 [get_clocks smp_clk]
set_clock_uncertainty -setup 0.480 [get_clocks host_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk smp_clk host_clk}]

# The SRAMs' input hold is budgeted for clock slews of 0.2 to 0.35 ns at
# their clock pins, so the slew on the core_clk tree is capped below that.
# scripts/clock_tree.tcl reads the cap from this variable.
set ::mra_clock_slew_cap(core_clk) 0.30
set_max_transition $::mra_clock_slew_cap(core_clk) -clock_path [get_clocks core_clk]

# Scheduled offset. A_CLK and B_CLK of the seven SRAMs are taken off the
# core_clk tree at a higher level and reach their pins 0.6 ns before the
# mean register arrival at the slow corner (about 0.3 ns at the fast one).
# The registered reads gain that time, and the SRAM address and data inputs
# need no hold buffers. The offset is built after the tree and is timed as
# propagated latency, so no latency is stated here. Its target at each
# corner stands in mra_schedule.tcl.
