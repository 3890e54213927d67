# ----------------------------------------------------------------------------
# grt_layers.tcl: routing capacity for global routing
# ----------------------------------------------------------------------------
# Placement reads flow/fastroute.tcl. With those settings four to six
# horizontal edges overflowed at the west mouth of the channel between
# u_cir2 and u_cir3, where the nets of both banks' pins enter, so global
# routing gives the horizontal layers more room there and everywhere.

set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal5 0.05
