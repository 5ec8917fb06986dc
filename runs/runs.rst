Flow runs
=========

1. Runs
-------

Each run below used ``flow/flow.mk`` with 6 threads. Slack is at the slow
corner for setup and at the fast corner for hold, from
``flow/common/report_place.tcl`` on the placed database with placement
parasitics and ideal clocks, so hold figures are not yet meaningful. No run
has reached routing, so overflow and DRC counts do not exist yet. Area is the
standard-cell area without taps and macros. The RTL changed between runs:
the runs marked (2) to (4) used later RTL than the first ones, (3) and (4)
also the scan inputs tied to each flop's own QN, and (4) the supply
connection after placement (``flow/common/connect_supplies.tcl``). The clock tree trial reports its
worst hold slack when repair stalled.

=================  =====  ===================  ============  =========  =========  ========  =======  ===========
Run                Level  Stage reached        WNS (ps)      TNS (ps)   Hold (ps)  Overflow  DRC      Area (um2)
=================  =====  ===================  ============  =========  =========  ========  =======  ===========
elastic_depth      quad   synthesis (x4)       not timed     not timed  n/a        n/a       n/a      2,967-3,537
synth_vt           quad   synthesis            not timed     not timed  n/a        n/a       n/a      3,119
quad_place (fp)    quad   floorplan, stopped   -23,108       -1.2e8     n/a        n/a       n/a      3,723
quad_place         quad   placement            +106.4        0          +0.7       not run   not run  3,676.5
top_place          top    placement            -194.9        -3,047.9   -17.2      not run   not run  7,006.6
quad_place (2)     quad   placement            +107.2        0          +0.7       not run   not run  3,758.1
top_place (2)      top    placement            -16.0         -105.2     -15.0      not run   not run  7,016.0
quad_cts_trial     quad   clock tree, stopped  no violation  n/a        -172.4     not run   not run  n/a
quad_place (3)     quad   placement            +105.1        0          -0.4       not run   not run  3,746.9
top_place (3)      top    placement            +2.8          0          -11.0      not run   not run  7,103.1
quad_place (4)     quad   placement            +98.4         0          -0.4       not run   not run  3,783.6
top_place (4)      top    placement            -6.5          -6.5       -12.4      not run   not run  7,088.1
quad_clock_tree    quad   clock tree           +8.0          0          +10.0      n/a       n/a      n/a
quad_route         quad   GDS (RTL of 01:50)   +16.6         0          +8.9       0         0        4,019.6
quad_route (2)     quad   GDS (b031ba0)        +32.5         0          +8.5       0         0        4,006.7
quad_final         quad   GDS (95080bd)        +46.2         0          +8.8       0         0        4,013.4
top_cts            top    clock tree           -315.9        n/a        -3.9       n/a       n/a      n/a
top_route          top    global route         -643.4        n/a        -155.4     53,199    not run  n/a
top_final          top    tree (6cd1b9b)       -259.6        n/a        -2.8       not run   not run  n/a
top_judge          top    global route trials  -138.0        n/a        n/a        256       n/a      n/a
top_route (2)      top    detailed, stopped    -106.6        n/a        +10.0      0         stopped  n/a
top_route (3)      top    detailed, stopped    not read      n/a        n/a        0         76       n/a
top_route (4)      top    GDS                  -213.9        -2,735.7   -7.0       0         0        7,848.0
quad_eco           quad   GDS, variant eco     +6.8          0          +4.2       0         0        4,032.8
top_fixes          top    placement, trial     +34.3         0          -33.9      not run   not run  7,247.1
shift_lanes        top    sign-off timing      -69.2         -2,380     -199.2     n/a       n/a      n/a
quad_rebuild       quad   GDS (a78c181)        +41.1         0          +9.3       0         0        4,060.2
quad_eco (2)       quad   GDS, variant eco     +35.9         0          +9.3       0         0        4,064.3
top_rebuild        top    global route, stop   -95.9         n/a        +10.0      not read  not run  n/a
top_rebuild (2)    top    global route, stop   -43.2         n/a        -4.9       cycling   not run  n/a
top_rebuild (3)    top    global route, error  not read      n/a        not read   0         not run  n/a
top_rebuild (4)    top    GDS                  -83.9         -2,231     -75.7      0         0        8,423.5
top_eco            top    GDS, variant eco     -61.6         -1,281     -3.8       n/a       0        7,886.2
top_eco (2)        top    GDS, variant eco     -83.7         n/a        -1.4       n/a       0        n/a
top_rebuild (5)    top    GDS (2defb29)        -163.5        -419.3     -93.7      0         0        n/a
top_eco (3)        top    GDS, variant eco     -166.4        -364.7     -8.4       n/a       0        8,252.4
top_drc            top    GDS, variant drc     -166.4        -364.9     -8.4       n/a       0        8,251.6
top_gate_span      top    clock tree, trial    +40.1         n/a        -9.2       n/a       n/a      n/a
top_grt_trials     top    global route, trial  -304.2        -1,422.2   n/a        0 / stop  n/a      n/a
top_eco (4)        top    GDS, variant eco     -165.4        n/a        -12.0      n/a       0        n/a
top_eco2_trial     top    detailed, stopped    n/a           n/a        n/a        n/a       627      n/a
release (quad)     quad   GDS, variant eco     +35.9         0          +9.3       0         0        4,064.3
release (top)      top    GDS, variant eco     -8.9          -8.9       -1.4       0         0        8,219.2
top_vt_trial       top    GDS, variant vt      +4.8          0          +4.0       n/a       n/a      n/a
top_cts_edge       top    clock tree, trial    n/a           n/a        n/a        n/a       n/a      n/a
top_ir_rows8       top    sign-off drop        n/a           n/a        n/a        n/a       n/a      n/a
top_rebuild (6)    top    GDS, variant vt      -181.9        -1,218.4   +4.3       0         0        8,362.7
top_pin_field      top    global route, stop   not read      n/a        n/a        174       not run  n/a
top_cts_leaf       top    global route, trial  -174.4        n/a        n/a        0         not run  n/a
top_pairs          top    global route, trial  +37.6         n/a        -18.4      0         not run  n/a
top_pairs_wide     top    global route, stop   not read      n/a        n/a        253       not run  n/a
top_rebuild (7)    top    GDS, variant vt      +3.1          0          +2.5       0         0        8,312.6
top_feed_end       top    global route, trial  +21.9         n/a        -3.4       0         not run  n/a
top_feed_stage     top    global route, trial  +25.2         n/a        -9.1       0         not run  n/a
top_feed_slvt      top    detailed, stopped    +37.9         n/a        -17.7      0         1        n/a
top_eco_loads      top    V1 repair, stopped   -13.2         n/a        -8.8       n/a       1 + 24   n/a
top_trunk_wide     top    detailed, stopped    +37.1         n/a        +10.0      0         1        n/a
rebuild (8) q      quad   GDS, variant eco     +35.9         0          +9.3       0         0        4,064.3
rebuild (8)        top    GDS, variant vt      +8.0          0          +3.0       0         0        8,329.8
top_trunk_wide2    top    detailed route       +38.1         n/a        +8.6       0         0        n/a
top_trunk_wide3    top    detailed route       +38.1         n/a        +8.6       0         1        n/a
top_v1_straps      top    V1 repair, failed    not read      n/a        not read   n/a       0 + 10   n/a
top_v1_pairs       top    V1 repair, pairs     not read      n/a        not read   n/a       0 + 0    n/a
top_ir_quads       top    drop trial, GRT      n/a           n/a        n/a        0         n/a      n/a
top_clock_balance  top    global route, trial  +3.3          n/a        -6.6       0         not run  n/a
quad_clock_ndr     quad   GDS, variant eco     +7.2          0          +3.1       0         0        4,065.0
quad_gate_trees    quad   GDS, variant eco     +8.1          0          +5.1       0         0        4,064.0
rebuild (9)        top    GDS, variant vt      +4.3          0          +2.3       0         0        8,331.6
top_trunk_stages   top    GDS, variant vt      +3.7          0          -2.6       n/a       2        8,410.5
rebuild (10) q     quad   GDS, variant eco     +8.1          0          +5.1       0         0        4,064.0
rebuild (10)       top    GDS, variant vt      +3.1          0          +3.2       0         0        8,378.1
top_fanout_limit   top    GDS, variant eco     -27.4         n/a        +0.6       0         0        n/a
rebuild (11) q     quad   GDS, variant eco     +8.6          0          +1.9       0         0        4,062.1
rebuild (11)       top    detailed, stopped    +40.0         n/a        +6.5       0         2        n/a
rebuild (12)       top    detailed, ECO cut    -63.9         -507.8     -1.8       0         2        8,461.5
rebuild (13) q     quad   GDS, variant eco     +8.6          0          +1.9       0         0        4,062.1
rebuild (13)       top    GDS, variant vt      +3.6          n/a        +3.3       0         0        8,466.2
rebuild (14) q     quad   GDS, variant eco     +8.6          0          +1.9       0         0        4,062.1
rebuild (14)       top    GDS, variant vt      +4.9          0          +3.1       0         0        8,466.6
top_slew_margin15  top    GDS, variant slew    -81.8         -182.7     +4.4       n/a       0        8,467.7
rebuild (14)       top    GDS, variant slew    +4.9          0          +5.3       0         0        8,467.8
rebuild (15)       top    GDS, variant vt      +4.2          0          +3.6       0         0        8,451.9
rebuild (15)       top    GDS, variant slew    +0.3          0          +3.6       0         0        8,452.1
rebuild (15)       top    sign-off, slew       +0.3          0          +3.6       0         0        8,452.9
=================  =====  ===================  ============  =========  =========  ========  =======  ===========

From ``quad_clock_tree`` on, slack is the flow's own report after the clock
tree, with propagated clocks, or after global or detailed routing. The top's
negative setup after its tree lies on lockup-latch paths that exist only in
the flow, where scan_en is left free so that shift paths get hold repair
(``top_cts.rst``). ``top_route`` is global routing without repair on the RTL
of 1f0abfa. ``top_final`` is the top on the final RTL with the final quad's
clock-tree views, stopped in global routing because of the same congestion.
``top_judge`` is the best of six trial global routes on the placed top with
other band heights and bank positions (78 um band, banks against the north
edge), without the clock tree. ``top_route (2)`` to ``(4)`` are the top on
that floorplan: (2) stopped in detailed routing at SRAM pins off the M4
tracks, (3) stalled at 76 violations on the trunk's double-width rule, and
(4) routed clean. Its slack is the flow's final report with scan_en free,
where the worst setup paths are scan paths into the register clock's flops
that exist only in the flow; sign-off's figures are in ``top_signoff.rst``.
``quad_eco`` is the third complete run of the shift-mode hold ECO, with
sign-off's figures (setup at SS in func, hold at FF in shift); it passed the
quad's whole sign-off run (``quad_eco.rst``). ``top_fixes`` repeats the repair and
detailed placement of ``top_route (4)`` from its global placement, on 4
threads, with the test_mode tree and the quad views with pin limits. Its
figures come from ``report_place.tcl`` as for the earlier placement runs.
``quad_rebuild`` is the quad on the eleven-word gearbox with the designed
clock trees and the 176.04 x 42.66 um outline, from the flow's final report;
``quad_eco (2)`` is its shift-mode hold ECO (52 delay cells) with sign-off's
figures, SIGNOFF PASS (``clock_redesign.rst``). ``top_rebuild`` to ``(4)``
are the top on that quad with the designed trees: the first was stopped in
global routing to take the test_mode tree and the wide gate clones, the
second cycled through overflow at the quads' top edge, and the third
routed globally without overflow but stopped in its last hook (its slack
figures are from the clock tree step). ``top_rebuild (4)`` routed to GDS;
its slack figures are sign-off's (setup at SS in func, hold at FF in func),
and its DRC count is the detailed router's. ``shift_lanes`` is the sign-off command's timing group on the routed top of
``top_route (4)`` with the quad's ECO views, after the lane ports in shift
were timed from their clock pin. Its setup (SS) and hold (FF) are both in
func, and no lane port misses (``handoff_sdc.rst``). ``top_eco`` is the hold
ECO of the routed top of ``top_route (4)`` in every mode and corner (425
delay cells and a new detailed route of the whole top), with sign-off's
figures (setup at SS in func, hold at FF in func and shift); one hold
endpoint that it did not target is left at -3.8 ps (``top_eco.rst``).
``top_eco (2)`` is the same stage, unchanged, on the routed top of
``top_rebuild (4)``, with the stage's own sessions on sign-off's
parasitics: hold from -75.7 ps to -1.4 ps (2 endpoints), setup unchanged.
``top_rebuild (5)`` is the top from synthesis with the third core clock
design, the lockup latches on their nearest leaf, the SRAM grid halo of
0.5 um, the read tracker's poison registers and a setup margin of 40 ps; its
figures come from the hold ECO's own sessions with the flow's extraction
(setup at SS in func, hold at FF in shift). ``top_eco (3)`` is its hold
ECO, now with slew repair and output ports, with sign-off's figures and
cell area from the whole run at 6f66550, SIGNOFF OPEN (``top_closure.rst``).
``top_drc`` is the V1 corner repair of ``top_eco (3)`` in the variant drc,
with the flow's final report and cell area. Sign-off's drc (190 windows)
and routing checks pass on it (``top_drc.rst``).
``top_gate_span`` is the clock tree step with the top's clock gates cloned
by span, ``top_grt_trials`` its two global routing trials (the timing-driven
one, and the one that held the rows under the quads, which stopped with
overflow), ``top_eco (4)`` the ECO with wider targets on the routed top of
``top_rebuild (5)`` (sign-off's slack and hold, and the V1 repair applied),
and ``top_eco2_trial`` a second ECO round with a partial route, which ended
with 627 router violations (``top_closure2.rst``). None of the three flow
changes behind the last three is kept.
``release (quad)`` and ``release (top)`` are the release run of release
1.0 at 01496cd from an empty build folder, with sign-off's figures
(``release.rst``). The top's sign-off drc read 4 V1.S.2 pairs in its 190
windows.
``top_vt_trial`` is the threshold swap stage on the routed top of
``release (top)`` (two swaps), with sign-off's slack from ``--only``
(setup at SS in func, hold at FF in both modes). ``top_cts_edge`` is the
tree step of ``top_rebuild (5)``'s placed top with the tree cells kept off
macro sides, read only for their places, and ``top_ir_rows8`` the sign-off
drop check of the release top with eight bump rows, not kept
(``top_closure3.rst``). ``top_rebuild (6)`` is the whole build of 138d368
(quad at a5a1555) with sign-off's figures (setup at SS in func, hold at FF
in shift) and cell area, ``top_pin_field`` the trial with the SRAM pin
fields kept free, which stopped in global routing, and ``top_cts_leaf``
the tree step of 2297cf6 on its placed top (clock slew read at the tree,
setup from the global route's repair table). ``top_pairs`` is the retry banks as facing
pairs (7abf487, with db47171's command buffers) from synthesis to the global
route, and ``top_pairs_wide`` the same with 56 um gaps in a pair and 48 um
in the middle, which did not converge (``top_closure4.rst``); their slack
is the global route's repair table (setup at SS after repair, hold at FF). ``top_rebuild (7)`` is the top of 7abf487 from synthesis
on the quad of ``top_rebuild (6)``, with sign-off's figures (setup at SS
in func, hold at FF in shift) and cell area; its V1 repair left two pairs
and the chain's later steps were run by hand (``top_closure4.rst``
section 5).
``top_feed_end``, ``top_feed_stage`` and ``top_feed_slvt`` are the tree
step and global route of the placed top of ``top_rebuild (7)`` with the
register clock divider fed from later points of the trunk, on 4 threads.
Their slack is the global route's repair table (setup at SS after repair,
hold at FF), and the own clock tree check was read on each stage
(``top_cts_corners.rst``). The detailed route of ``top_feed_slvt`` was
stopped with one violation left, before it wrote its database.
``top_eco_loads`` is the routed base of ``top_rebuild (7)`` through the
hold ECO with chains placed by their loads and the V1 repair of 77d62cf, on
8 threads. Its slack is the ECO's slack sessions (setup at SS, hold at FF),
and its DRC figure counts the V1 pairs and router checker markers that the
repair left (``top_closure5.rst``). The swaps and sign-off were not run.
``top_trunk_wide`` is the tree step, global route and detailed route of the
placed top of ``top_rebuild (7)`` with the trunk and branch nets 0.16 um
wide on M6 and M7 and 0.12 um on M4 and M5, on 4 threads. Its slack is the
global route's repair table (setup at SS after repair, hold at FF), and
its DRC count is the detailed router's when the trial's memory guard
stopped it, before it wrote its database (``top_trunk_width.rst``).
``rebuild (8) q`` and ``rebuild (8)`` are ``make signoff FLOW_THREADS=8``
in a fresh clone of 8530d79 with an empty build folder, in one piece
(``rebuild8.rst``). The quad's figures are sign-off's (setup at SS, hold
at FF), the top's the flow's final report of the swap stage, which holds
both corners in one session, and its DRC figure is the V1 pairs that the
repair left.

``top_trunk_wide2`` is the same trial with the branch nets and the register
clock's root at 0.16 um on M6 and M7, 0.12 um on M5 and the minimum width on
M4. Its slack is the global route's repair table, and its detailed route
ended with no violation after 13 iterations.
``top_trunk_wide3`` is the detailed route of the same global route with
the trunk also 0.162 um and the branches 0.09 um wide on M2 and M3, set
ahead of the detailed route for the trial only; its DRC count is the
router's at its end.

``top_v1_straps`` is the V1 repair of the ECO route of ``top_eco_loads``
with the clock gates reached on their M2 straps in its scratch routes, on 3
threads. It closed the 15 pairs in one round and left 10 checker markers at
a flop clock pin beside the supply via stacks and at a leaf buffer's input
(``v1_repair.rst``). ``top_v1_pairs`` is the same repair with small
neighbours of a marker routed beside the net, on the 15 pairs alone (an
empty router report), which ended with no pair and no marker in four
rounds. ``top_ir_quads`` is the sign-off drop check on copies of the routed
top of ``rebuild (8)`` with its grid built again, M7 at 5.4 um over the
quads (VDD 2.05%, VSS 1.94%) or M8 at 10.8 um (VDD 1.70%, VSS 1.40%, kept),
and global routes of its placed top with the old and the kept grid, single
thread and without repair, which ended alike. No full build has run with the
new grid.

``quad_clock_ndr`` is the quad's part of ``make signoff`` (``flow-libs
quad-final quad-eco quad-views quad-handoff``) with ``FLOW_THREADS=4`` on
the rule of 0.12 um for the core_clk root and branch nets, the windows in
the grid's stacks and the port delays of 663 ps. The clock tree to the
hand-off set ran a second time on the placement of the first run, after
the first route left minimum M3 at two drivers, and the hold ECO to the
hand-off set twice more, until its route kept the wide nets whole.
``quad_gate_trees`` is the same quad built again from its global route
with the clock gates' nets drawn as shallow trees, on 3 threads. The
figures of both are sign-off's (setup at SS, hold at FF), and their DRC
figures the router's (``quad_clock_ndr.rst``).

``rebuild (9)`` is the top of ec5fb5a from synthesis to its hand-off set,
with 8 threads, on the routed quad of ``rebuild (8)``, whose build was
copied (``rebuild9.rst``). Its slack is that of the swap stage's slack
sessions (setup at SS, hold at FF) after the whole-top route of the five
markers that the V1 repair left, its DRC figure the V1 pairs and router
markers after that route, and its area sign-off's.

``rebuild (10)`` is ``make signoff`` of dc97ca8 in one piece on a fresh
clone, with 8 threads: both levels from synthesis, the first top on the
quad of ``quad_gate_trees`` (``rebuild10.rst``). Its figures are
sign-off's (setup at SS, hold at FF, area), its DRC figure the V1 pairs
and router markers after the V1 repair. The top's sign-off failed on the
slew limit alone. ``top_fanout_limit`` is its top again from global
placement with a fanout limit of 64 in the flow's placement session, on 8
threads, through the hold ECO; its slack is the ECO stage's slack
sessions after the ECO (setup at SS, hold at FF) on the flow's own
extraction (``rebuild10.rst`` section 6).

``rebuild (11)`` lays out both levels on the mended RTL of 9a768eb from a
fresh clone, the quad on 8 threads and the top on 10 (``rebuild11.rst``).
The quad's figures are sign-off's. The top's slack is the global route's
repair table (setup at SS after repair, hold at FF), and its DRC figure
the two router markers against the supply nets that detailed routing
still held in the 46th of its 64 iterations, when the run was stopped.

``rebuild (12)`` is the top of ``rebuild (11)`` from its global route
on with detailed routing ended after 32 passes (ac067b0), on 10 threads;
its slack is the flow's final report on the routed base (setup at SS,
hold at FF), its DRC figure the two router markers that stayed, and its
area the flow's. A machine restart during the hold ECO's route ended it.
``rebuild (13)`` is the whole build again from a fresh clone at ac067b0
and 3df81b9 on 10 threads (``rebuild12.rst``): the quad's figures are
sign-off's; the top's slack and area are the flow's final report of the
swapped top, its DRC figure the V1 pairs and router markers after the V1
repair. Its top sign-off failed on slew (two pins) and did not end before
the next machine restart.

``rebuild (14)`` is the whole build again from a fresh clone on 10 threads
with via resistance in the top's final extraction (40f0c84;
``rebuild14.rst``): the quad's figures are sign-off's; the first top row
is the flow's final report of the swapped top (variant vt). ``top_slew_margin15`` is the
second run of the slew repair on that top with a 15% margin, whose new
routes of five nets detoured and broke setup and slew (flow's final
report; its DRC figure the router's markers).
The last ``rebuild (14)`` row is the slew-repaired top at bd08f00, whose
figures are sign-off's (SIGNOFF PASS, 29 checks).

``rebuild (15)`` is the top alone on the RTL of 531e83d (the replay
timeout comparator), from an empty top build folder on 10 threads with
the quad of ``rebuild (14)`` (``rebuild15.rst``). The first two rows are
the flow's final report, of the swapped top and of the slew-repaired top;
the DRC figure is the V1 pairs and router markers. The last row is the
slew-repaired top's second sign-off run (SIGNOFF PASS, 30 checks), after
the quad's sign-off ran again on the current tree.

``top_clock_balance`` is the tree step and global route of the placed top
of ``rebuild (8)`` with the balance step's second pass on a trial global
route, on 3 threads. Its slack is the global
route's repair table (setup at SS after repair, hold at FF), and the own
clock tree check was read on the balance step's estimate, the tree step
and the global route. Section 5 of its record gives three more global
routes of the same placed top that trace its lower setup
(``top_clock_balance.rst``).

``top_trunk_stages`` is the routed database of ``top_trunk_wide2`` taken
through fill, the final report, the hold ECO, the V1 repair and the swaps
with ``KUDU_TRUNK_WIDE=1``, on 4 threads. Its slack is the swap stage's
slack sessions (setup at SS, hold at FF, worst of both modes), and its DRC
figure is the two spacing errors on rule nets that the ECO's route left
and sign-off's routing check finds after the V1 repair
(``top_trunk_width.rst`` section 12).

2. Records
----------

The runs that decided something have a record of their own:
``elastic_depth.rst`` (depth 10), ``synth_vt.rst`` (SLVT kept out of
mapping), ``quad_place.rst`` (setup repair moved from the floorplan to
placement), ``top_place.rst`` (controller ready inputs) and
``quad_cts_trial.rst`` (hold on the receive inputs after the clock tree),
``quad_clock_tree.rst`` (capture branch at the lane pins, scan chains laid
along the tree), ``quad_route.rst`` (routing to GDS), ``quad_signoff.rst``
(the first whole sign-off run of the quad), ``top_cts.rst`` (core clock
trunk and levelling across the levels), ``top_route.rst`` (global routing
congestion, band height, SRAM pin tracks and detailed routing of the top),
``quad_eco.rst`` (shift-mode hold ECO), ``mutants.rst`` (mutant survivors),
``top_signoff.rst`` (whole sign-off runs of the routed top), ``rebuild9.rst`` (the top with the M8 grid), ``rebuild10.rst`` (the
first whole build on the new quad, and the fanout limit), ``rebuild11.rst``
(both levels on the mended RTL), ``rebuild12.rst`` (the first routed
and swapped top of the mended RTL, and its slew misses), ``rebuild14.rst``
(both levels with via resistance in the flow's extraction), ``rebuild15.rst``
(the top on the RTL with the lowered replay timeout mended),
``clock_redesign.rst``
(designed clock trees of both levels, the rebuilt quad and top),
``own_checks.rst`` (the project's own checks and their failing
demonstrations), ``top_fixes.rst`` (test_mode tree, quad pin limits and
late slew repair, tried on copies of the placed and globally routed top),
``handoff_sdc.rst`` (lane ports in shift and the standalone hand-off
SDCs), ``top_eco.rst`` (hold ECO of the routed top in both modes and
the supply bump array), ``top_ir.rst`` (SRAM grid halo and the quads'
current point in the drop analysis), ``top_drc.rst`` (V1 corner pairs
at the clock gates' pins and their repair after routing) and
``top_closure.rst`` (the rebuilt top with its hold ECO and its whole
sign-off run), ``top_closure2.rst`` (causes read again, global routing
trials, clock gates by span, ECO variants), ``release.rst`` (the
release run of release 1.0), ``top_closure3.rst`` (threshold swaps,
tree cells at rail ends, bump rows), ``top_closure4.rst`` (retry banks
as facing pairs, command buffers of 12, slew on detoured wires, core
clock skew at FF), ``gearbox_figures.rst`` (credit loops and frames
held at a gearbox depth of 11), ``top_cts_corners.rst`` (the register
clock divider fed from the west half of the trunk, core clock skew at both
corners) ``credits_overflow.rst`` (the reference model's credits and the
overflow cases of the command and write data buffers), ``top_closure5.rst``
(delay chains by their loads, the V1 repair's stuck pins and the router's
leftovers), ``top_trunk_width.rst`` (the wide rule of the clock trunk and
branches, and the current check), ``v1_repair.rst`` (the V1 pairs at the
clock gates' M1 fingers, closed by routing to the M2 straps),
``rebuild8.rst`` (the whole run at 8530d79), ``top_ir_quads.rst`` (where
the drop at a quad's current node arises, and M8 at 10.8 um),
``top_clock_balance.rst`` (the routed wires of each class of clock net, and
the balance step's second pass on a global route) and
``quad_clock_ndr.rst`` (the quad's wide core_clk root and branch nets, the
windows in its grid, the port share that keeps the OCV of the unshared
clock paths, and run quad_gate_trees with its clock gates' nets as
shallow trees).

Pictures of the placed levels are ``img/kudu_quad_place.png`` and
``img/kudu_llr_place.png``, of the routed ones ``img/kudu_quad_final.png``
and ``img/kudu_llr_final.png`` (flops blue, logic green, buffers pink, clock
gates red, SRAMs tan, quads grey-blue). In the routed pictures the filler
cells are green as well.

3. Final quad
-------------

``quad_final`` is the quad on the frozen RTL (its RTL has not changed since
95080bd), built from synthesis to placement in one run and from the clock
tree to GDS in a second run on the clock tree and hold settings of
``quad_signoff.rst``. Its figures above are sign-off's (``signoff run
signoff/kudu_quad.toml``): setup at SS in func, hold at FF in func. In shift
mode hold missed by 67.1 ps at SS on 66 endpoints, which the ECO of
``quad_eco`` closed. Sign-off passed DRC (0), LVS, IR drop (0.26%), routing (no
router violation), crossings, clocks, gate-level simulation and
equivalence; power in the workload is 9.12 mW and the routed utilization is
61.1%.

