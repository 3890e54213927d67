# ----------------------------------------------------------------------------
# post_cts.tcl: tree fixes, SRAM offset and timing repair
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the SDC is read again before repair. The flow's
# own repair in the tree step is skipped (SKIP_CTS_REPAIR_TIMING).

# The tree as built, for a restart of this hook
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# ----------------------------------------------------------------------------
# scan_clk port buffer
# ----------------------------------------------------------------------------
# The tree builder places each root mux at the centre of its registers,
# 1,300 um from the clock ports on the south edge. The functional ports
# have a buffer of their own (flow/cts_prepare.tcl); scan_clk gets one only
# now, because with it in place before the tree the builder leaves the
# muxes at the ports, each driving the whole trunk.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] scan_clk_port_buffer]
set scan_inner [odb::dbNet_create $block scan_clk_port_net]
$scan_inner setSigType CLOCK
foreach iterm [$scan_net getITerms] {
  $iterm disconnect
  $iterm connect $scan_inner
}
[$scan_buffer findITerm A] connect $scan_net
[$scan_buffer findITerm X] connect $scan_inner
set pin_box [[lindex [$scan_port getBPins] 0] getBBox]
$scan_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + 5 * $dbu}]
$scan_buffer setPlacementStatus PLACED
detailed_placement

source [file join [file dirname [info script]] scan_balance.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] clock_channels.tcl]
source [file join [file dirname [info script]] gate_latency.tcl]
source [file join [file dirname [info script]] sram_offset.tcl]

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# Clock nets are routed on Metal4 and Metal5 (flow/fastroute.tcl), which
# have a quarter of Metal2's resistance. The trunk nets, which drive only
# tree cells, get double width and spacing too. On the leaf nets as well,
# the rule overflowed global routing round the clustered leaf buffers.

create_ndr -name clock_double -width {*2} -spacing {*2}
set trunk_count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock]
        || ([$master isSequential] && ![string match sg13g2_slgcp_* [$master getName]]))} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_double -net [$net getName]
    incr trunk_count
  }
}
puts "post_cts: $trunk_count clock trunk nets at double width and spacing"

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(MRA_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] reset_trees.tcl]
source [file join [file dirname [info script]] reset_arcs.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
