Quad clock routing rule
=======================

The quad's core_clk tree is a root buffer (BUFx24) at the clock pin, six
branch buffers and 18 taps (plan 12.2). Run ``quad_clock_ndr`` is the quad
built again with its root and branch nets 0.12 um wide on M4 and M5, for the
current limit of plan 12.5, and with the smaller port share of plan 12.4,
which keeps the OCV of the clock paths that a quad flop and a top flop do
not share (review cases 27 and 25).

The quad's first sign-off failed on one clock gate's slew (section 5), so
its flow changes were held back on the branch quad11 (commits a2de7b9 to
ff43e56) while the flow on main still built the quad of ``rebuild (8)``.
Section 7 gives the cause of that miss and run ``quad_gate_trees``, whose
quad passes sign-off with the gates' nets routed as shallow trees. The
files named below are those of that branch.

1. Cause
--------

On the quad of ``rebuild (8)`` the root net carries 31.4 uA at FF (38.4 fF,
0.77 V, 1.0625 GHz) on minimum M4 and M5 wires, whose limit is 11.5 uA, and
the two largest branch nets 15.5 and 15.4 uA. The quad's part of ``make
own-clock-current`` (section 4) fails there on the piece of M3 at the root's
driver, which carries the whole current:

::

   core_clk_tree_root_net  BUFx24_ASAP7_75t_L  38.4  13.5, 12.0  31.4  4.84  M3 0.018 x 0.30 um 31.4 uA
   own_clock_current quad: FAIL 1 of 7 nets over 1.0 MA/cm2: core_clk_tree_root_net 4.84 MA/cm2 on 0.30 um of M3 at 0.018 um

The port budget of a core-domain signal gave 640 ps to the top and 301 ps
to the quad, the whole period, with no room for the OCV that flat timing
puts on the two flops' clock paths beyond the end of the trunk's spine.

2. Fix
------

The tree script gives the root and the six branch nets routing rules of
0.12 um on M4 and M5, the kit's first wide width there, which in the end
also widen their pieces on M2 and M3 (``kudu_quad_root`` and
``kudu_quad_branch``, section 3). A wire of that width needs 72 nm to any other shape. The grid's
stacks from the M2 rails to each M5 strap pair land on M4 at every rail,
0.27 um apart and alternately VDD and VSS, which leaves 0.224 um between
landings where 0.264 um are needed, so a wide M4 wire cannot cross a strap
pair anywhere. A trial reroute of the seven nets of ``rebuild (8)``'s routed
quad under the rule alone ended without violations in five rounds, but it
crossed the strap pairs on minimum M2 and M3, and the check, with the
parasitics of ``rebuild (8)``, failed it at 4.84 MA/cm2 on 3.57 um of M3:

===========================  ====================  =================
Net                          Minimum M2, M3 (um)   0.12 um M4, M5 (um)
===========================  ====================  =================
core_clk_tree_root_net       36.0, 21.4            83.8, 34.6
core_clk_tree_branch4_net    17.4, 7.4             21.3, 19.2
core_clk_tree_branch1_net    5.0, 21.7             20.6, 15.0
===========================  ====================  =================

``flow/kudu_quad/pdn_windows.tcl`` therefore runs after the grid is built.
Every other VDD and VSS rail ends its stack at M3 at every strap, and takes
its supply from the rail 0.54 um below through an M3 link in the strap's
column (2,400 stacks of 4,832). The M4 landings that are left lie in pairs
1.08 um apart, with a window of 0.76 um between pairs.

The port delays of the quad's functional SDC go from 640 to 663 ps (plan
12.4): 15 ps for 5% of the top flop's clock beyond the spine (300.6 ps at
SS in ``rebuild (8)``) and 8 ps for 5% of the trunk from the spine to the
quad's pin (153.2 ps). The quad's own timing derates its tree behind its
pin. The quad's sign-off configuration holds the delays to at least 0.663 ns.
The top's constraints do not encode the split, and its hand-off SDCs are
written from the committed files.

3. Run
------

The run used the quad's targets of ``make signoff`` (``flow-libs
quad-final quad-eco quad-views quad-handoff``) with ``FLOW_THREADS=4`` on
cores 0 to 3, in a build folder of its own, from synthesis on. It took
four passes. The first built the quad to GDS with the M4 and M5 rule
alone. Its tree step kept the structure of ``rebuild (8)`` (6 branches and 18
taps, 75 leaves against 74) with setup at +15.1 ps after the tree, against +37.9 ps
with the old share, and its global route ended without overflow at 170,562
um (169,290 um in ``rebuild (8)``). The detailed route ended clean in five
rounds, and every wide net ran on 0.12 um M4 and M5, but the current check
on the routed base, with the flow's parasitics, still failed on pieces of
minimum M2 and M3:

::

   core_clk_tree_branch4_net  BUFx16f_ASAP7_75t_L  18.5  15.2, 15.0  15.1  1.31  M3 0.018 x 7.29 um 8.5 uA
   core_clk_tree_root_net     BUFx24_ASAP7_75t_L   37.4  12.1, 10.7  30.6  4.72  M3 0.018 x 0.30 um 30.6 uA

Branch4's buffer stood under a strap pair, so its drop ran on 7.29 um of
M3 beside the strap, and the root's driver reached its M4 landing through
0.30 um of M3. The second pass started again from the clock tree on the
same placement, with the root, branch and tap buffers moved 0.5 um clear of
the strap columns (10 of them moved) and the rule widened to 0.09 um on M2
and M3 for the branches and 0.162 um for the root. Setup after the tree was
+14.9 ps, the global route again had no overflow (170,585 um), and the
detailed route ended clean in seven rounds after 24 min. Its rounds 4 and 5
held one short of the root's 0.162 um M3 against an M3 link of the grid,
which round 6 removed. The flow's final report of the routed base gave
setup +19.3 ps at SS and hold +4.4 ps at FF.

The hold ECO of that pass put HB2 and HB3 cells on 62 endpoints, and the
flow's report of the result fell to setup -13.4 ps at SS (-6.7 ps in a
session with sign-off's reading of the SDC, at
``u_tx_steer.slice_q[12]``, behind 56.7 ps of a new HB3) and hold -10.8 ps
at FF. Sign-off's LVS of that GDS found one short (VDD, VSS and two signal
nets) and one open (``core_clk_tree_branch2/A`` cut off from the rest of
the root net). The ECO's DEF had lost the TAPER marks of some pieces of
the wide nets, so the GDS drew a tapered piece at a branch pin 0.09 um
wide over a signal wire. The third pass ran the ECO again on the base's
``6_1_fill.odb``, which holds the router's patches, and fitted each delay
cell into its endpoint's functional setup slack (``eco_setup.tcl``). In
that pass 15 of the 62 endpoints took a smaller cell for their setup room
(57 HB2 and 5 HB1 in all), and the flow's report gave setup +3.4 ps at SS.
The ECO's route went through the same rounds as before, its DEF still held
63 TAPER marks against the base's 122, and the current check found the
root net in two parts, with branch1 and branch2 cut off, which is the open
that LVS had found. The marks are therefore lost in the ECO's own route
and DEF, not in extraction, and its route had left the wide nets in place
and rerouted them in part. The final report now gives the marks back to
the pieces of rule nets that the DEF lists without extensions
(``final_report.tcl``, 7 pieces), and the fourth pass ran the ECO again
with the seven wide nets routed again whole.
In the fourth pass the ECO's route ended clean after 15 rounds (222
violations after the first), every wide net was whole, the DEF kept its
124 marks (the final report added none), and the flow's report gave setup
+16.0 ps at SS and hold +3.1 ps at FF. That pass is the result below.

4. Current check
----------------

``make own-clock-current-quad`` reads the routed quad of the ECO
(``eco/6_final.odb``) with sign-off's FF parasitics and the kit's FF
libraries, and judges the core_clk root and branch nets as the top's part
judges the trunk (``top_trunk_width.rst`` section 4). ``make
own-clock-current`` runs the top's part unchanged and then this one, and
fails if either fails. The table gives the worst judged piece of each net
before (``rebuild (8)``) and after.

=========================  =============  ===============  ============  ============  ==============  ==================
Net                        Before C (fF)  Before (MA/cm2)  After C (fF)  After I (uA)  After (MA/cm2)  Worst piece after
=========================  =============  ===============  ============  ============  ==============  ==================
core_clk_tree_root_net     38.4           4.84             39.9          32.7          0.57            M5 0.12 x 16.08 um
core_clk_tree_branch1_net  19.0           0.72             19.1          15.6          0.14            M5 0.12 x 4.94 um
core_clk_tree_branch2_net  9.9            0.37             8.6           7.1           0.07            M3 0.09 x 0.41 um
core_clk_tree_branch3_net  12.0           0.53             12.2          10.0          0.12            M2 0.09 x 0.36 um
core_clk_tree_branch4_net  18.8           0.95             18.4          15.1          0.15            M5 0.12 x 7.25 um
core_clk_tree_branch5_net  10.3           0.65             7.6           6.2           0.47            M2 0.018 x 0.32 um
core_clk_tree_branch6_net  10.4           0.52             13.8          11.3          0.13            M2 0.09 x 0.83 um
=========================  =============  ===============  ============  ============  ==============  ==================

In ``rebuild (8)`` the root net failed on the M3 piece at its driver, and
the branch nets passed piece by piece, since no piece of them carries the
whole of its 8 to 16 uA. On the new quad the worst piece of every net is
one of its wide pieces or a short piece at a load, and the check passes:

::

   core_clk_tree_root_net     BUFx24_ASAP7_75t_L   39.9  12.1, 10.4  32.7  0.57  M5 0.120 x 16.08 um 32.6 uA
   core_clk_tree_branch5_net  BUFx16f_ASAP7_75t_L   7.6  10.4, 10.8   6.2  0.47  M2 0.018 x 0.32 um 3.0 uA
   own_clock_current quad: PASS 7 nets within 1.0 MA/cm2, worst 0.57 MA/cm2

The check was seen to fail on ``rebuild (8)``'s quad (section 1), and on
the first pass of this run with the flow's parasitics (3 of 7 nets).

5. Sign-off
-----------

``signoff run signoff/kudu_quad.toml -j 4`` on the result of the fourth
pass failed on one check besides the record, which failed only on the
setup slack that the new share moved (0.007203 ns, recorded as 0.035925):

::

   SIGNOFF FAIL kudu_quad (not signed off): 26 passed; failed: clocks, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  clocks       26 of 28 items passed
         fail slew/func/TT: 72.019 ps (at most 60), g_rx_lane[2].u_rx_lane.g_word[0].word_q[1]$_DFF_P_/CLK; 36 of 5887 pins over
         fail slew/shift/TT: 72.019 ps (at most 60), g_rx_lane[2].u_rx_lane.g_word[0].word_q[1]$_DFF_P_/CLK; 36 of 5887 pins over

The 33 registers of receive lane 2's word 0 clock gate see up to 72.0 ps
at TT, against 45.8 ps at the same pin in ``rebuild (8)``, while the
gate's own output edge is 36.1 ps (39.1 ps before). The gated net is
83.9 um long, with 53.3 um on M3 and 14.7 um on M4, against 49.5 and
32.3 um of its 97.0 um before, so its far registers see more wire
resistance. The gate's registers spread over 32.0 um (31.5 um before).
Which change moved this route onto M3 was not found. The net is not one
of the wide nets and was not rerouted by the ECO (83.9 um in the base as
well).

LVS, DRC, the grid, the drop, routing, placement, electrical, the SDC
checks, the bench, mutants and every slack item passed. Slack is the check
that the new share binds. The figures below compare sign-off's runs.

===================================  ====================  ====================
Figure                               ``rebuild (8)``       ``quad_clock_ndr``
===================================  ====================  ====================
Setup at SS / hold at FF (ps)        +35.9 / +9.3          +7.2 / +3.1
Worst setup path at SS, from         cfg_lane_disable[1]   nb_slice[53]
Clock slew at TT (ps)                52.8                  72.0
Clock skew (ps), mean insertion SS   86.6, 159.8           95.0, 165.2
Drop VDD                             0.35%                 0.36%
Power, workload (mW)                 9.60                  9.61
Cell area (um2), wire (um)           4,064.3, 122,195      4,065.0, 123,075
Mutants all / control                29 of 30 / 19 of 20   29 of 30 / 20 of 20
===================================  ====================  ====================

Since a check other than the record failed, sign-off was not run again
with ``--record``, and ``runs/signoff.csv`` keeps the quad rows of
``rebuild (8)``.

6. Open
-------

- The clock slew miss of section 5 kept the quad from SIGNOFF PASS. Its
  cause lay in the global route of the gate's net, and section 7 closes
  it there.
- No top has been built on this quad, so ``make own-flat-timing`` has not
  run on the new split (review case 25). The top's balance must also read
  the new views, since the quad's core_clk insertion after routing grew
  from 195.8 to 204.4 ps in the flow's report (slowest register at SS).
- The top's part of ``make own-clock-current`` is unchanged and still
  fails on the trunk of ``rebuild (8)``. Only the quad's part was run on
  this build.
- The TAPER marks that write_def drops after a second route of a read
  database would meet the top's wide trunk rule as well
  (``KUDU_TRUNK_WIDE``); only the quad's final report restores them.
- The ECO's setup cost of a delay cell (1.2 times its slow gain) and the
  guard of 10 ps are taken from one path, and the ECO's own table of slack
  is the flow's extraction, not sign-off's.
- The tx_clk root (10.8 uA in ``rebuild (8)``) keeps the minimum width,
  and the taps, leaves and gates are not judged (plan 12.5).

7. Clock gate nets
------------------

The slew miss of section 5 came from the global route of the gate's own
net, and no change of this run near the gate moved it. The netlist and the
floorplan's cells of this run are those of ``rebuild (8)``. The two builds
part at global placement, after which 788 of the 25,183 cells stand where
they stood, so every register group lies anew. The gate sits 2.9 um from
the mean of its registers (2.4 um before), and its tap, rx_clk_2_tree_tap2,
is not one of the core_clk buffers that keep clear of the straps. The wide
nets run only 33 um within 3 um of its registers' box. Over all 105 gates the
slowest register edge at TT averages 41.4 ps, against 39.7 ps before, so
the wide nets and the windows did not slow the gates' nets as a whole.

A gate's net drives registers, so the global router takes it as a leaf
clock net. Such a net gets the signal layers, not the clock layers M4 and
M5 that the tap net above it takes. Its guides are 53 boxes on M2, 39 on
M3 and 8 on M4, and the tap net's are 14 on M4 and 5 on M5 besides the
stacks at its pins. The router draws the net as its shortest Steiner tree, which can
chain registers one behind another. In this run word_q[1], 12.1 um from the
gate, lay behind 1.71 kohm of wire, against 0.96 kohm to the same register
13.5 um from the gate in ``rebuild (8)``. The global route already decides
this. Its estimate at TT, with the platform's layer figures, gives 77.6 and
73.4 ps on the two gates that sign-off found at 72.0 and 67.8 ps, and
55.6 ps on the quad of ``rebuild (8)``, which signed off at 52.8 ps. A
trial global route of that quad's own placement, without the flow's pin
access and repair, gave 80.4 ps behind the gate of transmit lane 2's word
9, so ``rebuild (8)`` passed on the draw of its route.

The quad's global route now draws the net of each clock gate as a shallow
tree (``set_routing_alpha 0.8`` on each gate's net in
``flow/kudu_quad/global_route.tcl``). The router then weighs the path from
the gate to each register against the tree's length, which keeps that path
near the register's distance from the gate. The tree step, the placement
and the wide nets stay as they were. The value was chosen, and compared
with the top's span rule, in trial global routes of the placed quad without
pin access and repair, read at TT. The table gives the slowest register
edge behind a gate in each trial.

=============================  =====  ============  =============
Trial global route             Gates  Slowest (ps)  Over 50 / 60
=============================  =====  ============  =============
No alpha                       105    71.1          8 / 3
Alpha 0.6                      105    104.4         3 / 2
Alpha 0.7                      105    47.4          0 / 0
Alpha 0.8                      105    47.6          0 / 0
Alpha 1.0                      105    57.0          1 / 0
Alpha 0.8 on every clock net   105    46.8          0 / 0
Gates cloned over 30 um        182    70.6          2 / 1
``rebuild (8)``, no alpha      105    80.4          8 / 1
``rebuild (8)``, alpha 0.8     105    49.9          0 / 0
=============================  =====  ============  =============

Alpha 0.8 stayed below 50 ps on both placements. At 0.6 one net reached
104.4 ps, which was not traced further. The span rule, with the leaf's
bound of 32 registers within 30 um, cloned 77 gates and gave core_clk 8
branches and 32 taps in place of 6 and 18, and one copy still saw 70.6 ps,
so it was not taken. Alpha on every clock net would also reshape the root
and branch nets of the wide rule, so only the gates' nets get it.

``quad_gate_trees`` rebuilt the quad from the global route on the placed
quad and tree of the second pass (section 3), with ``quad-final quad-eco
quad-views quad-handoff`` at ``FLOW_THREADS=3`` on cores 8 to 10. The
global route ended without overflow at 171,740 um (170,585 um before), with
the slowest gate edge estimated at 57.5 ps at TT and 3 gates over 50 ps.
The detailed route ended clean after seven rounds in 20 min. The flow's
final report of the routed base gave setup +20.2 ps at SS and hold +4.8 ps
at FF (+19.3 and +4.4 ps before). The hold ECO put 60 delay cells on the
60 endpoints that missed hold in shift, 7 of them smaller for their setup
room, routed 127 nets again and ended clean, and its final report gave
+15.5 ps and +5.1 ps. Neither DEF needed a TAPER mark restored.

``signoff run signoff/kudu_quad.toml -j 3`` on the result passed every
check but the record, which failed only on the setup slack that the share
of section 2 moved:

::

   PASS  clocks       28 of 28 items passed, 1084 s
   FAIL  record       21 of 22 items passed, 0 s
           fail setup_slack_ns: 0.008101, recorded as 0.035925 (within 0.0188)
   SIGNOFF FAIL kudu_quad (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The slowest clock pin is now scan_lockup_2_3/CLK at 54.0 ps, a lockup
latch behind the gate of receive lane 2's word 8, and word_q[1] of word 0
sees 41.1 ps behind 0.88 kohm. The same run with ``--record`` renewed the
quad rows of ``runs/signoff.csv`` and ended in a pass:

::

   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kudu_quad: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``make own-clock-current-quad`` on the ECO's database with that run's FF
parasitics passes, with the root net (37.7 fF, 30.9 uA) at 0.53 MA/cm2 on
0.12 um of M5 and no branch piece above 0.21 MA/cm2:

::

   own_clock_current quad: PASS 7 nets within 1.0 MA/cm2, worst 0.53 MA/cm2

The figures below compare sign-off's runs of both builds.

======================================  ====================  ====================
Figure                                  ``quad_clock_ndr``    ``quad_gate_trees``
======================================  ====================  ====================
Setup at SS / hold at FF (ps)           +7.2 / +3.1           +8.1 / +5.1
Clock slew at TT (ps), pins over 60     72.0, 36              54.0, 0
Slowest gate edge, global route (ps)    77.6                  57.5
Clock skew (ps), mean insertion SS      95.0, 165.2           91.5, 161.2
Drop VDD                                0.36%                 0.37%
Power, workload (mW)                    9.61                  9.61
Cell area (um2), wire (um)              4,065.0, 123,075      4,064.0, 123,941
Mutants all / control                   29 of 30 / 20 of 20   29 of 30 / 20 of 20
Current check, worst (MA/cm2)           0.57                  0.53
======================================  ====================  ====================

The shallow trees were judged on this one placement in the flow and on two
in trials. A gate's net can still take a long path where the global router
detours around congestion, and the top's gates, which route the same way,
were not looked at.
