# ----------------------------------------------------------------------------
# macros.tcl: SRAM placement along the data flow
# ----------------------------------------------------------------------------
# Every SRAM has its pins on the bottom edge (Metal2). The CIR banks stand in
# a column on the east edge, in pairs that face a shared channel. The
# keystream pair fills the north-east corner around its own channel, and the
# context SRAM hangs below it with its pins toward the timestamp logic.
# The CIR column keeps the plan's rows (y = 0, 217, 356 and 573 um from the
# core's south edge). The keystream pair and u_ctx hang from the north edge
# of whatever core the netlist gives, with gaps rounded to whole microns.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set channel 80.0
set gap     2.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# ----------------------------------------------------------------------------
# Find each SRAM by master and by its wrapper's instance name
# ----------------------------------------------------------------------------
proc find_sram {master_name wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp "(^|\[./\])${wrapper}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master_name under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set ks_master  RM_IHPSG13_1P_256x64_c2_bm_bist
set cir_master RM_IHPSG13_2P_256x32_c2_bm_bist
set ctx_master RM_IHPSG13_1P_64x64_c2_bm_bist

set srams {}
foreach {name master} [list u_cir0 $cir_master u_cir1 $cir_master u_cir2 $cir_master \
                            u_cir3 $cir_master u_ks0 $ks_master u_ks1 $ks_master u_ctx $ctx_master] {
  dict set srams $name [find_sram $master $name]
}

set all_blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr all_blocks
  }
}
if {$all_blocks != [dict size $srams]} {
  utl::error FLW 902 "found $all_blocks block instances, [dict size $srams] are placed by this script"
}

# ----------------------------------------------------------------------------
# CIR column on the east edge
# ----------------------------------------------------------------------------
# Pairs face each other across channel A (u_cir0, u_cir1) and channel B
# (u_cir2, u_cir3). u_cir1 and u_cir2 stand back to back with a small gap,
# since abutted macros break Metal2 spacing at their edges.
lassign [size_of [dict get $srams u_cir0]] cir_width cir_height
set cir_x [expr {$core_x1 - $cir_width}]

set cir0_y 0.0
set cir1_y [expr {ceil($cir0_y + $cir_height + $channel)}]
set cir2_y [expr {ceil($cir1_y + $cir_height + $gap)}]
set cir3_y [expr {ceil($cir2_y + $cir_height + $channel)}]

place_sram [dict get $srams u_cir0] $cir_x [expr {$core_y0 + $cir0_y}] MX
place_sram [dict get $srams u_cir1] $cir_x [expr {$core_y0 + $cir1_y}] R0
place_sram [dict get $srams u_cir2] $cir_x [expr {$core_y0 + $cir2_y}] MX
place_sram [dict get $srams u_cir3] $cir_x [expr {$core_y0 + $cir3_y}] R0

# ----------------------------------------------------------------------------
# Keystream pair and context SRAM, north-east corner
# ----------------------------------------------------------------------------
lassign [size_of [dict get $srams u_ks0]] ks_width ks_height
lassign [size_of [dict get $srams u_ctx]] ctx_width ctx_height
set ks_x [expr {$core_x1 - $ks_width}]

set ks0_y  [expr {$core_y1 - $core_y0 - $ks_height}]
set ks1_y  [expr {floor($ks0_y - $channel - $ks_height)}]
set ctx_y  [expr {floor($ks1_y - $gap - $ctx_height)}]
set ctx_x  [expr {$core_x1 - $ctx_width}]

place_sram [dict get $srams u_ks0] $ks_x  [expr {$core_y0 + $ks0_y}] R0
place_sram [dict get $srams u_ks1] $ks_x  [expr {$core_y0 + $ks1_y}] MX
place_sram [dict get $srams u_ctx] $ctx_x [expr {$core_y0 + $ctx_y}] R0

if {$ctx_y < $cir3_y + $cir_height + $channel} {
  utl::error FLW 903 "core too low for the SRAM stacks: u_ctx at $ctx_y um"
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------
# A hard blockage around each SRAM keeps cells off its edges and fills the
# back-to-back gaps.
dict for {name inst} $srams {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {double([$box xMin]) / $dbu - $halo_x}] [expr {double([$box yMin]) / $dbu - $halo_y}] \
    [expr {double([$box xMax]) / $dbu + $halo_x}] [expr {double([$box yMax]) / $dbu + $halo_y}]]
  utl::info FLW 904 [format "%-7s %-32s %9.3f %9.3f %s" $name [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# CIR channels
# ----------------------------------------------------------------------------
# The west mouth of each CIR channel carries the nets of both banks' pins,
# and every net of logic placed inside the channel as well. Run 34 placed
# 880 cells (19,400 um2) in the channel between u_cir2 and u_cir3, and
# global routing then overflowed 100 to 500 horizontal edges at its mouth
# for over 160 iterations. A soft blockage keeps global placement out of
# each channel, and leaves it to the legalizer and the repairs.
foreach {lower upper} {u_cir0 u_cir1 u_cir2 u_cir3} {
  set channel_y0 [expr {double([[[dict get $srams $lower] getBBox] yMax]) / $dbu + $halo_y}]
  set channel_y1 [expr {double([[[dict get $srams $upper] getBBox] yMin]) / $dbu - $halo_y}]
  create_blockage -region [list [expr {$cir_x - $halo_x}] $channel_y0 $core_x1 $channel_y1] -soft
  utl::info FLW 905 [format "channel %s to %s: %.3f to %.3f um, soft blockage" \
    $lower $upper $channel_y0 $channel_y1]
}
