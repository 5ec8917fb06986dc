# ============================================================================
# own_flat_timing.tcl   setup and hold of the flat hierarchy
# ============================================================================

set check_name own_flat_timing
source [file join [file dirname [info script]] own_flat_read.tcl]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set report [file join $out flat_timing_$corner.rpt]
sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout}
sta::redirect_file_end

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set hold_tns  [sta::total_negative_slack_cmd min]
if {![string is double -strict $setup_wns] || ![string is double -strict $hold_wns]} {
  verdict 0 "no slack found (setup '$setup_wns', hold '$hold_wns')"
}

set setup_ends [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000]]
set hold_ends  [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000]]

set summary [format "setup WNS %s ps TNS %s ps (%d endpoints), hold WNS %s ps TNS %s ps (%d endpoints), report %s" \
  [ps $setup_wns] [ps $setup_tns] $setup_ends [ps $hold_wns] [ps $hold_tns] $hold_ends $report]
verdict [expr {$setup_wns >= 0 && $hold_wns >= 0}] $summary
