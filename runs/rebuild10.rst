Whole build at dc97ca8
======================

1. Run
------

``rebuild (10)`` is ``make signoff FLOW_THREADS=8`` on a fresh clone of
dc97ca8 with ``build/`` linked to an empty folder, pinned to 8 cores, in
one piece: both levels from synthesis to their hand-off sets, the sign-off
command on each and the own checks. It is the first top on the quad of
``quad_gate_trees`` (the quad's core_clk root and branch nets 0.12 um wide,
port share 663 ps, gate nets as shallow trees) and the first build whose V1
repair stage holds the whole-top route of its leftovers. Nothing was given
by hand.

=====================================  ============
Step                                   Time (min)
=====================================  ============
Quad, synthesis to GDS, ECO, views     33
Quad sign-off                          14
Top, synthesis to placement            8
Top clock tree                         5
Top global route                       14
Top detailed route                     43
Top final report and GDS               6
Top hold ECO with its slack sessions   54
Top V1 repair with report and GDS      19
Top threshold swaps                    15
Top hand-off set                       9
Top sign-off                           45
Own checks                             9
Whole run                              4 h 36 min
=====================================  ============

2. Verdicts
-----------

::

   SIGNOFF PASS kudu_quad: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL kudu_llr (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The quad gives the figures of ``quad_gate_trees`` to the last digit (setup
+8.1 ps at SS, hold +5.1 ps at FF, clock slew 53.97 ps at TT, 9.61 mW), so
its build repeats at 8 threads. The top fails one check, the slew limit
of 320 ps, and passes every other, record included:

::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 36 pins over; worst place13937/A 0.4822 ns (at most 0.32), place13848/A 0.3837 ns (at most 0.32)
         fail slew/func/FF: 46 pins over; worst place13937/A 0.4691 ns (at most 0.32), _48757_/C 0.357 ns (at most 0.32)

===================================  ================================
Figure                               rebuild (10)
===================================  ================================
Setup at SS / TT / FF (ps)           +3.1 / +105.0 / +142.3
Hold at SS / TT / FF (ps)            +20.0 / +13.9 / +3.2
Clock slew at TT (ps)                43.5
Drop VDD / VSS                       1.70% (11.9 mV) / 1.32%
Power, workload (mW)                 93.5
Cell area, wire length               8,378.1 um2, 761,485 um
Mutants all / control                93.3% / 80.0%
Coverage, lines / branches           99.85% / 99.81%
===================================  ================================

3. Top to the routed base
-------------------------

The balance step read the new quad's tree at 175.1 ps behind its pin, put
905 delay stages in front of leaf groups (582 on the old quad) and levelled
1,133 register groups to within 458.0 and 525.5 ps on estimated wires.
Global routing ended without overflow at 870,523 um, and detailed routing
with no violation after 43 min at 761,404 um.

4. Hold ECO, V1 repair and swaps
--------------------------------

The hold ECO took 51 startpoint chains and no endpoint chain, 67 delay
cells with 10 new or resized by slew repair, and its longest delay cell
net is 44.9 um. Its new route of the whole top ended with no violation at
761,470 um. The comparison from the stage's slack sessions:

======  =======  =====  ================  ================
Mode    Corner   Kind   Before (misses)   After (misses)
======  =======  =====  ================  ================
func    slow     setup  -91.6 (38)        -136.1 (103)
func    fast     hold   -13.3 (8)         +3.2
func    typical  hold   -3.7 (2)          +14.0
shift   slow     hold   -33.0 (11)        +20.0
shift   typical  hold   -35.7 (18)        +14.0
shift   fast     hold   -40.8 (29)        +3.2
======  =======  =====  ================  ================

Every setup miss ends at ``u_link.u_nb_frame.sel_frame`` and starts at the
retry store's ``data_bank`` select register (section 5). The V1 repair
found 7 V1 corner pairs on four tap nets and two delay nets of entry clock
gates and closed all of them in two scratch routes with no marker left,
so the whole-top route of its leftovers did not run (it ran on the ECO
result of ``rebuild (9)``, ``rebuild9.rst`` section 9). The threshold swaps
took setup at SS from -136.1 ps to +3.1 ps with 95 swaps, the first the
select register itself, then the OA211x2 gates of the select mux to LVT,
and found no hold miss to swap.

5. The slew miss
----------------

The flow's own sessions, with its extracted wires and the slew limit of
sign-off, give the same pins as sign-off (36 at SS). They were over already
on the routed base, before the ECO:

=======================  =====================  ====================
Pin at SS                Base                   Swap stage (signed)
=======================  =====================  ====================
place13937/A             448.6 ps               482.2 ps
place13848/A             393.2 ps               383.7 ps
pins over at SS          13                     36
worst setup at SS        -91.6 ps               +3.1 ps
=======================  =====================  ====================

Three kinds of net carry them:

- ``net14196``: a BUFx10 (``place14197``) drives 166 inputs of the
  sel_frame mux, all in a box of 11 x 12 um. Global placement's timing
  repair built that tree on slew and capacitance alone; no fanout limit
  is set anywhere in the flow (sign-off notes that neither Liberty nor
  the SDC limits fanout). The detailed router strings the pins together
  on M2 and M3 (141 um of wire for a half perimeter of 23 um), so the far
  pins see a long resistive chain: on the sel_frame[75] path the wire from
  the BUFx10 to ``_48579_/C`` took 27.4 ps on the base route and 106.3 ps
  (325 ps of slew) on the ECO's route, with the same length. Most of the
  46 pins over at FF are inputs of this net.
- ``net18451`` and ``net13848``: single long nets across the band between
  the banks and the read buffers (half perimeters of 137 um and 102 um),
  which the detailed router took round detours of 234 um and 207 um. The
  repair after global routing had met the limit on the global route's
  wires; the hold ECO repairs slew on the extracted wires of the base but
  then routes every net again, so the detours it repaired are not the
  ones that the sign-off reads.
- A few scan enable and scan output pins just over the limit (321.6 ps at
  ``scan_out[3]``).

The setup miss of section 4 runs through the same BUFx10 net. The swaps
brought setup back to +3.1 ps with faster cells on the path, but the wire
stays as it is, and with it the slew.

6. Trial: a fanout limit at placement
-------------------------------------

``top_fanout_limit`` repeated the top of this build from global placement
on, with ``set_max_fanout 64`` in the flow's session ahead of global
placement (``flow/kudu_llr/pre_global_place.tcl``, ``KUDU_MAX_FANOUT``; the
mode SDCs that sign-off and the hand-off read carry no fanout limit),
through detailed routing and the base slack sessions of the ECO stage, on
8 threads, from the synthesis and floorplan of this build.

Global placement's repair found 116 fanout violations and built its trees
with 4,481 buffers (5,165 in this build); no signal net of the placed top
has more than 64 loads (166 here). The clock tree step then joins the scan
enable pins of the cloned clock gates on three nets of up to 292 loads,
which the repair after global routing splits by slew to at most 94; those
sessions have no fanout limit. Global routing ended without overflow at
863,878 um and detailed routing with no violation at 758,819 um.

======================================  ===================  ===================
Routed base, flow's extraction          rebuild (10)         top_fanout_limit
======================================  ===================  ===================
Setup at SS, func (misses)              -91.6 ps (38)        -24.1 ps (10)
Hold at FF, func / shift (misses)       -13.3 (8) / -40.8    -18.9 (44) / -46.7
                                        (29)                 (66)
Pins over 320 ps of slew at SS          13 (worst 448.6 ps)  1 (scan_out[2],
                                                             365.1 ps)
Pins over 320 ps of slew at FF          3 (worst 435.9 ps)   0
Largest signal fanout after placement   166                  64
======================================  ===================  ===================

The worst setup path still runs from the ``data_bank[1]`` select into
``sel_frame``, now at -24.1 ps, the figure of ``rebuild (9)``'s base, and
the hold misses are the hold ECO's work. The long detoured nets of
section 5 are not among the nets over the limit in the trial, since
placement and the route differ; nothing in the trial keeps the router from
such detours, so that part of the cause stands.

The trial's hold ECO (``make top-eco-cells`` and ``top-eco-slack`` on the
same 8 threads) took 63 startpoint and 31 endpoint chains with 116 delay
cells, two of whose output nets exceed 40 um (longest 60.2 um), and its
route of the whole top ended with no violation:

=====================================  ===================  ===================
After the hold ECO, flow's extraction  rebuild (10)         top_fanout_limit
=====================================  ===================  ===================
Setup at SS, func (misses)             -136.1 ps (103)      -27.4 ps (10)
Hold at FF, func and shift             +3.2 ps              +0.6 ps
Pins over 320 ps of slew at SS / FF    36 / 46              1 / 0
=====================================  ===================  ===================

The one pin left is the output port ``scan_out[2]`` at 365.0 ps, driven by
a BUFx2 port buffer that placement left 135 um from its port at the west
edge; ``rebuild (10)`` had ``scan_out[3]`` just over the limit (321.6 ps)
for the same kind of reason. The trial stops here: its V1 repair, swaps and
sign-off have not run.

7. Own checks
-------------

The own checks ran as the last step of ``make signoff``, which then ended
with exit status 2 for the top's sign-off and the current check.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
own-flat-timing        passes: setup +3.1 ps at SS and +147.4 ps at FF, hold
                       +20.0 ps at SS and +3.2 ps at FF
own-clock-tree         passes: core_clk 536.9 ps and 76.8 ps of skew at SS,
                       390.3 ps and 70.4 ps at FF
own-gray-skew          passes, 80 of 80 buses, 296.7 ps and 78.9 ps at SS
own-area               passes: SLVT 0.00% of the quad's cells, 1.31% of the
                       top's; quad utilization 57.99%, channels 6.26 um
own-scan-shift         passes: 20 chains of up to 2,774 flops, 512 bits each
own-reset-sim          passes: 11 control outputs and 20 transmit lanes known
own-ir-cells           passes: VDD 1.20%, VSS 1.32%
own-clock-current      fails on the top: 11 of 28 clock nets over 1 MA/cm2,
                       worst core_clock_q1_branch7_net 3.38 MA/cm2 on 0.52 um
                       of minimum M3; the quad's part passes, worst 0.53
                       MA/cm2
=====================  ==========================================================

The flat timing with the 663 ps port share of ``quad_gate_trees`` passes
at both corners, the first top on that quad to be timed flat (review case
25).
