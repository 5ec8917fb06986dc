# ============================================================================
# abstract.tcl   LEF and one corner's Liberty of a block
# ============================================================================

# One session for each corner (CORNERS holds one name): with several corners
# loaded, the fast view would get the slow clock-to-output.
set view_corner $::env(CORNERS)
set view_stage  $::env(KUDU_VIEW_STAGE)
set output_dir  $::env(KUDU_ABSTRACT_DIR)
file mkdir $output_dir

# The views take the sign-off SDC of the functional mode without the port
# driver, which write_timing_model would count into every arc.
set ::env(KUDU_ABSTRACT) 1
unset -nocomplain ::env(KUDU_FLOW)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$view_stage.odb

if {$view_stage eq "6_final"} {
  # routed block: built tree, extracted wires
  set ::clock_tree_built 1
  read_sdc $::env(KUDU_ABSTRACT_SDC)
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  # Placement has ideal clocks; the source latency stays out of the model.
  read_sdc $::env(KUDU_ABSTRACT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner \
  $output_dir/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output_dir/$::env(DESIGN_NAME).lef
}
