# ----------------------------------------------------------------------------
# eco.tcl: timing and electrical repair on the routed database
# ----------------------------------------------------------------------------
# Run through the flow's Makefile (make run RUN_SCRIPT=flow/eco.tcl) after
# detailed routing, on 5_2_route_dr.odb; writes 5_2_route.odb, which the
# flow's fill step reads next, and the file MRA_ECO_PASS when it ends.
#
# Placement estimates miss the detours that routed wires take round the
# SRAMs, so repair works on the extracted parasitics of the routed
# database. Nets that repair changes get placement estimates until the
# next extraction.
#
#   1. extraction (OpenRCX, the platform's rules) in a session of its own,
#      and the timing before
#   2. repair_design, setup repair and hold repair, both corners loaded;
#      clock nets are left as the tree stage built them
#   3. legalization with only new and resized cells free
#   4. the changed nets' wires removed, a global route of those nets and a
#      detailed route in this session, antenna repair; the clock trunks keep
#      their wires, and nets left open are routed again
#   5. the database written and extracted in a session of its own
#      (flow/eco_extract.tcl), and the timing after read
#   6. while setup, hold or an electrical limit still fails, a second and
#      then a third round on the last extraction with smaller margins, each
#      kept only if no figure is worse

set eco_script [info script]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_dr.odb 5_1_grt.sdc
source [file join [file dirname [info script]] reset_trees_off.tcl]
source [file join [file dirname [info script]] reset_arcs.tcl]
set_propagated_clock [all_clocks]

set pass_file $::env(MRA_ECO_PASS)
file delete -force $pass_file
set block [ord::get_db_block]
set spef_dir $::env(RESULTS_DIR)

# Sign-off's parasitics are the typical extraction with the capacitance
# scaled for the other corners, and the ECO times each corner the same way.
array set cap_factor {slow 1.12 fast 0.88}

# Each corner's parasitics from the last extraction, less the nets named:
# those, and nets made since, keep the placement estimate.
proc load_parasitics {drop_nets} {
  set base $::env(RESULTS_DIR)/$::eco_spef
  set drop_file $::env(RESULTS_DIR)/eco_changed_nets.txt
  set stream [open $drop_file w]
  foreach net $drop_nets {
    puts $stream [$net getName]
  }
  close $stream
  set command [list python3 [file join [file dirname $::eco_script] spef_corners.py] $base.spef --drop $drop_file]
  foreach corner $::env(CORNERS) {
    lappend command --corner $base.$corner.spef $::cap_factor($corner)
  }
  puts [exec {*}$command]
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base.$corner.spef
  }
}

# Extraction of a written database, in a session of its own
proc extract_written {db_file name} {
  set openroad openroad
  if {[info exists ::env(OPENROAD_EXE)] && $::env(OPENROAD_EXE) ne ""} {
    set openroad $::env(OPENROAD_EXE)
  }
  set log $::env(LOG_DIR)/5_2_eco_extract_$name.log
  set ::env(MRA_ECO_DB) $db_file
  set ::env(MRA_ECO_SPEF) $name
  exec $openroad -no_init -threads $::env(NUM_CORES) -exit \
    [file join [file dirname $::eco_script] eco_extract.tcl] >& $log
  if {![file exists $::env(RESULTS_DIR)/$name.spef]} {
    utl::error FLW 962 "extraction of $db_file wrote no SPEF (see $log)"
  }
  set ::eco_spef $name
  load_parasitics {}
}

proc report_state {label} {
  puts "eco: $label"
  puts "eco: $label setup WNS [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]\
    hold WNS [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators > \
    $::env(REPORTS_DIR)/eco_$label.electrical.rpt
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::redirectStringEnd]
  set count 0
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  puts "eco: $label electrical violations $count"
  set ::eco_state($label) [list [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] $count]
}

# repair_design buffers a net on its Steiner tree, which runs straight over
# the SRAMs: a net whose routed wire detours round a bank (a flop above
# u_cir3 into a data pin on its lower edge, 0.25 pF) is left over its slew
# or capacitance limit, because the tree shows no need of a buffer. Each
# net still over a limit, or whose driver's slew is over 1 ns, gets a buf_8
# beside its driver, which then drives only that buffer.
proc drive_long_nets {} {
  set block [ord::get_db_block]
  set iterms [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
      dict set iterms "$name/[[$iterm getMTerm] getName]" $iterm
    }
  }
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::redirectStringEnd]
  set nets [dict create]
  # Nets whose driver's slew is over slow_ns at the slow corner. Some gates
  # (o21ai, a22oi) have only size 1 in the kit, so setup repair cannot
  # upsize them and they get a buffer instead.
  set slow_ns 1.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set worst 0.0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set worst [expr {max($worst, [sta::Vertex_slew $vertex $edge max] * 1e9)}]
        }
      }
      if {$worst > $slow_ns} {
        dict set nets [$net getName] $net
      }
    }
  }
  set slow_count [dict size $nets]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    if {![dict exists $iterms $pin_name]} {
      utl::error FLW 970 "violating pin $pin_name not found"
    }
    set net [[dict get $iterms $pin_name] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  set count 0
  if {![info exists ::eco_drive_count]} {
    set ::eco_drive_count 0
  }
  dict for {name net} $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [string map {\\ {}} $name]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_drive_$::eco_drive_count -net_name eco_drive_${::eco_drive_count}_net
    lappend ::eco_changed_nets $net
    incr count
    incr ::eco_drive_count
  }
  puts "eco: $count long nets given a buffer at their driver ($slow_count slower than $slow_ns ns)"
}

# ----------------------------------------------------------------------------
# 1. Extraction and timing before
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, and
# the router then reads its own wires back wrongly (DRT-1010 at off-grid
# SRAM and port pins), so it runs in a session of its own.
extract_written 5_2_route_dr.odb 5_2_eco_before
report_state before

# ----------------------------------------------------------------------------
# 2. Repair
# ----------------------------------------------------------------------------
# The state of every instance and the pins of every net, to find what the
# clock fixes and repair touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set ::eco_pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_pins_before [$net getName] [net_pins $net]
    }
  }
}

# Margins: sign-off holds each pin to 80% of its Liberty slew limit, and
# the route after repair, with its new antenna diodes, adds slew beyond a
# 20% margin. The setup and hold margins cover the nets that repair
# makes, which are timed on placement estimates until they are routed.
proc eco_repair {round slew_margin cap_margin setup_margin hold_margin} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  report_state design$round
  drive_long_nets
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  report_state drive$round
  repair_timing -setup -setup_margin $setup_margin
  report_state setup$round
  # Hold repair may not spend setup slack (no -allow_setup_violations),
  # and setup is repaired once more after it.
  repair_timing -hold -hold_margin $hold_margin
  report_state hold$round
  repair_timing -setup -setup_margin $setup_margin
  report_state final$round
}

# ----------------------------------------------------------------------------
# 3. Legalization
# ----------------------------------------------------------------------------
# Cells that repair left alone stay where they are.
proc eco_legalize {} {
  set block [ord::get_db_block]
  set free {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_before $name]
        || [lindex [dict get $::eco_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend free $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $free] new or resized cells"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A net counts as changed if one of its cells is new, resized or moved, or
# if its pins are not those of before.
proc eco_touched {list_file} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} {
      continue
    }
    if {![dict exists $::eco_pins_before $name] || [dict get $::eco_pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  puts "eco: [dict size $touched] nets changed"
  set stream [open $list_file w]
  puts $stream [join [lsort [dict keys $touched]] "\n"]
  close $stream
  return $touched
}

eco_snapshot
set ::eco_changed_nets {}

# Repair honours the Liberty fanout limit of 8 only when the design
# carries it.
set_max_fanout 8 [current_design]
eco_repair "" 35 25 0.35 0.12
eco_legalize

# ----------------------------------------------------------------------------
# 4. Routing
# ----------------------------------------------------------------------------
# Only the changed nets lose their wires; the router keeps the rest. A
# clock net counts only if one of its sinks was resized or moved.
set touched [eco_touched $::env(RESULTS_DIR)/eco_touched_nets.txt]

# Nets under a non-default rule (the clock trunks) keep their wires and
# their rule from the route stage. The router loses pin connections of
# double-width wires that it reads back under the rule, and rewrites them
# at the default width when the rule is off. So the kept trunks are held
# out of the router while it runs (flow/eco_protect.tcl). A rule net with
# a changed pin is routed again under its rule.
source [file join [file dirname [info script]] eco_protect.tcl]

# Trunks that a held route of an earlier attempt of this stage left in a
# routing fault (flow/eco.tcl writes them to MRA_ECO_RELEASE and stops;
# make eco runs the stage again) lose their rule and their wire here, and
# are routed with the changed nets at the default width.
set ::eco_released {}
if {[file exists $::env(MRA_ECO_RELEASE)]} {
  set stream [open $::env(MRA_ECO_RELEASE)]
  foreach name [split [read $stream] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 968 "released trunk net $name not found"
    }
    $net setNonDefaultRule NULL
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend ::eco_released $name
  }
  close $stream
}
puts "eco: [llength $::eco_released] trunk nets released from their rule and routed again: [join $::eco_released]"

set ::eco_rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set ::eco_rules [$net getName] $rule
  }
}

# The rule nets to hold out of a route: every one but those named
proc eco_kept_trunks {routed_names} {
  set block [ord::get_db_block]
  set nets {}
  dict for {name rule} $::eco_rules {
    if {[lsearch -exact $routed_names $name] < 0} {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}
set clock_count 0
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_count
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires of [dict size $touched] changed nets removed, $clock_count of them clock nets"

source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_layers.tcl]
eco_protect [eco_kept_trunks [dict keys $touched]]
global_route -congestion_iterations 30 -verbose

# Held trunk nets in the router's report of faults: those that a fault
# names, and every other held trunk with a shape within 2 um of such a
# fault, since a trunk released alone can pass its fault to a neighbour.
proc eco_held_faults {drc_report} {
  if {![file exists $drc_report]} {
    return {}
  }
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {2 * $dbu}]
  set names {}
  set boxes {}
  foreach fault [lrange [split [regsub -all -line {^violation type} $text "\x01"] "\x01"] 1 end] {
    set held 0
    foreach {all name} [regexp -all -inline -line {net:(\S+)} $fault] {
      if {![dict exists $::eco_protected $name]} {
        set name [string map {\\ {}} $name]
      }
      if {[dict exists $::eco_protected $name]} {
        lappend names $name
        set held 1
      }
    }
    if {$held && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $fault \
        all x0 y0 x1 y1]} {
      lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
        [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
    }
  }
  if {[llength $boxes] > 0} {
    set block [ord::get_db_block]
    dict for {name held} $::eco_protected {
      set net [$block findNet $name]
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$sbox xMax] >= $x0 && [$sbox xMin] <= $x1 && [$sbox yMax] >= $y0 && [$sbox yMin] <= $y1} {
              lappend names $name
            }
          }
        }
      }
    }
  }
  return [lsort -unique $names]
}

proc eco_route_args {drc_report iterations} {
  return [list -output_drc $drc_report \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -or_seed 1 -droute_end_iter $iterations \
    -verbose 1 -drc_report_iter_step 5]
}

proc eco_report_faults {drc_report} {
  if {![file exists $drc_report]} {
    utl::error FLW 963 "the router wrote no report $drc_report"
  }
  set stream [open $drc_report]
  set faults [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $faults
}

# A pass of the router with the kept trunks held. The router cannot mend
# a fault against a held trunk, since it may not move the trunk, so the
# first route of a pass stops at 20 iterations. The held trunks that its
# report names are written to MRA_ECO_RELEASE and the stage stops, and
# make eco runs it again with those trunks released from the start. A
# trunk released within the session gets a guide that misses its pins
# (DRT-0218). Faults left between routed nets get the full 64 iterations.
proc eco_route_pass {drc_report} {
  file delete -force $drc_report
  detailed_route {*}[eco_route_args $drc_report 20]
  set held [eco_held_faults $drc_report]
  if {[llength $held] > 0} {
    set stream [open $::env(MRA_ECO_RELEASE) a]
    puts $stream [join $held "\n"]
    close $stream
    utl::error FLW 967 "[llength $held] held trunk nets in routing faults ([join $held]); the stage runs again with them released"
  }
  if {[eco_report_faults $drc_report] > 0} {
    file delete -force $drc_report
    detailed_route {*}[eco_route_args $drc_report 64]
  }
}

proc eco_detailed_route {drc_report} {
  eco_route_pass $drc_report
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    eco_route_pass $drc_report
  }
  eco_unprotect
  if {![design_is_routed]} {
    utl::error FLW 960 "the ECO left nets unrouted"
  }
  set faults [eco_report_faults $drc_report]
  puts "eco: $faults routing faults left ($drc_report)"
  return $faults
}

# Nets whose written wires do not join all their pins, found by
# flow/route_check.py on the written database in a session of its own, lose
# their wires and are routed again at the default width, and the database
# is written and checked again. Under the double-width rule among the kept
# wires, such trunks break Metal2 to Metal5 spacing that the router does
# not report. Each route reads the kept trunks back again and may leave a
# few more open, so the rounds go on until none is left, at most five.
proc eco_route_check {db_file list_file} {
  set openroad openroad
  if {[info exists ::env(OPENROAD_EXE)] && $::env(OPENROAD_EXE) ne ""} {
    set openroad $::env(OPENROAD_EXE)
  }
  exec $openroad -python -no_splash -exit \
    [file join [file dirname $::eco_script] route_check.py] $db_file $list_file \
    >>& $::env(LOG_DIR)/5_2_eco_route_check.log
  set names {}
  set stream [open $list_file]
  foreach line [split [read $stream] "\n"] {
    if {$line ne ""} {
      lappend names [lindex [split $line "\t"] 0]
      puts "eco: route check: $line"
    }
  }
  close $stream
  return $names
}

proc eco_mend {db_name drc_report} {
  set db_file $::env(RESULTS_DIR)/$db_name
  for {set round 0} {1} {incr round} {
    set names [eco_route_check $db_file \
      $::env(REPORTS_DIR)/eco_route_check_[file rootname $db_name]_$round.txt]
    if {[llength $names] == 0} {
      puts "eco: route check of $db_name after $round rounds: every net joins its pins"
      return 0
    }
    if {$round >= 5} {
      puts "eco: route check of $db_name after $round rounds: [llength $names] nets still open"
      return 1
    }
    set block [ord::get_db_block]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 964 "route check names net $name, which is not in the design"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: route check of $db_name, round [expr {$round + 1}]: [llength $names] nets routed again"
    eco_protect [eco_kept_trunks $names]
    global_route -congestion_iterations 30 -verbose
    eco_detailed_route $drc_report
    orfs_write_db $db_file
  }
}

# ----------------------------------------------------------------------------
# 5. Antennas, and the timing after
# ----------------------------------------------------------------------------
eco_detailed_route $::env(REPORTS_DIR)/5_eco_drc.rpt

# Extraction drops the router's minimum-area patches on Metal2 to Metal4,
# so the database is written first and extracted in a session of its own.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
eco_mend 5_2_route.odb $::env(REPORTS_DIR)/5_eco_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
extract_written 5_2_route.odb 5_2_eco_after
report_state after

# ----------------------------------------------------------------------------
# 6. Further rounds
# ----------------------------------------------------------------------------
# Repair now sees the routed wires of every net but its own new ones, so
# its margins are smaller. Only the changed nets lose their wires; the
# router of this session still holds the rest, and routes those nets
# again after a global route of the unrouted nets (its antenna rounds work
# the same way). A round's database is kept only if it is routed without
# faults or open nets and setup, hold and the electrical count are each no
# worse than after the round before; any failure leaves that round's
# database in place. A third round follows a kept second one while a
# figure still fails.
proc eco_no_worse {first second} {
  lassign $first setup1 hold1 electrical1
  lassign $second setup2 hold2 electrical2
  return [expr {$setup2 >= min($setup1, 0.0) && $hold2 >= min($hold1, 0.0)
                && $electrical2 <= $electrical1
                && ($setup2 > $setup1 || $hold2 > $hold1 || $electrical2 < $electrical1)}]
}

proc eco_round {round last} {
  lassign $::eco_state($last) setup hold electrical
  if {$setup >= 0.0 && $hold >= 0.0 && $electrical == 0} {
    puts "eco: no round $round needed"
    return 0
  }
  set kept 0
  if {[catch {
    eco_snapshot
    set ::eco_changed_nets {}
    eco_repair $round 35 25 0.15 0.06
    eco_legalize
    set touched [eco_touched $::env(RESULTS_DIR)/eco_touched_nets_$round.txt]
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    eco_protect [eco_kept_trunks [dict keys $touched]]
    global_route -congestion_iterations 30 -verbose
    set faults [eco_detailed_route $::env(REPORTS_DIR)/5_eco_drc_$round.rpt]
    if {$faults > 0} {
      error "$faults routing faults after round $round"
    }
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_$round.odb
    if {[eco_mend 5_2_route_$round.odb $::env(REPORTS_DIR)/5_eco_drc_$round.rpt]} {
      error "nets left open after round $round"
    }
    extract_written 5_2_route_$round.odb 5_2_eco_after_$round
    report_state after$round
    if {[eco_no_worse $::eco_state($last) $::eco_state(after$round)]} {
      file copy -force $::env(RESULTS_DIR)/5_2_route_$round.odb $::env(RESULTS_DIR)/5_2_route.odb
      puts "eco: round $round kept"
      set kept 1
    } else {
      puts "eco: round $round not kept: $::eco_state($last) before it, $::eco_state(after$round) after it"
    }
  } message]} {
    puts "eco: round $round failed, the database before it stands: $message"
  }
  return $kept
}

if {[eco_round 2 after]} {
  eco_round 3 after2
}

set stream [open $pass_file w]
puts $stream "eco done"
close $stream
