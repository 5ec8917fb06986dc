Clock balance on global routes
==============================

The top's clock tree step builds the trunk and the quarter trees by script
and then levels the register groups with BUFx2 delay stages
(``flow/kudu_llr/clock_balance.tcl``). This record covers the measure of
that balance against the routed top of ``rebuild (8)`` and the trial
``top_clock_balance`` of a second balance pass on a global route. It
belongs to review case 21.

1. Cause
--------

The balance step read its groups on the placement estimate with every
clock net on the platform's M6 figures (11.9 ohm and 0.176 fF per um),
set by ``clock_trunk.tcl``. In ``rebuild (8)`` only the 12 trunk nets were
routed on M6 and M7. The branches, taps, leaves, gates and delay stages
were routed as signals, and their routed resistance per um runs from 1.7
to 6.8 times the estimate's (plan section 12.6 gives the table of each
class). Per class the higher resistance and the lower capacitance largely
cancel, so the mean error that a class adds to a group lies within -0.8 and
+1.3 ps. Single nets stray. ``scripts/clock_groups.py compare`` on the
tree step's estimate against the routed top with sign-off's parasitics:

::

   SS, 1124 groups
     all     mean   -1.5  sd  7.3  about the mean  -20.4 to  20.6 ps
     trunk   mean   -0.8  sd  3.2  about the mean   -7.2 to   5.8 ps
     branch  mean    0.1  sd  2.2  about the mean  -15.8 to   9.6 ps
     tap     mean    1.3  sd  3.9  about the mean  -14.9 to  18.8 ps
     gate    mean    0.9  sd  0.9  about the mean   -1.9 to   3.9 ps
   FF
     all     mean    8.8  sd  7.0  about the mean  -17.2 to  26.6 ps
     tap     mean    2.1  sd  4.9  about the mean  -13.2 to  26.1 ps

A group is the registers, latches and SRAMs on one cell, and a quad is its
core_clk pin. The balance leaves the group means within 50 ps (469.8 to
519.7 ps at SS), and the routed tree spread them over 449.5 to 523.5 ps.
The routed skew over every clock pin is 78.2 ps at SS and 81.9 ps at FF.

The same comparison on other estimates of the same tree:

=================================================  ======  =====  ====================
Estimate against the routed top                    Corner  SD     About the mean (ps)
=================================================  ======  =====  ====================
Placement, clock nets on M6 (the balance step)     SS      7.3    -20.4 to +20.6
Placement, clock nets on M6 (the balance step)     FF      7.0    -17.2 to +26.6
Placement, each class with its routed figures      SS      7.3    -37.2 to +22.4
Placement, each class with its routed figures      FF      7.0    -34.7 to +28.2
Global route of rebuild (8)                        SS      6.1    -18.8 to +13.4
Global route of rebuild (8)                        FF      5.6    -19.0 to +15.5
=================================================  ======  =====  ====================

Figures per class (``est::estimate_parasitic_net`` on each net after
``set_wire_rc -clock`` with its class) move whole classes and made the
spread wider, so they were not used. The global route gives each net its
own layers and leaves the least spread, with a mean 32.4 ps (SS) and 22.1
ps (FF) late, since the router's estimate takes the platform's layer
figures and not the trunk's double spacing (trunk 0.180 fF per um against
0.140 routed).

2. Fix
------

``clock_balance.tcl`` keeps its first pass and adds a second one
(823bdf6). It sources ``pre_global_route.tcl``, routes the top globally
without pin access, estimates every net on its global route, and gives
the early groups and quads stages by the same rules against the latest
group there, in at most three rounds with an incremental route after each.
The stage nets of that pass are of the SIGNAL type, as the route step
makes them. The trial routes are then cleared, and every clock net gets
its CLOCK type back, because the estimator takes the wire of a clock net
by that type: with the types left as the route step sets them, the tree
step's repairs would have read every tree net below the trunk on the
signal wire. ``KUDU_BALANCE_VIEWS`` writes the netlist and parasitics of
the balanced tree for the own clock tree check. After the trial, b0d311e
makes the placement estimate again at the end of the pass, for the port
constraints that the tree step reads next (section 5), and the trial
repeated on it gave the same figures. The measure is
``make -f flow/flow.mk top-clock-groups`` with ``scripts/clock_groups.py``
(59ceaee).

3. Trial
--------

``top_clock_balance`` ran on copies of the placed top of ``rebuild (8)``
(``3_place.odb``), its quad views and macro libraries in the variant
``bal``, with the ORFS makefile as ``flow/flow.mk`` calls it, on 3 threads
pinned to cores 4 to 6: the tree step (``do-cts``) and the global route
(``do-5_1_grt``), no detailed route. The same tree step was run again
with ``KUDU_BALANCE_VIEWS`` set (variant ``balv``) and gave the same
figures, and its views are the balance step's estimate below. The tree
step's and the global route's views came from ``top-tree-views`` and the
own check read each set with the routed quad and its sign-off parasitics
(``make own-clock-tree OWN_TOP_NETLIST=... OWN_TOP_SPEF=...``). The
figures of ``rebuild (8)`` come from the same sessions on copies of its
``4_cts``, ``5_1_grt`` and final databases; they repeat its record's
figures and those of ``top_feed_slvt``.

The tree step's log:

::

   clock_balance: 582 stages in front of leaf groups in 5 rounds
   clock_balance: 1128 register groups from 469.8 to 519.7 ps on placement
   clock_balance: 1128 register groups from 484.4 to 541.3 ps on global routes
   clock_balance: quad 3 registers at 523.6 ps on global routes
   clock_balance: 10 stages in front of leaf groups on global routes in 3 rounds
   clock_balance: 1128 register groups from 491.8 to 541.3 ps on global routes

The 10 stages went in front of nine leaves (read buffer 0's return data,
northbound frame selection and payload registers, and quad NB slice
registers) and one clock gate, that of the command output registers of
sb_decode's channel 0. No quad took a stage.

4. Results
----------

The table compares the trial with ``rebuild (8)``. Skew and insertion are
the own check's over its 22,888 core clock pins. The balance step's
estimate is the placement estimate in ``rebuild (8)`` and the last trial
global route of the second pass in the trial. Slack at the tree step is the
step's own report after its repairs, and at the global route the end of the
repair table (setup at SS after setup repair, hold at FF after hold
repair).

===========================================  ======================  ======================
Figure                                       rebuild (8)             top_clock_balance
===========================================  ======================  ======================
Delay stages, first / second pass            582 / none              582 / 10
Balance estimate: skew SS / FF               57.8 / 62.2             55.8 / 71.7
Balance estimate: insertion SS / FF          526.4 / 374.8           541.4 / 400.9
Tree step, placement views: skew SS / FF     57.8 / 62.2             57.0 / 62.2
Tree step: setup / hold                      +9.0 / -13.5            +4.2 / -16.1
Global route: overflow, wire                 0, 856,881 um           0, 858,288 um
Global route: skew SS / FF                   68.3 / 79.4             61.4 / 69.2
Global route: insertion SS / FF              558.8 / 414.3           548.9 / 403.0
Global route less estimate: skew SS / FF     +10.5 / +17.2           +5.6 / -2.5
Global route less estimate: insertion SS/FF  +32.4 / +39.5           +7.5 / +2.1
Global route: setup / hold                   +37.9 / -17.7           +3.3 / -6.6
Routed (sign-off): skew SS / FF              78.2 / 81.9             not routed
Routed (sign-off): insertion SS / FF         526.8 / 395.7           not routed
Time, tree step / global route               7 / 21 min, 8 threads   18 / 44 min, 3 threads
===========================================  ======================  ======================

Group by group, the route step's global route lies 30.8 ps (SS) and 30.9
ps (FF) after the placement estimate in ``rebuild (8)``, with a standard
deviation of 3.2 and 3.6 ps. In the trial it lies 7.4 and 6.6 ps after
the balance step's estimate, with 3.1 and 3.3 ps. The spread about the
mean stays the same (-14.4 to +9.1 ps at SS in the trial, -10.0 to +12.7
ps before), since the route step's route follows pin access and the
repairs of the tree step, which the trial route has not seen. The trial's
group figures of the balance estimate were read on its ``4_cts`` database
with the balance step's parasitics, so the lockup latches that the scan
stitch adds later have no wire there.

The estimate and the global route now agree within 7.5 ps of insertion and
5.6 ps of skew, against 39.5 and 17.2 ps before, and the skew at the global
route fell by 6.9 ps at SS and 10.2 ps at FF. Hold at the global route
improved by 11.1 ps, but setup fell by 34.6 ps (section 5), so the trial
does not meet the aim of losing no slack.

5. Setup at the global route
----------------------------

Setup at the global route fell from +37.9 to +3.3 ps after repair, with
33 endpoints left below the repair's 40 ps aim. The worst path in both is
the controller's wdata_ready input into the write data registers of
sb_decode, as in every earlier trial. Read on each global route:

::

   rebuild (8)        mc1_wdata_ready -> g_channel[1].wd_out[5]   data 263.1  capture 1393.7  slack 39.7
   top_clock_balance  mc1_wdata_ready -> g_channel[1].wd_out[22]  data 290.7  capture 1391.8  slack  3.4

The capture clock differs by 1.9 ps, and the 10 new stages are on
neither side of the path. The data path is 27.6 ps longer, through a
rebuffer of three loads at 57.1 ps (33.4 ps with one load before) and an
added BUFx12f, and the input delay's reference register, the one nearest
the mean clock arrival when the tree step reads the constraints, changed
and arrives 6.1 ps later. The repair table at the global route starts at
-109.0 ps (-59.2 ps before) on another endpoint.

Three more runs of the same placed top on 3 threads separate the causes.
The table gives the tree step's own report and the end of the global
route's repair table, with the reference register of the core clock's port
constraints, which the tree step picks at the mean clock arrival when it
reads the constraints after the balance.

==================  =====================  ===============================  ==============  ==============
Run                 Second pass            core_clk reference register      Tree step (ps)  Global (ps)
==================  =====================  ===============================  ==============  ==============
rebuild (8)         none                   sb_pl_payload[160]               +9.0 / -13.5    +37.9 / -17.7
r8g                 none (its own 4_cts)   sb_pl_payload[160]               not run         +37.9 / -17.7
bal0                measure, no stage      g_command_entry[11].stored[12]   +5.9 / -17.4    +27.0 / -20.5
top_clock_balance   10 stages              g_command_entry[11].stored[10]   +4.2 / -16.1    +3.3 / -6.6
bal2 (b0d311e)      10 stages              g_command_entry[11].stored[10]   +4.2 / -16.1    +3.3 / -6.6
==================  =====================  ===============================  ==============  ==============

``r8g`` is the global route alone on the tree step database of ``rebuild
(8)``. It gave 856,881 um and its record's slack to the digit, so the route
step does not depend on the thread count. ``bal0`` ran the second pass
with its stage rule turned off by a local edit that was not committed, so
its tree is that of ``rebuild (8)``. Its constraints still changed, since
the pass left the global route's estimate in force when the tree step read
them, and setup at the global route fell by 10.9 ps. The pass's other
traces (the route step's settings, one more legalization that moved no
cell) were not taken apart from that. b0d311e
makes the placement estimate again after the pass, and ``bal2`` is the
trial on it: the register clock's reference register came back to that of
``rebuild (8)``, but the core clock's stays on the one that the 10 stages
moved to the mean, and every figure of the trial repeats (858,290 um).

The loss therefore comes with the 10 stages, but not through the clock of
the failing paths. The stages move the mean arrival by a fraction of a ps,
enough to give the port constraints another reference register, and the
repairs of the tree step and the route step then buffer the mc1_wdata_ready
input otherwise. The setup repair at the global route moves by tens of ps
with such small changes upstream. Its 40 ps aim covers the loss from the
global route to the detailed route (up to 51 ps on the routed top), so a
routed build of this tree would likely need the threshold swaps for setup.
Whether the second pass costs setup on another placement was not tried.

6. Not checked
--------------

No detailed route was run, so the routed skew of the trial tree is not
known. The global route's estimate ran 32.4 ps late at SS against the
routed top of ``rebuild (8)`` and still leaves a spread of -18.8 to +13.4
ps about that mean, so the second pass cannot level the groups closer than
that before routing, and nothing measures the groups after detailed
routing. The second pass reads SS alone, as the first does. It takes a
full global route in the tree step; the route's own time was not logged,
and the tree step took 17 min 40 s on 3 threads. The wide trunk rule
(``KUDU_TRUNK_WIDE=1``) was not tried with it. Sign-off, the hold ECO and
the swaps were not run. Review case 21 stays a miss until a routed build
with the second pass is measured.

The flow keeps the second pass behind the option ``KUDU_BALANCE_ROUTED``
(0 by default), since the trial lost 34.6 ps of setup at global route and
no routed build has it.
