# ----------------------------------------------------------------------------
# sram_offset.tcl: scheduled SRAM clock offset on the built tree
# ----------------------------------------------------------------------------
# Sourced by flow/post_cts.tcl. Each SRAM gets a branch of clock buffers,
# fed from the ungated core_clk net whose arrival plus that branch comes
# nearest the target: the mean register arrival less the slow corner's
# offset and a bias. Taps and branch lengths are tried in the order of
# their estimate and the best measured one is kept.
#
# The root mux net is no tap. The mux (mux2_2) drives the whole tree, and
# any load added to its net delays every register.
#
# The bias covers what the offsets lose between these placement estimates
# and the routed layout, which would otherwise take them outside their
# 0.15 ns tolerance.

source constraints/mra_schedule.tcl
source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Arrivals are read without derate, at the slow corner.
# The port budgets are set against the tree only once, in post_cts.tcl,
# because OpenSTA cannot replace a delay that has a reference pin.
set ::clock_tree_built 0
read_sdc $::env(MRA_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising arrival of a clock at a pin and corner, in ns
proc clock_arrival {pin clock_name corner} {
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

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean_register_arrival {clock_name corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [clock_arrival $pin $clock_name $corner]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# ----------------------------------------------------------------------------
# Ungated part of the core_clk tree
# ----------------------------------------------------------------------------
# Taps are the nets below the root mux that only buffers drive, so an SRAM
# branch is never behind a clock gate.

set root_net [root_mux_net $block $mra_schedule_clock]
set taps {}
foreach net [tree_nets $block $mra_schedule_clock 0] {
  if {$net ne $root_net} {
    lappend taps $net
  }
}

# A tap must stay within the kit's fanout limit of 8 with the SRAM buffer
# added, counting the branches already on it.
proc tap_room {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads < 8}]
}

# Arrival at the driver of each tap and its place
sta::worst_slack_cmd max
set tap_data {}
foreach net $taps {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set arrival [clock_arrival [iterm_pin $iterm] $mra_schedule_clock slow]
      lassign [$iterm getAvgXY] found x y
      if {$arrival ne "" && $found} {
        lappend tap_data [list $net $arrival $x $y]
      }
    }
  }
}

set offset_bias 0.08
set register_mean [mean_register_arrival $mra_schedule_clock slow]
set target_offset [expr {$mra_schedule_offset(slow) + $offset_bias}]
set target [expr {$register_mean - $target_offset}]
puts [format "sram_offset: %d taps, register mean %.3f ns, SRAM target %.3f ns" \
  [llength $tap_data] $register_mean $target]

# ----------------------------------------------------------------------------
# One branch per SRAM
# ----------------------------------------------------------------------------
# A branch is a chain of buf_16 cells spread evenly from the tap's driver to
# the SRAM's clock pins, one for every segment_um of distance, or fewer, down
# to one for every longest_um, where the branch must be shorter to reach
# the target; the clock check holds every tree pin of the longer segments
# to the slew cap. The last cell stands at the pins, because one placed a
# segment short of them can be legalized into the channel beyond the next
# SRAM, and its net then goes round that SRAM.

set ::buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set segment_um 300.0
set longest_um 500.0
set tries_per_sram 6

# First guess: 0.13 ns a stage and 0.2 ns per mm of wire
proc estimate {tap_arrival distance_um stages} {
  return [expr {$tap_arrival + 0.13 * $stages + 0.0002 * $distance_um}]
}

proc build_branch {name tap x0 y0 x1 y1 stages loads} {
  set block [ord::get_db_block]
  set insts {}
  set nets {}
  set input $tap
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $::buffer_master "${name}_$stage"]
    set output [odb::dbNet_create $block "${name}_net_$stage"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set fraction [expr {double($stage) / $stages}]
    $buffer setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
    $buffer setPlacementStatus PLACED
    lappend insts $buffer
    lappend nets $output
    set input $output
  }
  foreach iterm $loads {
    $iterm connect $input
  }
  return [list $insts $nets]
}

proc remove_branch {branch loads} {
  foreach iterm $loads {
    $iterm disconnect
  }
  lassign $branch insts nets
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] eq "NULL"} {
      lappend clock_iterms $iterm
    }
  }
  if {[llength $clock_iterms] == 0} {
    continue
  }
  lassign [[lindex $clock_iterms 0] getAvgXY] found pin_x pin_y

  set target [expr {$register_mean - $target_offset}]
  set ranked {}
  foreach tap $tap_data {
    lassign $tap net arrival x y
    if {![tap_room $net]} {
      continue
    }
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set fewest [expr {max(1, int(ceil($distance / $longest_um)))}]
    set most   [expr {max(1, int(ceil($distance / $segment_um)))}]
    for {set stages $fewest} {$stages <= $most} {incr stages} {
      set error [expr {abs([estimate $arrival $distance $stages] - $target)}]
      lappend ranked [list $error $net $x $y $stages]
    }
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries_per_sram - 1}]]

  set name "sram_clkbuf_$index"
  incr index
  set best ""
  foreach candidate $ranked {
    lassign $candidate estimated net x y stages
    set branch [build_branch $name $net $x $y $pin_x $pin_y $stages $clock_iterms]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [clock_arrival [iterm_pin [lindex $clock_iterms 0]] $mra_schedule_clock slow]
    set error [expr {abs($register_mean - $arrival - $target_offset)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $x $y $stages $arrival]
    }
    remove_branch $branch $clock_iterms
  }
  lassign $best error net x y stages arrival
  build_branch $name $net $x $y $pin_x $pin_y $stages $clock_iterms
  puts [format "sram_offset: %s fed from %s by %d buffers, arrival %.3f ns, offset %.3f ns" \
    [$inst getName] [$net getName] $stages $arrival [expr {$register_mean - $arrival}]]
  # the branch loads its tap, so the registers' mean is taken again
  estimate_parasitics -placement
  set register_mean [mean_register_arrival $mra_schedule_clock slow]
}
puts [format "sram_offset: register mean %.3f ns with the branches" $register_mean]

detailed_placement
estimate_parasitics -placement
