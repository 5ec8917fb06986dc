# ============================================================================
# pre_global_route.tcl   global routing capacity of the top
# ============================================================================

# The platform reserves a quarter of every layer. Over the inner retry banks
# only M5 to M7 are free, and the outer banks' data cross there, so the
# upper layers keep more of their tracks.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

