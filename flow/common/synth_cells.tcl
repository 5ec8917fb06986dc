# ============================================================================
# synth_cells.tcl   map clock wrappers to kit cells after elaboration
# ============================================================================

# The wrappers reach this point as black boxes (SYNTH_BLACKBOXES), so their
# behavioural latch never meets the flop and latch mappers.
read_verilog -overwrite [file join [file dirname [info script]] kudu_cells.v]
hierarchy -check -top $::env(DESIGN_NAME)
