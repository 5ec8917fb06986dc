# ============================================================================
# pre_global_place.tcl   fanout limit for the top's buffer trees
# ============================================================================

# Global placement's repair builds the buffer trees of the top's wide select
# nets. Left to slew and capacitance alone it hung up to 166 mux inputs in a
# cluster of 11 x 12 um on one BUFx10 (the retry store's bank select into
# u_nb_frame.sel_frame), and the detailed router chained those pins on M2
# and M3: one sink saw 106 ps of wire delay and 325 ps of slew at SS after
# the hold ECO's route, against 27 ps on the first detailed route
# (runs/rebuild10.rst). A fanout limit splits such trees before the wires are
# known. It is set in the flow's session only, so the mode SDCs that
# sign-off and the hand-off read keep no fanout limit.
set_max_fanout $::env(KUDU_MAX_FANOUT) [current_design]
utl::info FLW 160 "pre_global_place: fanout limit $::env(KUDU_MAX_FANOUT)"
