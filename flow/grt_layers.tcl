# ----------------------------------------------------------------------------
# grt_layers.tcl: routing capacity for global routing
# ----------------------------------------------------------------------------
# Placement reads flow/fastroute.tcl. With those settings four to six
# horizontal edges overflowed at the west mouth of the channel between
# u_cir2 and u_cir3, where the nets of both banks' pins enter, so global
# routing gives the horizontal layers more room there and everywhere.

set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal5 0.05

# CIR column's west edge
# The write data, read data and flush nets of all four banks enter the
# channels from the west. A placement of the same floorplan overflowed
# 100 to 500 horizontal edges there for over 160 iterations (run 34), so
# the horizontal layers keep no reserve within 150 um of the column's west
# edge and over the column itself.
set cir_box {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$cir_box eq {}} {
    set cir_box $edges
  } else {
    lassign $cir_box x0 y0 x1 y1
    set cir_box [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
                      [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
  }
}
if {$cir_box eq {}} {
  utl::error FLW 990 "no CIR bank found for the routing capacity near its channels"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $cir_box x0 y0 x1 y1
set mouth [list [expr {double($x0) / $dbu - 150.0}] [expr {double($y0) / $dbu}] \
                [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu + 40.0}]]
set_global_routing_region_adjustment $mouth -layer Metal3 -adjustment 0.0
set_global_routing_region_adjustment $mouth -layer Metal5 -adjustment 0.0
utl::info FLW 991 "no routing reserve on Metal3 and Metal5 in [join $mouth { }]"
