# ----------------------------------------------------------------------------
# gate_latency.tcl: the tree builder's delay cells ahead of late clock gates
# ----------------------------------------------------------------------------
# Sourced by flow/post_cts.tcl after flow/clock_slew.tcl, before the SRAM
# offset. The tree builder balances each gated branch to the free ones by
# delay cells (delaybuf_*) ahead of the gate, and counts the gate itself
# as a fast stage. The gated registers then arrive late enough to break
# the clock's insertion and skew limits.
#
# For each gate, the mean arrival of its registers is compared with the
# mean of all registers of its clock. While it is later by more than
# gate_step, the gate leaves the delay cell that drives its clock pin and
# joins that cell's input net. A cell that drives nothing else is removed.
# Arrivals are read at the slow corner without derate, on placement
# estimates, which miss the detours of the routed tree. The step is
# therefore small (0.03 ns), because a gate that looks only slightly late
# here can be far later once routed.

source [file join [file dirname [info script]] clock_nets.tcl]

set block     [ord::get_db_block]
set gate_step 0.03

set ::clock_tree_built 0
read_sdc $::env(MRA_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc gate_latency_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

proc gate_latency_is_gate {master_name} {
  return [expr {[string match sg13g2_slgcp_* $master_name] || [string match sg13g2_lgcp_* $master_name]}]
}

# Register clock pins on the given nets: every CLK load that is no gate
proc gate_latency_registers {nets} {
  set registers {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && ![gate_latency_is_gate [[$inst getMaster] getName]]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc gate_latency_mean {registers} {
  set total 0.0
  set count 0
  foreach inst $registers {
    set arrival [gate_latency_arrival $inst]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

# Nets behind a gate, through buffers only
proc gate_latency_branch {gate} {
  set nets {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $nets
}

set removed 0
foreach port_name {core_clk smp_clk} {
  set tree [tree_nets $block $port_name 1]
  set gates {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [gate_latency_is_gate [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set clock_mean [gate_latency_mean [gate_latency_registers $tree]]
  foreach gate $gates {
    set registers [gate_latency_registers [gate_latency_branch $gate]]
    set mean [gate_latency_mean $registers]
    if {$mean eq ""} {
      continue
    }
    set start $mean
    set count 0
    while {$mean - $clock_mean > $gate_step} {
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        break
      }
      set cell [$driver getInst]
      set input_net [[$cell findITerm A] getNet]
      if {$loads == 1} {
        $clock_pin disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        $clock_pin connect $input_net
      } else {
        # A delay cell shared with other loads stays for them, and the late
        # gate alone joins the cell's input net, if that net has room under
        # the fanout limit of 8.
        set input_loads 0
        foreach iterm [$input_net getITerms] {
          if {[$iterm isInputSignal]} {
            incr input_loads
          }
        }
        if {$input_loads >= 8} {
          break
        }
        $clock_pin disconnect
        $clock_pin connect $input_net
        puts "gate_latency: [$gate getName] taken off the shared [$cell getName]"
      }
      incr count
      incr removed
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set mean [gate_latency_mean $registers]
    }
    puts [format "gate_latency: %-48s %3d registers at %.3f ns against %s's %.3f ns, %d delay cells removed, now %.3f ns" \
      [$gate getName] [llength $registers] $start $port_name $clock_mean $count $mean]
  }
}
puts "gate_latency: $removed delay cells removed"
