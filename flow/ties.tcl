# ----------------------------------------------------------------------------
# ties.tcl: tie cells shared by nearby tied pins
# ----------------------------------------------------------------------------
# Runs after global placement. The flow's tie repair gives every tied pin its
# own tie cell (reset pins of flops without a reset, SRAM BIST and delay
# inputs), and its fanout option does not group them. Here the loads of each
# tie kind share one tie cell per group of nearby pins, and the other ties
# are removed. A tie that drives a port keeps its own net.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Tied flops are spread thinly among the others: with 20 um tiles half of
# the groups held one or two pins, with 30 um two thirds hold four or more.
set tile      [expr {round(30.0 * $dbu)}]
set max_loads 8
set tie_masters {sg13g2_tiehi sg13g2_tielo}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Tied pins by driving tie kind, as instance/pin names, for the check below
proc tied_pins {tie_masters} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set kind [[$inst getMaster] getName]
    if {$kind ni $tie_masters} {
      continue
    }
    set output [tie_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $kind]
      }
    }
    foreach bterm [[$output getNet] getBTerms] {
      lappend pins [list "port [$bterm getName]" $kind]
    }
  }
  return [lsort -index 0 $pins]
}

proc tie_count {tie_masters} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $tie_masters} {
      incr count
    }
  }
  return $count
}

# Half-perimeter length of all tie nets, in um
proc tie_wire {tie_masters} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $tie_masters} {
      continue
    }
    set net [[tie_output $inst] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    incr total [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  }
  return [expr {double($total) / $dbu}]
}

set pins_before [tied_pins $tie_masters]
set ties_before [tie_count $tie_masters]
set wire_before [tie_wire $tie_masters]

# ----------------------------------------------------------------------------
# Loads by tie kind
# ----------------------------------------------------------------------------
# loads: kind -> list of {iterm x y tie}
set loads [dict create]
set ties {}
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  if {$kind ni $tie_masters} {
    continue
  }
  set net [[tie_output $inst] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    continue
  }
  lappend ties $inst
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    dict lappend loads $kind [list $iterm $x $y $inst]
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# The loads of a kind are taken in a serpentine over strips of tile height,
# and a group closes at max_loads pins or when it would span more than a
# tile along the strip.
set core [$block getCoreArea]
set groups {}
dict for {kind kind_loads} $loads {
  set strips [dict create]
  foreach load $kind_loads {
    dict lappend strips [expr {([lindex $load 2] - [$core yMin]) / $tile}] $load
  }
  set forward 1
  foreach index [lsort -integer [dict keys $strips]] {
    set strip [lsort -integer -index 1 [dict get $strips $index]]
    if {!$forward} {
      set strip [lreverse $strip]
    }
    set forward [expr {!$forward}]
    set group {}
    foreach load $strip {
      if {[llength $group] == $max_loads
          || ([llength $group] > 0 && abs([lindex $load 1] - [lindex $group 0 1]) > $tile)} {
        lappend groups [list $kind $group]
        set group {}
      }
      lappend group $load
    }
    if {[llength $group] > 0} {
      lappend groups [list $kind $group]
    }
  }
}

# ----------------------------------------------------------------------------
# One tie per group
# ----------------------------------------------------------------------------
# A group keeps the tie nearest its centre among the ties that drove it; a
# tie already kept by another group is not taken twice. The kept tie then
# moves to the centre, because the placer keeps ties out of the CIR
# channels and an SRAM's tied pins would otherwise be driven from outside
# its channel. A centre inside a hard blockage (an SRAM's halo) moves to
# the nearest edge of it, half a row out, where the legalizer finds a site.
set halos {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]

proc clear_of_halos {x y halos half_row} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach halo $halos {
      lassign $halo x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set options [list [list [expr {$x - $x0}] [expr {$x0 - $half_row}] $y] \
                        [list [expr {$x1 - $x}] [expr {$x1 + $half_row}] $y] \
                        [list [expr {$y - $y0}] $x [expr {$y0 - $half_row}]] \
                        [list [expr {$y1 - $y}] $x [expr {$y1 + $half_row}]]]
      lassign [lindex [lsort -integer -index 0 $options] 0] distance x y
      set moved 1
    }
    if {!$moved} {
      return [list $x $y]
    }
  }
  utl::error FLW 957 "no place clear of the SRAM halos near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

set kept [dict create]
set added 0
set longest 0
foreach entry $groups {
  lassign $entry kind group

  set sum_x 0.0
  set sum_y 0.0
  foreach load $group {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  lassign [clear_of_halos [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}] \
    $halos $half_row] centre_x centre_y

  set keeper ""
  set nearest 0
  foreach load $group {
    set tie [lindex $load 3]
    if {[dict exists $kept [$tie getName]]} {
      continue
    }
    set box [$tie getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x)
                        + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    if {$keeper eq "" || $distance < $nearest} {
      set keeper $tie
      set nearest $distance
    }
  }
  if {$keeper eq ""} {
    set keeper [odb::dbInst_create $block [[ord::get_db] findMaster $kind] "tie_shared_$added"]
    $keeper setLocation $centre_x $centre_y
    $keeper setPlacementStatus PLACED
    [tie_output $keeper] connect [odb::dbNet_create $block "tie_shared_$added"]
    incr added
  }
  dict set kept [$keeper getName] 1
  set master [$keeper getMaster]
  $keeper setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]

  set net [[tie_output $keeper] getNet]
  set box [$keeper getBBox]
  foreach load $group {
    set iterm [lindex $load 0]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $load 1])
                        + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $load 2])}]
    set longest [expr {max($longest, $distance)}]
  }
}

# ----------------------------------------------------------------------------
# Freed ties
# ----------------------------------------------------------------------------
set removed 0
foreach tie $ties {
  if {[dict exists $kept [$tie getName]]} {
    continue
  }
  set net [[tie_output $tie] getNet]
  odb::dbInst_destroy $tie
  if {$net ne "NULL"} {
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
      utl::error FLW 951 "freed tie net [$net getName] still has pins"
    }
    odb::dbNet_destroy $net
  }
  incr removed
}

# ----------------------------------------------------------------------------
# Every tied pin keeps its value
# ----------------------------------------------------------------------------
set pins_after [tied_pins $tie_masters]
if {$pins_after ne $pins_before} {
  set lost 0
  foreach pin $pins_before {
    if {[lsearch -exact $pins_after $pin] < 0} {
      incr lost
      if {$lost <= 20} {
        utl::warn FLW 952 "tied pin [lindex $pin 0] lost its [lindex $pin 1]"
      }
    }
  }
  utl::error FLW 953 "tie sharing changed [expr {max($lost, abs([llength $pins_after] - [llength $pins_before]))}] tied pins"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_masters} {
    continue
  }
  set net [[tie_output $inst] getNet]
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
  }
  if {$loads > $max_loads} {
    utl::error FLW 954 "tie [$inst getName] drives $loads pins, more than $max_loads"
  }
}

set ties_after [tie_count $tie_masters]
utl::info FLW 955 [format "tie cells %d before, %d after (%d removed, %d added) for %d tied pins" \
  $ties_before $ties_after $removed $added [llength $pins_after]]
utl::info FLW 956 [format "tie nets %.0f um before, %.0f um after, farthest load %.1f um from its tie" \
  $wire_before [tie_wire $tie_masters] [expr {double($longest) / $dbu}]]
