Fourth top closure round
========================

1. Retry banks as facing pairs
------------------------------

In every top build up to ``top_rebuild (6)`` the four retry banks faced
the middle of the strip: banks 0 and 1 mirrored (pins east), banks 2 and 3
in R0 (pins west). Synthesis pairs the replay read multiplexer by bank: in
the netlist each read bit of bank 0 and the same bit of bank 1 feed one
gate cluster, and banks 2 and 3 another (``rd_out[152]`` of bank 0 into a
NAND2, of bank 1 into an inverter, both at x = 330 um in
``top_rebuild (6)``). The placer put those clusters in the middle gap
beside the inner bank's pin edge, so every read bit of an outer bank
crossed the inner bank and came down into its pin field, and global
routing took some of them round under a quad (``top_closure3.rst``
sections 4 and 7).

``flow/kudu_llr/floorplan.tcl`` now turns banks 1 and 3 to R0 (pins west),
so each pair faces itself across its 40 um gap and the middle gap of 80 um
has no pin edge. The bank places and the read buffers are unchanged. On
the placed top the first gates of a read bit now stand at the two read
pins of a pair (bank 0's at x = 252 to 253 um beside its edge at 250.8 um,
bank 1's at 281 to 289 um beside its edge at 290.8 um), and one wire a bit
crosses the inner bank.

Both runs below went from synthesis to the global route on the quad of
``top_rebuild (6)`` (same quad inputs) with the tree of 2297cf6 and the
command buffers of db47171. ``top_pairs`` is the floorplan above on 8
threads; ``top_pairs_wide`` is the same turn with gaps of 56 um in a pair
and 48 um in the middle (the same strip), on 6 threads, to see whether
the pair gaps want more room. Long guides count the SRAM nets whose
global route guides are longer than twice their span plus 40 um
(the detour measure of ``top_closure3.rst`` section 4).

=====================  ==========  ========  ===========  =============  ==============
Run                    Wire (um)   Overflow  Long guides  Setup (ps)     Hold (ps)
=====================  ==========  ========  ===========  =============  ==============
top_rebuild (6)        927,556     0         78           -394.8, -265.5 +10.0
top_cts_leaf           917,065     0         82           -243.3, -174.4 not read
top_pairs              854,337     0         0            -46.5, +37.6   -18.4
top_pairs_wide         975,278     253       not read     not read       not read
=====================  ==========  ========  ===========  =============  ==============

Setup is the flow's repair table after global routing at SS, before and
after the setup repair (which aims at 40 ps); hold is the same table's end
at FF. In ``top_pairs`` the worst read net guide is 234.3 um for a span of
129.3 um (a write data pin of bank 0), and global routing converged in 12
overflow iterations and 3 min 6 s where ``top_rebuild (6)`` took 23
iterations and 10 min 21 s (the whole step with its repairs 16 min 49 s
against 32 min 48 s). ``top_pairs_wide`` did not converge in 30 iterations and stopped with
253 overflows (192 on M7, 60 on M6) and 14% more wire. Its congestion map
was not read before its folder was removed, so where the narrower middle
gap or the wider pair gaps fail is not known. The
floorplan of ``top_pairs`` is kept (7abf487), and the run went on to the
whole build of section 5.

The hold repair after global routing left 18.4 ps at FF on
``u_sb_decode.g_channel[0].wd_out[4]`` (406.6 ps in all): the flow's
repair will not add hold delay where setup at SS is within its 40 ps
margin, and the write data registers of sb_decode are also the worst setup
endpoints of the run (+37.6 ps). The scripted hold ECO of the routed top
takes them one corner at a time (section 5).

2. Command buffers of twelve entries
------------------------------------

Review case 22 left ``+test=workload +seed=10`` below its write goal
(0.818 beats per cycle against 0.9): at that seed's latencies the command
credit loop runs past the 55 cycles that 10 credits a channel allow.
db47171 gives each channel's command buffer in sb_decode 12 entries and the
testbench host 12 command credits (plan sections 3.3, 7.4 and 7.6).

The bench on db47171 (``tb/run_bench.sh``, 2 threads, then the single
runs by hand on the same binary):

=====================================  ==========================  =========
Run                                    Write beats per cycle       Verdict
=====================================  ==========================  =========
run list (12 runs)                     seed 1: 1.061 (loop 60.5)   12 pass
``+test=workload +seed=10``            0.965 (write loop 66.4)     pass
``+test=resets_min +seed=6``           n/a                         pass
``+test=resets_alone +seed=7``         n/a                         pass
=====================================  ==========================  =========

With 10 credits a channel seed 1 gave 1.011 and seed 10 0.818. Seed 10
stays out of the run list only because sign-off takes at most twelve runs.
Synthesis of the top at db47171 gives 38,875 cells and 29,892.9 um2
(quads and SRAMs included), 1,004 cells and 139.7 um2 more than at
138d368. Timing of the larger buffers comes with the whole build of
section 5.

3. Slew on detoured wires
-------------------------

``top_rebuild (6)`` failed sign-off's electrical check on four pins, the
worst ``_47158_/B`` at 399.1 ps at SS against 320 ps. Read on the routed
base database with its own extraction (``flow/kudu_llr/eco_liberty.tcl``,
``read_routed_top``):

::

   net12505  BUFx3 place12506 at (387, 77) to AO21x1 _47158_/B at (283, 76)
             wire 36.2 fF for a span of 104 um
   net19171  BUFx2 wire19172 at (288, 97) to place13410/A at (366, 98)
             wire 34.9 fF

Both nets cross bank 1 and the middle gap, where the old floorplan
crowded the routes, and both miss before the hold ECO as well (395.2 ps at
``_47158_/B``). The ECO's slew repair (``repair_design`` on the extracted
top) did not remove them: run on the base database alone it reports 27
slew violations and inserts and resizes nothing, and in the ECO it
inserted ``wire19172`` on ``sel_frame[127]`` without bringing the far end
under the limit. A larger driver alone does not help enough: BUFx6f takes
``_47158_/B`` from 395.2 to 354.8 ps and BUFx12f to 336.2 ps, since most of
the slew is the wire's own RC. The cause is the detour, which the floorplan
of section 1 addresses; the ECO's slew repair cannot repair a routed wire
and is a weakness of the flow, listed in the README.

4. Core clock skew at FF
------------------------

The own clock tree check of ``top_rebuild (6)`` passed at SS (68.1 ps of
skew) and failed at FF (113.7 ps against 100 ps). The arrival of each of
its 22,716 counted pins was read at both corners on that build (same
netlists, views and sign-off parasitics as the check):

=============================================  ==============  ==============
Pins                                           SS (ps)         FF (ps)
=============================================  ==============  ==============
all 22,716, 1st to 99th percentile             472.8 to 523.6  329.5 to 381.9
all 22,716, earliest and latest                463.4, 531.5    284.9, 398.6
148 register clock pins of u_csr, FF < 329 ps  471.3 to 507.8  284.9 to 323.0
the other 22,568                               463.4 to 531.5  322.8 to 398.6
=============================================  ==============  ==============

The skew at FF is set by the register clock's registers in u_csr: without
those 148 pins it would be 75.8 ps. Their FF arrival is 0.60 to 0.64 of
the SS one, where the quads' registers keep 0.69 to 0.71 and the top's
core clock registers 0.68 to 0.76. The balance step (``clock_balance.tcl``)
levels every group to the latest one at SS, and it levels the register
clock's groups, which sit near the root at the west end, with delay stages,
whose delay shrinks at FF as a cell's does, while the trunk's wire delay,
which the far groups carry, does not. This is review case 21 measured: the
balance sees one corner and one estimate. Leaving those groups later at SS
cannot meet both corners with this tree: lifting them by the 44 ps they
miss at FF costs about 80 ps at SS, where they would reach 551 ps and the
skew 88 ps. A balance that reads both corners, or register clock groups
fed from a later point of the trunk instead of from delay stages, is the
open fix.

``top_rebuild (7)`` (section 5) fails the check at both corners: 108.3 ps
at SS and 144.6 ps at FF. Its tree step read every group between 455.0
and 509.6 ps at SS on estimated wires, and after routing the west end
came early: the registers of u_csr and of u_clock_reset arrive at 427.0
to 485.4 ps at SS and 261.6 to 345.9 ps at FF, while the rest begin at
448.3 ps and 317.5 ps. Without those 219 pins the skew would be 87.0 ps
at SS and 88.8 ps at FF. The route of the new floorplan thus moved the
west groups by some 40 ps against the estimate, which is review case 21
again.

5. Whole build
--------------

``top_rebuild (7)`` ran the top's steps of ``make signoff FLOW_THREADS=8``
at 7abf487 (facing pairs, command buffers of 12, the tree of 2297cf6) from
synthesis, in a worktree whose quad results, quad hand-off set and quad
sign-off folder were copied from ``top_rebuild (6)``. No file that the quad
reads changed between a5a1555 and 7abf487 (the tree rule acts beside
macros only, and sb_decode and the floorplan are the top's). The top took
3 h 30 min from synthesis to its hand-off set on a shared machine. Its
routed picture is ``img/kudu_llr_rebuild7.png``.

The table below gives the top's stages in the slack sessions of the ECO
and swap stages (one mode and corner a session, func mode, SS setup and FF
hold). The V1 repair's output was read only by the flow's final report,
which holds both corners in one session (-14.4 ps and -5.0 ps there).

=============================  ============  ======  ===========  ======
Stage                          Setup (ps)    Misses  Hold (ps)    Misses
=============================  ============  ======  ===========  ======
Routed (base)                  -10.2         3       -69.3        65
Hold ECO (eco)                 -14.4         4       -1.1         1
V1 repair and swaps (vt)       +3.1          0       +3.2         0
=============================  ============  ======  ===========  ======

In shift the hold went from -97.0 ps (83 endpoints) to -1.1 ps and then
+2.5 ps.

Detailed routing ended with no violation in 41 min and 754,845 um of wire
(808,354 um in ``top_rebuild (6)``). The hold ECO added its delay cells
and repair buffers and moved four setup endpoints near the margin below
zero (``sel_frame[216]`` from +34.7 to -14.0 ps), and the swap stage took
them back with 9 setup swaps and 17 hold swaps (the last hold endpoint at
+2.5 ps in shift, ``wd_out[30]``, had no cell left to swap).

The V1 repair found 14 corner pairs, all on tap nets of the core clock
around the middle gap, and closed 12. Two stayed through its six rounds:

::

   core_clock_q1_tap30_net  pin cut (358.862, 78.984) and wire cut (358.884, 79.020)
   core_clock_q2_tap11_net  wire cut (374.796, 114.120) and pin cut (374.824, 114.084)
   scratch route, round 6:  Cut Short on V1 at each closed place, 4 violations

The router put the new cut back on the closed place, where the pin offers
its only access, so the repair kept the old route and its target failed,
which stops ``make signoff``. The rest of that target (the final report,
the GDS and the count, which fails on the two pairs) and the later steps
were run by hand on its output, so that the build reached sign-off. Moving
a tap by a site, or a pin access rule for the tree cells, is the open
repair.

The sign-off command on that result gave SIGNOFF FAIL with 23 checks
passing::

   PASS  slack        setup +3.1 ps at SS, hold +2.5 ps at FF (only the old pending row fails: nothing fails under it)
   PASS  clocks       no register clock pin over 60 ps at TT (only the old pending row fails)
   FAIL  electrical   slew/func/SS: 4 pins over; worst u_link.rx_sb_slice[117]$_DFF_P_/SI 0.4111 ns (at most 0.32)
                      capacitance/func/SS: 1 pins over; worst eco_hold_delay18784/Y 24.69 fF (at most 23.04)
   FAIL  drc          rule/V1.S.2: 1 at (358.88, 79.01) in kudu_llr (190 of 949 windows read)
   OPEN  ir           drop/VDD: 2.1477 % (at most 2), 15 mV at u_quad_3 (tool row)
   FAIL  levels       kudu_quad: build/signoff/kudu_quad/report.json says PASS, but changed since: rtl/top/sb_decode.sv
   FAIL  record       bench figures (command buffers), synth_cells 38,865, wire_length_um 7.5516e+05
   PASS  lvs, rtl, equiv, gatesim, crossings, routing, power (92.5 mW), mutants (28 / 16), coverage, goals

The slew and capacitance misses lie on one net. The hold ECO put three
delay cells of the lockup path from ``scan_lockup_18_1`` to
``rx_sb_slice[117]/SI`` beside the latch at (241, 58) um, and the last,
an HB4xp67, drives 24.1 fF of wire to the flop at (345, 47) um. The
ECO's delay cells go beside the driver of the path's last net, so a long
net stays behind the weakest cell. The levels miss comes from the reuse
of the quad's sign-off folder, whose sign-off predates db47171 (its
configuration reads the RTL of both levels); the quad's sign-off was run
again on the same quad afterwards (section 6).

The own checks on ``top_rebuild (7)``: flat timing passes at both corners
(setup +3.1 and +159.1 ps, hold +26.3 and +3.2 ps), the clock tree check
fails at both (section 4), and the Gray buses (80 of 80), area (SLVT 1.81%
at the top, channels 6.26 um), the scan shift through all 20 chains, the
four-state reset simulation and the top's own drop (VDD 1.54%, VSS 1.65%)
pass.

6. Quad sign-off again
----------------------

The quad's sign-off was run again in the same folder at 7abf487 on the
quad of ``top_rebuild (6)``. The first run failed only its record: the
quad's bench figures come from the whole testbench, and the command
buffers of 12 moved them (write beats 1.011 to 1.061, write credit loop
63.6 to 60.5 cycles, replay loop 11 to 10 cycles). The second run, with
``--record``, gave SIGNOFF PASS with 27 checks, mutants 29 of 30 and 20 of
20 with the testbench of d7c152e (survivor 4 stays), setup +35.9 ps, hold
+9.3 ps and 9.60 mW, and renewed the quad's rows of ``signoff.csv``. The
top's rows were not recorded, since its build fails other checks.

The top's checks that the pending list now covers were run again with
``--only`` on the same result: slack and clocks pass, electrical and drc
are open on their rows. The drop check of that run stopped, because it
ran while the quad's sign-off folder was being rewritten (``error run:
macro.report: there is no file build/signoff/kudu_quad/report.json``).
Run again with ``levels`` once the quad's folder was complete, it is open
on its tool row (VDD 2.1481% at u_quad_3's node), and levels passes. No
whole run of the top's sign-off was made with the new pending list.
