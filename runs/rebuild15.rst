Rebuild (15): the top on the RTL with the lowered replay timeout mended
=======================================================================

1. Runs
-------

``rebuild (15)`` lays out the top again on the RTL of 531e83d, whose
only change from ``rebuild (14)`` is the SB retry timer's comparison with
REPLAY_TIMEOUT (``timer >= timeout_limit`` in place of ``==``). The quad's
RTL did not change, so the quad's layout and views are those of
``rebuild (14)``. The top ran from a fresh clone of 531e83d, whose flow
files equal those of bd08f00, with the top's build folder empty and the
quad's kept, in the steps of ``make signoff`` on 10 threads (cores 0 to
9). Sign-off started on cores 0 to 14 once the slew repair had written its
GDS, beside that stage's slack sessions and checks. The quad's sign-off,
the top's second sign-off, the own checks and the top's hand-off set ran
later from a checkout of 8eba7f5, whose RTL and flow equal those of
531e83d (sections 5 and 6).

=====================================  ============
Step                                   Time (min)
=====================================  ============
Top, synthesis to GDS (top-final)      100
Top hold ECO                           64
Top V1 repair                          60
Top threshold swaps                    18
Top slew repair, to its GDS           60
Top sign-off, first run                27
Quad sign-off, on 7 cores              18
Own checks, on 8 cores                 24
Top sign-off, second run               28
Top hand-off set (top-handoff)         13
Hand-off SDC check                     4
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

``signoff run signoff/kudu_llr.toml --out build/signoff/kudu_llr`` first
ran on the slew-repaired top from 01:43 to 02:10 UTC on cores 0 to 14,
from the clone of 531e83d, and compared the record of ``rebuild (14)``:

::

   FAIL  levels       0 of 1 items passed, 0 s
         fail kudu_quad: build/signoff/kudu_quad/report.json says PASS, but changed since: rtl/top/sb_frame.sv
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL kudu_llr (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Every check of the top itself passed. The levels check failed because the
quad's sign-off report of ``rebuild (14)`` lists ``rtl/top/sb_frame.sv``
among the files it read, and that file changed.

The quad's sign-off (``signoff run signoff/kudu_quad.toml -j 7 --out
build/signoff/kudu_quad``) then ran again on the same quad database from
a checkout of 8eba7f5, 03:00 to 03:18 UTC on cores 8 to 14, with the
figures of ``rebuild (14)`` to the last digit::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kudu_quad: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's sign-off ran a second time on the same top database, from the
same checkout, 03:24 to 03:52 UTC on cores 0 to 14::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kudu_llr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures (``build/signoff/kudu_llr/report.json``), beside those of
``rebuild (14)``:

=====================================  ===================  ===================
Figure                                 rebuild (15)         rebuild (14)
=====================================  ===================  ===================
Setup, func at SS                      +0.3 ps              +4.9 ps
Hold, func at FF                       +3.6 ps              +5.3 ps
Clock slew at TT                       55.1 ps              55.3 ps
Worst data slew at SS                  306.6 ps (limit 320) under 320 ps
VDD / VSS drop                         1.69% / 1.31%        1.69% / n/a
Power                                  93.9 mW              94.3 mW
Placed cells                           46,779               47,095
Cell area                              8,452.9 um2          8,467.8 um2
Wire                                   764,856 um           764,633 um
Lines / branches covered               99.85% / 99.82%      99.85% / 99.82%
Mutants caught, all / control          28 of 30 / 16 of 20  28 of 30 / 16 of 20
=====================================  ===================  ===================

The worst data slew at SS is the scan input of ``u_csr.w_data[8]``,
driven by the hold ECO's ``eco_hold_delay18282`` that the slew repair left
(section 4). The mutant survivors are 6, 24, 95, 100, 101 and 106, as in
``rebuild (14)``. The record of ``rebuild (14)`` (``runs/signoff.csv``) was
compared and not written anew. The worst setup path at SS runs from
``u_read_tracker.skid_valid`` to ``head_select[10]`` of channel 1 with
0.3 ps to spare, so the top meets timing at sign-off with almost no
margin; the worst hold path at FF is a scan shift path between two SB
decode store rows (+3.6 ps, the same in both modes).

``make top-handoff`` then wrote the top's hand-off set from the same
database (GDS, LEF, netlist, SPEF, Liberty per corner and the standalone
SDCs), 03:52 to 04:05 UTC on 8 threads; its Gray table lists 80 of 80
buses within both limits. ``make handoff-sdc-check-top`` then read each
of the six standalone SDCs alone in OpenSTA with the hand-off netlist and
SPEF (4 min): check_setup was clean in each, and the worst slack of each
kind equalled the second sign-off run's, for example setup 0.304 ps at
slow and hold 3.616 ps at fast in func.

The routed top of this build after the slew repair is in
``runs/img/kudu_llr_rebuild15.png`` (``make top-final-image``).

6. Own checks
-------------

``make own-checks`` started in the first session after the slew repair's
checks and did not end before that session stopped. It ran again in one
piece from the checkout of 8eba7f5 on cores 0 to 7, 03:00 to 03:24 UTC,
with ``OWN_SIGNOFF`` set to a copy of the parasitics and drop results of
the top's first sign-off run and of the quad's sign-off of
``rebuild (14)`` (the quad's sign-off ran beside it and empties its own
folder). The parasitics of the later sign-off runs of both levels differ
from that copy only in their date line, and the top's drop results are
equal. Seven of eight checks passed; the clock current check failed, as
in ``rebuild (14)``:

::

   own_flat_timing slow: PASS setup WNS 0.3 ps TNS 0.0 ps (0 endpoints), hold WNS 20.1 ps TNS 0.0 ps (0 endpoints)
   own_flat_timing fast: PASS setup WNS 133.9 ps TNS 0.0 ps (0 endpoints), hold WNS 1.8 ps TNS 0.0 ps (0 endpoints)
   own_clock_tree slow: core_clk 23001 pins, insertion 557.8 ps, skew 86.8 ps
   own_clock_tree fast: core_clk 23001 pins, insertion 397.3 ps, skew 69.1 ps
   own_clock_current: FAIL 13 of 29 nets over 1.0 MA/cm2: ... core_clock_end1_net 8.55 MA/cm2 on 0.33 um of M3 at 0.018 um; core_clock_end2_net 7.50 MA/cm2 on 1.53 um of M3 at 0.018 um ...
   own_clock_current quad: PASS 7 nets within 1.0 MA/cm2, worst 0.56 MA/cm2
   own_gray_skew table: PASS 80 of 80 buses within both limits at SS and FF, SS delay 296.7 ps, SS spread 111.2 ps, FF delay 140.9 ps, FF spread 58.1 ps
   own_area kudu_llr: PASS SLVT 1.59% of 46779 cells (at most 25%), 4 quads in a row, channels 6.26 6.26 6.26 um (at most 12)
   own_scan_shift: PASS 20 chains shifted 512 bits each, longest 2782 flops, 34836 flops in all
   own_reset_sim: PASS 11 control outputs and 20 transmit lanes known from core cycle 64 to 664, reset released at 64
   own_ir_cells: VDD pass 1.24% (8.7 mV) ... VSS pass 1.31% (9.2 mV) ...

The core clock's insertion at SS is 557.8 ps (limit 600) and its skew
86.8 ps (limit 100; 570.0 and 77.3 ps in ``rebuild (14)``). The clock current check finds 13 of 29 top
clock nets over 1 MA/cm2 (20 of 26 in ``rebuild (14)``), the worst again
on minimum-width M3 at a trunk end's driver.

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

* The clock current check fails on 13 of 29 top clock nets (section 6).
* The slew repair's first route attempts stopped three times on pins
  without access point, about 10 minutes each; a build from an empty
  folder keeps paying for them.
* The V1 repair took six rounds and 60 minutes, chasing markers at the
  small neighbours of one rerouted tap net, against one round in
  ``rebuild (14)``.
* Setup at SS is +0.3 ps at sign-off: any later change to the top's
  layout has almost no margin.
