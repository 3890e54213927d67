# ----------------------------------------------------------------------------
# port_buffers.tcl: the reset ports' input buffers held at their pins
# ----------------------------------------------------------------------------
# Sourced by flow/global_place.tcl after global placement; detailed
# placement legalizes the buffers where they are put here.
#
# Each reset port drives only its synchronizer, about a millimetre inside
# the block, and global placement pulls the port's input buffer towards
# it. The timing model lumps the port net's capacitance on the port, which
# makes the model's reset setup pessimistic against the flat block. With
# the buffer at the pin the port net is a few microns long, and the long
# net is the buffer's, inside the block, where repair_design buffers it.

set reset_ports {core_rst_n smp_rst_n host_rst_n}

proc mra_hold_port_buffers {ports} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 971 "port $port not found"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      utl::error FLW 972 "port $port drives [llength $loads] pins, not one input buffer"
    }
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      utl::error FLW 973 "port $port drives [$inst getName] ([$master getName]), not a buffer"
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    # the nearest point of the core to the pin, less the cell's size
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "port_buffers: %s buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, pin at (%.1f, %.1f)" \
      $port [$inst getName] [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  }
}

mra_hold_port_buffers $reset_ports
