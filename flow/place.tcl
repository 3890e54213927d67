# ----------------------------------------------------------------------------
# place.tcl: setup repair after detailed placement
# ----------------------------------------------------------------------------
# The flow's placement step ends without setup repair, so it is run here on
# the legal placement and the result is legalized again. 3_5_place_dp.odb,
# and its copy 3_place.odb, are the repaired database. Clocks are still
# ideal, and hold waits for the tree.

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# The margin keeps slack in hand for the tree's skew and the routed wires.
set setup_margin 0.1

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set worst_before [expr {[sta::worst_slack_scene slow max] * 1e9}]

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# ----------------------------------------------------------------------------
# Buffer chains
# ----------------------------------------------------------------------------
# repair_timing can string long runs of rebuffer cells on a side path,
# each cell adding delay, and then fail on it. A run is a chain of
# rebuffer cells in which each drives only the next. Runs longer than
# chain_limit are removed, and a second pass without buffering then sizes
# the cells that they were meant to fix.
set chain_limit 3

# The single rebuffer cell that a net feeds, or "" if it feeds more or other
proc rebuffer_load {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match rebuffer* [$inst getName]]
        && [$inst findITerm X] ne "NULL"} {
      return $inst
    }
  }
  return ""
}

proc rebuffer_chains {limit} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || [$inst findITerm A] eq "NULL"
        || [$inst findITerm X] eq "NULL"} {
      continue
    }
    # a run starts at a rebuffer cell that no other rebuffer cell feeds alone
    set input_net [[$inst findITerm A] getNet]
    set fed_by_run 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]
          && [rebuffer_load $input_net] eq $inst} {
        set fed_by_run 1
      }
    }
    if {$fed_by_run} {
      continue
    }
    set chain [list [$inst getName]]
    set current $inst
    while {[set next [rebuffer_load [[$current findITerm X] getNet]]] ne ""} {
      lappend chain [$next getName]
      set current $next
    }
    if {[llength $chain] > $limit} {
      lappend chains $chain
    }
  }
  return $chains
}

set chains [rebuffer_chains $chain_limit]
set chain_cells {}
foreach chain $chains {
  lappend chain_cells {*}$chain
}
utl::info FLW 961 "rebuffer runs longer than $chain_limit: [llength $chains], [llength $chain_cells] cells removed"

# remove_buffers without names would strip every buffer, the clock's too.
if {[llength $chain_cells] > 0} {
  remove_buffers {*}$chain_cells
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -verbose
}

set chains [rebuffer_chains $chain_limit]
if {[llength $chains] > 0} {
  utl::error FLW 964 "[llength $chains] rebuffer runs longer than $chain_limit are left"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
utl::info FLW 962 "placement violations after repair: [check_placement -verbose]"

# Port, repair, scan and tie cells added since the power grid join VDD and VSS.
global_connect

estimate_parasitics -placement
set worst_after [expr {[sta::worst_slack_scene slow max] * 1e9}]
utl::info FLW 963 [format "setup at the slow corner: %.3f ns before repair, %.3f ns after" $worst_before $worst_after]
