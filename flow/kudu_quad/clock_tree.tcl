# ============================================================================
# clock_tree.tcl   clock wire estimate before the quad's trees
# ============================================================================

# The platform estimates clock wires at 51 mohm/um, more than twice what M4
# and M5 have, where the quad's clock nets are routed. The trees were then
# built deeper than they need to be.
set_wire_rc -clock -layer M5
