# ----------------------------------------------------------------------------
# clock_channels.tcl: clock loads across an SRAM get their own driver
# ----------------------------------------------------------------------------
# Sourced by flow/post_cts.tcl after flow/clock_slew.tcl. The CIR and
# keystream columns leave channels between the SRAMs that only their west
# ends reach, and the tree builder, which does not see the SRAMs, drives
# registers in one channel from a buffer in the next. Routed, such a net
# goes round the column and its pins exceed the 0.30 ns slew cap.
#
# A tree buffer whose loads all lie across an SRAM from it moves to their
# centre. Where only some do, those loads move to a copy of the buffer on
# its input net, at their centre, so every sink keeps its depth. Where the
# input net has no room under the fanout limit of 8, the buffer moves to
# the centre of all its loads if none of them lies across an SRAM from
# there.
#
# Either way the crossing moves up a level, to the input net, which then
# reaches across the column, and the global route underestimates its
# slew. Where the moves leave an input net with two or more loads beyond
# 300 um (the tree builder's own buffer spacing) on one side of its
# driver, up or down the column, those loads move to a repeater beside
# the nearest of them. The repeater costs a buffer's delay (about 0.12 ns
# at the slow corner) and saves the long wire's.

source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]
set ::channel_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::channel_srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# An SRAM lies between two points that share its x range
proc across_sram {x0 y0 x1 y1} {
  foreach box $::channel_srams {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$x0 >= $box_x0 && $x0 <= $box_x1 && $x1 >= $box_x0 && $x1 <= $box_x1
        && $box_y0 >= min($y0, $y1) && $box_y1 <= max($y0, $y1)} {
      return 1
    }
  }
  return 0
}

set moved  0
set copied 0
set repeat_um 300
set ::channel_inputs {}
foreach port_name {core_clk smp_clk} {
  foreach net [tree_nets $block $port_name 1] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0
        || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set across {}
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {[across_sram $driver_x $driver_y $x $y]} {
        lappend across $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $across] == 0} {
      continue
    }
    set inst [$driver getInst]
    set centre_x [expr {$sum_x / [llength $across]}]
    set centre_y [expr {$sum_y / [llength $across]}]

    # All loads across: the buffer moves
    if {[llength $across] == [llength $loads]} {
      $inst setLocation $centre_x $centre_y
      lappend ::channel_inputs [[$inst findITerm A] getNet]
      puts "clock_channels: [$inst getName] moved to its [llength $loads] loads across an SRAM"
      incr moved
      continue
    }

    # Some loads across: a copy on the same input net takes them
    set input_net [[$inst findITerm A] getNet]
    set input_loads 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr input_loads
      }
    }
    if {$input_loads >= 8} {
      # Input net full: the buffer moves to the centre of all its loads
      # instead, where none of them lies across an SRAM from it
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre_x [expr {$sum_x / [llength $loads]}]
      set centre_y [expr {$sum_y / [llength $loads]}]
      set still_across 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        incr still_across [across_sram $centre_x $centre_y $x $y]
      }
      if {$still_across > 0} {
        utl::warn FLW 947 "[llength $across] loads of [$net getName] lie across an SRAM, and its input net is full"
        continue
      }
      $inst setLocation $centre_x $centre_y
      lappend ::channel_inputs $input_net
      puts "clock_channels: [$inst getName] moved to the centre of its [llength $loads] loads, [llength $across] of them across an SRAM"
      incr moved
      continue
    }
    set name "[$inst getName]_far"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    foreach iterm $across {
      $iterm disconnect
      $iterm connect $branch
    }
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $branch
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    lappend ::channel_inputs $input_net
    puts "clock_channels: [llength $across] of [llength $loads] loads of [$net getName] moved to $name"
    incr copied
  }
}
# Repeaters on the input nets that the moves stretched. The columns stack
# their SRAMs vertically, so the far loads of such a net lie up or down the
# column from its driver; each side with two or more loads beyond the
# buffer distance gets a repeater beside the nearest of them. A single far
# load keeps its wire, which a repeater beside it would not shorten.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set repeated 0
# By name, as in clock_slew.tcl: an order by handle differs from run to run.
foreach net [lmap name [lsort -unique [lmap net $::channel_inputs {$net getName}]] {$block findNet $name}] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sides [dict create up {} down {}]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $repeat_um} {
      dict lappend sides [expr {$y > $driver_y ? "up" : "down"}] [list $distance $iterm $x $y]
    }
  }
  dict for {side far} $sides {
    if {[llength $far] < 2} {
      continue
    }
    if {[llength $far] == [llength $loads]} {
      utl::warn FLW 948 "every load of [$net getName] lies beyond $repeat_um um of its driver; no repeater"
      continue
    }
    set far [lsort -real -index 0 $far]
    lassign [lindex $far 0] distance nearest x y
    set name "[[$driver getInst] getName]_repeat_$side"
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    foreach item $far {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $branch
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $branch
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    puts [format "clock_channels: %d of %d loads of %s %s the column, the nearest %.0f um from its driver, moved to %s" \
      [llength $far] [llength $loads] [$net getName] $side $distance $name]
    incr repeated
  }
}
puts "clock_channels: $moved buffers moved, $copied copies added, $repeated repeaters added"
if {$moved + $copied + $repeated > 0} {
  detailed_placement
}
