# ----------------------------------------------------------------------------
# check.tcl: stage checks that stop the flow
# ----------------------------------------------------------------------------
# Run through the flow's Makefile (make run RUN_SCRIPT=flow/check.tcl) with
# MRA_CHECK_STAGE set to floorplan or place. Every finding is printed; on
# none the file MRA_CHECK_PASS is written, which the project Makefile waits
# for, because the flow's run target does not pass an exit status on.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(MRA_CHECK_STAGE)
set pass_file $::env(MRA_CHECK_PASS)
file delete -force $pass_file
switch $stage {
  floorplan { set database 2_floorplan.odb }
  place     { set database 3_place.odb }
  default   { utl::error FLW 950 "unknown stage $stage" }
}
read_db $::env(RESULTS_DIR)/$database
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set findings 0

# Only the first findings are printed, all are counted.
proc finding {message} {
  upvar #0 findings count
  incr count
  if {$count <= 50} {
    puts "CHECK FAIL: $message"
  }
}

proc lines_of {text pattern} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp $pattern $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The committed SDC is read again, because the flow's own copy is written
# back by the tool and drops whatever matched nothing.
utl::teeStringBegin
read_sdc $::env(MRA_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [lines_of $sdc_log {^\[(WARNING|ERROR) STA-}] {
  finding "SDC: $line"
}

# Registers see scan_clk and their functional clock in the one flow SDC, so
# multiple clocks are expected here; sign-off times each mode alone.
utl::redirectStringBegin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
  -loops -generated_clocks -no_clock
set setup_log [utl::redirectStringEnd]

# The chains are stitched only after global placement, so at the floorplan
# the scan data inputs are open and left out.
set listed ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line all heading]} {
    set listed $heading
    continue
  }
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {$stage eq "floorplan" && [string match "*unconstrained endpoints*" $listed]
      && [string match "*/SCD" $item]} {
    continue
  }
  finding "check_setup: $listed $item"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    finding "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding "macro [$inst getName] leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 != 0 || $y % 5 != 0} {
    finding "macro [$inst getName] origin ($x, $y) is off the 0.005 um grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    if {max($gap_x, $gap_y) < $dbu} {
      finding "macros [$first getName] and [$second getName] are less than 1 um apart"
    }
  }
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
lassign $::env(MRA_KEEPOUT) keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout [list [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
                  [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]]

proc inside_keepout {x0 y0 x1 y1} {
  upvar #0 keepout box
  return [expr {$x0 < [lindex $box 2] && $x1 > [lindex $box 0] && $y0 < [lindex $box 3] && $y1 > [lindex $box 1]}]
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    finding "instance [$inst getName] lies in the keep-out"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        finding "supply shape of [$net getName] lies in the keep-out"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        finding "pin [$bterm getName] lies in the keep-out"
      }
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    finding "row [$row getName] reaches into the keep-out"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {![check_power_grid -net [$net getName]]} {
      finding "supply net [$net getName] is not one connected grid"
    }
  }
}

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
if {$stage eq "place"} {
  if {[catch {check_placement -verbose} message]} {
    finding "placement: $message"
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      finding "instance [$inst getName] is not placed"
    }
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
      finding "scan flop [$inst getName] is on no chain"
    }
  }
}

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------
# A record, not a check: placement timing uses ideal clocks and estimated
# wires.
if {$stage eq "place"} {
  estimate_parasitics -placement
  set report $::env(REPORTS_DIR)/mra_place_setup.rpt
  set worst [expr {[sta::worst_slack_scene slow max] * 1e9}]
  set out [open $report w]
  puts $out [format "worst setup slack at the slow corner: %.3f ns" $worst]
  close $out
  report_checks -path_delay max -scenes slow -format end -group_path_count 5 >> $report
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} \
    -format full_clock_expanded >> $report
  puts [format "setup at the slow corner: worst %.3f ns, paths in %s" $worst $report]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$findings > 0} {
  puts "CHECK $stage: $findings findings"
} else {
  puts "CHECK $stage: clean"
  set out [open $pass_file w]
  puts $out "clean"
  close $out
}
