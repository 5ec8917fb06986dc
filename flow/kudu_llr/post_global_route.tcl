# ============================================================================
# post_global_route.tcl   slew repair on the routed estimate
# ============================================================================

# repair_design runs early in the global route step, and hold repair and the
# incremental routes come after it. Routed slews then came out up to 1.5
# times the global route's figure, and nets that repair had made took long
# detours (read buffer 1, up to 561 ps). A last pass with margin on the
# global routes catches them. A failure here leaves the step's own result, with a warning.
if {[catch {
  estimate_parasitics -global_routing
  repair_design -slew_margin 30 -cap_margin 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
} message]} {
  utl::warn FLW 138 "post_global_route: last slew repair stopped: $message"
}

# The step wrote its guides ahead of this hook.
write_guides $::env(RESULTS_DIR)/route.guide
