Rebuild (15): the top on the RTL with the lowered replay timeout mended
=======================================================================

1. Runs
-------

``rebuild (15)`` lays out the top again on the RTL of 531e83d, whose
only change from ``rebuild (14)`` is the SB retry timer's comparison with
REPLAY_TIMEOUT (``timer >= timeout_limit`` in place of ``==``). The quad's
RTL did not change, so the quad, its views and its sign-off are those of
``rebuild (14)`` and were not run again. The top ran from a fresh clone of
531e83d, whose flow files equal those of bd08f00, with the top's build
folder empty and the quad's kept, in the steps of ``make signoff`` on 10
threads (cores 0 to 9). Sign-off started on cores 0 to 14 once the slew
repair had written its GDS, beside that stage's slack sessions and checks.

=====================================  ============
Step                                   Time (min)
=====================================  ============
Top, synthesis to GDS (top-final)      100
Top hold ECO                           64
Top V1 repair                          60
Top threshold swaps                    18
Top slew repair, to its GDS           60
Top sign-off                           27
Own checks                             not ended (section 6)
=====================================  ============

2. Top route
------------

Global routing ended without overflow at 871,935 um (877,829 um in
``rebuild (14)``). Detailed routing came down to no violation in its 15th
pass after 45.7 minutes (32,635, 8,266, 7,456, 1,028, 388, 165, 63, 36,
35, 35, 27, 12, 4, 4, 0) with 764,583 um of wire. The flow's final report
on the routed base reads setup -39.9 ps at SS (TNS -127.8 ps) and hold
-6.2 ps at FF, with 46,649 cells and 8,442.9 um2 (SLVT 1.4%), against
-70.7 ps and -2.3 ps in ``rebuild (14)``.

3. Top ECO, V1 repair and swaps
-------------------------------

The hold ECO placed 92 delay cells (44 in ``rebuild (14)``) and made 19
new or resized cells in its slew repair. Its route of the whole top ended
without a violation in its 13th pass at 764,818 um. Its own sessions read
(``eco_compare.rpt``):

======  =======  ======  ===========  ======  ==========  ======
Mode    Corner   Kind    Before (ps)  Misses  After (ps)  Misses
======  =======  ======  ===========  ======  ==========  ======
func    slow     setup   -39.9        11      -53.9       10
func    typical  hold    -10.5        15      +12.2       0
func    fast     hold    -20.4        43      +0.2        0
shift   slow     hold    -39.4        10      +17.2       0
shift   typical  hold    -37.3        15      +10.5       0
shift   fast     hold    -53.5        23      +0.2        0
======  =======  ======  ===========  ======  ==========  ======

The setup misses after the ECO lie on ``u_link.u_nb_frame.sel_frame``
again (worst bit 58, -53.9 ps), and ``make top-eco`` ends with status 2
on them, as the swaps are there to clear them.

The V1 repair found 6 corner pairs among 5,062,939 cuts (three core clock
tap nets of quad 1's branch and two entry gate delay nets). Its scratch
routes closed them in the first round, and the router's checker then
marked end-of-line keep-outs and one short at a rerouted tap net and its
small neighbours (``net14138``, ``net12653``, ``net18216``), which four
more rounds routed again; the sixth round found no pair and no marker.
Nine nets were routed again and no other net changed. The stage took
60 minutes against 26 in ``rebuild (14)``.

The swaps made 9 swaps for setup at SS and 5 for hold at FF in each mode,
and left no endpoint below their 3 ps target. The flow's final report of
the swapped top reads setup +4.2 ps at SS and hold +3.6 ps at FF, with
46,760 cells, 8,451.9 um2 and 1.6% SLVT (``vt_compare.rpt``: func slow
setup -53.9 to +4.2 ps, fast hold +0.2 to +3.6 ps in both modes).

4. Slew repair
--------------

The stage found no clock driver with a register clock pin over 57 ps at
TT and 11 drivers with a load over 304 ps at SS. It resized 10 of them
from BUFx2 to BUFx3 (the long-net buffer ``wire18329`` 333.5 to 288.3 ps,
``place12613`` 308.4 to 252.9 ps, and eight port buffers), and left the
hold ECO's delay cell ``eco_hold_delay18282`` at 306.6 ps, under the 320 ps
limit, because no larger size helps. Its route of those nets again stopped
three times on scan enable pins without access point (DRT-1231), as in
``rebuild (14)``, each time on another flop of sb_decode. The fourth
attempt routed to no violation in ten passes (415, 92, 99, 38, 38, 13, 3,
6, 3, 0) at 764,856 um. The flow's final report reads setup +0.3 ps at SS
and hold +3.6 ps at FF, with 46,760 cells and 8,452.1 um2 (SLVT 1.6%).
The stage's checks passed: no pin over 320 ps in func at SS, TT and FF
and in shift at SS, no register clock pin over 60 ps at TT, and no V1
pair among 5,062,933 cuts.

5. Top sign-off
---------------

``signoff run signoff/kudu_llr.toml --out build/signoff/kudu_llr`` ran on
the slew-repaired top from 01:43 to 02:10 UTC on cores 0 to 14, from the
clone of 531e83d, whose RTL and flow equal those of the commit of this
record, and compared the record of ``rebuild (14)``:

::

   FAIL  levels       0 of 1 items passed, 0 s
         fail kudu_quad: build/signoff/kudu_quad/report.json says PASS, but changed since: rtl/top/sb_frame.sv
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL kudu_llr (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Every check of the top itself passed, slack (42 of 42), electrical,
clocks, drc, LVS, routing, equivalence, the RTL comparison, gate-level
simulation, mutants and coverage among them. The levels check failed
because the quad's sign-off report of ``rebuild (14)`` lists
``rtl/top/sb_frame.sv`` among the files it read, and that file changed.
The quad's own RTL did not change, but its sign-off must run again on the
current tree, and the top's after it.

The routed top of this build after the slew repair is in
``runs/img/kudu_llr_rebuild15.png`` (``make top-final-image``).

6. Own checks
-------------

``make own-checks`` started after the slew repair's checks and did not end
before the session stopped; it has no result here.

7. Function of the mend
-----------------------

The directed case ``replay_timeout_lowered`` (``tb/cases.txt``, seed 26)
sets REPLAY_TIMEOUT to 512, waits for two repeated retry requests 512
cycles apart with a damaged SB frame that is never replayed, and writes 7
at 100, 250 and 400 core cycles after a request. On d018fd5 (the same
``sb_frame.sv`` as adc0f1f) it fails at the first offset::

   BENCH ERROR replay_timeout_lowered: REPLAY_TIMEOUT 7 written 100 core
   cycles after a request, CNT_SB_RETRY_REQUEST still at 3 after 538
   cycles, expected a request within 512

With the wait left open, that RTL gave the next request 4,098 cycles after
the last one at each offset. On 531e83d the next request came 118, 268 and
418 cycles after the last one, then one every 7 cycles, and all 14
directed cases passed. The top's function checks of sign-off (lock,
design, bench, mutants, coverage) passed on 6e64085 before the layout
ended, with the same mutant survivors as ``rebuild (14)`` (6, 24, 95, 100,
101 and 106).

The search for the same fault covered every read-write field of the
register block (SCRATCH, LINK_CTRL, REPLAY_TIMEOUT, LANE_DISABLE and
INT_ENABLE). REPLAY_TIMEOUT is the only one that limits a count, and
``sb_frame.sv`` its only reader.

8. What this build leaves open
------------------------------

* The top of the current RTL is not signed off: its sign-off failed only
  on the levels check, which needs the quad's sign-off to run again on the
  current tree, and then the top's. The own checks were stopped with the
  session.
* The slew repair's first route attempts stopped three times on pins
  without access point, about 10 minutes each; a build from an empty
  folder keeps paying for them.
* The V1 repair took six rounds and 60 minutes, chasing markers at the
  small neighbours of one rerouted tap net, against one round in
  ``rebuild (14)``.
* Setup at SS after the slew repair is +0.3 ps on the flow's own
  extraction.
