Top V1 corner repair
====================

1. Cause
--------

The whole sign-off run of the routed top at a6d3639 (run
``top_rebuild (4)``) failed drc on one rule:

::

   fail rule/V1.S.2 | 3 of 'Min. corner-to-corner spacing between two V1 instances'
   V1.S.2 345.272 105.99725 345.276 106.02475
   V1.S.2 347.216 65.49725 347.22 65.52475
   V1.S.2 361.904 89.25725 361.908 89.28475

The deck asks 23 nm corner to corner between two V1 cuts whose facing edges
both have a 5 nm M2 end cap. At every marker one cut belongs to a clock gate
cell, ICGx8DC_ASAP7_75t_L, whose CLK pin is drawn with its own M2 strap and
six V1 cuts. The router reached the same pin with a VIA12 on the pin's M1,
one M2 track away and 4 nm along the track from the cell's cut (0 to 10 nm
at the other places found later), so both
cuts are on the same net and 18.4 nm apart corner to corner. The kit's
technology LEF gives V1 only ``SPACING 0.018``, which TritonRoute measures
edge to edge, so the router saw nothing. Its own checker and sign-off's
routing check read the same LEF and pass.

The nets are the clock gates' inputs in sb_decode: the tap nets of the core
clock tree (``core_clock_q1_tap21_net``, ``core_clock_q1_tap33_net``) and
the delay-cell nets ahead of the cloned row gates
(``...g_row[2].u_entry_gate.u_icg_copy5_delay_17760_net``). Sign-off checks
190 sampled windows of the die. Read from the whole database, the routed top
holds 6 such pairs and the hold ECO's result holds 6 as well, two of them at
other gates, because the ECO routes the whole top again.

2. Fix in the flow
------------------

No setting or LEF rule was found that keeps the router off these pairs.
TritonRoute reads a ``LEF58_KEEPOUTZONE`` on a cut layer, and a V1 zone of
15 nm past the cut ends and 19 nm to the sides (the 23 nm rule less the
18 nm between M2 tracks leaves 14.3 nm along the track) was added to the
tech of the hold ECO's database, in both directions. The router's own
checker (``drt::check_drc`` on a box of 0.6 um around each of the six
pairs) then reported no marker, most likely because the zone is not
checked between cuts of one net, and every pair here is one net. A cell
level fix would take the M1 shapes of the ICG*DC pins into the
obstructions of a run-time copy of the cell LEF, so that the router can
reach these pins only on their own M2 strap. That changes the cells'
abstract views and was not tried. The pairs are therefore removed after
routing by the stage below.

3. Repair stage
---------------

A routed database is repaired by ``make -f flow/flow.mk top-drc-repair``,
by default on the hold ECO's variant eco, into the variant drc, with the
scripts ``flow/kudu_llr/v1_corners.py`` and ``drc_repair.py``:

=================  ==============================================================
Step               Work
=================  ==============================================================
count              Every V1 cut of the database (wires, special wires, cell
                   pins and obstructions) is read with its M2 end caps, and
                   every pair closer than 23 nm corner to corner is listed.
                   The count fails on any pair. Before the repair its status
                   is not kept.
reroute            The routed net of each pair (of two, the one with fewer
                   pins) is routed in a scratch copy in which every other net
                   is unplugged and its shapes near the rerouted nets are
                   obstructions. The old cut and the cut positions beside the
                   facing cut are blocked on V1. Only the new wires are
                   copied back.
check              The count runs again, and every other net's wire is
                   compared with the input. Both must be clean.
final              The flow's final report and GDS of the variant drc follow,
                   then the count on its ``6_final.odb``.
=================  ==============================================================

``make -f flow/flow.mk top-drc-check TOP_DRC_CHECK=<database>`` runs the
count alone. On the hold ECO's unrepaired database it fails:

::

   v1_corners: 6 V1 pairs closer than 23.0 nm corner to corner among 5059418 V1 cuts in .../eco/6_final.odb
   make: *** [flow/flow.mk:263: top-drc-check] Error 1

4. Result
---------

The stage ran on the hold ECO's result on the rebuilt top (variant eco,
read in place, whose own slack comparison had failed) with a home of its
own and 2 threads,
in 22 minutes, 10 of them for the repair step. The first count failed as
it should:

::

   v1_corners: 6 V1 pairs closer than 23.0 nm corner to corner among 5059418 V1 cuts
   drc_repair: round 1, 6 V1 corner pairs among 5059418 cuts
   drc_repair: 94460 shapes of other nets held as obstructions
   drc_repair: round 2, 0 V1 corner pairs among 5059411 cuts
   drc_repair: 6 nets rerouted: core_clock_q2_tap18_net core_clock_q2_tap26_net ...
   drc_repair: 0 other nets changed
   v1_corners: 0 V1 pairs closer than 23.0 nm corner to corner among 5059411 V1 cuts

The six nets are three core clock tap nets (``core_clock_q2_tap18_net``,
``tap26`` and ``tap28``) and three delay-cell nets ahead of cloned row
gates. In the scratch session the router reached 64 pins, went from 56
violations after its first pass to 0 after the fourth, and laid 93 um of
wire with 235 vias. After the shared path iteration was folded into
one generator, the repair step alone ran again on the same input with one
thread and gave the same lines (94,460 held shapes, 0 pairs, 0 other nets
changed). The table below gives the counts of each database.

=============================  ===============  ==========================
Database                       Own count        Sign-off V1.S.2
=============================  ===============  ==========================
Routed top, top_rebuild (4)    6                3 (in 190 sampled windows)
Hold ECO, variant eco          6                not run
Repaired, variant drc          0                not run (section 5)
=============================  ===============  ==========================

The flow's own final report hardly moved. The next table compares it on
the two variants.

===========================  ===========  ===========
Figure                       eco          drc
===========================  ===========  ===========
Setup WNS, slow (ps)         -251.1       -251.1
Setup TNS, slow (ps)         -3,346.6     -3,346.4
Hold WNS, fast (ps)          -1.4         -1.4
core_clk latency, max (ps)   667.4        667.5
===========================  ===========  ===========

5. Misses and open points
-------------------------

- The repaired top is not clean yet. Sign-off's routing check on the
  variant drc (``signoff run <copy naming the variant drc> --only routing
  -j 1``) fails on one new pair of nets, which the reroute made:

  ::

     FAIL  routing      5 of 6 items passed, 1299 s
        fail rules/Lef58EolKeepOut/M5: 3 in .../routing/violations.txt:
        core_clock_q2_tap28_net and net13503 at 400.128 93.345 um, ...

  The scratch router reported 0 violations, so it does not apply the
  end-of-line keep-out to held shapes in this form. Holding the other nets
  as special wires of their own nets instead was tried on the same input
  (not committed). The router then reached 0 violations as well, but its
  checker on boxes around the six nets of the result still found the same
  M5 marker at ``core_clock_q2_tap28_net`` and two new M3 corner spacing
  markers at ``core_clock_q2_tap26_net``, none of which the unrepaired
  database has. The stage must therefore gain a check with the router's
  checker around the rerouted nets, and a second round that blocks the
  marked places, before its result can replace the variant eco.
- Sign-off's drc was not run on the repaired GDS. Its 190 windows took 29
  minutes on every core in the last whole run, which is about 3.5 hours
  on the 2 threads available here. Whether the deck finds no V1.S.2 marker
  on the result is therefore open.
- The stage was not completed on the routed top of ``top_rebuild (4)``,
  whose three markers sign-off reported. Two earlier forms of the reroute
  failed there. A detailed route of the whole database with the six nets
  destroyed ran track assignment over every net and stopped with DRT-1231
  (a pin without access point) on an untouched register,
  ``u_sb_decode.g_channel[1].g_bank[2].g_row[7].stored[25]$_DFF_P_/D``.
  Unplugging the ports as well crashed the router in
  ``processBTermsAboveTopLayer``. Only the ports now stay connected.
- Other nets are held only within 3 um of the rerouted nets' guides, and
  the stage's own checks cover V1 pairs and unchanged wires, not the
  router's rules.
- The count covers V1.S.2 alone. V1.S.3 and V1.S.4 (corner spacing with one
  or no end cap) are not counted, and the deck's projection exclusion is
  approximated by dropping pairs of cuts that overlap in projection closer
  than 27 nm. One of the six pairs (at 399.204, 109.449) has no offset
  along the track, so its edges only touch at a corner, and the deck may
  not flag it.
- The three clock tap nets were routed again whole, which moved the
  flow's core_clk latency by 0.1 ps. Sign-off timing was not run on the
  result.
- ICGx8DC cells anywhere in a new route can give new pairs, since the
  router still sees no rule. The stage must run after every route of the
  top.
