# ----------------------------------------------------------------------------
# scan_replace.tcl: plain flops to scan flops, scan enable connected
# ----------------------------------------------------------------------------
# Every flop becomes its scan twin except the first stage of each
# synchronizer (stage1_q of mra_sync and mra_reset_sync), which must stay
# out of the chains. The scan data inputs are left open until the chains
# are stitched after global placement (flow/scan_stitch.tcl).

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set first_stage {(^|[./])stage1_q($|[^A-Za-z0-9_])}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# odb cannot swap masters of different pin counts, so each flop is rebuilt:
# a new scan instance takes over the nets and then the name of the old one.
# Flat synthesis numbers the flops, so the stage is told by its Q net.
proc replace_flop {inst twin scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
}

set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net ne "NULL" && [regexp $first_stage [$q_net getName]]} {
    lappend kept [$inst getName]
    continue
  }
  replace_flop $inst [$db findMaster [dict get $scan_twin $master_name]] $scan_enable
  incr replaced
}

# No plain flop may be left but the synchronizer first stages.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]] && [lsearch -exact $kept [$inst getName]] < 0} {
    utl::error FLW 922 "flop [$inst getName] ([$master getName]) has no scan twin"
  }
}

utl::info FLW 923 "scan flops: $replaced, synchronizer first stages kept plain: [llength $kept]"
