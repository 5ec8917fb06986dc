# ============================================================================
# post_global_route.tcl   slew repair on the routed estimate
# ============================================================================

# global_connect skips dont_touch cells, so their supply pins are joined
# here one by one.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      $iterm connect [$block findNet $supply]
    }
  }
  $inst setDoNotTouch 1
}

# repair_design runs early in the global route step, and hold repair and the
# incremental routes come after it. Routed slews then came out up to 1.5
# times the global route's figure, and nets that repair had made took long
# detours (read buffer 1, up to 561 ps). A last pass with margin on the
# global routes catches them.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The step wrote its guides ahead of this hook.
write_guides $::env(RESULTS_DIR)/route.guide
