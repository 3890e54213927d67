# ----------------------------------------------------------------------------
# fastroute.tcl: global routing layers and capacity adjustment
# ----------------------------------------------------------------------------
# Metal2 is kept sparse because crowding it slows detailed routing the most.

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets on Metal4 and Metal5, which have a quarter of Metal2's
# resistance, to shorten the insertion delay
set_routing_layers -clock Metal4-Metal5
