# ----------------------------------------------------------------------------
# bank_registers.tcl: CIR write-data registers held beside their pins
# ----------------------------------------------------------------------------
# Sourced before global placement. The soft blockages over the CIR channels
# keep the placer out of them, and with them the write-data registers that
# drive each bank's A_DIN pins, whose pins spread over the bank's whole
# width. Placed elsewhere, one bank clock leaf can end up spanning two
# channels. Each register is put in the channel row next to its pin and
# held FIRM through global placement. flow/global_place.tcl releases them
# to PLACED, so the legalizer and the repairs can still move them.

proc ::mra_bank_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bank {u_cir0 u_cir1 u_cir2 u_cir3} {
    set memory [$block findInst $bank.u_mem]
    if {$memory eq "NULL"} {
      utl::error FLW 981 "no SRAM $bank.u_mem"
    }
    for {set bit 0} {$bit < 32} {incr bit} {
      set pin [$memory findITerm "A_DIN\[$bit\]"]
      set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
      if {$net eq "NULL"} {
        utl::error FLW 982 "$bank A_DIN\[$bit\] is not connected"
      }
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
      set register [lindex $drivers 0]
      if {[llength $drivers] != 1 || ![[$register getMaster] isSequential]} {
        utl::error FLW 983 "$bank A_DIN\[$bit\] is not driven by one register"
      }
      lappend registers [list $register $memory $pin]
    }
  }
  return $registers
}

# ----------------------------------------------------------------------------
# Row beside each pin
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$row getOrient] [$box xMin] [$row getSite]]
}
set rows [lsort -integer -index 0 $rows]

set placed 0
foreach entry [::mra_bank_registers] {
  lassign $entry register memory pin
  # the SRAM's halo, the hard blockage around it
  set memory_box [$memory getBBox]
  set halo ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [$memory_box xMin] && [$box yMin] <= [$memory_box yMin]
        && [$box xMax] >= [$memory_box xMax] && [$box yMax] >= [$memory_box yMax]} {
      set halo $box
    }
  }
  if {$halo eq ""} {
    utl::error FLW 987 "no hard blockage around [$memory getName]"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    utl::error FLW 984 "[$memory getName] [[$pin getMTerm] getName] has no shape"
  }

  # first row clear of the halo on the pin's side of the SRAM
  set pins_on_top [expr {$pin_y > ([$memory_box yMin] + [$memory_box yMax]) / 2}]
  set chosen ""
  if {$pins_on_top} {
    foreach row $rows {
      if {[lindex $row 0] >= [$halo yMax]} {
        set chosen $row
        break
      }
    }
  } else {
    foreach row [lreverse $rows] {
      if {[lindex $row 1] <= [$halo yMin]} {
        set chosen $row
        break
      }
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 985 "no row beside [$memory getName]"
  }
  lassign $chosen row_y0 row_y1 orient row_x0 site

  set site_width [$site getWidth]
  set width [[$register getMaster] getWidth]
  set x [expr {$pin_x - $width / 2}]
  set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
  $register setOrient $orient
  $register setLocation $x $row_y0
  $register setPlacementStatus FIRM
  incr placed
}
utl::info FLW 986 "$placed CIR write-data registers placed beside their pins"
