# ----------------------------------------------------------------------------
# scan_balance.tcl: scan_clk delay ahead of the smp_clk and host_clk roots
# ----------------------------------------------------------------------------
# Sourced by flow/post_cts.tcl. In shift mode scan_clk drives all three
# trees through their root muxes, and the core_clk tree is the deepest, so
# the other two are late by up to a nanosecond against it. A chain of delay
# cells on the scan_clk input of each shallower root mux brings the mean
# register arrival of its tree to that of core_clk's. Functional clocks do
# not pass these cells.

source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set fine_master  [[ord::get_db] findMaster sg13g2_buf_2]

# test_mode is held at 1 while this runs, so that every register is
# clocked by scan_clk.
set ::clock_tree_built 0
read_sdc $::env(MRA_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports test_mode]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc scan_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# Mean scan_clk arrival at the register clock pins below a root
proc tree_mean {block port_name} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach net [tree_nets $block $port_name 1] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        set arrival [scan_arrival [sta::find_pin "[$inst getName]/CLK"]]
        if {$arrival ne ""} {
          set total [expr {$total + $arrival}]
          incr count
        }
      }
    }
  }
  return [expr {$total / $count}]
}

proc root_mux {block port_name} {
  foreach iterm [[root_mux_net $block $port_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# Puts a cell of master in front of the mux's scan input
proc insert_before {block mux master name} {
  set input [$mux findITerm A1]
  set net [$input getNet]
  set cell [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $input disconnect
  $input connect $output
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  lassign [$mux getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

set reference [tree_mean $block core_clk]
foreach port_name {smp_clk host_clk} {
  set mux [root_mux $block $port_name]
  set mean [tree_mean $block $port_name]
  set start $mean
  set count 0
  # coarse steps of about 0.6 ns, then fine steps of about 0.15 ns
  foreach {master step} [list $delay_master 0.6 $fine_master 0.15] {
    while {$reference - $mean > 0.75 * $step && $count < 12} {
      insert_before $block $mux $master "scan_balance_${port_name}_$count"
      incr count
      set mean [tree_mean $block $port_name]
    }
  }
  puts [format "scan_balance: %s tree %.3f ns against core_clk's %.3f ns, %d cells, now %.3f ns" \
    $port_name $start $reference $count $mean]
}
unset_case_analysis [get_ports test_mode]
detailed_placement
