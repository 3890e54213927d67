# ----------------------------------------------------------------------------
# grt_layers.tcl: routing capacity for global routing
# ----------------------------------------------------------------------------
# Placement reads flow/fastroute.tcl. The nets of both banks' pins enter
# the channel between u_cir2 and u_cir3 at its west mouth and overflow its
# horizontal edges with those settings, so global routing gives the
# horizontal layers more room everywhere. Metal3 keeps a reserve of 0.20
# and Metal5 none.

set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal5 0.0
