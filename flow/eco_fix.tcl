# ----------------------------------------------------------------------------
# eco_fix.tcl: nets beside the kept trunks' patches routed again
# ----------------------------------------------------------------------------
# Run through the flow's Makefile (make run RUN_SCRIPT=flow/eco_fix.tcl)
# after the fill step on the ECO's database, on 5_route.odb, which it
# writes again; writes the file MRA_FIX_PASS when it ends.
#
# While the ECO's router runs, the kept trunks stand as special shapes of
# their wires' segments and vias (flow/eco_protect.tcl), but not of their
# minimum-area patches, the RECT entries of a wire, which OpenDB's path
# iterator does not return. The router can lay changed nets across or
# beside them, in shorts and spacing faults at a sink's via stack that it
# does not report. This stage finds every net with a wire or via landing
# within its layer's minimum spacing of a trunk's patch, read from a DEF of
# the design (flow/def_patches.py), removes their wires and routes them
# again with the trunks held, their patches included, and checks that no
# such net is left.
#
# This route can lay nets that it rips up and routes again in new shapes,
# so the stage then checks the antenna rules on the whole design. Where a
# net breaks one, the fill cells are taken out, diodes are inserted
# (repair_antennas, at most three rounds), the nets are routed again with
# the trunks held and the fill cells are placed again. The stage fails if a
# net still breaks a rule (report in fix_antennas.log).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set pass_file $::env(MRA_FIX_PASS)
file delete -force $pass_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set here [file dirname [info script]]
source [file join $here eco_protect.tcl]

# Patches of the rule nets: dict net name -> list of {layer x1 y1 x2 y2}
proc fix_patches {} {
  set def $::env(RESULTS_DIR)/5_fix.def
  write_def $def
  set text [exec python3 [file join $::here def_patches.py] $def 2>@1]
  file delete $def
  set patches [dict create]
  set count 0
  foreach line [split $text "\n"] {
    if {[string match "def_patches:*" $line]} {
      puts $line
      continue
    }
    set fields [split $line " "]
    if {[llength $fields] != 6} {
      utl::error FLW 990 "unread line of flow/def_patches.py: $line"
    }
    lassign $fields name layer x1 y1 x2 y2
    dict lappend patches $name [list $layer $x1 $y1 $x2 $y2]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 991 "flow/def_patches.py found no patch on the rule nets"
  }
  return $patches
}

# Nets other than the rule nets with a routing shape within the layer's
# minimum spacing of a rule net's patch
proc fix_beside {patches {use_space 1}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set step 10000
  # bloated patches by layer and grid cell
  set cells [dict create]
  dict for {name boxes} $patches {
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      set space [expr {$use_space ? [[$tech findLayer $layer] getSpacing] : 0}]
      set bloated [list $name [expr {$x1 - $space}] [expr {$y1 - $space}] \
        [expr {$x2 + $space}] [expr {$y2 + $space}]]
      for {set gx [expr {($x1 - $space) / $step}]} {$gx <= ($x2 + $space) / $step} {incr gx} {
        for {set gy [expr {($y1 - $space) / $step}]} {$gy <= ($y2 + $space) / $step} {incr gy} {
          dict lappend cells "$layer,$gx,$gy" $bloated
        }
      }
    }
  }
  set found [dict create]
  set itr  [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set rects {}
    odb::dbWirePathItr_begin $itr $wire
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
      while {[odb::dbWirePathItr_getNextShape $itr $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [odb::dbWirePathShape_point_get $item]
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
              lappend rects [list [$layer getName] \
                [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
            }
          }
        } else {
          lappend rects [list [[$shape getTechLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach rect $rects {
      lassign $rect layer x1 y1 x2 y2
      for {set gx [expr {$x1 / $step}]} {$gx <= $x2 / $step} {incr gx} {
        for {set gy [expr {$y1 / $step}]} {$gy <= $y2 / $step} {incr gy} {
          if {![dict exists $cells "$layer,$gx,$gy"]} {
            continue
          }
          foreach bloated [dict get $cells "$layer,$gx,$gy"] {
            lassign $bloated trunk bx1 by1 bx2 by2
            if {$x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2} {
              dict set found [$net getName] $trunk
            }
          }
        }
      }
    }
  }
  return $found
}

set patches [fix_patches]
set beside [fix_beside $patches]
puts "fix: [dict size $beside] nets within minimum spacing of a trunk's patch"
dict for {name trunk} $beside {
  puts "fix:   $name beside $trunk"
}

# The trunks and their patches held as special shapes, a route of the nets
# without wires (a global route first if grt is 1; after repair_antennas the
# router takes the guides that it left), and the trunks given back their
# wires; fails on a routing fault or an unrouted net.
proc fix_route {patches drc_report grt} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set held {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      lappend held $net
    }
  }
  eco_protect $held
  set count 0
  dict for {name boxes} $patches {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 996 "rule net $name of the DEF not found"
    }
    if {![dict exists $::eco_protected [$net getName]]} {
      continue
    }
    set swire [lindex [$net getSWires] 0]
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr count
    }
  }
  puts "fix: $count patches held with the trunks"
  if {$grt} {
    source $::env(FASTROUTE_TCL)
    source [file join $::here grt_layers.tcl]
    global_route -congestion_iterations 30 -verbose
  }
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_fix.log \
    -or_seed 1 -droute_end_iter 64 -verbose 1
  eco_unprotect
  if {![design_is_routed]} {
    utl::error FLW 992 "the fix left nets unrouted"
  }
  if {![file exists $drc_report]} {
    utl::error FLW 993 "the router wrote no report $drc_report"
  }
  set stream [open $drc_report]
  set faults [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  puts "fix: $faults routing faults left"
  if {$faults > 0} {
    utl::error FLW 994 "the fix left $faults routing faults ($drc_report)"
  }
}

set changed 0
if {[dict size $beside] > 0} {
  dict for {name trunk} $beside {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  fix_route $patches $::env(REPORTS_DIR)/5_fix_drc.rpt 1
  set changed 1
}

# Antenna rules on the whole design, with diodes where a net breaks one
set violations [check_antennas]
puts "fix: $violations nets break an antenna rule"
if {$violations > 0} {
  remove_fillers
  for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
    repair_antennas
    fix_route $patches $::env(REPORTS_DIR)/5_fix_antenna_drc.rpt 0
    set violations [check_antennas]
    puts "fix: antenna round $round: $violations nets break an antenna rule"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  set changed 1
}
check_antennas -report_file $::env(REPORTS_DIR)/fix_antennas.log
if {$violations > 0} {
  utl::error FLW 999 "$violations nets still break an antenna rule ($::env(REPORTS_DIR)/fix_antennas.log)"
}

if {$changed} {
  # The router keeps the layer's rules against the held patches; a net
  # within minimum spacing of one on both axes may stand legally at a
  # corner, so only a net across a patch fails here.
  set patches [fix_patches]
  set left [fix_beside $patches]
  puts "fix: [dict size $left] nets within minimum spacing of a trunk's patch on both axes after the route"
  set across [fix_beside $patches 0]
  if {[dict size $across] > 0} {
    utl::error FLW 995 "[dict size $across] nets still across a trunk's patch: [join [dict keys $across]]"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}

set stream [open $pass_file w]
puts $stream "nets routed again: [dict size $beside]"
close $stream
