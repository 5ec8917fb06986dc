Core clock skew at both corners
===============================

1. Cause
--------

The own clock tree check counts 22,888 clock pins of core_clk and reg_clk
across both levels. On the routed top of ``top_rebuild (7)`` it gave 108.3
ps of skew at SS and 144.6 ps at FF, against the specification's 100 ps.
Read pin by pin on the same views, the earliest pins at both corners are
among the 187 registers of reg_clk (183 in u_csr, 4 in u_clock_reset).
Their FF arrival is 0.59 to 0.62 of the SS one, where every other pin
keeps 0.69 to 0.76.

The register clock divider took its clock from the first spine stage, 92
ps from the port at SS, through a BUFx4. The rest of the path to a reg_clk
register is cell delay: the divider's clock-to-output, an inverter, the
AO22 clock mux and the reg_clk root, tap and leaf. The balance step then
levelled the reg_clk groups with 34 BUFx2 stages (4 ahead of the divider's
buffer, 30 ahead of leaves) to the latest group at SS. A BUFx2 stage, the
divider and the mux keep about half of their SS delay at FF, while a trunk
stage of BUFx16f and 91 to 120 um of M6 keeps 0.70 to 0.76 of it. One
path from ``top_rebuild (7)`` at the tree step, SS against FF (capture
edge, ps):

::

   core_clock_spine_1/Y              39.3    29.9
   core_clock_divider_delay_*/Y      34.1    23.4   (four stages in all: 84.5, 51.6)
   core_clock_divider/Y  (BUFx4)     23.0    13.5
   divider$_SDFF_PN0_/QN             53.7    27.7
   u_reg_clock_mux.u_mux/Y (AO22)    33.2    16.9
   reg_clock_leaf2_delay_*/Y         19.1    11.1   (three stages in all: 57.5, 32.7)

The quads and the top's core_clk groups carry some 300 ps of trunk at SS,
which moved with the route, while the reg_clk groups carry 92 ps of it.
After global routing the trunk's groups came 18 to 42 ps later than at the
tree step and the reg_clk groups 5 to 8 ps later, so the reg_clk groups
fell further behind at both corners. Review case 21 (the balance sees one
estimate) and the one corner that the balance reads act together here.

2. Fix
------

``flow/kudu_llr/clock_trunk.tcl`` now feeds the divider's buffer from the
net into the last stage of the west half (``core_clock_west_1_net``), and
the buffer is the trunk's SLVT BUFx16f. The divider lies 10 um west of
that stage (x = 179.6 um) in this placement. Its clock arrives at
267.7 ps at SS and 192.4 ps at FF (0.72), against 214.8 ps at SS through
the first spine stage, four stages and the BUFx4 before. The reg_clk
groups then lie in the later half of the core_clk groups at SS (477.6 to
513.9 ps against 468.6 to 526.4 ps at the tree step), and the balance adds
no stage to them. After global routing they came 21.2 to 24.0 ps later
than at the tree step at SS, with the quads (19.6 to 24.1 ps) and the
top's core_clk groups (20.2 to 41.7 ps). The trees and the balance step are
otherwise unchanged.

3. Trials
---------

Each trial ran the tree step (``make top-cts``, as ``do-cts`` on copied
inputs) and the global route (``do-5_1_grt``) on 4 threads, on copies of
the placed top of ``top_rebuild (7)``, its quad views and macro libraries.
The views of each stage were written by ``flow/kudu_llr/tree_views.tcl``
(``make -f flow/flow.mk top-tree-views TOP_TREE_STAGE=4_cts`` or
``5_1_grt``): after the tree step with the placement estimate and the clock
nets on M6, as the balance step sees them, and after global routing with
each net on the layers it is routed on. The own check read them with the
routed quad and its sign-off parasitics (``make own-clock-tree
OWN_TOP_NETLIST=... OWN_TOP_SPEF=.../top_CORNER.spef``). The base figures
are the same measure on the tree step and global route of ``top_rebuild
(7)``. On its routed views the same sessions give its record's 108.3 and
144.6 ps.

``top_feed_end`` fed the divider's BUFx4 from the output of the west
half's last stage. The reg_clk groups came late and set the target, and
every other group followed them with stages:

::

   clock_balance: 1128 register groups from 382.1 to 565.2 ps
   clock_balance: 1532 stages in front of leaf groups in 5 rounds
   own_clock_tree slow: core_clk 22888 pins, insertion 617.9 ps, skew 89.1 ps   (global route)

``top_feed_stage`` moved the BUFx4 to the net into that stage. The
far-west reg_clk groups (leaves 0 and 1, behind a tap 167 um from the
reg_clk root) still set the target, 19 ps after the base:

::

   clock_balance: 1128 register groups from 382.1 to 531.5 ps
   clock_balance: 977 stages in front of leaf groups in 5 rounds
   own_clock_tree slow: core_clk 22888 pins, insertion 567.1 ps, skew 61.2 ps   (global route)
   own_clock_tree fast: core_clk 22888 pins, insertion 400.2 ps, skew 61.3 ps

``top_feed_slvt`` is the same point with the SLVT BUFx16f, which is
the fix of section 2:

::

   clock_balance: 1128 register groups from 382.1 to 519.7 ps
   clock_balance: 582 stages in front of leaf groups in 5 rounds
   clock_balance: 1128 register groups from 469.8 to 519.7 ps
   own_clock_tree slow: core_clk 22888 pins, insertion 526.4 ps, skew 57.8 ps   (tree step)
   own_clock_tree fast: core_clk 22888 pins, insertion 374.8 ps, skew 62.2 ps
   own_clock_tree slow: core_clk 22888 pins, insertion 558.8 ps, skew 68.3 ps   (global route)
   own_clock_tree fast: core_clk 22888 pins, insertion 414.3 ps, skew 79.4 ps

4. Results
----------

The table gives the own check's skew over its 22,888 pins and its
insertion at SS (ps), the delay stages of the balance step (all, and those
on reg_clk paths), and the worst slack. Slack at the tree step is
the step's own report after its repairs (setup at SS, hold at FF), and
after global routing the repair table's end (setup after the setup repair,
hold after the hold repair).

===============  ========  ============  ============  ============  ========  ==========  =========
Run              Stage     Skew SS (ps)  Skew FF (ps)  Insertion SS  Stages    Setup (ps)  Hold (ps)
===============  ========  ============  ============  ============  ========  ==========  =========
top_rebuild (7)  tree      66.3          89.6          520.9         382 / 34  +9.2        -15.7
top_rebuild (7)  global    81.2          109.4         543.3         382 / 34  +37.6       -18.4
top_rebuild (7)  routed    99.7          128.6         527.0         382 / 34  not read    not read
top_rebuild (7)  sign-off  108.3         144.6         535.3         382 / 34  +3.1        +2.5
top_feed_end     tree      52.9          46.4          562.0         1626 / 0  +4.3        -16.3
top_feed_end     global    89.1          72.8          617.9         1626 / 0  +21.9       -3.4
top_feed_stage   tree      62.8          57.0          543.7         1019 / 0  +3.9        -11.8
top_feed_stage   global    61.2          61.3          567.1         1019 / 0  +25.2       -9.1
top_feed_slvt    tree      57.8          62.2          526.4         614 / 0   +9.0        -13.5
top_feed_slvt    global    68.3          79.4          558.8         614 / 0   +37.9       -17.7
===============  ========  ============  ============  ============  ========  ==========  =========

The routed row of ``top_rebuild (7)`` is its detailed route (before the
hold ECO) with the flow's extraction (``extract_parasitics`` with the
platform's rules), and the sign-off row its sign-off run (views after the
hold ECO, V1 repair and swaps, sign-off's parasitics and slack).
``top_feed_end`` misses the insertion limit of 600 ps after global
routing. In every trial the worst setup endpoints are the write data
registers of sb_decode (``wd_out``), as in the base.

Without the 219 pins of u_csr and u_clock_reset the base gives 66.3 and
51.5 ps at the tree step and 62.5 and 56.1 ps after global routing, so the
reg_clk groups alone made the FF misses. In ``top_feed_slvt`` the
reg_clk pins keep 0.65 to 0.67 of their SS arrival at FF at the tree step
and 0.67 to 0.69 after global routing. There the other pins alone give
68.3 and 72.4 ps, so the reg_clk pins add 7.0 ps at FF, where the earliest
pin is ``u_csr.stat_select[0]`` (334.9 ps) and the latest the clock pin of
retry bank 1 (414.3 ps). ``top_feed_stage`` has the smaller skew after
global routing (61.3 ps at FF), but at a balance target 12 ps later, with
405 more stages and 12.7 ps less setup slack.

5. Not checked
--------------

No trial has a routed and extracted top, so the routed skew with the fix
is not known. The detailed route of ``top_feed_slvt`` (``do-5_2_route``,
4 threads) came down from 31,400 violations to one in about 1 h 40 min and was
stopped in its 32nd stubborn-tile iteration, before it wrote its database,
to keep to the time of this work. From the global route to the detailed
route of ``top_rebuild (7)`` (routed row) the pins other than u_csr and
u_clock_reset spread from 62.5 to 78.0 ps at SS and from 56.1 to 71.8 ps at
FF, and on its sign-off views to 87.0 and 88.8 ps. The fix does not touch
that spread, which comes from the top's tree nets below the trunk, routed
on other layers than the balance step estimates (review case 21). The
reg_clk groups now follow the trunk through the route (section 2), so they
should stay inside it, but with the 79.4 ps at FF after global routing the
routed top may keep little margin against 100 ps.

The balance step still reads SS alone and levels on estimated wires. A
balance that reads both corners was not tried, because with the fix the
reg_clk pins keep 0.67 to 0.69 of their SS arrival at FF after global
routing, just below the 0.69 to 0.75 of the other pins, and get no
stages.

The divider's own paths were read on the tree step's views in the flat
session of the own check (func mode).
Setup into and out of the divider keeps at least 332.3 ps at SS (107.0 ps
before), and hold at least 32.0 ps at FF, on the scan input of
``u_clock_reset.reg_phase`` from the divider (47.0 ps before). Shift mode,
sign-off's slack and the clock slew at TT were not run on any trial. The
divider's buffer sits where the placer left the divider, 10 um from the
trunk here. A placement that moved the divider far from the west half's
last stage would hang a long stub on that trunk stage.
