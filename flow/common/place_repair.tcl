# ============================================================================
# place_repair.tcl   setup repair on the legal placement
# ============================================================================

# The stock flow repairs setup only at the floorplan, where the scan enable
# still drives every scan flop unbuffered. Here the wires are known and the
# enable has its tree, so the repair works on the real paths.
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
global_connect
utl::info FLW 112 "Placement violations after repair [check_placement -verbose]."

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
