# ============================================================================
# connect_supplies.tcl   supply pins of cells added by placement
# ============================================================================

# Timing-driven placement and repair add buffers after the grid was built,
# and their supply pins stay open until the global connection rules are
# applied again.
global_connect
