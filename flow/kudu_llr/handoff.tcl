# ============================================================================
# handoff.tcl   one corner's Liberty and the LEF of the routed top
# ============================================================================

# One session for each corner (CORNERS holds one name): with several corners
# loaded, the fast view would get the slow clock-to-output.
set view_corner $::env(CORNERS)
set output_dir  $::env(KUDU_HANDOFF_DIR)
file mkdir $output_dir

# The views take the functional SDC without the port driver, which
# write_timing_model would count into every arc.
set ::env(KUDU_ABSTRACT) 1
unset -nocomplain ::env(KUDU_FLOW)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(KUDU_HANDOFF_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name kudu_llr_$view_corner $output_dir/kudu_llr_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output_dir/kudu_llr.lef
}
