# ----------------------------------------------------------------------------
# global_place.tcl: scan stitching, tie sharing and the reset ports' buffers
# after global placement
# ----------------------------------------------------------------------------
# Stitching comes first, because it frees the tie cells of the scan outputs.

set hook_dir [file dirname [info script]]

# CIR write-data registers, held by flow/bank_registers.tcl
foreach entry [::mra_bank_registers] {
  [lindex $entry 0] setPlacementStatus PLACED
}

source [file join $hook_dir scan_stitch.tcl]
source [file join $hook_dir ties.tcl]
source [file join $hook_dir port_buffers.tcl]
