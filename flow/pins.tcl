# ----------------------------------------------------------------------------
# pins.tcl: ports by interface and die side
# ----------------------------------------------------------------------------
# Run after macro placement. Each interface gets a stretch of its side that
# no SRAM or keep-out shadows, so every port faces the logic that serves it.
# Pins sit on the signal tracks of flow/tracks.tcl.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x1  [expr {double([$die xMax]) / $dbu}]
set die_y1  [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
lassign $::env(MRA_KEEPOUT) keepout_x0 keepout_y0 keepout_x1 keepout_y1

set x_pitch  0.48
set y_pitch  0.42
set x_offset [expr {fmod($core_x0, $x_pitch)}]
set y_offset [expr {fmod($core_y0, $y_pitch)}]

# ----------------------------------------------------------------------------
# Free stretch of a core edge
# ----------------------------------------------------------------------------
# Returns the longest interval of the edge that no SRAM touching it and no
# keep-out covers, in die coordinates.
proc free_span {side low high blocked} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    switch $side {
      north { set touch [expr {[$core yMax] - [$box yMax] < $dbu}]; set range [list [$box xMin] [$box xMax]] }
      south { set touch [expr {[$box yMin] - [$core yMin] < $dbu}]; set range [list [$box xMin] [$box xMax]] }
      east  { set touch [expr {[$core xMax] - [$box xMax] < $dbu}]; set range [list [$box yMin] [$box yMax]] }
      west  { set touch [expr {[$box xMin] - [$core xMin] < $dbu}]; set range [list [$box yMin] [$box yMax]] }
    }
    if {$touch} {
      lappend blocked [list [expr {double([lindex $range 0]) / $dbu}] [expr {double([lindex $range 1]) / $dbu}]]
    }
  }

  set best {0 0}
  set start $low
  foreach interval [lsort -real -index 0 $blocked] {
    lassign $interval from to
    if {$from - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start [expr {min($from, $high)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$high - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $high]
  }
  return $best
}

# ----------------------------------------------------------------------------
# Spread a group of pins along one side
# ----------------------------------------------------------------------------
proc spread_pins {side names from to} {
  upvar #0 pin_grid grid
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $side {
      west  { set layer Metal3; set location [list 0.4 [snap_track $along y]]; set size {0.8 0.2} }
      east  { set layer Metal3; set location [list [expr {$grid(die_x1) - 0.4}] [snap_track $along y]]; set size {0.8 0.2} }
      south { set layer Metal2; set location [list [snap_track $along x] 0.4]; set size {0.2 0.8} }
      north { set layer Metal2; set location [list [snap_track $along x] [expr {$grid(die_y1) - 0.4}]]; set size {0.2 0.8} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc snap_track {value axis} {
  upvar #0 pin_grid grid
  set pitch  $grid(${axis}_pitch)
  set offset $grid(${axis}_offset)
  return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

array set ::pin_grid [list x_pitch $x_pitch y_pitch $y_pitch x_offset $x_offset \
                           y_offset $y_offset die_x1 $die_x1 die_y1 $die_y1]

proc bus {name msb lsb} {
  set bits {}
  for {set i $lsb} {$i <= $msb} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

set margin 20.0

# ----------------------------------------------------------------------------
# West: sample bus, lower part of the edge
# ----------------------------------------------------------------------------
lassign [free_span west $core_y0 $core_y1 [list [list $keepout_y0 $keepout_y1]]] west_low west_high
set west_mid [expr {0.5 * ($west_low + $west_high)}]
set sample_pins [concat [bus smp_data 79 0] smp_slot [bus smp_time 39 0]]
spread_pins west $sample_pins [expr {$west_low + $margin}] $west_mid

# ----------------------------------------------------------------------------
# South: clocks, resets and scan
# ----------------------------------------------------------------------------
# smp_clk takes the west end, next to the sample pins. The rest share the
# western half of the free stretch, away from the CIR column.
lassign [free_span south $core_x0 $core_x1 {}] south_low south_high
set south_mid [expr {0.5 * ($south_low + $south_high)}]
spread_pins south {smp_clk smp_rst_n} [expr {$south_low + $margin}] [expr {$south_low + 2 * $margin}]
set south_pins [concat core_clk core_rst_n host_clk host_rst_n scan_clk test_mode scan_en \
                       [bus scan_in 7 0] [bus scan_out 7 0]]
spread_pins south $south_pins [expr {$south_low + 0.25 * ($south_high - $south_low)}] $south_mid

# ----------------------------------------------------------------------------
# North: host port, then keystream port, east of the keep-out
# ----------------------------------------------------------------------------
lassign [free_span north $core_x0 $core_x1 [list [list $keepout_x0 $keepout_x1]]] north_low north_high
set north_mid [expr {0.5 * ($north_low + $north_high)}]
set host_pins [concat host_req host_ack host_we [bus host_addr 11 0] [bus host_wdata 31 0] \
                      [bus host_rdata 31 0]]
set ks_pins [concat ks_valid ks_ready [bus ks_addr 8 0] [bus ks_data 63 0]]
spread_pins north $host_pins [expr {$north_low + $margin}] [expr {$north_mid - 0.5 * $margin}]
spread_pins north $ks_pins [expr {$north_mid + 0.5 * $margin}] [expr {$north_high - $margin}]

# ----------------------------------------------------------------------------
# East: result port, between the CIR column and the context SRAM
# ----------------------------------------------------------------------------
lassign [free_span east $core_y0 $core_y1 {}] east_low east_high
set result_pins [concat res_valid res_ready [bus res_data 63 0]]
spread_pins east $result_pins [expr {$east_low + $margin}] [expr {$east_high - $margin}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 911 "port [$bterm getName] has no place in flow/pins.tcl"
  }
}
