# ============================================================================
# eco_setup.tcl   functional setup slack before the hold ECO
# ============================================================================

# Sign-off's reading of the functional SDC, with scan_en held low
unset -nocomplain ::env(KUDU_FLOW)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(KUDU_ECO_BASE)/6_final.odb
read_spef $::env(KUDU_ECO_BASE)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(KUDU_FUNC_SDC)
set_propagated_clock [all_clocks]

set file [open $::env(KUDU_ECO_SETUP) w]
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  puts $file [format "%s\t%.2f" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
  incr count
}
close $file
puts "eco_setup: $count endpoints at the slow corner"
