# ----------------------------------------------------------------------------
# pdn.tcl: power grid of mra
# ----------------------------------------------------------------------------
# Metal1 rails join TopMetal1 straps through via stacks, and TopMetal2 straps
# cross those. Over each SRAM a macro grid of Metal5 stripes crosses its
# upright Metal4 supply pins and rises to TopMetal1. Metal5 carries supply
# only there: across the rows it would run parallel to the rails, join none
# of them and block their via stacks.
#
# The keep-out's obstructions cut every shape here. The ring is drawn by
# flow/pdn_ring.tcl after pdngen, with a notch around the keep-out, and the
# straps run out to it.

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2  -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# A stripe pair every 12 um crosses each Metal4 pin column several times,
# VDDARRAY! included.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend sram_masters [$master getName]
    }
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0 -spacing 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
