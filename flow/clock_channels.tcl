# ----------------------------------------------------------------------------
# clock_channels.tcl: clock loads across an SRAM get their own driver
# ----------------------------------------------------------------------------
# Sourced by flow/post_cts.tcl after flow/clock_slew.tcl. The CIR and
# keystream columns leave channels between the SRAMs that only their west
# ends reach, and the tree builder, which does not see the SRAMs, drives
# registers in one channel from a buffer in the next. Routed, such a net
# goes round the column: on the global route of a trial, 27 core_clk tree
# pins were over the 0.30 ns cap and 27 register clock pins over 150 ps at
# the typical corner, all on nets of this kind.
#
# A tree buffer whose loads all lie across an SRAM from it moves to their
# centre. Where only some do, those loads move to a copy of the buffer on
# its input net, at their centre, so every sink keeps its depth; the input
# net must have room under the fanout limit of 8.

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
      utl::warn FLW 947 "[llength $across] loads of [$net getName] lie across an SRAM, and its input net is full"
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
    puts "clock_channels: [llength $across] of [llength $loads] loads of [$net getName] moved to $name"
    incr copied
  }
}
puts "clock_channels: $moved buffers moved, $copied copies added"
if {$moved + $copied > 0} {
  detailed_placement
}
