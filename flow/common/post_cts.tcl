# ============================================================================
# post_cts.tcl   port budgets on the built tree, then repair
# ============================================================================

# Port delays count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the SDC is read again here and the flow's
# own repair after the tree is skipped (SKIP_CTS_REPAIR_TIMING). SDC_FILE is
# unset in this stage, so the path comes as KUDU_SDC.
set ::clock_tree_built 1
read_sdc $::env(KUDU_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
