# ----------------------------------------------------------------------------
# cts_prepare.tcl: clock nets cleared for the tree builder
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]

# Clock wires as routed: Metal5 across, Metal4 up and down
set_wire_rc -clock -h_resistance 6.84051E-04 -h_capacitance 8.57431E-05 \
  -v_resistance 6.31424E-04 -v_capacitance 1.66454E-04

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The tree builder moves each root mux toward its sinks, which leaves the
# port's driver on a wire across half the die. A strong buffer beside each
# clock port drives that wire instead.

set port_master [[ord::get_db] findMaster sg13g2_buf_16]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port_name {core_clk smp_clk host_clk} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set port_buffer [odb::dbInst_create $block $port_master "${port_name}_port_buffer"]
  set inner [odb::dbNet_create $block "${port_name}_port_net"]
  $inner setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm X] connect $inner
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $port_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + 5 * $dbu}]
  $port_buffer setPlacementStatus PLACED
}
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, balanced
# to the registers. Their clock pins are disconnected here and joined to
# the built tree by flow/sram_offset.tcl, ahead of the registers.

set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 921 "[$inst getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    $iterm disconnect
    incr released
  }
}
puts "cts_prepare: $released SRAM clock pins taken off core_clk"
