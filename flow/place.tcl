# ----------------------------------------------------------------------------
# place.tcl: supply connections after placement
# ----------------------------------------------------------------------------
# Port, repair and scan buffers added since the power grid join VDD and VSS.

global_connect
