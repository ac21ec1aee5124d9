# -----------------------------------------------------------------------------
# fastroute.tcl : global routing layers and capacity
# -----------------------------------------------------------------------------
# Metal2 holds most pin access, so it gets the largest reserve, and the upper
# layers keep most of their tracks. Clock nets above the leaves run on the
# two upper layers only.

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
