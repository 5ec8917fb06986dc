Third design of the core clock trunk
====================================

1. Cause
--------

The routed top of run ``top_rebuild (4)`` gave the core clock 668.3 ps of
insertion and 119.6 ps of skew at SS in ``make own-clock-tree``, against
600 ps and 100 ps. The latest pin was an SRAM clock pin of the retry store
and the earliest a register of sb_decode, both in the top. Traced
on the placed database with the clock wires estimated on M6, the trunk of
that design reached its end points 380 to 388 ps after the port:

::

  core_clock_root/Y       BUFx24_ASAP7_75t_L     43.5
  core_clock_spine_1/A    BUFx16f_ASAP7_75t_L    81.7
  core_clock_spine_1/Y    BUFx16f_ASAP7_75t_L   125.6
  core_clock_spine_3/Y    BUFx16f_ASAP7_75t_L   235.7
  core_clock_west_2/Y     BUFx16f_ASAP7_75t_L   332.3
  core_clock_end0_1/Y     BUFx16f_ASAP7_75t_L   384.4
  core_clock_quad0/Y      BUFx16f_ASAP7_75t_L   414.0

Three things cost the time. The divider's buffer hung on the root net, 200 um
east of the root, so the root's net took 38 ps of wire before the first
spine stage. Each quad pin sat two cells below the half net, an end buffer
at the quad's x and the quad's own buffer beside it, and the end buffer also
drove the quarter tree, so the quad pins came 30 to 42 ps after it. Every
trunk cell was LVT, and the quarter trees below the end points took up to
225 ps to the SRAM clock pins (end, branch, tap and leaf). The quads'
registers came 171 ps (the view's longest tree path) after 413 to 430 ps at
their pins, so neither side of the tree could reach 600 ps with OCV.

The balance step then left two kinds of early pins. A quad counted only with
its latest register and stood up to 50 ps early, so its earliest registers,
54 ps ahead of its latest, fell below every top group. Delay stages in front
of some loads of a tap made the tap lighter and its other loads earlier, so
gate copies that had needed no stages came 80 ps early after the last
legalisation.

2. Fix
------

``flow/kudu_llr/clock_trunk.tcl`` keeps the spine to the middle and the split
to the middle of each half, and hangs the quad's buffer and the quarter's
root side by side on the half net at each quad. The divider takes its clock
from the first spine stage. The trunk, the quad buffers and the top's
branches, taps and leaves are SLVT, and trunk stages are at most 136 um,
the length of least delay per um of an SLVT BUFx16f on M6 (derivation in
plan section 12.2). ``flow/kudu_llr/clock_balance.tcl`` brings each quad
pin to within 10 ps of the target and adds leaf stages in rounds on a legal
placement until none is needed, at most five. At the clock tree step 381 of
the top's 45,185 cells are SLVT (0.8%, against 25% allowed).

3. Trials at the clock tree step
--------------------------------

All trials ran on the placed top of ``top_rebuild (4)`` with clock wires
estimated on M6 and placement parasitics, without OCV. The table gives the
arrivals at SS before the balance step. Quad registers are the quad pin plus
118 to 171 ps from the quad's slow view.

=======================================  ===========  ==============  ==============
Structure                                Quad pins    Quad registers  Top groups
=======================================  ===========  ==============  ==============
Design of ``top_rebuild (4)``            413 to 430   530 to 601      372 to 614
Divider off the root, no end buffer      353 to 354   471 to 526      385 to 591
Same, SLVT trunk                         304 to 306   422 to 477      365 to 538
Same, SLVT quarter trees (built)         304 to 306   422 to 477      355 to 507
=======================================  ===========  ==============  ==============

The spine stages of 120 um now take 47 to 49 ps, against 44 ps from the
stage formula, and the port, root and first stage 93 ps, against 126 ps.

4. Result
---------

The built design went through the whole clock tree step with its balance and
repair. The following table compares it with the step of ``top_rebuild (4)``
read again the same way. The estimate applies the check's 5% late derate to
both ends, as ``own_clock_tree.tcl`` does, which on the old design gave
668.5 ps at the clock tree step against 668.3 ps routed.

==========================================  ====================  ====================
Figure at SS                                top_rebuild (4)       This design
==========================================  ====================  ====================
Quad pins after balance (ps)                430 to 443            357 to 358
Quad registers (ps)                         548 to 615            475 to 529
Top register pins (ps)                      548 to 637            481 to 537
Delay stages, branches and groups           71 and 1,318          47 and 1,278
Insertion with 5% OCV, estimate (ps)        668.5                 563.4
Skew with 5% OCV, estimate (ps)             93.7                  64.8
Worst setup and hold after the step (ps)    -43.2 and -4.9        -18.7 and +4.8
==========================================  ====================  ====================

::

  [INFO FLW-0122] clock_balance: 1244 register groups from 361.4 to 533.1 ps
  [INFO FLW-0124] clock_balance: 1278 stages in front of leaf groups in 5 rounds
  [INFO FLW-0125] clock_balance: 1244 register groups from 483.2 to 534.4 ps
  [INFO FLW-0126] clock_balance: quad 0 registers at 529.1 ps

The global route of this design (``do-5_1_grt`` on the step's database, two
threads) put the 12 trunk nets on M6 and M7 and ended without overflow after
21 extra iterations, with 946,485 um of wire against 895,556 um in the
previous global route of the top, a rise whose cause was not looked into:

::

  [INFO FLW-0137] pre_global_route: 12 trunk nets on the clock layers
  [INFO GRT-0018] Total wirelength: 946485 um
  Took 668 seconds: global_route

Its timing repair started from a setup slack of -190.9 ps at
``u_link.u_retry_store.g_bank[2].u_bank.u_macro/wd_in[177]`` and stood at
-123.8 ps when this record was written. The clock arrivals were not read
on the global route, because the step had not ended by then.

5. Open points
--------------

The figures are clock tree step estimates. The routed skew of
``top_rebuild (4)`` was 26 ps above its clock tree estimate, so about 91 ps
can be expected here, with little margin to the 100 ps. Neither a detailed
route nor ``make own-clock-tree`` was run on this design. The FF corner was
not read either, and there the old design gave 136.4 ps of skew, which this
change does not address. The delay stages are hardly fewer, because the
register clock's groups and the shallow trees of the outer quarters still
come well before the middle quarters (3 to 7 whole-branch stages each). The balance
reached its limit of five rounds, so a few groups may still be more than
50 ps early. A wider M6 trunk (0.16 um) was not tried.
