# ============================================================================
# tree_views.tcl   netlist and estimated parasitics of an unrouted top
# ============================================================================

# The own clock tree check reads a netlist and SPEF. Before detailed
# routing the SPEF is the flow's own estimate: on the global routes where
# the database holds them, so each net takes the layers it is routed on,
# and otherwise on the placement, with the clock nets on M6 as the first
# pass of the balance step sees them. One file is written for each corner
# (TOP_CORNER.spef).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KUDU_TREE_STAGE).odb $::env(KUDU_TREE_STAGE).sdc

set out $::env(KUDU_TREE_VIEWS)
file mkdir $out
if {[grt::have_routes]} {
  set source "global routes"
  estimate_parasitics -global_routing -spef_file $out/top.spef
} else {
  set source "placement, clock nets on M6"
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement -spef_file $out/top.spef
}
write_verilog $out/top.v -remove_cells [find_physical_only_masters]
utl::info FLW 139 "tree_views: $::env(KUDU_TREE_STAGE) with parasitics from the $source in $out"
