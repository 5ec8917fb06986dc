# ============================================================================
# report_place.tcl   slack, area and Vt share of a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/kudu_place.rpt
set handle [open $report w]

# slack by corner
source [file join [file dirname [info script]] corner_slack.tcl]

# cells, area and threshold voltage
set block [ord::get_db_block]
set cells 0
set area 0.0
set vt [dict create L 0 R 0 SL 0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr vt $flavour
  }
}
puts $handle [format "cells %d  area %.1f um2  LVT %d  RVT %d  SLVT %d (%.1f%%)" \
  $cells $area [dict get $vt L] [dict get $vt R] [dict get $vt SL] [expr {100.0 * [dict get $vt SL] / $cells}]]

# worst paths at the slow corner
close $handle
report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $report
report_checks -scenes slow -path_delay max -fields {fanout} -digits 1 >> $report
report_checks -scenes fast -path_delay min -format end -group_path_count 5 >> $report
check_setup -verbose >> $report
puts [exec cat $report]
