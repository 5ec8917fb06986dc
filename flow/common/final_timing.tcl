# ============================================================================
# final_timing.tcl   slack and clock figures of a routed level
# ============================================================================

# The stock report reads the extracted SPEF once for all corners, which left
# fast-corner hold a few ps off. Each corner reads it again on its own.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/kudu_final.rpt
set handle [open $report w]

# slack by corner
source [file join [file dirname [info script]] corner_slack.tcl]

# cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $handle [format "cells %d  area %.1f um2  SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
close $handle

# clock trees
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -digits 1 >> $report
  report_clock_skew -scenes $corner -digits 1 >> $report
}
report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $report
puts [exec cat $report]
