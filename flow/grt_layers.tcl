# ----------------------------------------------------------------------------
# grt_layers.tcl: routing capacity for global routing
# ----------------------------------------------------------------------------
# Placement reads flow/fastroute.tcl. With those settings four to six
# horizontal edges overflowed at the west mouth of the channel between
# u_cir2 and u_cir3, where the nets of both banks' pins enter, so global
# routing gives the horizontal layers more room there and everywhere. A
# later placement (run 34) overflowed 100 to 500 edges there by 1 to 5
# tracks each, about a tenth of their capacity, for over 160 iterations, so
# Metal3 keeps a reserve of 0.20 and Metal5 none.

set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal5 0.0
