# ============================================================================
# corner_slack.tcl   worst setup, TNS and hold of each corner
# ============================================================================

# Sourced by the report scripts with an open report channel in handle.
proc worst_slack {corner delay} {
  set ends [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return 0.0
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

foreach corner $::env(CORNERS) {
  set setup [worst_slack $corner max]
  set hold  [worst_slack $corner min]
  set tns   [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e12}]
  puts $handle [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner $setup $tns $hold]
}
