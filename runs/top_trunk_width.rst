Clock trunk width
=================

The core clock trunk of the top (root, spine, half and end nets) is routed
under the routing rule ``kudu_trunk`` of ``flow/kudu_llr/clock_trunk.tcl``.
This record covers the trial ``top_trunk_wide``, in which that rule gave
the trunk and the branch nets of the quarter trees the widths that the
current limit of plan 12.5 asks for, and the trial ``top_trunk_wide2``, in
which the branches and the register clock's root take the width on M5 to M7
only (sections 7 and 8). The second trial's detailed route ended with no
violation, and its current check fails only on minimum-width pieces at
pins (section 9). Run ``top_trunk_stages`` took that routed trial through
the hold ECO, the V1 repair and the swaps (section 12). Every stage kept
the TAPER marks of the rule wires, which a second route of the quad had
lost (``quad_clock_ndr.rst``), but the ECO's route of the whole top left
two spacing errors on rule nets that sign-off's routing check fails and
the V1 repair does not close, so ``KUDU_TRUNK_WIDE`` stays 0 by default.

1. Cause
--------

Plan 12.5 holds the average current of one direction, I = C V f at FF, to
1 MA/cm2 of a wire's cross section. In the routed top of ``top_rebuild
(7)`` the trunk was built at the minimum width with double spacing, and
the branch nets were routed as signals. ``make own-clock-current`` (section
4) on that database and sign-off's FF parasitics finds 13 of its 32 nets
over the limit:

::

   core_clock_end1_net        BUFx16f_ASAP7_75t_SL  68.0  22.0, 18.9  55.6  2.71  M7 0.032 x 14.34 um 55.6 uA
   core_clock_end2_net        BUFx16f_ASAP7_75t_SL  57.3  14.2, 14.0  46.9  2.29  M7 0.032 x 13.31 um 46.9 uA
   core_clock_q1_branch6_net  BUFx16f_ASAP7_75t_SL  27.9  21.1, 21.5  22.9  1.98  M5 0.024 x 0.39 um 22.8 uA
   core_clock_q1_branch5_net  BUFx16f_ASAP7_75t_SL  22.3  18.1, 18.7  18.3  1.59  M5 0.024 x 3.31 um 18.3 uA
   own_clock_current: FAIL 13 of 32 nets over 1.0 MA/cm2

Five are trunk nets on M6 and M7 (the five of plan 12.5), two are trunk
nets with M5 pieces on their path (1.35 um beside the driver of
core_clock_east_1_net, 0.70 um on core_clock_spine_1_net), and six are
branch nets, three on M4 or M5 pieces and three on M2 or M3 pieces of 0.45
to 1.12 um.

The kit allows only the widths of its width tables: 0.024, 0.12, 0.216 um
and more on M4 and M5, and 0.032, 0.16, 0.288 um and more on M6 and M7.
The trunk's first rule, twice the minimum width on every layer, asked for
48 nm on M4 and M5, a width outside the kit's table, and the router left 72
RECTONLY errors at the trunk's turns there (``top_route.rst`` section 7).
A wide wire also needs 72 nm of space to any other wire on M4 to M7.

The router draws a wire of a rule with its own width and ends it half that
width past its last via, so a via's landing lies inside the wire. The vias
on M1 and M2 at a pin and the patches there keep the default width (marked
TAPER in the DEF). An eight-cell block was routed with the rule below, one
net on M6 and M7 and one forced onto M4 and M5 by blockages on M2, M3, M6
and M7: both routed with no violation, the second with 0.12 um runs of up
to 15 um on M4 and its turns through M3.

2. Rule
-------

With ``KUDU_TRUNK_WIDE=1`` (``flow/kudu_llr/config.mk``), ``kudu_trunk``
gives 0.16 um on M6 and M7 and 0.12 um on M4 and M5, with double spacing on
M2 to M7 as before, and is assigned to the 12 trunk nets and the 19 branch
nets. ``pre_global_route.tcl`` keeps every net of the rule of the CLOCK
type, so the branches route with the trunk on M6 and M7. The taps, leaves,
gates and delay stages still route as signals at the minimum width. With
the default of 0 the rule and the routing layers are those of
``top_rebuild (7)``: the tree step of the same placed top with the default
gave the rule to the 12 trunk nets alone, the same slack (+9.0 and -13.5
ps), and ``pre_global_route.tcl`` kept those 12 nets on the clock layers.

3. Trial
--------

The trial ran on 4 threads in its own worktree, on copies of the placed top
of ``top_rebuild (7)`` (``3_place.odb``, the same database as
``top_cts_corners.rst``), its quad views and macro libraries: the tree step
(``do-cts``), the global route (``do-5_1_grt``) and the detailed route
(``do-5_2_route``), each with the ORFS makefile of ``flow/flow.mk``. The
views of the tree step and the global route came from ``make -f
flow/flow.mk top-tree-views``, and ``make own-clock-tree`` read them with
the routed quad and its sign-off parasitics, as in
``top_cts_corners.rst``. The base figures are those of ``top_feed_slvt``,
the same flow with the trunk at the minimum width.

The detailed route was stopped after 2 h 16 min, at the start of the
router's iteration 27 (counted from 0) with one violation left, by the
trial's own memory guard: another run's detailed route on the machine took
the free memory down to 1 GB. It had not written its database. The
iterations went as below (violations at the end of each, and the last wire
report).

::

   33366 9280 8309 1743 914 474 331 222 150 114 50 26 26 4 4 4 1 1 1 1 1 1 1 1 1 1
   Total wire length = 757476 um.

The router's reports of iterations 5 and 10 hold 13 and 12 RECTONLY errors
on M4 and M7 of four wide nets (core_clock_end2_net,
core_clock_q1_branch8_net, core_clock_q2_branch1_net and
core_clock_q2_branch7_net), which were gone by iteration 15. One violation
was left from iteration 16 on, and the reports of iterations 20 and 25 give
the same one:

::

   violation type: Metal Spacing
     srcs: net:core_clock_q1_branch8_net net:VDD
     bbox = (353.6250, 93.1620) - (353.6660, 93.2160) on Layer M4

A 0.12 um piece of a wide net on M4 needs 72 nm to any other shape. This
one reaches the input of the tap core_clock_q1_tap33, which sits under an
M5 VDD strap, beside the M4 landing of the grid's via stack from the M2
rail to that strap (x = 353.718 um). Such a drop to a tap carries only the
tap's own charge, about 2 uA, and would meet the limit at the minimum
width. The route of ``top_feed_slvt`` with the minimum-width trunk also
stalled on one violation (section 5).

4. Current check
----------------

``scripts/own_clock_current.py`` (``make own-clock-current``) reads the
routed top with its parasitics at FF and the kit's FF libraries. For each
net of the trunk, of the branches and the register clock's root it takes
the net's wire and pin capacitance C, the driver's edges and the period of
its clock, and I = C V f with V = 0.77 V. It then walks the routed wire
from the driver pin and gives each piece the charge of the pins and wire
beyond it, with the wire's capacitance spread along its length, so a piece
at a load pin carries only that load's share and a split trunk stage
carries each half in its own branch. The density of a piece is its current
over its drawn width times the layer thickness of plan 12.5 (twice the
minimum width). Pieces of at most 0.25 um, the landings of the via stacks,
are not judged, as in plan 12.5. The check fails on a net over 1 MA/cm2, a
missing trunk net, an unrouted net, a net without wire capacitance, a load
pin that the route does not reach from the driver, or a report that it
cannot read.

On ``top_rebuild (7)`` it gives the per-net capacitance, edges and current
of plan 12.5 (core_clock_end1_net 68.0 fF, 55.6 uA, 2.71 MA/cm2). It fails
there as in section 1, with a missing SPEF it fails with ``FAIL missing
input .../missing.spef``, and on the trial's tree step database with
``FAIL core_clock_east_1_net is not routed``.

Without a routed database the check could not run on the trial. The
table below gives instead the net currents of the global route with its
own estimate at FF (``tree_views`` SPEF, the database's wide rule), and the
density that each current would have in a 0.16 um M6 or M7 wire and in a
0.12 um M4 or M5 wire. The estimate's capacitance runs 10 to 17% above the
routed figures of ``top_rebuild (7)`` (core_clock_end1_net 77.7 against
68.0 fF), and a wide wire also has more capacitance per um.

=========================  =======  =======  ==============  ==============
Net                        C (fF)   I (uA)   0.16 um MA/cm2  0.12 um MA/cm2
=========================  =======  =======  ==============  ==============
core_clock_end1_net        77.7     63.5     0.62            1.10
core_clock_end2_net        63.6     52.1     0.51            0.90
core_clock_spine_3_net     40.3     33.0     0.32            0.57
core_clock_west_2_net      39.8     32.6     0.32            0.57
core_clock_east_2_net      39.6     32.4     0.32            0.56
core_clock_q2_branch8_net  36.4     29.8     0.29            0.52
reg_clock_root_net         60.5     24.8     1.21 at 32 nm   2.15 at 24 nm
=========================  =======  =======  ==============  ==============

Every trunk and branch net stays within the limit on M6 and M7 at 0.16 um.
On M4 and M5 a 0.12 um piece that carries the whole current of
core_clock_end1_net would not (1.10 MA/cm2). In ``top_rebuild (7)`` that
net's M4 and M5 pieces carry at most 13.0 uA, which a 0.12 um piece holds at
0.23 MA/cm2. The register clock's root
net is not under the rule and is estimated at 1.21 MA/cm2 at the minimum
M6 width: with the divider's new feed it drives 60.5 fF at 531.25 MHz
against 44.5 fF in ``top_rebuild (7)`` (0.89 MA/cm2).

5. Results
----------

The table compares the trial with ``top_feed_slvt``, the same flow with the
trunk at the minimum width (``top_cts_corners.rst``), and with the route of
``top_rebuild (7)``. Skew and insertion are the own clock tree check's
(22,888 pins), slack the step's own report at the tree step and the repair
table's end after global routing (setup at SS after setup repair, hold at FF
after hold repair).

============================  ========================  ========================
Figure                        Minimum width             Wide rule
============================  ========================  ========================
Tree step: skew SS / FF       57.8 / 62.2 ps            57.8 / 62.2 ps
Tree step: insertion SS       526.4 ps                  526.4 ps
Tree step: setup / hold       +9.0 / -13.5 ps           +9.0 / -13.5 ps
Global route: overflow        0 after 12 rounds         0 after 33 rounds
                                                        (rule softened on
                                                        core_clock_q1_branch5)
Global route: wire            856,881 um                862,733 um
Global route: setup / hold    +37.9 / -17.7 ps          +37.1 / +10.0 ps
Global route: skew SS / FF    68.3 / 79.4 ps            86.3 / 57.6 ps
Global route: insertion SS    558.8 ps                  469.8 ps
Global route: time            24 min 45 s               35 min 34 s
Detailed route                ``top_feed_slvt``:        stopped at 1 after
                              stopped at 1 after        2 h 16 min (4 threads)
                              1 h 40 min (4 threads);
                              ``top_rebuild (7)``: 0
                              in 41 min (8 threads)
Detailed route: wire          754,845 um                757,476 um (last report)
                              (``top_rebuild (7)``)
Worst current density         2.71 MA/cm2               0.62 MA/cm2 on M6 and
                              (``top_rebuild (7)``,     M7, estimated
                              routed)                   (section 4)
============================  ========================  ========================

The tree step does not change, since it estimates every clock wire at the
minimum width of M6 whatever its rule. The global route's estimate takes
the wide wires, so the trunk and the branches lose most of their wire
resistance there: insertion falls by 89 ps at SS. The top's register groups
below the branches gain more than the quads, which sit behind the trunk
alone, so at SS the earliest pin is now a register of sb_decode
(``cmd_out[23]``) and the skew grows to 86.3 ps, while at FF it falls to
57.6 ps. The balance step levelled the groups on the narrow estimate; with
the wide rule it would need the wide wires' figures to place its stages.

6. Not run
----------

The detailed route did not finish, so the routed skew, the routed slack,
the own current check on the routed trial and the router's final report are
not known. The wide rule is therefore not the default, and
``KUDU_TRUNK_WIDE=1`` needs a detailed route that ends with no violation
before it can be. Two ways are open: the branches' rule without the M4 and
M5 width, since their drops to the taps carry a tap's charge, or taps kept
clear of the grid's via stacks under the M5 straps. The register
clock's root net (section 4) and the end nets' pieces on M4 and M5 need the
routed check to decide whether they fit the rule. The balance step still
estimates the wide nets at the minimum width. The quad's core_clk root and
branch nets (plan 12.5) were not rebuilt. Sign-off, the hold ECO, the
V1 repair and the swaps were not run on the trial.

7. Branch rule
--------------

The trial's last violation lay on a branch net's 0.12 um drop to a tap,
and the check's pieces on ``top_rebuild (7)`` show that the branches do not
need that width on M4. The table gives, for each layer, the largest current
in a piece longer than 0.25 um on the 12 trunk nets, the 19 branch nets and
the register clock's root, against the current that the minimum width of
the layer holds (plan 12.5).

=======  ===========  ==================  ==================  ==================
Layer    Limit (uA)   Trunk               Branches            reg_clock_root_net
=======  ===========  ==================  ==================  ==================
M2       6.5          none                9.5 (q2_branch6)    none
M3       6.5          2.5 (west_2)        9.7 (q2_branch6)    none
M4       11.5         12.9 (end1)         9.9 (q1_branch5)    none
M5       11.5         13.4 (east_1)       22.8 (q1_branch6)   1.2
M6, M7   20.5         55.6 (end1)         16.8 (q1_branch3)   18.2
=======  ===========  ==================  ==================  ==================

The trunk needs the wide rule on M4 as well as on M5, because 0.38 um of M4
on core_clock_end1_net carried 12.9 uA (1.12 MA/cm2). On
the branches the M5 pieces beside their drivers carried up to 22.8 uA, but
no M4 piece more than 9.9 uA (0.86 MA/cm2), and on 13 of the 19 branch
nets no M4 piece carried more than one tap's 2.4 uA. With the divider's new feed the
register clock's root is estimated at 24.8 uA, above the 20.5 uA of a
minimum M6 wire, so it joins the branches.

``clock_trunk.tcl`` therefore gives the branches and ``reg_clock_root_net``
a rule of their own, ``kudu_branch``: 0.16 um on M6 and M7, 0.12 um on M5
and the minimum width on M4, with double spacing on M2 to M7. The trunk
keeps ``kudu_trunk`` (0.12 um on M4 and M5, 0.16 um on M6 and M7). The
branch pieces over the limit on M2 and M3 lay on nets routed as signals in
``top_rebuild (7)``, and no width of the rule covers them.

8. Second trial
---------------

``top_trunk_wide2`` ran the tree step, global route and detailed route of
section 3 again with the branch rule, on the same placed top, 4 threads and
FLOW_VARIANT ``wide2``. The tree step's messages and slack were those of
the first trial (582 delay stages, +9.0 and -13.5 ps), since it estimates
every clock wire at the minimum width of M6. Global routing put 32 nets on
the clock layers and again dropped the rule of core_clock_q1_branch5_net
to clear its overflow:

::

   [INFO FLW-0137] pre_global_route: 32 trunk nets on the clock layers
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clock_q1_branch5_net
   [INFO GRT-0018] Total wirelength: 884217 um

The detailed route was stopped in its iteration 9 and run again from the
global route's database on 7 threads, where it gave the same count at
every iteration and ended with no violation after 13 iterations, in 1 h
55 min on a machine that other runs shared. Violations at the end of each
iteration (counted from 0):

::

   top_trunk_wide    33366 9280 8309 1743 914 474 331 222 150 114 50 26 26 4 4 4 1 ...
   top_trunk_wide2   32024 7985 7193 1087 265 119 62 52 52 12 7 1 0

The table compares the two trials. Skew and insertion are the own clock tree
check's, on the global route's estimate (``tree_views.tcl``) and on the
routed views (the flow's extraction, ``extract_parasitics`` with the
platform's rules, as for the routed row of ``top_cts_corners.rst``, with
the quad's sign-off parasitics). The current check ran on the routed
database with the same extraction at FF.

============================  ========================  ========================
Figure                        ``top_trunk_wide``        ``top_trunk_wide2``
============================  ========================  ========================
Global route: overflow        0 after 33 rounds         0 after 31 rounds
Global route: wire            862,733 um                884,217 um
Global route: setup / hold    +37.1 / +10.0 ps          +38.1 / +8.6 ps
Global route: skew SS / FF    86.3 / 57.6 ps            86.4 / 57.8 ps
Global route: insertion SS    469.8 ps                  469.9 ps
Global route: time            35 min 34 s               37 min 5 s
Detailed route                stopped at 1 after        0 after 13 iterations,
                              2 h 16 min                772,713 um
Routed skew SS / FF           not known                 76.9 / 79.5 ps
Routed insertion SS / FF      not known                 535.7 / 403.6 ps
Current check                 not known                 7 of 32 nets over
============================  ========================  ========================

The routed insertion is 66 ps above the global route's estimate at SS,
and the skew 9 ps below it, as design review case 21 expects of a balance
on estimated wires. Both stay within the targets of plan 12.1.

9. Current check of the routed trial
------------------------------------

``make own-clock-current`` on the routed trial fails on 7 of 32 nets,
against 16 of 32 on ``rebuild (8)`` and 13 on ``top_rebuild (7)``:

::

   own_clock_current: FAIL 7 of 32 nets over 1.0 MA/cm2: core_clock_east_2_net 4.49 MA/cm2 on 0.40 um of M2 at 0.018 um;
     core_clock_q1_branch1_net 1.16 MA/cm2 on 0.58 um of M4 at 0.024 um; core_clock_q2_branch1_net 1.42 MA/cm2 on 0.65 um
     of M3 at 0.018 um; core_clock_q2_branch3_net 1.88 MA/cm2 on 0.29 um of M2 at 0.018 um; core_clock_q2_branch6_net
     1.42 MA/cm2 on 2.29 um of M3 at 0.018 um

Every piece of M6 and M7 now keeps the limit (core_clock_end1_net 0.58
MA/cm2 on 0.16 um of M7, 2.66 at 32 nm before), and so does every piece of
0.12 um on M4 and M5 (core_clock_end2_net 0.78 on M5, 3.86 before). The
pieces over the limit are all of minimum width and lie at pins, as the
table below shows for each failing net.

=========================  =====  ==========  =========  =========  ==============================
Net                        Layer  Length um   Current    MA/cm2     Place
=========================  =====  ==========  =========  =========  ==============================
core_clock_east_2_net      M2     0.40        29.1 uA    4.49       driver's output pin
core_clock_west_1_net      M2     0.79        18.8 uA    2.90       driver's output pin
core_clock_west_1_net      M2     0.90        13.8 uA    2.13       between two side-by-side loads
core_clock_west_2_net      M2     0.83        14.7 uA    2.27       driver's output pin
core_clock_q2_branch3_net  M2     0.29        12.2 uA    1.88       driver's output pin
core_clock_q2_branch1_net  M3     0.65        9.2 uA     1.42       driver's output pin
core_clock_q2_branch6_net  M3     2.29        9.2 uA     1.42       driver's output pin
core_clock_q1_branch1_net  M4     0.58        13.4 uA    1.16       driver's output pin
=========================  =====  ==========  =========  =========  ==============================

The router leaves a driver's M1 output pin on M2 or M3 and runs up to
2.3 um there before it climbs, and it joins a quad buffer and the quarter
root beside it through an M2 piece that carries the charge of both. The
rule gave M2 and M3 only the minimum width, and M4 the minimum width on
branch nets, so it did not reach these pieces (section 10 tries wider M2
and M3). They
need the stack from each driver's output pin to the rule's layers to be
fixed before detailed routing, and each load of a half net to get a drop
of its own. Neither is built.

10. Third trial, M2 and M3 widened
----------------------------------

The kit's width table allows 0.09, 0.162 um and wider on M2 and M3 (the
LEF's WIDTHTABLE, which plan 12.5's table had left out). ``top_trunk_wide3``
took the global route of the second trial and, ahead of its detailed
route, gave the trunk nets 0.162 um on M2 and M3 and the branch nets and
the register clock's root 0.09 um there, with the other widths unchanged.
The rule was set in the route step's PRE_DETAIL_ROUTE_TCL for the trial
only, so the global route did not see the M2 and M3 widths. The detailed
route ran 52 iterations in 1 h 19 min on 7 threads and ended with one
violation, an M3 spacing error between VDD and a 0.09 um M3 piece of
core_clock_q2_branch1_net away from its driver:

::

   top_trunk_wide3   32105 8220 7383 1244 456 167 96 80 80 3 2 2 11 1 1 ... 1
   violation type: Metal Spacing  srcs: net:VDD net:core_clock_q2_branch1_net  (375.273, 88.307) on M3

The current check on that database fails on 4 of 32 nets (7 in the
second trial), and the routed core clock skew is 76.3 ps at SS and 83.5 ps
at FF (insertion 556.9 and 421.3 ps), within plan 12.1.

=========================  =====  ==========  =========  =========  =================================
Net                        Layer  Width um    Current    MA/cm2     Place
=========================  =====  ==========  =========  =========  =================================
core_clock_west_1_net      M2     0.018       21.8 uA    3.37       0.83 um at the driver's pin
core_clock_q1_branch1_net  M4     0.024       13.6 uA    1.18       0.58 um at the driver's pin
core_clock_q2_branch4_net  M2     0.018       7.5 uA     1.16       0.72 um at the driver's pin
core_clock_end1_net        M5     0.120       59.9 uA    1.04       1.60 um, the net's whole current
=========================  =====  ==========  =========  =========  =================================

The wide M2 and M3 pieces keep the limit, but the router draws a rule's
wire at the minimum width where it meets a pin (its tapered pieces), and
those pieces reach 0.83 um. core_clock_end1_net needs more than 0.12 um
on M5 where one piece carries all of it (0.216 um is the kit's next
width). The trial is not taken into the flow: its route did not end
clean, and the taper at the pins, the branches' minimum M4 at the
drivers and the end net's M5 width are still open.

11. Not checked
---------------

Global routing dropped the rule of core_clock_q1_branch5_net in both
trials, but the detailed router still built that net at the rule's widths
(its widest piece is 0.16 um of M7). The balance step still estimates the
wide nets at the minimum width. The hold ECO, the V1 repair, the swaps and
sign-off were not run on either trial here; section 12 runs them on the
second. The
routed wire is 2% above that of ``rebuild (8)`` (757,165 um), on a placed
top from an older commit.

12. Stages after routing
------------------------

Run ``top_trunk_stages`` took the routed database of ``top_trunk_wide2``
(``5_2_route.odb``) through the stages that ``make signoff`` runs after
detailed routing, with ``KUDU_TRUNK_WIDE=1`` and 4 threads: fill cells,
fill, the flow's final report and GDS, the hold ECO with its slack
sessions (``make top-eco``), the V1 repair (``make top-drc-repair``) and
the swaps (``make top-vt``). The slack sessions ran three at a time with
the commands of ``flow/flow.mk``. After each stage the final report
counted the TAPER marks of the 32 rule nets in ``6_final.def`` and the
pieces on a widened layer that lacked one (``flow/common/final_report.tcl``),
and ``make own-clock-current-top`` read the stage's database with its own
extraction.

The fixes of the quad's build in ``quad_clock_ndr.rst`` were checked
against the top's stages. Its TAPER repair is now the final report of
both levels. The top's hold ECO destroys every wire and routes the whole
top again from its guides, so each rule net is routed whole there, as the
quad's ECO had to route its rule nets, and which database it reads does
not change its wires.
The V1 repair also routes each chosen net whole. In this ORFS version
``6_final.odb`` is written before extraction, and its wires equal those of
``6_1_fill.odb`` on every net after each of the first three stages, so the
later stages read no database that lost the router's patches.

The table gives each stage. Slack is setup at SS and hold at FF in ps,
from the flow's final report (functional SDC with scan_en free, both
corners in one session) and from the stage's slack sessions (worst of
both modes). LVS and routing are sign-off's checks on the stage's GDS and
database, and the current check gives the nets of 32 over 1 MA/cm2.

==========================  ===========  ===========  ===========  ===========
Figure                      Routed       Hold ECO     V1 repair    Swaps
==========================  ===========  ===========  ===========  ===========
TAPER marks in the DEF      750          736          732          732
Pieces without a mark       0            0            0            0
Final report, setup / hold  -39.7/-24.6  -43.6/+1.6   -43.6/+1.2   +3.7/+2.1
Sessions, setup / hold      -39.7/-53.2  -43.6/-3.7   not run      +3.7/-2.6
Router's violations left    0            2            0 by check   n/a
Sign-off LVS                pass         pass         pass         pass
Sign-off routing            pass         fail (2)     fail (2)     fail (2)
Current check (nets over)   7            8            8            8
==========================  ===========  ===========  ===========  ===========

No stage lost a TAPER mark, and no piece on a widened layer was drawn at
the rule's width where the router had tapered it. The counts differ
because the ECO and the repair route the nets again. The rule nets stayed
whole through every stage (the current check reaches every load pin from
its driver), and sign-off's LVS found no short or open at any stage.

The hold ECO took 169 endpoints within 5 ps of a hold miss, with 98
startpoint and 73 endpoint chains (199 delay cells), and brought hold at
FF from -53.2 ps (89 misses) to -3.7 ps (3) in shift. Its route of the
whole top stopped after its 32 passes, in 1 h 23 min on 4 threads, with
two violations, both on rule nets:

::

   violation type: Metal Spacing  srcs: net:core_clock_end2_net  (375.232, 107.360) on M6
   violation type: Metal Spacing  srcs: net:VDD net:core_clock_q2_branch1_net  (375.378, 75.600) on M5

The first route of the same nets on the same placement had ended clean.
Sign-off's routing check of the ECO's database fails on both, held to
the LEF's spacing:

::

   Metal Spacing/M5: VDD and core_clock_q2_branch1_net at 375.393 75.662 um
   Metal Spacing/M6: core_clock_end2_net at 375.312 107.376 um

The M6 error lies between two 0.16 um pieces of core_clock_end2_net, one
from x = 373.708 to 375.392 um and one from 375.232 um east, which overlap
by 0.16 um along the trunk and stand 32 nm apart across it. The M5 error
lies between a 0.12 um piece of core_clock_q2_branch1_net and a VDD
strap.

The V1 repair takes the router's violations as markers, so it routed both
rule nets again in its scratch sessions along with the 7 V1 corner pairs
of five tap nets and two clock gate delay nets. In round 1 the scratch
route of core_clock_end2_net ran its 0.16 um M6 wire over two signal
wires (two shorts on M6 in the checker's reading of the whole database),
and the route of core_clock_q2_branch1_net left 6 violations in its
scratch database. The repair closed those places and rerouted the nets
with their small neighbours, and ended in round 5 with no pair, no
marker and none of the router's markers left, 12 nets rerouted and no
other net changed, so the target passed:

::

   drc_repair: round 1, 7 V1 corner pairs among 5060108 cuts, 2 checker markers
   drc_repair: round 2, 0 V1 corner pairs among 5060100 cuts, 16 checker markers
   drc_repair: round 3, 0 V1 corner pairs among 5060100 cuts, 9 checker markers
   drc_repair: round 4, 0 V1 corner pairs among 5060100 cuts, 6 checker markers
   drc_repair: round 5, 0 V1 corner pairs among 5060100 cuts, 0 checker markers

Sign-off's routing check of the repaired database still fails on the
same two errors. The scratch route of core_clock_end2_net drew the same
two M6 pieces again, and that of core_clock_q2_branch1_net moved its M5
piece by 60 nm (VDD error now at y = 75.630 um). The repair's checker
reads each net's area with ``check_drc`` and found neither error in any
round. It did not report them even on the ECO's database, which holds
both, in the boxes drawn around the router's two markers
(``drc_repair_scratch_1_check_before_8.rpt`` and ``_9.rpt`` are empty),
so the repair counted the router's markers as closed. Its check therefore
does not see these two errors of the rule nets, and a V1 repair that
ends clean is no proof that the router's own violations are gone.

The swaps took setup at SS from -43.6 to +3.7 ps with 14 swaps and the
worst hold at FF from -3.7 to -2.6 ps with 4 swaps. The functional hold of
``u_sb_decode.g_channel[0].wd_out[19]`` stays at -2.6 ps with no cell left
to swap; the ECO's route had moved it from +0.7 to -2.9 ps. The swaps do
not change wires, and the DEF kept its 732 marks.

13. Sign-off of the final top
-----------------------------

Sign-off ran on the swap stage's database and GDS, the files of
``signoff/kudu_llr.toml``, with ``--only routing,lvs,clocks,slack,electrical``
and then ``--only drc``, on 4 cores. The table compares it with the same checks of ``rebuild (8)``,
whose top has the trunk at the minimum width.

=============  ==================================  ==================================
Check          ``rebuild (8)``                     ``top_trunk_stages``
=============  ==================================  ==================================
routing        pass, 757,332 um                    fail: the two spacing errors of
                                                   section 12, 773,359 um
lvs            pass                                pass
slack          pass: setup +8.3 ps at SS, hold     fail: setup +3.7 ps at SS, hold
               +3.0 ps at FF                       -2.6 ps at FF in func
                                                   (``wd_out[19]`` from
                                                   ``mc0_wdata_ready``), 1 of 25,289
                                                   endpoints
electrical     pass                                pass, 13 of 13 items
clocks         pass: slew 48.4 ps at TT, latency   pass: slew 58.8 ps at TT, latency
               452.1 ps, port skew 90.5 ps         464.0 ps, port skew 91.7 ps
drc            pass (V1.S.2 pairs closed)          pass, 190 of 949 windows
=============  ==================================  ==================================

::

   FAIL  routing      5 of 7 items passed, 844 s
           fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: VDD and core_clock_q2_branch1_net at 375.393 75.630 um
           fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: core_clock_end2_net at 375.312 107.376 um
   FAIL  slack        41 of 42 items passed, 366 s
           fail hold/func/FF: -0.002565 ns (at least 0), mc0_wdata_ready to u_sb_decode.g_channel[0].wd_out[19]$_SDFFE_PN0P_/D

Both are new misses against ``rebuild (8)``. The routing errors come from
the rule's wide pieces, as section 12 shows. The hold miss is a path from
an input port that the ECO's new route moved below zero and for which the
swaps had no cell left. It is not tied to the rule's wires, but no build
of the current flow has shown that it goes away. ``make
own-clock-current-top`` on the same database with sign-off's FF
parasitics fails on 8 of 32 nets, the same as with the flow's extraction.

The rule therefore does not come through the stages after routing without
a new sign-off miss, and ``KUDU_TRUNK_WIDE`` stays 0. Two changes are
open. The ECO's route must end clean on the rule nets, for example with
more passes, a check of the rule nets before the V1 repair, or a route of
the rule nets alone first. The V1 repair must also judge a router marker
on a rule net by the routing rules that sign-off holds, since its checker
did not see these two errors.

14. Not run
-----------

Sign-off's drc check ran on the swap stage alone, on the 190 windows
that it draws, so the deck did not read the two routing errors' places
unless a window holds them. The quad's part of ``make own-clock-current`` was not run,
since the build holds only the quad's GDS and views. The placed top is
that of ``top_rebuild (7)``, from an older commit than ``rebuild (8)``,
and it lacks the M8 grid of ``top_ir_quads.rst``. The ECO left six delay
cells driving nets over 40 um (the longest 82.2 um, none in ``rebuild
(8)``), which sign-off's electrical check passes. No stage ran the
rule with the balance step's second pass.
