# ----------------------------------------------------------------------------
# clock_nets.tcl: nets of a clock tree, found from its port
# ----------------------------------------------------------------------------

# Output net of the root mux behind a clock port, through any buffers
proc root_mux_net {block port_name} {
  set pending [list [[$block findBTerm $port_name] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_mux2_* $master_name]} {
        return [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_buf_* $master_name]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  utl::error FLW 931 "no root mux behind port $port_name"
}

# Nets below the root mux, through buffers and, with gated set, through
# clock gates
proc tree_nets {block port_name gated} {
  set nets {}
  set pending [list [root_mux_net $block $port_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    # dummy loads of the tree builder drive nothing
    if {$net eq "NULL"} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* $master_name]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {$gated && [string match sg13g2_slgcp_* $master_name]
                && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}
