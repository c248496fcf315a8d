# LAYER RESERVES
# The platform holds back a quarter of every layer for detailed routing.
# M2 and M3 keep most of that reserve for pin access. Above them only a
# tenth is held back, since at a quarter the global routes overflowed in
# the pair channels while every edge there still had free tracks. The
# placer keeps the platform's figure, so it still spreads cells as before.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10

source $::env(SVU_FLOW_SCRIPTS)padding.tcl
