# ============================================================================
# eco_slack.tcl   endpoint slack of the routed top, one mode and corner
# ============================================================================

# One session for each mode and corner (CORNERS holds one name). With both
# corners loaded, reg_clk takes the slow latency up to its divider at the
# fast corner too, and a second mode crashes on the port budgets.
set corner $::env(CORNERS)
unset -nocomplain ::env(KUDU_FLOW)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file dirname [info script]]/eco_liberty.tcl
read_routed_top $corner $::env(KUDU_ECO_DB) $::env(KUDU_ECO_SPEF) $::env(KUDU_ECO_SDC)

# ----------------------------------------------------------------------------
# Every endpoint
# ----------------------------------------------------------------------------

set file [open $::env(KUDU_ECO_SLACK) w]
set close {}
foreach {kind delay} {hold min setup max} {
  set count 0
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [$end pin]
    set start [get_property $end startpoint]
    set slack [expr {[$end slack] * 1e12}]
    puts $file [format "%s\t%s\t%.2f\t%d\t%s" $kind [get_full_name $pin] $slack \
      [$start is_top_level_port] [get_full_name $start]]
    if {$kind eq "hold" && $slack < 20} {
      lappend close $pin
    }
    incr count
  }
  puts "eco_slack: $count $kind endpoints"
}

# ----------------------------------------------------------------------------
# Each startpoint of the endpoints near a hold miss
# ----------------------------------------------------------------------------

foreach pin $close {
  foreach end [find_timing_paths -path_delay min -to $pin -unique_paths_to_endpoint \
                 -group_path_count 100 -endpoint_path_count 100 -slack_max 20] {
    set start [get_property $end startpoint]
    puts $file [format "hold_from\t%s\t%.2f\t%d\t%s" [get_full_name $pin] \
      [expr {[$end slack] * 1e12}] [$start is_top_level_port] [get_full_name $start]]
  }
}
puts "eco_slack: [llength $close] endpoints within 20 ps of a hold miss"
close $file
