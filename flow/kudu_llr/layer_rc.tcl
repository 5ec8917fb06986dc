# ============================================================================
# layer_rc.tcl   resistance of the M8 and M9 supply layers
# ============================================================================

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of the final report (PSM-0021). The values are the extraction
# rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
