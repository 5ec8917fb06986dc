# ============================================================================
# global_route.tcl   layer capacities and gate net trees for global route
# ============================================================================

# M2 carries most of the pin access in ASAP7 and was half full after global
# routing, while M5 held under 3% of the wires. Less of M2 and more of M4 and
# M5 go to the global router, so detailed routing meets fewer crowded M2
# tiles.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10

# ----------------------------------------------------------------------------
# Clock gate nets
# ----------------------------------------------------------------------------

# A gate's net reaches a whole word, 32 to 34 registers over about 30 um,
# and as a leaf clock net it routes on the signal layers. Its shortest
# Steiner tree can string the far registers behind one long run of minimum
# M3 (72.0 ps of clock slew at TT). These nets get the router's shallow
# tree instead, which keeps the path to every register near its direct
# distance.
set gate_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set_routing_alpha 0.8 -net [[[$inst findITerm GCLK] getNet] getName]
    incr gate_nets
  }
}
utl::info FLW 141 "global_route: $gate_nets clock gate nets routed as shallow trees"
