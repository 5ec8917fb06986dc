Rebuild (14): both levels with via resistance in the flow's extraction
=====================================================================

1. Runs
-------

``rebuild (14)`` is the whole build from a fresh clone with an empty
build folder, in the steps of ``make signoff``, on 10 threads (cores 0 to
9): the quad at c418a47, whose files it reads are those of
``rebuild (13)``, and the top at 40f0c84, which adds one change to the
flow: the top's final report gives each cut layer the platform's via
resistance before it extracts (``flow/kudu_llr/layer_rc.tcl``,
runs/rebuild12.rst section 7). The quad's sign-off ran on the other five
cores beside the top. The machine was restarted after the top's final
report; the build folder stayed, and the later stages ran from a new
clone of d018fd5, which changes no file that the flow reads, on the same
folder and thread count. The slew repair (section 5) is a stage added
after the swaps in this build, whose third run, at bd08f00, gave the
final top, on cores 5 to 14.

=====================================  ============
Step                                   Time (min)
=====================================  ============
Quad, synthesis to GDS, ECO, views     49
Quad sign-off                          29
Top, synthesis to placement            16
Top clock tree                         8
Top global route                       20
Top detailed route                     45
Top final report and GDS               8
Top hold ECO                           55
Top V1 repair                          26
Top threshold swaps                    19
Top slew repair, third run             26 (45 with its checks)
Top sign-off                           29
Top hand-off set                       beside the sign-off
Own checks                             23
=====================================  ============

2. Quad
-------

The quad repeats ``rebuild (11)`` and ``(13)`` to the last digit (setup
+8.6 ps at SS, hold +1.9 ps at FF, 4,062.1 um2, 121,990 um of wire,
9.54 mW, 25,271 cells after synthesis, 1,860 excepted endpoints), and its
sign-off compared the record without a change:

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kudu_quad: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The mutant draw leaves survivors 4 and 15 of all mutants and 93 of the
control mutants. The quad step took 49 minutes here against 38 in
``rebuild (13)``, on the same threads; the cause was not looked into.

3. Top route
------------

Global routing ended without overflow at 877,829 um, as in ``rebuild
(11)`` and ``(13)``. Detailed routing came down to no violation in its
15th pass, after 45 minutes (33,400, 9,689, 8,301, 1,449, 598, 262, 176,
78, 48, 47, 37, 13, 13, 8, 0), with 764,462 um of wire; ``rebuild (13)``
had ended in its 14th pass at 764,705 um from the same global route. The
flow's final report on the routed base reads setup -70.7 ps at SS (TNS
-456.4 ps) and hold -2.3 ps at FF, with 47,017 cells and 8,461.5 um2
(SLVT 1.2%).

4. Top ECO, V1 repair and swaps
-------------------------------

The hold ECO placed 44 delay cells and resized or added 14 cells in its
slew repair; its route of the whole top ended without a violation in its
15th pass at 764,611 um. Its own sessions read (``eco_compare.rpt``):

======  =======  ======  ===========  ======  ==========  ======
Mode    Corner   Kind    Before (ps)  Misses  After (ps)  Misses
======  =======  ======  ===========  ======  ==========  ======
func    slow     setup   -70.7        30      -98.8       18
func    typical  hold    -9.2         1       +14.2       0
func    fast     hold    -17.8        15      +6.0        0
shift   slow     hold    -33.6        13      +23.7       0
shift   typical  hold    -36.7        16      +14.2       0
shift   fast     hold    -45.3        20      +6.0        0
======  =======  ======  ===========  ======  ==========  ======

The setup misses after the ECO lie on ``u_link.u_nb_frame.sel_frame``
(worst bit 86, -98.8 ps, against -62.0 ps in ``rebuild (13)``); the
path to bit 181 runs through the BUFx2 wire buffer of one of the long
nets across the band, whose delay now includes its vias (85.7 ps for the
buffer and 50.0 ps of wire at SS). ``make top-eco`` ends with status 2 on
these misses, as the swaps are there to clear them.

The V1 repair found 6 corner pairs among 5,062,821 cuts (one core clock
tap net and five entry gate delay nets of sb_decode and the read buffers),
routed those 6 nets again and left no pair and no marker; no other net
changed.

The swaps made 11 swaps for setup at SS and none for hold, and left no
endpoint below their 3 ps target. The flow's final report of the swapped
top reads setup +4.9 ps at SS and hold +3.1 ps at FF, with 47,075 cells,
8,466.6 um2 and 1.3% SLVT (``vt_compare.rpt``: func slow setup -98.8 to
+4.9 ps, fast hold +6.0 to +5.7 ps).

5. Slew misses and the slew repair
----------------------------------

``signoff run signoff/kudu_llr.toml`` on the swapped top (variant vt, on
cores 0 to 4, stopped after 63 minutes during drc to free the cores) gave:

* PASS: lock, design, size, placement, structure, grid, crossings, lvs,
  equiv, parasitics, corners, slack (42 of 42), bench, macros, routing,
  coverage, power, ir, exceptions, constrained, sdc, gatesim and rtl;
* **FAIL: electrical**, slew: 4 pins over 320 ps at SS in both modes
  (``place13501/A`` 385.6 ps, ``place13333/A`` 360.0 ps, and two more)
  and ``place13501/A`` at 321.9 ps at TT;
* **FAIL: clocks**, clock slew at TT: 17 of 11,142 register clock pins
  over 60 ps, worst ``u_sb_decode.g_channel[1].wd_skid_valid$_SDFF_PN0_/CLK``
  at 68.3 ps;
* drc, mutants, levels, goals and record had not reported.

The four slew pins are the far ends of the four parallel long nets across
the band that global placement's repair drives with BUFx2 wire buffers
(``wire18305`` to ``wire18309`` at x = 289 um, loads at x = 438 to
440 um). The flow's own extraction, which now gives the vias their
resistance, read every one of these figures to the tenth of a
picosecond. The route base had none over the limit; the hold ECO's slew
repair works on the base's wires and then routes every net again, and the
new routes of these nets came out longer. The 17 clock pins are loads of
the leaf net ``core_clock_q2_leaf41_net`` (30 flops of sb_decode and the
read tracker in channel 1, spread over 42 um from y = 72.6 to 115.0 um, the
driver at y = 108 um); a BUFx24 in place of its BUFx12f reached only
62.7 ps.

The stage ``make top-slew`` (described in ``flow/flow.mk``) was written for these misses and run three times on the
swapped top, on cores 5 to 14 with 10 threads:

* The first run, with a 15% margin, hit a pin without access point
  (DRT-1231) on the scan enable net of an untouched flop in its first
  three route attempts, each time another one, reached no violation in
  its fourth, and then stopped on a script error: the script had been
  edited while that session ran. Its database was not written.
* The second run, with the clock pass added and the three pins' nets
  routed from the start, resized 24 drivers (the four wire buffers to
  BUFx8 and BUFx4, the rest by one size), split the leaf net into two
  halves of 15 loads, and routed 55 nets again to no violation in six
  passes (764,978 um). Its result failed: five of the resized drivers'
  output nets, which had been between 272 and 304 ps, took new routes
  30 to 63 um longer across the band and ended over the limit
  (``place13239/A`` 534.3 ps, ``_47104_/C`` 458.8 ps, ``_47833_/C``
  456.4 ps, ``_47883_/C`` 382.1 ps, ``_47911_/C`` 352.9 ps at SS), and
  setup at SS fell from +4.9 to -81.8 ps on four sel_frame endpoints that
  those nets feed.
* The third run (41f3fe2 with the margin at 5%, the commit after it)
  resized 6 drivers: the four wire buffers to BUFx4 and BUFx3 (385.6 to
  300.7 ps, 360.0 to 295.7, 353.7 to 289.4, 345.3 to 287.6 ps on the
  swapped top's wires) and the port buffers ``output1180`` and
  ``output1178`` to BUFx3, and split ``core_clock_q2_leaf41_net`` into two
  nets of 15 loads, the new half driven by ``core_clock_q2_leaf41_split``.
  Its route of the 20 nets again (the three scan enable nets included)
  came to no violation (562, 107, 42, ..., 4, 2, 0) at 764,633 um. The
  flow's final report reads setup +4.9 ps at SS and hold +4.4 ps at FF,
  47,076 cells and 8,467.0 um2, and the stage's slack sessions changed no
  endpoint into a miss (func fast hold +5.7 to +5.3 ps, func typical setup
  +122.6 to +122.0 ps, every other figure as before). Its checks passed:
  no pin over 320 ps in func at SS, TT and FF and in shift at SS, no
  register clock pin over 60 ps at TT, and no V1 pair among 5,062,824 V1
  cuts. The stage took 26 minutes to the GDS and 45 minutes with its slack
  sessions and checks.

6. Top sign-off
---------------

``signoff run signoff/kudu_llr.toml --record --out build/signoff/kudu_llr``
on the slew-repaired top (variant slew) at bd08f00, on cores 0 to 14,
from 18:50 to 19:18 UTC (29 minutes):

::

   SIGNOFF PASS kudu_llr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +4.9 ps at SS and hold +5.3 ps at FF (func and shift),
clock slew 55.3 ps, core_clk arrival 485.1 ps at SS, VDD drop 1.69%
(11.8 mV), 94.3 mW, 47,095 placed cells, 8,467.8 um2 of cell area,
764,633 um of wire, 0 drc violations, mutants 28 of 30 and 16 of 20
(survivors 6, 24, 95, 100, 101 and 106, as in CI). With ``--record`` the
record check writes the figures (runs/signoff.csv) and does not compare
them, so this run has no record comparison; the previous record was that
of ``rebuild (10)``, on the RTL before the mends.

7. Own checks
-------------

``make own-checks`` on the slew-repaired top and the quad with its ECO,
with sign-off's SS and FF extraction, from 19:18 to 19:41 UTC (23
minutes), exit status 2 on one miss:

=================  ======  ============================================================
Check              Result  Figures
=================  ======  ============================================================
own_flat_timing    PASS    setup +4.9 ps at SS and +148.1 ps at FF, hold +23.7 ps at SS
                           and +1.8 ps at FF
own_clock_tree     PASS    core_clk 570.0 ps of insertion and 77.3 ps of skew at SS,
                           404.4 ps and 67.8 ps at FF; 25 clocks within their limits
own_clock_current  FAIL    20 of 26 top clock nets over 1.0 MA/cm2, worst
                           core_clock_end1_net 6.85 MA/cm2 on 0.85 um of M3 at
                           0.018 um; the quad's part passes at 0.56 MA/cm2
own_gray_skew      PASS    80 of 80 buses; 296.7 ps and 111.2 ps at SS, 140.9 ps and
                           58.1 ps at FF
own_area           PASS    quad SLVT 0.00%, 57.96% of 7,046.5 um2; top SLVT 1.28%,
                           channels 6.26 um
own_scan_shift     PASS    20 chains, 512 bits each, longest 2,782 flops
own_reset_sim      PASS    11 control outputs and 20 transmit lanes known
own_ir_cells       PASS    VDD 1.16% (8.1 mV), VSS 1.20% (8.4 mV) at the top's cell pins
=================  ======  ============================================================

The current check's miss stands in ``signoff/pending``; it covers more
nets than in ``rebuild (10)`` (11 of 28), and where the difference arises
was not traced. Flat hold at FF (+1.8 ps) is 3.5 ps below sign-off's
+5.3 ps, which times the quads by their views.

8. CI
-----

CI on a clean clone of 41f3fe2 with an empty HOME, on cores 0 to 4 beside
the slew repair and the top's sign-off, ended with exit status 0 after
35 min 0 s. Its figures equal those of d018fd5: quad coverage 100% of
lines (495 of 495) and branches (189 of 189), mutants 28 of 30 and 19 of
20 (survivors 4, 15 and 93); top coverage 99.853% of lines and 99.818% of
branches (not covered: rtl/top/replay_meter.sv lines 40 and 41), mutants
28 of 30 and 16 of 20 (survivors 6, 24, 95, 100, 101 and 106); the 13
directed cases and the 4 quad bench runs pass. 41f3fe2 and bd08f00 differ
only in the flow's slew margin, which CI does not read.

9. What this build leaves open
------------------------------

* The slew repair depends on the router's incremental routes: the second
  run's detours (section 5) show that a repaired net can come out worse,
  and the check is what catches it. Nothing keeps the hold ECO's whole
  route from the detours that made the misses.
* The list of pins without access point that the slew repair keeps in the
  build folder came from the first two runs; a build from an empty folder
  starts it empty and pays for the attempts again.
* The split of ``core_clock_q2_leaf41_net`` adds a clock buffer that the
  tree design (plan 12) does not have; the own clock tree check and
  sign-off's clocks check pass with it, and no other check reads it.
* The first run's database was lost to a script edited during its
  session; the project's runs do not guard against that.
