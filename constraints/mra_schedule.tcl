# ----------------------------------------------------------------------------
# mra_schedule.tcl: scheduled clock offsets and tree limits
# ----------------------------------------------------------------------------
# Read by flow/sram_offset.tcl, which builds the offset, and by
# scripts/clock_tree.tcl, which measures it. It is not part of the SDC.

# ----------------------------------------------------------------------------
# Tree limits
# ----------------------------------------------------------------------------

set mra_insertion_limit    2.7
set mra_skew_limit         0.6

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# A_CLK and B_CLK of the seven SRAMs are clocked ahead of the mean core_clk
# register arrival. The offset is made of the tree buffers that the SRAM
# branch skips, so the typical and fast targets are the slow one scaled by
# the delay of the branch's buf_16 at 0.1 ns of input slew into 0.37 pF
# (0.242, 0.169 and 0.121 ns in the kit's models: 0.70 and 0.50). Each
# branch's offset scales with its own mix of cells and wire: the keystream
# and context branches meet the scaled targets, and the CIR branches, which
# run beside the channel repeaters, fall short at typical and fast (the
# implementation plan, section 8, gives each branch's figures).

set mra_schedule_clock     core_clk
set mra_schedule_cells     RM_IHPSG13_*
set mra_schedule_count     11
array set mra_schedule_offset {
  slow 0.60
  typ  0.42
  fast 0.30
}
set mra_schedule_tolerance 0.15
set mra_schedule_bound     0.80
