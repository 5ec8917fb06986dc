# ============================================================================
# global_route.tcl   layer capacities for the quad's global route
# ============================================================================

# M2 carries most of the pin access in ASAP7 and was half full after global
# routing, while M5 held under 3% of the wires. Less of M2 and more of M4 and
# M5 go to the global router, so detailed routing meets fewer crowded M2
# tiles.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
