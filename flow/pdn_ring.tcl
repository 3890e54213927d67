# ----------------------------------------------------------------------------
# pdn_ring.tcl: supply ring with a notch around the keep-out
# ----------------------------------------------------------------------------
# pdngen draws only closed rings, which would cross the keep-out. This ring
# follows the L-shaped outline of the core outside the keep-out: VDD nearer
# the core, VSS outside it, vertical legs on TopMetal1 and horizontal legs on
# TopMetal2. The straps are cut back to the ring's outer edge and kept off
# the notch legs of the same layer. A second pdngen pass on the existing
# shapes then drops the vias between the two layers.
#
# Ring legs are 4.8 um wide and straps 2.2 um, so no TopMetal2 wire is wider
# than 5 um and the wide-line spacing rule TM2.bR cannot apply.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set tm1   [$tech findLayer TopMetal1]
set tm2   [$tech findLayer TopMetal2]

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

set width       [dbu 4.8]
set spacing     [dbu 2.0]
set core_offset [dbu 4.5]
set clearance   [dbu 2.0]
set reach       [dbu 100.0]
set nets        {VDD VSS}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
lassign $::env(MRA_KEEPOUT) keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_x1 [dbu $keepout_x1]
set keepout_y0 [dbu $keepout_y0]

# ----------------------------------------------------------------------------
# Leg bands of each ring
# ----------------------------------------------------------------------------
# west, east: x range; south, north: y range; the notch legs lie inside the
# core, the outer ring nearest the keep-out.
set count [llength $nets]
set bands [dict create]
for {set k 0} {$k < $count} {incr k} {
  set net  [lindex $nets $k]
  set out  [expr {$core_offset + $k * ($width + $spacing)}]
  set in   [expr {$clearance + ($count - 1 - $k) * ($width + $spacing)}]
  dict set bands $net west   [list [expr {$core_x0 - $out - $width}] [expr {$core_x0 - $out}]]
  dict set bands $net east   [list [expr {$core_x1 + $out}] [expr {$core_x1 + $out + $width}]]
  dict set bands $net south  [list [expr {$core_y0 - $out - $width}] [expr {$core_y0 - $out}]]
  dict set bands $net north  [list [expr {$core_y1 + $out}] [expr {$core_y1 + $out + $width}]]
  dict set bands $net upright [list [expr {$keepout_x1 + $in}] [expr {$keepout_x1 + $in + $width}]]
  dict set bands $net across  [list [expr {$keepout_y0 - $in - $width}] [expr {$keepout_y0 - $in}]]
}
set outer [lindex $nets end]
set inner [lindex $nets 0]
set ring_x0 [lindex [dict get $bands $outer west] 0]
set ring_x1 [lindex [dict get $bands $outer east] 1]
set ring_y0 [lindex [dict get $bands $outer south] 0]
set ring_y1 [lindex [dict get $bands $outer north] 1]
set notch_x0 [lindex [dict get $bands $outer upright] 0]
set notch_x1 [expr {[lindex [dict get $bands $inner upright] 1] + $spacing}]
set notch_y0 [expr {[lindex [dict get $bands $inner across] 0] - $spacing}]
set notch_y1 [lindex [dict get $bands $outer across] 1]

# ----------------------------------------------------------------------------
# Straps out to the ring
# ----------------------------------------------------------------------------
# An end beyond the ring is cut back to its outer edge. An end that the
# keep-out or pdngen's trimming left short of the ring, by up to a strap
# pitch or so, is drawn on to it: that crosses only the other TopMetal layer.
proc reach_limit {value limit reach low_side} {
  if {$low_side} {
    return [expr {$value < $limit + $reach ? $limit : $value}]
  }
  return [expr {$value > $limit - $reach ? $limit : $value}]
}

set trimmed 0
foreach net $nets {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$box getTechLayer]
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      if {$layer eq $tm1} {
        if {$x1 <= $notch_x0 - $spacing} {
          set top $notch_y1
        } elseif {$x0 < $notch_x1} {
          set top [expr {min($y1, $notch_y0)}]
        } else {
          set top $ring_y1
        }
        set new [list $x0 [reach_limit $y0 $ring_y0 $reach 1] $x1 [reach_limit $y1 $top $reach 0]]
      } elseif {$layer eq $tm2} {
        if {$y0 >= $notch_y1 + $spacing} {
          set left $notch_x0
        } elseif {$y1 > $notch_y0} {
          set left [expr {max($x0, $notch_x1)}]
        } else {
          set left $ring_x0
        }
        set new [list [reach_limit $x0 $left $reach 1] $y0 [reach_limit $x1 $ring_x1 $reach 0] $y1]
      } else {
        continue
      }
      if {$new ne [list $x0 $y0 $x1 $y1]} {
        odb::dbSBox_destroy $box
        if {[lindex $new 0] < [lindex $new 2] && [lindex $new 1] < [lindex $new 3]} {
          odb::dbSBox_create $swire $layer {*}$new STRIPE
        }
        incr trimmed
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Vias left on trimmed strap ends
# ----------------------------------------------------------------------------
# pdngen's vias stay where a strap was cut back, and one left on the notch
# under the other supply's ring leg shorts VDD to VSS. Each via up to
# TopMetal1 or TopMetal2 must have its centre on a shape of its own net on
# both of its layers, or it is removed.
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

set orphans 0
foreach net $nets {
  set shapes [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend shapes [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set layers [via_layers $box]
      set top [[lindex $layers 1] getName]
      if {$top ne "TopMetal1" && $top ne "TopMetal2"} {
        continue
      }
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set held 1
      foreach layer $layers {
        set on 0
        if {[dict exists $shapes [$layer getName]]} {
          foreach rect [dict get $shapes [$layer getName]] {
            lassign $rect x0 y0 x1 y1
            if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
              set on 1
              break
            }
          }
        }
        if {!$on} {
          set held 0
          break
        }
      }
      if {!$held} {
        lappend doomed $box
      }
    }
    foreach box $doomed {
      utl::info FLW 943 "removed $net via at ([expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}],\
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]) um, off its trimmed strap"
      odb::dbSBox_destroy $box
      incr orphans
    }
  }
}
utl::info FLW 944 "$orphans vias removed from trimmed strap ends"

# ----------------------------------------------------------------------------
# Ring legs
# ----------------------------------------------------------------------------
foreach net $nets {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  lassign [dict get $bands $net west]    west_x0 west_x1
  lassign [dict get $bands $net east]    east_x0 east_x1
  lassign [dict get $bands $net south]   south_y0 south_y1
  lassign [dict get $bands $net north]   north_y0 north_y1
  lassign [dict get $bands $net upright] upright_x0 upright_x1
  lassign [dict get $bands $net across]  across_y0 across_y1
  odb::dbSBox_create $swire $tm2 $west_x0    $south_y0  $east_x1    $south_y1 RING
  odb::dbSBox_create $swire $tm1 $east_x0    $south_y0  $east_x1    $north_y1 RING
  odb::dbSBox_create $swire $tm2 $upright_x0 $north_y0  $east_x1    $north_y1 RING
  odb::dbSBox_create $swire $tm1 $upright_x0 $across_y0 $upright_x1 $north_y1 RING
  odb::dbSBox_create $swire $tm2 $west_x0    $across_y0 $upright_x1 $across_y1 RING
  odb::dbSBox_create $swire $tm1 $west_x0    $south_y0  $west_x1    $across_y1 RING
}

# ----------------------------------------------------------------------------
# Vias between the straps and the ring
# ----------------------------------------------------------------------------
pdngen -reset
define_pdn_grid -name ring -existing
add_pdn_connect -grid ring -layers {TopMetal1 TopMetal2}
pdngen

# ----------------------------------------------------------------------------
# Supply pins on TopMetal2
# ----------------------------------------------------------------------------
foreach net $nets {
  set supply [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply $net]
  }
  $bterm setSigType [$supply getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $tm2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

utl::info FLW 941 "ring drawn around the keep-out, $trimmed strap ends moved to it"

# ----------------------------------------------------------------------------
# Every supply pin on the grid
# ----------------------------------------------------------------------------
foreach net $nets {
  if {![check_power_grid -net $net]} {
    utl::error FLW 942 "supply net $net has shapes or pins off the grid"
  }
}
