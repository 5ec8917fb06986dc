Top closure round
=================

1. Changes
----------

The rebuilt top of run ``top_rebuild (4)`` missed sign-off on setup, hold,
slew, clock slew, drop, DRC and the RTL comparison (``top_signoff.rst``
section 7). The next build, ``top_rebuild (5)``, took one change for each
cause that had been found, all in one run from synthesis, and then the hold
ECO stage.

=============================  ==============================================  =========================
Miss                           Change                                          Where
=============================  ==============================================  =========================
Clock slew at lockup latches   each latch beside the leaf buffer of its tree   flow/common/scan_stitch.tcl
(297.6 ps), setup -83.9 ps     nearest to the flop it feeds, on that leaf
on a latch to scan input
u_quad_1/test_mode 65.7 ps     a BUFx4f beside each quad's test_mode pin       flow/kudu_llr/test_mode.tcl
Setup lost after routing       setup repair aims 40 ps above zero              flow/kudu_llr/config.mk
(up to 51 ps)
Shift output hold -13.2 ps     the ECO lists output ports and delays their     flow/kudu_llr/eco_slack.tcl,
                               registers                                       eco_hold.tcl
Slew after detailed routing    the ECO repairs slew on the extracted wires     flow/kudu_llr/eco_hold.tcl
Hold -75.7 ps and -85.7 ps     the hold ECO is part of the build and of        flow/flow.mk, Makefile
                               ``make signoff``
Drop 3.99% along the banks     SRAM grid halo 0.5 um                           flow/kudu_llr/pdn.tcl
                                                                               (``top_ir.rst``)
RTL comparison, 8 registers    each read tracker entry keeps its poison bits   rtl/top/read_tracker.sv
                               as a register of the entry
Core clock 668.3 ps            third trunk design                              flow/kudu_llr/clock_trunk.tcl,
                                                                               clock_balance.tcl
                                                                               (``clock_third.rst``)
=============================  ==============================================  =========================

The RTL comparison had paired registers by name after synthesis widened the
tracker's poison array (32 words of 3 bits) into 2 words of 48 bits, so
``poison[1][0..2]`` of the netlist held entry 16 and was compared with
entry 1 of the RTL. No register was merged. With a register per entry the
check passed on the synthesized netlist (10,958 of 11,021 registers proved,
no difference in 64 random runs), and the bench and lint were unchanged.

2. Build
--------

The build ran on 8 threads in a clean worktree of commit 2defb29. Global
routing needed three rounds of its overflow iterations at the retry banks'
read data, and the router took the spacing rule off the quarter root nets
``core_clock_end0_net`` and ``core_clock_end1_net`` to clear them:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clock_end0_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clock_end1_net
   Total          8561848       1353412           15.81%             0 /  0 /  0

The trials of ``top_ir.rst`` had routed the placed top with the new grid
without overflow after 22 iterations, so the grid's via stacks beside the
banks and the wider setup margin share the extra rounds. Setup repair after
global routing stopped at -281.4 ps on ``u_link.u_nb_frame.sel_frame[107]``.

===============================  ==================  ==================
Step                             top_rebuild (4)     top_rebuild (5)
===============================  ==================  ==================
Global route (min)               20.1                50.6
Global wire length (um)          895,556             899,214
Detailed route (min, threads)    34.2 (10)           42.4 (8)
Router violations                0                   0
Stages before leaf groups        1,318               253
===============================  ==================  ==================

3. Hold ECO
-----------

``make -f flow/flow.mk top-eco`` ran on 12 threads: 105 endpoints within
5 ps of a hold miss, 88 startpoint chains and no endpoint chain, 136 delay
cells, and 14 cells from the slew repair on the extracted wires. The new
route of the whole top took 25 minutes of detailed routing (16.5 GB at
its peak) and ended with no violation. The
stage's comparison, from its own sessions with the flow's extraction:

======  =======  =====  ================  ================
Mode    Corner   Kind   Before (misses)   After (misses)
======  =======  =====  ================  ================
func    slow     setup  -163.5 (8)        -166.4 (8)
func    typical  setup  -106.5 (2)        -109.0 (2)
func    fast     setup  -78.2 (2)         -80.1 (1)
func    fast     hold   -64.3 (36)        -8.4 (1)
func    typical  hold   -37.7 (13)        +4.8
shift   fast     hold   -93.7 (52)        -8.4 (1)
shift   typical  hold   -70.3 (19)        +4.8
======  =======  =====  ================  ================

The comparison fails, as it should, on the 8 setup endpoints and on the scan
input ``u_read_tracker.g_channel[0].g_entry[3].tag[1]``, whose hold went from
+8.8 ps to -8.4 ps at FF with the new route. A second round of the stage
would take another route of the whole top and was not run.

4. Setup on the retry store's read data
---------------------------------------

The worst setup path runs from retry bank 3's ``rd_out[107]`` to
``u_link.u_nb_frame.sel_frame[107]``. The two pins lie 82 um apart, but the
net carries 75.1 fF of wire, about 400 um, and its delay to the first gate is
595 ps at SS:

::

     1   75.7   40.1  239.8  728.2 ^ u_link.u_retry_store.g_bank[3].u_bank.u_macro/rd_out[107] (fakeram7_64x256)
     1    0.6   18.6  595.1 1323.3 v _47018_/Y (INVx1_ASAP7_75t_SL)
   ...
                            -163.5   slack (VIOLATED)

The slew at the gate's input is 53.5 ps, so slew repair never sees the net,
and setup repair after global routing did not shorten it. The bank's read
data leave its west edge, where the global router needed its extra rounds,
and the new grid's via stacks take about one track in eight there. The SRAM
clock pin is also 78 ps later than the capturing register's at SS (488.4 ps
against 410.7 ps), which the balance step had left within its estimate.
The fix is for the next build: a buffer beside each bank read pin placed by
script, or the select logic placed beside the banks, and the balance step
read on routed wires.

5. Sign-off
-----------

The sign-off command ran whole on the ECO's top in a clean worktree of
commit 6f66550 (``signoff run signoff/kudu_llr.toml -j 8 --record``), with
the quad's views and GDS of its signed-off ECO variant, in 39 minutes:

::

   SIGNOFF OPEN kudu_llr (not signed off): 24 passed; open: ir, drc, slack, clocks,
     electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every miss stood under a row of ``signoff/pending``. The table compares
the run with the whole run of ``top_rebuild (4)`` at a6d3639.

=========================  ==============================  ==============================
Item                       a6d3639                         6f66550
=========================  ==============================  ==============================
Verdict                    FAIL, 22 passed                 OPEN, 24 passed
Setup, func, SS            -83.9 ps (133)                  -166.4 ps (8)
Hold, func, FF             -75.7 ps (32)                   -8.4 ps (1)
Hold, shift, FF            -85.7 ps (35)                   -8.4 ps (1)
Output hold, shift, FF     -13.2 ps (8)                    passes
Slew pins, SS              12, worst 397.4 ps              1, 324 ps
Clock slew pins, TT        9, worst 297.6 ps (a latch)     16, worst 78.7 ps (a register)
Drop VSS / VDD             3.99% / 3.34%                   1.83% / 2.14% (a quad's pin)
V1.S.2                     3                               7
RTL comparison             8 registers differ              passes
Mutants, all / control     28 / 16                         28 / 16
Power, workload            93.75 mW                        92.38 mW
Cell area (um2)            8,424.3                         8,252.4
=========================  ==============================  ==============================

The project's own checks on the same database and parasitics
(``make own-checks``):

=====================  =============================================================
Check                  Result
=====================  =============================================================
own-flat-timing        fails: setup -166.4 ps at SS, -80.1 ps at FF, hold -8.4 ps at
                       FF, the paths of sign-off's slack rows
own-clock-tree         core_clk 523.8 ps and 79.6 ps of skew at SS (passes);
                       394.6 ps and 115.8 ps at FF (fails on skew)
own-gray-skew          passes, 80 of 80 buses
own-area               passes, SLVT 2.03% of the top's cells
own-scan-shift         passes, 20 chains of up to 2,731 flops, 512 bits each
own-reset-sim          passes, 11 control outputs and 20 transmit lanes known
own-ir-cells           passes, VDD 1.80% and VSS 1.83% at core_clock_q1_tap13
=====================  =============================================================

The lockup latches' clock pins see 6.0 to 15.7 ps of slew at TT on the
flow's extraction. The clock pins over 60 ps sit on taps that drive up to
16 ICGx8DC clock pins each (up to 116 fF). Continuous integration passed on
a clean clone of 6f66550 in 18 min 34 s.

6. Second ECO round (trial)
---------------------------

The stage ran a second time on its own result (``make -f flow/flow.mk
top-eco`` with the home and base moved, 10 threads), with sign-off's
parasitics of the whole run: 4 endpoints within 5 ps of a hold miss, 4
delay cells, 3 cells from the slew repair, and a new route of the whole top
without violation. Sign-off's slack, electrical and clock checks ran on the
result through a copy of the configuration that names it (``--only``):

=========================  ==============================  ==============================
Item                       top_eco (3)                     Second round
=========================  ==============================  ==============================
Setup, func, SS            -166.4 ps (8)                   -167.8 ps (7)
Hold, func and shift, FF   -8.4 ps (1)                     -3.8 ps (1), another scan input
Slew pins, SS              1                               0
=========================  ==============================  ==============================

The one hold miss moved: the targeted scan input passed, and the new route
took ``u_sb_decode.g_channel[1].g_bank[3].g_row[5].stored[55]`` from its
margin to -3.8 ps. Each route of the whole top moves endpoints near the
10 ps target by up to about 17 ps, so the stage's margin, not more rounds,
decides whether hold closes. The result is not part of the build and has
had no whole sign-off run.

7. Open
-------

- Setup -166.4 ps at SS on the retry store's read data (section 4).
- Hold -8.4 ps at FF on one scan input after the ECO's new route; a second
  round moved the miss to another scan input at -3.8 ps (section 6). The
  stage's hold margin must cover the new route's noise.
- V1.S.2 at the ICGx8DC clock pins: 8 pairs in the ECO's database
  (``top_drc.rst``). The repair stage left a new end-of-line marker on M5
  and is not part of the build.
- The core clock skew at FF (115.8 ps against the own check's 100 ps), with
  the register clock tree early there.
- One slew pin and 16 clock pins over their limits, from the third design's
  heavy taps.
- VDD 2.14% at quad 3's supply pin, where the drop analysis draws the quad's
  power at one node (a tool row in ``signoff/pending``).
