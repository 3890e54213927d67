# ----------------------------------------------------------------------------
# floorplan.tcl: keep-out blockages and scan flop replacement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Keep-out at the north-west corner
# ----------------------------------------------------------------------------
# The baseband PLL's loop filter sits here: no cell, no row and no shape of
# any metal layer, the supply layers included.
lassign $::env(MRA_KEEPOUT) keepout_x0 keepout_y0 keepout_x1 keepout_y1
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

set keepout_box [list [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
                      [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout_box
  }
}

# Rows that reach into the keep-out start again east of it. A cell's well
# and implant reach 0.39 um beyond its outline, and the Metal1 rail on a
# row's edge 0.22 um, so the row that ends at the keep-out's lower edge is
# cut too, and rows start one site past its east edge.
set margin [expr {round(0.48 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [lindex $keepout_box 1] || [$box xMin] >= [lindex $keepout_box 2] + $margin} {
    continue
  }
  set site    [$row getSite]
  set name    [$row getName]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set y       [$box yMin]
  set start   [expr {[$box xMin] + int(ceil(double([lindex $keepout_box 2] + $margin - [$box xMin]) / $spacing)) * $spacing}]
  set sites   [expr {([$box xMax] - $start) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $spacing
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Replaced before the power grid and placement, so the placer sees the
# larger scan flops. (OpenROAD's own scan_replace fails on this kit once the
# grid exists, and it cannot leave the synchronizer first stages out.)
source [file join [file dirname [info script]] scan_replace.tcl]
