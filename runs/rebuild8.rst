Whole run at 8530d79
====================

1. Run
------

``rebuild (8)`` is ``make signoff FLOW_THREADS=8`` in a fresh clone of
8530d79 with an empty build folder, started at 03:57 UTC on the 15-core,
47 GB machine, which trial runs shared for most of the time. It is the
first run of the target in one piece since the release run: it built the
flow libraries, the quad to GDS with its hold ECO, views and hand-off set,
signed off the quad, built the top to GDS, ran its hold ECO, V1 repair,
threshold swaps and hand-off set, signed off the top and ran the own
checks. It carries the divider feed of eda43ae, the hold ECO's chains by
their loads (8ca8e76) and the V1 repair of f9cc110, none of which had
reached sign-off before. The long steps took the following times.

=====================================  ============
Step                                   Time (min)
=====================================  ============
Quad, synthesis to GDS                 31
Quad hold ECO, views, hand-off set     14
Quad sign-off                          11
Top, synthesis to placement            13
Top clock tree                         7
Top global route                       21
Top detailed route                     55
Top final report and GDS               9
Top hold ECO with its slack sessions   75
Top V1 repair with report and GDS      34
Top threshold swaps                    about 17
Top hand-off set                       about 17
=====================================  ============

2. Quad
-------

The quad was built again from synthesis and gave the same result as the
release run. Its sign-off gave the verdict below, with the record of
7abf487 compared and passing.

::

   SIGNOFF PASS kudu_quad: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

===================================  ==========================
Figure                               rebuild (8)
===================================  ==========================
Setup / hold (ps)                    +35.9 (SS) / +9.3 (FF)
Clock skew, slew at TT (ps)          86.6, 52.8
Drop VDD                             0.35%
Power, workload (mW)                 9.60
Die, cell area (um2)                 7,509.9, 4,064.3
Wire (um)                            122,190
Mutants all / control                29 of 30 / 19 of 20
===================================  ==========================

The two surviving mutants are 4 (the capture edge of one elastic buffer
word, ``mutants.rst`` section 6) and 93, a control mutant of
``rx_lane.sv`` whose proof did not end within its minute in this run.

3. Top to the routed base
-------------------------

The top's placement repeats that of ``top_rebuild (7)``, since no file
that placement reads has changed. The tree step with the divider's new
feed put 582 delay stages in front of leaf groups and levelled 1,128
register groups to within 469.8 and 519.7 ps at SS on estimated wires,
with the quads' registers at 507.7 to 514.9 ps. Global routing ended
without overflow at 856,881 um, the figure of the trial ``top_feed_slvt``
on the same placement, and detailed routing ended with no violation in 55
min and 757,165 um of wire. The flow's final report of the routed base
gives setup -34.0 ps at SS (53 ps in all) and hold -20.4 ps at FF.

4. Hold ECO
-----------

The hold ECO took 49 startpoint chains and 53 endpoint chains, 125 delay
cells in all, and its slew repair added or resized 11 cells. Every startpoint
chain with loads spread over more than 20 um stayed by its driver (the
register chains of ``u_csr`` into the quads' lane disables among them). The
longest net driven by a delay cell is 35.7 um, and none is over 40 um. The
new route of the whole top ended with no violation. The
stage's comparison from its slack sessions (one mode and corner a session):

======  =======  =====  ================  ================
Mode    Corner   Kind   Before (misses)   After (misses)
======  =======  =====  ================  ================
func    slow     setup  -34.0 (4)         -32.5 (7)
func    fast     hold   -24.2 (57)        -5.9 (4)
func    typical  hold   -6.4 (6)          +8.3
shift   slow     hold   -40.5 (14)        +22.9
shift   fast     hold   -54.3 (79)        -5.9 (4)
======  =======  =====  ================  ================

The worst setup miss, -32.5 ps (-34.0 ps on the base), ends at
``u_sb_decode.evt_wdata_overflow`` and starts at ``u_sb_frame.sb_pl_type[2]``,
which also drives the enables of two clones of channel 1's bank-0 row-1
entry gate (-7.5 and -5.6 ps). The ECO's new route moved four
``u_nb_frame.sel_frame`` endpoints below zero (worst ``sel_frame[143]``,
+39.0 to -14.7 ps), all from retry bank 0's read data. The hold misses are scan inputs of bank 3 entries,
which the new route moved by up to 11 ps.

5. V1 repair and swaps
----------------------

The ECO's route held 8 V1 corner pairs, on five core clock tap nets and
one clock gate's delay net, and no violation of the router. The V1 repair
of f9cc110 (nine scratch passes, no strap rule) closed them in three
rounds in about 20 min:

=====  =====  =======  =========================================
Round  Pairs  Markers  Work
=====  =====  =======  =========================================
1      8      0        21 places closed on 6 nets, 1 left on the
                       scratch route of core_clock_q1_tap31_net
2      1      6        16 places closed on 3 nets (an M4 corner
                       and five end-of-line markers on M4)
3      0      0        none
=====  =====  =======  =========================================

The threshold swaps then took setup at SS from -32.6 ps to +8.0 ps with 9
swaps, five flops of the southbound frame and the retry store to SLVT and
four gates of the path to a faster threshold, and hold at FF from -5.9 ps
to +3.0 ps with 7 swaps of scan flops to RVT. One endpoint
(``g_bank[3].g_row[2].stored[20]``, 2.96 ps) stays below the stage's 3 ps
aim with no cell left to swap. The figures are the flow's final reports,
which hold both corners in one session:

=======================  =============  ==========  ==============  ===========
Stage                    Setup SS (ps)  TNS (ps)    Hold FF (ps)    Cells
=======================  =============  ==========  ==============  ===========
Routed (base)            -34.0          -53.0       -20.4           45,787
Hold ECO (eco)           -32.5          -66.9       -5.9            45,923
V1 repair (drc)          -32.6          -66.9       -5.9            45,923
Swaps (vt)               +8.0           0           +3.0            45,923
=======================  =============  ==========  ==============  ===========

The cell area of the final top is 8,329.8 um2 with 1.6% SLVT.

6. Sign-off
-----------

The top's sign-off in ``make signoff`` gave the verdict below, on the
pending list of 8530d79.

::

   SIGNOFF FAIL kudu_llr (not signed off): 26 passed; failed: drc, electrical; open: ir, record;
     not applicable: frozen, antenna, rebuilt, faults

Both failures are rows of the pending list under which nothing failed any
more: every electrical item passed (the slew and capacitance rows of
``top_rebuild (7)`` came from a delay cell at the driver end of a 104 um
scan net, and the chains now stand among their loads), and the drc windows
held no V1.S.2 pair. Those three rows were removed after the run, so the
list now holds the drop row and the record row. The drop check stays open
on its tool row (VDD 2.1481% at u_quad_3's supply node, 15 mV), and the
record check is open on the four figures that moved with the command
buffers of 12 (write beats 1.061, write credit loop 60.5 cycles, replay
loop 10 cycles, 38,865 cells). Sign-off was not run again with the new
list or with ``--record``.

===================================  ================================
Figure                               rebuild (8)
===================================  ================================
Setup at SS / TT / FF (ps)           +8.3 / +103.2 / +152.6
Hold at SS / TT / FF (ps)            +22.9 / +15.3 / +3.0
Clock slew at TT (ps)                48.4
Slew and capacitance pins            0
Drop VDD                             2.15% (quad 3's pin, tool row)
DRC (190 windows)                    no judged marker
Power, workload (mW)                 92.9
Die (um)                             728.16 x 120.66, 87,860 um2
Cell area, wire length               8,330.6 um2, 757,332 um
Mutants all / control                93.3% / 80.0% (survivors 6, 24,
                                     94, 100, 105, 106)
Levels                               pass (the quad's sign-off of the
                                     same run)
===================================  ================================

The RTL comparison notes that 62 of 36,766 compare points (CRC bits of
the northbound frame) rest on 20,000 random cycles rather than a proof.

7. Own checks
-------------

The own checks were run by hand on the same result while the top's
sign-off ran, from the same checkout, with the flow's parasitics for the
timing sessions (sign-off's were not written yet) and sign-off's drop files
for the top's own cells. ``make own-clock-current`` came later than 8530d79
and was run from a newer checkout on the same database with sign-off's FF
parasitics.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
own-flat-timing        passes: setup +3.6 ps at SS and +153.5 ps at FF, hold
                       +22.8 ps at SS and +3.0 ps at FF
own-clock-tree         passes: core_clk 526.8 ps and 78.2 ps of skew at SS,
                       395.7 ps and 81.9 ps at FF; lane clocks at most
                       141.6 ps and 31.0 ps
own-gray-skew          passes, 80 of 80 buses, 294.3 ps and 68.1 ps at SS
own-area               passes: SLVT 0.00% of the quad's cells, 1.62% of the top's
own-scan-shift         passes: 20 chains of up to 2,774 flops, 512 bits each
own-reset-sim          passes: 11 control outputs and 20 transmit lanes known
own-ir-cells           passes: VDD 1.54%, VSS 1.65%
own-clock-current      fails: 16 of 32 clock nets over 1 MA/cm2, worst
                       core_clock_end2_net 3.86 MA/cm2 on 1.09 um of 24 nm M5
                       and core_clock_end1_net 2.66 MA/cm2 on 32 nm M7
=====================  ==========================================================

The core clock passes at both corners for the first time since the release
run: the divider's feed from the west half's last trunk stage took the
register clock's early groups away (108.3 ps and 144.6 ps in
``top_rebuild (7)``). The divider stands 10 um from the west half's last
stage, as in the trial ``top_feed_slvt``.

8. Sign-off with the record
---------------------------

The top's sign-off ran again on the same build with ``--record``, from a
checkout of 8e933dc (the pending list without the electrical, drc and
clock tree rows, and the testbench with the overflow cases of
``credits_overflow.rst`` section 5). It gave the verdict below after about
75 minutes, beside trial runs.

::

   fail pending/*: nothing fails under the pending row kudu_llr:record:*: remove the row
   SIGNOFF FAIL kudu_llr (not signed off): 28 passed; failed: record; open: ir;
     not applicable: frozen, antenna, rebuilt, faults

Every check but the drop check passed, the bench with 39 items and the
electrical, drc and clock checks without a pending row among them. The
record check failed only because ``--record`` wrote the run's figures into
``runs/signoff.csv``, so nothing failed under its pending row any more.
That row is removed. The drop check was tried again with signoff 1.6d and
read the same 2.1481% at u_quad_3's supply node. A record check alone
cannot run, since it needs the figures of the other checks, so the verdict
with the shorter list (SIGNOFF OPEN on the drop row) is inferred from this
run and was not printed by a run. The table below gives the figures that
the record now holds against the ones it replaced.

=============================  ======================  ======================
Figure                         Before (release run)    rebuild (8)
=============================  ======================  ======================
Replay loop (cycles)           11                      10
SB write beats per cycle       1.011                   1.061
Write credit loop (cycles)     63.6                    60.5
Synthesized cells              37,861                  38,865
Cell area (um2)                8,219.2                 8,330.6
Wire length (um)               772,310                 757,332
Power (mW)                     92.2                    92.9
Setup slack at SS (ps)         -8.9                    +8.3
Hold slack at FF (ps)          -1.4                    +3.0
Timed endpoints                51,762                  52,428
=============================  ======================  ======================

``make own-checks`` ran in one piece from the same checkout after this
sign-off, with sign-off's parasitics of both levels and its drop files. It
gave the figures of section 7 for every check: flat timing, the clock
trees, Gray buses, area, scan shift, reset simulation and the top's own
drop pass, and own-clock-current fails on the same 16 of 32 nets, so the
target failed on that check alone.
