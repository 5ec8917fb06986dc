Rebuild (12) and (13): the top of the mended RTL
================================================

1. Runs
-------

``rebuild (12)`` took the top of ``rebuild (11)`` from its global route on
with detailed routing ended after 32 passes (ac067b0), on 10 threads. Its
detailed route took 54 minutes and ended as ``rebuild (11)`` had at its 32nd
iteration, with the same two markers at the same places and 764,748 um of
wire:

::

   violation type: Metal Spacing
           srcs: net:VSS net:net15886
           bbox = (375.0660, 92.8960) - (375.0810, 92.8970) on Layer M3
   violation type: Short
           srcs: net:_07365_ net:VDD
           bbox = (375.2660, 94.7580) - (375.3700, 94.7760) on Layer M4

The spot lies in the sb_decode command storage, densely placed flops and
OAI22 cells under the M5 VSS and VDD strap pair at x = 375.07 to 375.38 um,
where every rail carries an M2 to M5 via stack. The flow's final report on
that routed base read setup -63.9 ps (TNS -507.8 ps, 30 endpoints) at SS in
func, on the select of the data bank multiplexer into
``u_link.u_nb_frame.sel_frame`` and on a command entry gate enable of
sb_decode fed from ``u_link.u_sb_frame.sb_pl_type``, and hold -1.8 ps at FF,
with 47,017 cells and 8,461.5 um2 of cell area (SLVT 1.2%). These misses
are for the hold ECO and the swaps. The machine was restarted during the
hold ECO's route, which removed the build folder, so the run has no later
stage.

``rebuild (13)`` is the whole build again in a fresh clone at ac067b0 with
an empty build folder, in the steps of ``make signoff``, on 10 threads
(cores 0 to 9):

* the quad (``flow-libs quad-final quad-eco quad-views quad-handoff``);
* the quad's sign-off on the other five cores beside the top, first at
  ac067b0 and again at 3df81b9, which adds the testbench checks of
  section 5 and changes no file that the flow reads;
* the top (``top-final top-eco top-drc-repair top-vt top-handoff``), then
  the top's sign-off and ``make own-checks`` at 3df81b9.

The following table gives the time of each step.

=====================================  ============
Step                                   Time (min)
=====================================  ============
Quad, synthesis to GDS, ECO, views     38
Quad sign-off (ac067b0, 3df81b9)       26, 29
Top, synthesis to placement            13
Top clock tree                         7
Top global route                       16
Top detailed route                     41
Top hold ECO                           56
Top V1 repair                          27
Top threshold swaps                    18
Top hand-off set                       12
Top sign-off                           not ended
Own checks                             not run
=====================================  ============

2. Quad
-------

The quad's figures repeat those of ``rebuild (11)`` to the last digit
(setup +8.6 ps at SS, hold +1.9 ps at FF, 4,062.1 um2, 121,990 um of
wire, 9.54 mW), and both sign-off runs compared the record without a
change:

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kudu_quad: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its mutant draw leaves survivors 4 and 15 of all mutants and 93 of the
control mutants, as in ``rebuild (11)``.

3. Top route
------------

Global routing ended without overflow at 877,829 um, the length of
``rebuild (11)``, and its repair again met the flow's 40 ps setup margin,
with 226 endpoints repaired for hold and the usual warning that not every
hold check met its 10 ps margin (RSZ-0064). Detailed routing this time
came down to no violation in its 14th pass, after 41 minutes:

::

   [INFO DRT-0199]   Number of violations = 33562.
   ...
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 764705 um.

The same global route thus gave two markers after 32 passes in
``rebuild (11)`` and ``(12)`` and none after 14 here. The placement was
not compared cell by cell, so whether the difference lies in the placed
top or in the detailed router alone was not found. The pass limit of 32
was not reached.

4. Top ECO, repair and swaps
----------------------------

The flow's final report on the routed base read setup -62.1 ps at SS
(TNS -480.9 ps) and hold -1.0 ps at FF. The hold ECO placed 44 delay cells
and resized or added 8 cells in its slew repair, and its route of the
whole top ended without a violation at 764,573 um. Its own sessions give
the following figures before and after.

======  =======  ======  ===========  ======  ==========  ======
Mode    Corner   Kind    Before (ps)  Misses  After (ps)  Misses
======  =======  ======  ===========  ======  ==========  ======
func    slow     setup   -62.1        32      -62.0       19
func    fast     hold    -17.9        14      +4.9        0
shift   slow     hold    -33.6        13      +25.5       0
shift   fast     hold    -46.3        20      +5.2        0
======  =======  ======  ===========  ======  ==========  ======

The remaining setup misses lie on ``u_link.u_nb_frame.sel_frame``, which
the ECO does not target. The V1 repair found 9 corner pairs, all on clock
gate nets (two core clock taps and seven entry gate delay nets of
sb_decode and read buffer 0), rerouted those 9 nets and left no pair and
no marker:

::

   drc_repair: 0 V1 corner pairs left among 5062734 cuts
   drc_repair: 0 new checker markers left at the rerouted nets
   drc_repair: 0 of the router's own markers left

The threshold swaps made 10 swaps for setup at SS and 3 for hold at FF
and left no endpoint below their 3 ps target. The flow's final report of
the swapped top reads setup +3.6 ps at SS and hold +3.3 ps at FF, with
47,069 cells, 8,466.2 um2 and 1.3% SLVT.


5. Testbench changes
--------------------

Between ac067b0 and 3df81b9 the testbench gained two checks, which the
quad's second sign-off run and the top's sign-off read (runs/mutants.rst
section 7): the skew run requires every lane of every quad to flag a
gearbox underflow once the link is disabled, which kills the top's mutant
107, and the directed case ``hunt_overrun`` (seeds 41 and 42 in
``tb/cases.txt``) requires the lanes in lockstep to count the same
overflows when a new hunt meets an overwrite, which kills mutant 101 on a
scratch copy of the RTL. The case is not one of sign-off's twelve runs,
so sign-off's draw still lists 101.

CI on a clean clone of c418a47 with an empty HOME, on cores 10 to 14,
ended with exit status 0 after 29 min 23 s. Its figures: quad coverage
100% of lines and branches, mutants 28 of 30 and 19 of 20 (survivors 4
and 15, and 93 of the control mutants); top coverage 99.85% of lines and
99.82% of branches, mutants 28 of 30 (survivors 6 and 24) and 16 of 20
(control survivors 95, 100, 101 and 106). The quad's bench runs took 44 s
in all, over the 40 s that sign-off notes as slow for gatesim and
mutants.

6. Top sign-off
---------------

``signoff run signoff/kudu_llr.toml`` started at 3df81b9 on the swapped
top. When the machine was restarted, about 30 minutes into this run, it had
printed these checks:

* PASS: lock, design, size, placement, structure, crossings, grid,
  parasitics, slack (42 of 42 items), corners, bench, equiv, macros, lvs,
  coverage, power and routing;
* not applicable: frozen, rebuilt and antenna;
* **FAIL: electrical**, slew: two pins over the 320 ps limit in both
  modes, ``place13333/A`` at 423.2 ps and ``place13463/A`` at 408.5 ps at
  SS, 356.8 ps and 336.0 ps at TT, and ``place13333/A`` at 327.0 ps at FF.

drc, ir, clocks, gatesim, mutants, sdc, constrained, exceptions, levels,
goals, record and rtl had not reported. The restart removed the build
folder, so the run has no report, and the own checks did not run.

7. The two slew misses
----------------------

Read on the swapped database and sign-off's SS extraction in an OpenSTA
session of its own, before the restart: the two pins are the far ends of
two parallel nets (``net18302`` and ``net18303``), each driven by a
BUFx2_ASAP7_75t_L wire buffer that global placement's repair inserted
(``wire18303`` at (289.39, 94.77) um and ``wire18304`` at (289.39, 95.85)
um, fed by the BUFx6f cells ``place13334`` and ``place13464``), over a
half perimeter of 149.85 um across the band to the BUFs ``place13333``
at (438.97, 95.04) um and ``place13463`` at (438.43, 96.66) um. Swapping
the wire buffer in that session gave 393 ps as an SLVT BUFx2, 335 ps as a
BUFx4 and 309 ps as a BUFx6f at SS. These nets are of the family that
broke the limit in ``rebuild (10)`` (long nets across the band); the
fanout limit took the misses from 36 pins to 2.

The hold ECO's slew repair, with a 10% margin, had passed both nets. It
reads the flow's final extraction, and that extraction gave every via 0
ohms: the extraction rules hold no via resistance, nor does the
technology LEF, while sign-off gives each cut the kit's resistance (17.2
ohms on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8). From
40f0c84 on, the top's final report gives each cut layer the resistance of
the platform's own estimate (``set_layer_rc -via`` in its setRC.tcl, the
same figures) before it extracts, so the ECO's slew repair, the swaps and
the hand-off views read the vias too. The share of the two nets' slew
that the vias make was not measured before the restart; ``rebuild (14)``
(runs/rebuild14.rst) is the build that shows whether that was the whole
difference.
