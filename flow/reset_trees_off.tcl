# ----------------------------------------------------------------------------
# reset_trees_off.tcl: the reset trees' bound taken off for the ECO
# ----------------------------------------------------------------------------
# The bound of flow/reset_trees.tcl sizes the reset nets after the clock
# tree and stays in the SDC that later stages write. It is no sign-off
# constraint, so the ECO judges its rounds without it.

set registers [all_registers -cells]
foreach domain {core smp host} {
  foreach cell [get_cells -quiet u_${domain}_rst_sync.stage2_q*] {
    if {[lsearch -exact $registers $cell] >= 0} {
      unset_path_exceptions -from $cell -to [all_registers -async_pins]
    }
  }
}
