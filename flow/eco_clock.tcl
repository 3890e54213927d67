# ----------------------------------------------------------------------------
# eco_clock.tcl: clock tree fixes on extracted parasitics
# ----------------------------------------------------------------------------
# Sourced by flow/eco.tcl after the first extraction, ahead of timing repair.
# The tree and the SRAM branches were sized on placement estimates; routed,
# some leaf nets were slower than the clock slew limits and two SRAM
# branches arrived 0.22 ns late (run 6). Nets changed here get placement
# estimates until the extraction at the end of the ECO; they are listed in
# ::eco_changed_nets.
#
#   1. A tree buffer whose loads see more than the slew limit, or that has
#      more than 8 loads, is cloned:
#      the copy hangs on the same input net, at the centre of the half of
#      the loads that it takes, so every sink keeps its depth.
#   2. An SRAM branch whose offset falls short of the slow corner's target
#      by more than a third of the tolerance is fed one tree level higher,
#      from the input net of its tap's driver, while that comes nearer the
#      target (three levels at most).
#
# Arrivals and slews are read at the slow corner without derate; the
# derates of the flow SDC are set again at the end.

source constraints/mra_schedule.tcl
source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]

# Slew limits at the slow corner: register clock pins are held to 150 ps at
# the typical corner by sign-off, about 0.20 ns at the slow one; other tree
# pins to the SDC's cap of constraints/mra_clocks.tcl. Each less a margin:
# with 0.18 ns for the register pins, the new route of run 7 left seven of
# them at up to 171 ps at the typical corner, and with 0.15 ns, one at
# 155.7 ps (run 9).
set eco_sink_slew_limit 0.13
set stream [open constraints/mra_clocks.tcl]
if {![regexp {set ::mra_clock_slew_cap\(core_clk\)\s+([0-9.]+)} [read $stream] -> slew_cap]} {
  utl::error FLW 966 "no clock slew cap in constraints/mra_clocks.tcl"
}
close $stream
set eco_tree_slew_limit [expr {$slew_cap - 0.01}]

set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc eco_iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc eco_slew {iterm} {
  set worst 0.0
  foreach vertex [[eco_iterm_pin $iterm] vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [sta::Vertex_slew $vertex $edge max] * 1e9)}]
    }
  }
  return $worst
}

# Rising arrival of a clock at a pin at one corner, in ns
proc eco_arrival {pin clock_name corner} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> path_corner path_clock mark]} {
      continue
    }
    if {$path_corner eq $corner && $path_clock eq $clock_name && $mark eq "^"} {
      set found [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  return $found
}

proc eco_register_mean {clock_name corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [eco_arrival $pin $clock_name $corner]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Placement estimate of the nets given, every other net keeping its
# extracted parasitics
proc eco_estimate {nets} {
  lappend ::eco_changed_nets {*}$nets
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      utl::error FLW 965 "net [$net getName] not found in timing"
    }
    est::estimate_parasitic_net $sta_net
  }
}

proc eco_input_net {inst} {
  return [[$inst findITerm A] getNet]
}

proc eco_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# 1. Slew
# ----------------------------------------------------------------------------
set cloned 0
for {set round 0} {$round < 3} {incr round} {
  sta::worst_slack_cmd max
  set nets {}
  foreach port {core_clk smp_clk host_clk} {
    lappend nets {*}[tree_nets $block $port 1]
  }
  set changed 0
  set estimate {}
  foreach net [lsort -unique $nets] {
    set driver ""
    set loads {}
    set over 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      # sign-off counts an antenna diode as capacitance, not as fanout
      if {[string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lappend loads $iterm
      set master_name [[[$iterm getInst] getMaster] getName]
      set limit [expr {[string match sg13g2_buf_* $master_name] ? $eco_tree_slew_limit : $eco_sink_slew_limit}]
      set slew [eco_slew $iterm]
      if {$slew > $limit} {
        set over [expr {max($over, $slew)}]
      }
    }
    set wide [expr {[llength $loads] > 8}]
    if {($over == 0 && !$wide) || $driver eq "" || [llength $loads] < 2} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set parent "NULL"
    if {[string match sg13g2_buf_* [$master getName]]} {
      set parent [eco_input_net $inst]
    }
    if {$parent eq "NULL" || [eco_fanout $parent] >= 8} {
      utl::warn FLW 961 [format "clock net %s: slew %.3f ns, driver %s cannot be cloned" \
        [$net getName] $over [$inst getName]]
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
    set name "eco_clone_$cloned"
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
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $branch
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    lappend estimate $net $branch $parent
    puts [format "eco_clock: slew %.3f ns, fanout %d on %s: %d loads moved to %s" \
      $over [llength $loads] [$net getName] [llength $moved] $name]
    incr cloned
    incr changed
  }
  if {$changed == 0} {
    break
  }
  eco_estimate [lsort -unique $estimate]
}
puts "eco_clock: $cloned tree buffers cloned for slew"

# ----------------------------------------------------------------------------
# 2. SRAM branches
# ----------------------------------------------------------------------------
set target $mra_schedule_offset(slow)
set register_mean [eco_register_mean $mra_schedule_clock slow]
set moved_branches 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_iterm [$inst findITerm A_CLK]
  set net [$pin_iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 962 "[$inst getName]/A_CLK is not connected"
  }
  set offset [expr {$register_mean - [eco_arrival [eco_iterm_pin $pin_iterm] $mra_schedule_clock slow]}]
  puts [format "eco_clock: %s offset %.3f ns (target %.3f)" [$inst getName] $offset $target]
  if {$target - $offset <= $mra_schedule_tolerance / 3.0} {
    continue
  }
  # the first buffer of the branch hangs on its tap; the branch runs on
  # through buffers, clones of step 1 included, to the pin's net
  set first ""
  foreach candidate [$block getInsts] {
    if {![regexp {^sram_clkbuf_\d+_1$} [$candidate getName]]} {
      continue
    }
    set pending [list [[$candidate findITerm X] getNet]]
    for {set step 0} {$step < 40 && [llength $pending] > 0} {incr step} {
      set walk [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$walk eq $net} {
        set first $candidate
        break
      }
      foreach iterm [$walk getITerms] {
        if {[$iterm isInputSignal]
            && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          lappend pending [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    if {$first ne ""} {
      break
    }
  }
  if {$first eq ""} {
    utl::warn FLW 963 "no SRAM branch found for [$inst getName]"
    continue
  }
  # up to three levels, while each comes nearer the target
  for {set level 0} {$level < 3 && $target - $offset > $mra_schedule_tolerance / 3.0} {incr level} {
    set tap [eco_input_net $first]
    set tap_driver ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap_driver [$iterm getInst]
      }
    }
    if {$tap_driver eq "" || ![string match sg13g2_buf_* [[$tap_driver getMaster] getName]]} {
      break
    }
    set parent [eco_input_net $tap_driver]
    if {$parent eq "NULL" || [eco_fanout $parent] >= 8} {
      utl::warn FLW 964 "[$inst getName]: the net above [$tap getName] is full"
      break
    }
    [$first findITerm A] disconnect
    [$first findITerm A] connect $parent
    eco_estimate [list $tap $parent]
    set mean [eco_register_mean $mra_schedule_clock slow]
    set moved [expr {$mean - [eco_arrival [eco_iterm_pin $pin_iterm] $mra_schedule_clock slow]}]
    if {abs($target - $moved) < abs($target - $offset)} {
      puts [format "eco_clock: %s fed from %s: offset %.3f ns" [$inst getName] [$parent getName] $moved]
      set offset $moved
      incr moved_branches
    } else {
      [$first findITerm A] disconnect
      [$first findITerm A] connect $tap
      eco_estimate [list $tap $parent]
      puts [format "eco_clock: %s kept on %s (%.3f ns one level up)" [$inst getName] [$tap getName] $moved]
      break
    }
  }
}
puts "eco_clock: $moved_branches levels gained by SRAM branches"

# The flow SDC's derates
foreach line [split [read [open $::env(MRA_SDC)]] "\n"] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    eval $line
  }
}
