Release 1.0 run
===============

1. Run
------

Release 1.0 is commit 01496cd. Its release run was ``make signoff
FLOW_THREADS=8`` in a fresh clone of that commit with an empty build folder,
started at 04:33 UTC on the 15-core, 47 GB machine, which other runs shared
for most of the time. The target ran every step: the flow libraries, the quad
to GDS with its hold ECO, views and hand-off set, sign-off of the quad, the
top to GDS with its hold ECO and hand-off set, sign-off of the top and the
project's own checks. The long steps took the following times.

=====================================  ============
Step                                   Time (min)
=====================================  ============
Quad, synthesis to GDS and ECO         about 25
Quad sign-off                          10
Top, synthesis to placement            9
Top clock tree                         6
Top global route                       49
Top detailed route                     46
Top hold ECO with its slack sessions   about 70
Top hand-off set                       about 10
Top sign-off                           about 37
=====================================  ============

2. Quad
-------

The quad was rebuilt with the same result as before (setup +41.07 ps in the
flow's final report, as in ``quad_eco (2)``), and its whole sign-off run gave
the verdict below.

::

   SIGNOFF PASS kudu_quad: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

===================================  ==========================
Figure                               Release run
===================================  ==========================
Setup / hold (ps)                    +35.9 (SS) / +9.3 (FF)
Clock skew, slew at TT (ps)          86.6, 52.8
Drop VDD / VSS                       0.35% / 0.32%
Power, workload (mW)                 9.60
Die, cell area (um2)                 7,509.9, 4,064.3
Mutants all / control                26 of 30 / 19 of 20
Coverage lines / branches            100% / 100%
===================================  ==========================

The mutants of the quad were drawn on the testbench of 01496cd. The case
that catches ``u_rx_steer.suspect[1]`` came later (d9f8940,
``mutants.rst`` section 4), and the control figure counts mutant 93 as
equivalent, which depends on whether its proof ends in time.

3. Top
------

The routed top of the release run differs from that of ``top_rebuild (5)``
although flow and RTL are the same: its global route needed two rounds of
overflow iterations, not three, and took no long way for retry bank 3's read
data (``top_closure2.rst`` section 6). Its hold ECO took 85 endpoints, 132
delay cells and 17 cells of slew repair. The stage's comparison:

======  =======  =====  ================  ================
Mode    Corner   Kind   Before (misses)   After (misses)
======  =======  =====  ================  ================
func    slow     setup  -4.3 (1)          -8.9 (1)
func    fast     hold   -71.3 (40)        -1.4 (1)
func    typical  hold   -32.9 (10)        +12.3
shift   fast     hold   -105.5 (51)       -1.4 (1)
======  =======  =====  ================  ================

The sign-off step of ``make signoff`` gave the verdict below.

::

   SIGNOFF FAIL kudu_llr (not signed off): 24 passed; failed: electrical, record;
     open: ir, drc, slack, clocks; not applicable: frozen, antenna, rebuilt, faults

Both failures came from files of the last run rather than from the layout.
Every electrical item passed, and the check failed on the pending row of the
one slew pin of 6f66550, under which nothing failed. The record check failed
because setup moved from -166.4 ps, the figure recorded at 6f66550, to
-8.9 ps. The sign-off command then ran again on the same build with the
pending rows renewed and ``--record`` (section 4).

===================================  ================================
Figure                               Release run
===================================  ================================
Setup at SS / TT / FF (ps)           -8.9 (1 endpoint) / +89.0 / +108.0
Hold at FF, func and shift (ps)      -1.4 (1 endpoint)
Clock pins over 60 ps at TT          16, worst 79.4 ps
Slew and capacitance pins            0
Drop VDD / VSS                       2.14% (quad 3's pin) / 1.86%
DRC (190 windows)                    4 V1.S.2
Power, workload (mW)                 92.2
Die (um)                             728.16 x 120.66, 87,860 um2
Cell area, wire length               8,219.2 um2, 772,310 um
Mutants all / control                28 of 30 / 16 of 20
Coverage lines / branches            99.85% / 99.81%
===================================  ================================

The setup miss lies on the southbound CRC check, from
``u_link.rx_sb_slice[186]`` through eight XNOR stages into
``u_link.u_sb_frame.s2_crc_ok`` (sign-off's report at SS, func, ns):

::

   0.4743 ^ u_link.rx_sb_slice[186]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.6265 ^ u_link.rx_sb_slice[186]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   1.1824 ^ _59209_/Y (AND4x2_ASAP7_75t_R)
   1.2810 ^ _60332_/Y (AND5x1_ASAP7_75t_SL)          16.3 fF
   1.3052 ^ u_link.u_sb_frame.s2_crc_ok$_DFF_P_/D
   1.3444 ^ u_link.u_sb_frame.s2_crc_ok$_DFF_P_/CLK  (capture clock)
  -0.0089   slack (VIOLATED)

The hold miss lies on the scan input of
``u_sb_decode.g_channel[0].g_bank[3].g_row[3].stored[43]``, which the ECO's
new route of the whole top took from +5.7 ps to -1.4 ps.

The own checks of the release run:

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
own-flat-timing        fails: setup -8.9 ps at SS, hold -1.4 ps at FF
own-clock-tree         passes: core_clk 522.1 ps and 78.9 ps of skew at SS,
                       378.7 ps and 98.2 ps at FF; lane clocks at most 141.6 ps
own-gray-skew          passes, 80 of 80 buses, 294.3 ps and 68.1 ps at SS
own-area               passes: SLVT 0.00% of the quad's cells, 1.74% of the top's
own-scan-shift         passes: 20 chains of up to 2,731 flops, 512 bits each
own-reset-sim          passes: 11 control outputs and 20 transmit lanes known
own-ir-cells           fails: VDD 2.03% at core_clock_q1_tap13, VSS 1.86%
=====================  ==========================================================

The hand-off SDC check (``make -f flow/flow.mk handoff-sdc-check``) ran on
the release's hand-off sets after the run: check_setup was clean and the
worst slack of each kind equalled sign-off's in all 12 sessions of both
levels. ``make signoff`` ended with exit status 2, from the sign-off step of
the top and the two own checks that fail.

4. Sign-off repeated with the record
------------------------------------

The sign-off command ran again on the same build folder, with
``--record`` and 6 jobs, after the pending rows were renewed to the
release's misses (the rows as committed after the release: the slew and
own clock tree rows removed, the other rows with the release's figures).
It renewed the top's figures in ``runs/signoff.csv``.

::

   SIGNOFF OPEN kudu_llr (not signed off): 25 passed; open: ir, drc, slack, clocks;
     not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of section 3. The four open checks hold the misses
of ``signoff/pending``: setup and hold (slack), the 16 clock pins
(clocks), the four V1.S.2 pairs (drc) and the VDD drop (ir).
