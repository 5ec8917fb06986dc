Top build at ec5fb5a
====================

1. Run
------

``rebuild (9)`` is the top level of ec5fb5a built from synthesis to its
hand-off set, on the routed quad of ``rebuild (8)``, with 8 threads. No
file that the quad's build reads had changed since 8530d79, so its results,
views and hand-off set were copied from ``rebuild (8)``'s build folder into
a fresh one, the top's results were left out, and the clone's files were
dated before the copy, so that make took the quad as built. The quad's
sign-off ran again from ec5fb5a on that quad. It is therefore not a run of
``make signoff`` from a clean checkout. The top stages are the targets of
``make signoff`` in their order (``top-final``, ``top-eco``,
``top-drc-repair``, ``top-vt``, ``top-handoff``), then the top's sign-off and
the own checks. It is the first full build with the grid's M8 straps at
10.8 um (``top_ir_quads.rst``). The trunk rule and the balance step's second
pass were off, as by default.

=====================================  ============
Step                                   Time (min)
=====================================  ============
Top, synthesis to placement            13
Top clock tree                         6
Top global route                       15
Top detailed route                     39
Top final report and GDS               5
Top hold ECO with its slack sessions   55
Top V1 repair with report and GDS      40
Top threshold swaps                    12
Top sign-off                           42
Route of the repair's leftovers        2 x 35, on 3 threads
Report, swaps again                    20
=====================================  ============

2. Quad
-------

The quad's sign-off from ec5fb5a on the quad of ``rebuild (8)`` gave the
verdict below, with every figure of the record within its bounds (setup
+35.9 ps at SS, hold +9.3 ps at FF, 9.60 mW, bench 39 items with the
overflow cases of ``credits_overflow.rst``).

::

   SIGNOFF PASS kudu_quad: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

3. Top to the routed base
-------------------------

Synthesis, placement, the tree step and global routing gave the figures of
``rebuild (8)``: placement ended at the same HPWL (610,820 um), the balance step put the same 582 delay stages in front of
leaf groups and levelled 1,128 register groups to within 469.8 and
519.7 ps on estimated wires, and global routing ended without overflow at
856,881 um. Detailed routing ended with no violation after 39 min at
757,099 um, 66 um less than ``rebuild (8)``, so the routes differ from
there on.

4. Hold ECO and swaps
---------------------

The hold ECO took 75 startpoint chains and 47 endpoint chains, 143 delay
cells with 12 new or resized by slew repair, and its longest delay cell net
is 35.7 um. The new route of the whole top ended with no violation. The
comparison from the stage's slack sessions, one mode and corner a session:

======  =======  =====  ================  ================
Mode    Corner   Kind   Before (misses)   After (misses)
======  =======  =====  ================  ================
func    slow     setup  -24.1 (3)         -24.9 (6)
func    fast     hold   -23.5 (53)        +0.2
func    typical  hold   -7.0 (5)          +13.0
shift   slow     hold   -36.7 (12)        +22.8
shift   typical  hold   -42.8 (28)        +13.0
shift   fast     hold   -50.5 (68)        +0.2
======  =======  =====  ================  ================

On the V1 repair's first result (section 5) the threshold swaps took setup
at SS from -24.9 ps to +4.7 ps with 8 swaps and hold at FF from +0.2 ps to +2.5 ps with 12 swaps. Three write data
flops of channel 0 (``wd_out[35]``, ``[39]``, ``[54]``, 2.52 to 2.98 ps) stay
below the stage's aim of 3 ps with no cell left to swap.

5. V1 repair
------------

The ECO's route held 8 V1 corner pairs, on six core clock tap nets and two
delay nets of entry clock gates. The V1 repair closed every pair, but its
rounds chased the checker's markers around ``core_clock_q1_tap34_net``,
which reaches 20 ICGx8DC gates of the sb_decode entry band, and it ended
after its sixth round with five markers on that net: four M2 shorts with
three small nets beside it and one M6 spacing to VDD.

::

   drc_repair: round 6, 0 V1 corner pairs among 5059506 cuts, 1 checker markers
   drc_repair: core_clock_q1_tap34_net routed, 5 violations left in the scratch route
   drc_repair: 0 V1 corner pairs left among 5059506 cuts
   drc_repair: 5 new checker markers left at the rerouted nets

A second pass of the same repair on its own result, with those five
markers as its input, did not converge either (6, 2 and then 23 scratch
violations in three rounds) and was stopped. The stage's result went on
to the swaps and to the first sign-off, which found the same place:

::

   FAIL  routing  fail rules/Short/M2: 3 ... core_clock_q1_tap34_net and net11913 at 352.764 89.757 um, ...
   FAIL  drc      fail rule/M6.S.1: 2 of 'Min. vertical spacing between M6 : 32nm' at (353.44, 89.54) in kudu_llr, ...
   FAIL  lvs      fail shorts: 1 shorts: _03089_ to core_clock_q1_tap34_net to net11913 to net16133
   SIGNOFF FAIL kudu_llr (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, the drop check among them (section 6).

The scratch routes hold other nets as obstructions, so the four signal nets
at the markers (``core_clock_q1_tap34_net``, ``net11913``, ``net16133`` and
``_03089_``) were then routed again in the whole top with every other wire
in place: incremental global route, detailed route and fill on the repair's
result. The first such route stopped in its second pass on DRT-1231 (the SE
pin of ``g_bank[2].g_row[3].stored[50]``, a flop beside the tap, had no
access point), as ECO routes of this top had before. Run again with that
pin's scan enable net also taken out, it ended with no violation:

::

   [INFO DRT-0199]   Number of violations = 175.
   [INFO DRT-0199]   Number of violations = 59.
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

Each route took about 35 min on 3 threads, most of it in pin access and
the first pass over the whole top. The wire came to 757,255 um. The step is
now part of ``make top-drc-repair`` (``flow/kudu_llr/drc_reroute.tcl``,
1c1e24b): the repair writes the signal nets at its last markers, and the
stage routes them in the whole top, and once more with the net of a pin
that the router reports without access point. The route above ran from
a script of the same commands, with the nets and the pin given by hand;
section 9 runs the stage itself on the same input. The stage's final report and
GDS, the swaps and sign-off then ran again on the rerouted database. The
stage's V1 count on it reads no pair among 5,059,504 cuts, and the swaps
took setup at SS to +4.3 ps (8 swaps) and hold at FF to +3.1 ps in the
functional mode and +2.3 ps in shift (22 swaps), with six shift endpoints
left below the stage's 3 ps aim.

6. Drop
-------

The drop check passed for the first time on a whole top: VDD reads 1.70%
(11.9 mV) against the limit of 2%, the figure of the grid trial on
``rebuild (8)``. Its tool row therefore fails nothing any more, and sign-off
said so:

::

   PASS  ir  2 of 2 items passed
         note: nothing fails under the pending row kudu_llr:ir:drop/* in signoff 1.6d: remove the row if its fault is mended

The row is removed from the pending list. The own check of the top's own
cells reads VDD 1.22% and VSS 1.40% (1.54% and 1.65% in ``rebuild (8)``).

7. Sign-off of the rerouted top
-------------------------------

The top's sign-off ran again on the swap stage of the rerouted database,
from a checkout of ec5fb5a whose pending list held only the own current
check's row (the row that this record lands with, whose reason then gave
the figures from before the whole-top route), and gave the verdict
below after about 45 minutes.

::

   SIGNOFF PASS kudu_llr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

===================================  ================================
Figure                               rebuild (9)
===================================  ================================
Setup at SS / TT / FF (ps)           +4.4 / +106.7 / +154.3
Hold at SS / TT / FF (ps)            +22.9 / +15.2 / +2.3 (shift; +3.2 in func)
Clock slew at TT (ps)                48.5
Drop VDD                             1.70% (11.9 mV)
Power, workload (mW)                 93.0
Cell area, wire length               8,331.6 um2, 757,255 um
Mutants all / control                93.3% / 80.0% (survivors 6, 24,
                                     94, 100, 105, 106)
===================================  ================================

Every check that failed on the first result passes: routing with no
marker, drc in its 190 windows and LVS with no short. The record check
passes too, with every main figure within 2% of the figures recorded from
``rebuild (8)``, so ``runs/signoff.csv`` was not renewed. Both levels of
``rebuild (9)`` therefore give SIGNOFF PASS. This is not a run of ``make
signoff`` from a clean checkout: the quad's build was copied, the whole-top
route of section 5 ran by hand before its make lines were written, and the
quad flow merged after ec5fb5a is not in it.

8. Own checks
-------------

The own checks ran on the rerouted top beside its sign-off, with sign-off's
parasitics of both levels and its drop files, one check at a time from the
same checkout (the targets of ``make own-checks``).

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
own-flat-timing        passes: setup +4.4 ps at SS and +157.1 ps at FF, hold
                       +22.9 ps at SS and +0.9 ps at FF
own-clock-tree         passes: core_clk 531.4 ps and 79.9 ps of skew at SS,
                       394.9 ps and 79.3 ps at FF
own-gray-skew          passes, 80 of 80 buses, 294.3 ps and 68.1 ps at SS
own-area               passes: SLVT 0.00% of the quad's cells, 1.66% of the top's
own-scan-shift         passes: 20 chains of up to 2,774 flops, 512 bits each
own-reset-sim          passes: 11 control outputs and 20 transmit lanes known
own-ir-cells           passes: VDD 1.22%, VSS 1.40%
own-clock-current      fails: 17 of 32 clock nets over 1 MA/cm2, worst
                       core_clock_end2_net 6.88 MA/cm2 on 13.17 um of minimum
                       M3; the quad's core_clk root net 4.84 MA/cm2
=====================  ==========================================================

The whole-top route of section 5 moved more than its four nets: to clear
the 175 violations of its first pass the router took up other wires, the
trunk's among them. ``core_clock_end2_net`` and ``core_clock_east_1_net``
now carry 13.17 um and 3.84 um of minimum M3, so the current check, which
read 15 of 32 nets over on the repair's first result, reads 17 of 32 here,
and flat hold at FF fell from +2.1 ps to +0.9 ps. The core clock's skew
stays within its target. On the first result the own checks gave setup
+4.7 ps and hold +2.1 ps in flat timing, 527.7 ps and 78.2 ps for the core
clock at SS, VDD 1.22% and VSS 1.40% at the top's own cells, and the same
figures for the other checks.

9. The scripted stage on the same input
---------------------------------------

``make top-drc-repair FLOW_THREADS=8`` of dc97ca8 ran on a copy of the
ECO's result of this build (``eco/6_final.odb`` and the ECO route's
marker report), in a build folder of its own, with nothing given by
hand. The repair's rounds ended as in section 5, with five markers at
``core_clock_q1_tap34_net``, and wrote its four signal nets to
``drc_repair_left.txt``. The stage's first whole-top route stopped on
DRT-1231 at the same SE pin, whose net it then added from the router's
log, and its second route ended with no violation after the same six
passes (175, 59, 51, 24, 5, 0) at 757,255 um:

::

   drc_repair: 0 V1 corner pairs left among 5059506 cuts
   drc_repair: 5 new checker markers left at the rerouted nets
   drc_reroute_pins.txt: u_sb_decode.g_channel\[1\].g_bank\[2\].g_row\[3\].stored\[50\]$_DFF_P_/SE
   v1_corners: 0 V1 pairs closer than 23.0 nm corner to corner among 5059504 V1 cuts
   EXIT 0

The stage wrote status 0 and ended with exit status 0 after 1 h 19 min on
8 threads: the repair's rounds took 36 min, the first route 15 min, the
second 17 min and the final report and GDS 8 min.
Its ``6_final.def`` is identical, line for line apart from the header
comments, to the one that the route by hand gave in section 5, so the
sign-off of section 7 also stands for the scripted stage on this input.

