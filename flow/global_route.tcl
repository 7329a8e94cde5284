# ==============================================================================
# global_route.tcl    Layer capacity for global routing
# ==============================================================================

# The record pins enter under the queue macros, which block M1 to M4, so
# their wires climb to M5 and turn on M6 above the macros. M6 and M7 fill a
# sixth of their tracks elsewhere, so none of them is held back.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
