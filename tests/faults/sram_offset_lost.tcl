# ----------------------------------------------------------------------------
# sram_offset_lost.tcl: deliberate test bug, an SRAM clock on a leaf net
# ----------------------------------------------------------------------------
# Moves the input of the first SRAM branch buffer to a register leaf net of
# core_clk, so that its SRAM is clocked with the registers, not ahead.

read_db $::env(MRA_ODB)
set block [ord::get_db_block]
set buffer [$block findInst sram_clkbuf_0_1]
set leaf ""
foreach net [$block getNets] {
  if {[string match clknet_*leaf*core_root_clk* [$net getName]]} {
    set leaf $net
    break
  }
}
if {$buffer eq "NULL" || $leaf eq ""} {
  utl::error FLW 970 "sram_offset_lost: no SRAM clock buffer or leaf net"
}
set input [$buffer findITerm A]
$input disconnect
$input connect $leaf
write_db $::env(MRA_ODB)
puts "sram_offset_lost: sram_clkbuf_0_1 fed from [$leaf getName]"
