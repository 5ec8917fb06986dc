Rebuild (11): both levels on the mended RTL
============================================

1. Run
------

``rebuild (11)`` lays out both levels again after four mends of the RTL:
the link restart clears the transaction units (98b7e13), the NB stream
restarts with an alignment frame after a transmit reset (2d32368), every
elastic buffer word carries its lap and a held marker is offered only
while the release loop cannot outrun it (6980ae8), and repeated retry
requests come every REPLAY_TIMEOUT cycles (6021e05). It ran on a fresh
clone with an empty build folder, in the steps of ``make signoff``:

* the quad (``flow-libs quad-final quad-eco quad-views quad-handoff``) at
  d35a632 with 8 threads, whose quad RTL is that of every later commit;
* the quad's sign-off and the top's steps from synthesis (``top-final``
  onwards) at 9a768eb with 10 threads, while CI, the bench and the mutant
  runs shared the machine.

The top's detailed routing did not converge and was stopped in the 46th of
its 64 iterations (section 3), so the top has no routed database, no hold
ECO and no sign-off in this run. The quad's sign-off failed once on its
record alone, since the mends move two recorded figures (section 2), and
was run again with ``--record``.

=====================================  ============
Step                                   Time (min)
=====================================  ============
Quad, synthesis to GDS, ECO, views     46
Quad sign-off                          25, and 29 with ``--record``
Top, synthesis to placement            15
Top clock tree                         10
Top global route                       22
Top detailed route, stopped           116
=====================================  ============

2. Quad
-------

The quad passes sign-off. Its first run failed only the record check:

::

   FAIL  record       20 of 22 items passed, 0 s
           fail bench_replay_loop_cycles: 11, recorded as 10 (within 0.2)
           fail excepted_endpoints: 1860, recorded as 1828 (within 0.02)

The nack-to-replay loop of the bench's nack run is now 11 cycles, within
the specification's 12. The 32 more excepted endpoints come with the
mended rx_lane (the lap bits and their synchronizers), but they were not
traced register by register. The run with ``--record`` wrote the new
figures to runs/signoff.csv:

::

   SIGNOFF PASS kudu_quad: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The table below compares it with the quad of ``rebuild (10)``.

===================================  ==============  ==============
Figure                               rebuild (10)    rebuild (11)
===================================  ==============  ==============
Setup at SS, functional (ps)         +8.1            +8.6
Hold at FF, functional (ps)          +5.1            +1.9
Clock slew at TT (ps)                53.97           51.76
Worst data slew at FF (ps)           n/a             292.8
Power, workload (mW)                 9.61            9.54
Cell area (um2), wire length (um)    4,064.0         4,062.1, 121,990
Synthesized cells                    25,279          25,271
Mutants all / control                29 / 19         28 / 17
Coverage, lines / branches           100% / 100%     100% / 100%
===================================  ==============  ==============

The mutant survivors are 4 and 93, as before, and 15 (``&lane_tx_running``
stuck at 1 in ``tx_steer``), 95 (bit 1 of ``pointer_next`` inverted in the
lap pointer) and 105 (``~member`` stuck at 0 in ``discard_word``), which
come from the new RTL. The limits (26 of 30 and 14 of 20) are met.

3. Top
------

Synthesis, placement and the clock tree ran as in ``rebuild (10)``. Global
routing ended without overflow at 877,829 um. Its timing repair reached
+40.0 ps of setup at SS (the flow's margin) and +6.5 ps of hold at FF,
with 226 endpoints repaired and a warning that not every hold check met
its 10 ps margin (RSZ-0064), as in earlier builds.

Detailed routing came down from 33,557 violations after its first pass to
6 at the 14th iteration, 3 at the 18th and 2 at the 32nd, and then held
these two, both against the supply nets near (375, 94) um, up to the 45th:

::

   violation type: Short
           srcs: net:_07365_ net:VDD
           bbox = (375.2660, 94.7580) - (375.3700, 94.7760) on Layer M4
   violation type: Metal Spacing
           srcs: net:VSS net:net15886
           bbox = (375.0660, 92.8960) - (375.0810, 92.8970) on Layer M3

From the 43rd iteration on, each "stubborn tiles" pass took about 17
minutes on 10 threads without a change, so the remaining iterations would
have taken hours. The run was stopped in the 46th iteration, after 1 h 56
min of detailed routing (43 min in ``rebuild (10)`` with no violation). The top's V1
repair stage reroutes the nets at router markers after the hold ECO, and
the next build will show whether it closes these two; the markers were
not traced to the cells beside them.

The top's hold ECO now gives the output ports the library's 320 ps slew
limit before its slew repair (b9c83d1). On this build's global route the
port buffers of ``scan_out[0]`` to ``[3]`` (BUFx2) stand 134.7 to 136.1 um
from their ports and read 264 to 267 ps on the placement estimate, the
case that failed ``top_fanout_limit``'s slew after its ECO route. No
routed top has run that stage yet.

4. What failed or went unchecked
--------------------------------

* The top was not routed to the end, so it has no hold ECO, V1 repair,
  swaps, hand-off set, sign-off or own checks in this run. The top's
  figures in the README stay those of ``rebuild (10)``, on the RTL before
  the mends.
* Neither level's timing has been read on the new top-level paths of the
  link restart (``read_tracker`` and ``sb_decode``, about 15 gate levels
  register to register); the global route's repair met +40 ps of setup.
* The function checks at the later testbench (af21076, the phase in
  ``resets_alone`` against quad mutants 95 and 105) ran as
  ``signoff run --only mutants`` at both levels: quad 28 of 30 and 19 of
  20, survivors 4, 15 and 93; top 28 of 30 and 15 of 20, survivors 6, 24,
  95, 100, 101, 106 and 107, of which 101 (``~deskew_hold`` stuck in
  ``running``) and 107 (``write_word`` inverted in ``tx_lane``) are new and
  have no better test yet.
