# ============================================================================
# global_route.tcl   global route of the top, overflow left to detailed route
# ============================================================================

# The stock step passes -allow_congestion to its first route only. Its
# incremental routes after repair then stop on the same overflow (GRT-0116),
# so this step routes once, without the repair at global route, and writes
# the result under the stock names for the detailed router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 3 -congestion_report_iter_step 3 -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
