# ============================================================================
# synth.tcl   ORFS synthesis with SLVT kept out of mapping
# ============================================================================

# ABC maps a third of the logic to SLVT when it may, well over the
# specification's share. Mapping stays on LVT and RVT, and the resizer moves
# only the critical cells to SLVT later, where the libraries are all loaded.
set ::env(DONT_USE_CELLS) [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]

source $::env(SCRIPTS_DIR)/synth.tcl
