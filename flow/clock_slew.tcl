# ----------------------------------------------------------------------------
# clock_slew.tcl: clone clock buffers over the fanout limit, split clock
# nets whose far loads break the slew cap
# ----------------------------------------------------------------------------
# Sourced by flow/post_cts.tcl before the SRAM offset. The tree builder can
# leave a buffer driving loads several hundred um away, and the SDC caps
# core_clk's clock-path slew. On each such net the loads beyond split_um
# from the driver move to a new buffer at their centre. Arrivals and slews
# are read at the slow corner, without derate.

source [file join [file dirname [info script]] clock_nets.tcl]

set block     [ord::get_db_block]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set margin    0.03
set split_um  100.0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

# The port budgets are set against the tree only once, in post_cts.tcl,
# because OpenSTA cannot replace a delay that has a reference pin.
set ::clock_tree_built 0
read_sdc $::env(MRA_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set cap [expr {$::mra_clock_slew_cap(core_clk) - $margin}]

proc load_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [sta::Vertex_slew $vertex $edge max] * 1e9)}]
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------
# The tree builder can leave a buffer with 16 loads where a small clock's
# tree has no middle levels (the host_clk root and the roots behind the
# result and swap gates). The Liberty limit of 8 binds clock buffers, so
# such a buffer is cloned. The copy hangs on the same input net and takes
# the loads on one side of the median, which keeps every sink at the same
# depth.
proc clone_wide_buffers {block limit} {
  set cloned 0
  for {set round 0} {$round < 4} {incr round} {
    set nets {}
    foreach port {core_clk smp_clk host_clk} {
      lappend nets {*}[tree_nets $block $port 1]
    }
    set changed 0
    # By name: the handles are addresses, and an order by address differs
    # from run to run, and with it the clones' names and the layout.
    foreach net [lmap name [lsort -unique [lmap net $nets {$net getName}]] {$block findNet $name}] {
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] <= $limit || $driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {![string match sg13g2_buf_* [$master getName]]} {
        utl::warn FLW 945 "clock net [$net getName] has [llength $loads] loads behind          [$inst getName] ([$master getName]), which is not a buffer"
        continue
      }
      set points {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
      }
      set xs [lsort -integer [lmap p $points {lindex $p 1}]]
      set ys [lsort -integer [lmap p $points {lindex $p 2}]]
      set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
      set points [lsort -integer -index $axis $points]
      set moved [lrange $points [expr {[llength $points] / 2}] end]
      set name "[$inst getName]_clone"
      set copy [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach p $moved {
        lassign $p iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm X] connect $branch
      $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
      $copy setPlacementStatus PLACED
      puts "clock_fanout: [llength $moved] of [llength $loads] loads of [$net getName] moved to $name"
      incr cloned
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  return $cloned
}

set cloned [clone_wide_buffers $block 8]
puts "clock_fanout: $cloned buffers cloned"
if {$cloned > 0} {
  detailed_placement
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
set split 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set changed 0
  foreach net [tree_nets $block core_clk 1] {
    set driver ""
    set loads {}
    set over 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
        if {[load_slew $iterm] > $cap} {
          set over 1
        }
      }
    }
    if {!$over || $driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    # A clock gate (sg13g2_slgcp_1, the kit's only size with a test enable)
    # is too weak for a tree net, so a buffer beside it takes all its loads.
    # Splitting off only the far loads builds a chain of one-load buffers
    # that adds delay and leaves the gate's slew as it was.
    set driver_inst [$driver getInst]
    if {[string match sg13g2_slgcp_* [[$driver_inst getMaster] getName]]} {
      set name "clock_gate_drive_$split"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation $driver_x $driver_y
      $buffer setPlacementStatus PLACED
      puts "clock_slew: [llength $loads] loads of [$net getName] moved to $name beside the gate [$driver_inst getName]"
      incr split
      incr changed
      continue
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $split_um * $dbu} {
        lappend far $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $far] == 0} {
      utl::warn FLW 940 "clock net [$net getName] is over the slew cap with no far load"
      continue
    }
    set name "clock_split_$split"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    # A single far load gets its buffer half way: at the load itself, the
    # buffer would leave the driver the same wire.
    if {[llength $far] == 1} {
      $buffer setLocation [expr {($sum_x + $driver_x) / 2}] [expr {($sum_y + $driver_y) / 2}]
    } else {
      $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    }
    $buffer setPlacementStatus PLACED
    puts "clock_slew: [llength $far] of [llength $loads] loads of [$net getName] moved to $name"
    incr split
    incr changed
  }
  if {$changed == 0} {
    break
  }
  detailed_placement
}
puts "clock_slew: $split buffers added"
