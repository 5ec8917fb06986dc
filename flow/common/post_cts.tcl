# ============================================================================
# post_cts.tcl   port budgets on the built tree, then repair
# ============================================================================

# Port delays count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the SDC is read again here and the flow's
# own repair after the tree is skipped (SKIP_CTS_REPAIR_TIMING). SDC_FILE is
# unset in this stage, so the path comes as KUDU_SDC.
set ::clock_tree_built 1
read_sdc $::env(KUDU_SDC)
set_propagated_clock [all_clocks]

# Chains stitched after placement are laid again along the leaves of the
# built tree, ahead of hold repair.
if {[llength [get_cells -quiet scan_out_buffer_*]]} {
  source [file join [file dirname [info script]] scan_stitch.tcl]
}

estimate_parasitics -placement
repair_timing_helper -setup

# The HB delay cells serve hold repair only. The platform bars them with
# every *xp* cell, and setup repair would take them as slow buffers.
set delay_cells [get_lib_cells HB*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
