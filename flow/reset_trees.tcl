# ----------------------------------------------------------------------------
# reset_trees.tcl: delay bound on each domain's reset net
# ----------------------------------------------------------------------------
# A domain's reset asserts on a clock edge, and logic fed by the flops that
# it clears must settle before the next edge (scripts/reset_timing.sh times
# those paths). The fanout repair builds each reset net of buf_1 and buf_2
# cells, 3.8 ns deep on run 34's clock tree. This bound, from the
# synchronizer's second stage to every asynchronous clear pin, makes the
# setup repair after the clock tree size and buffer the reset nets.

set reset_tree_bound 2.5

set registers [all_registers -cells]
foreach domain {core smp host} {
  set stage2 {}
  foreach cell [get_cells -quiet u_${domain}_rst_sync.stage2_q*] {
    if {[lsearch -exact $registers $cell] >= 0} {
      lappend stage2 $cell
    }
  }
  if {[llength $stage2] != 1} {
    utl::error FLW 992 "u_${domain}_rst_sync: [llength $stage2] second-stage registers, 1 expected"
  }
  set_max_delay $reset_tree_bound -from $stage2 -to [all_registers -async_pins]
}
