# ============================================================================
# judge_route.tcl   trial global route of the placed top
# ============================================================================

# Eight rounds on the placed database, without the clock tree, to compare
# floorplans before the tree and the full route are spent on them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/judge_congestion.rpt \
  -congestion_iterations 8 -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
