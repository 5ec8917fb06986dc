Top V1 corner repair
====================

1. Cause
--------

Sign-off's drc on the routed top fails on one rule, V1.S.2. The whole run
at 6f66550 on the hold ECO's top (variant eco) reported:

::

   fail rule/V1.S.2 | 7 of 'Min. corner-to-corner spacing between two V1 instances'
   V1.S.2 394.038 69.81925 394.048 69.84275
   V1.S.2 394.844 71.43725 394.848 71.46475
   V1.S.2 339.224 99.17525 339.228 99.20275

The deck asks 23 nm corner to corner between two V1 cuts whose facing edges
both have a 5 nm M2 end cap. At every marker one cut belongs to a clock gate
cell, ICGx8DC_ASAP7_75t_L, whose CLK pin is drawn with its own M2 strap and
six V1 cuts. The router reached the same pin with a VIA12 on the pin's M1,
one M2 track away and 0 to 10 nm along the track from the cell's cut, so
both cuts are on the same net and 18.4 or 20.6 nm apart corner to corner.
The kit's technology LEF gives V1 only ``SPACING 0.018``, which TritonRoute
measures edge to edge, so the router saw nothing. Its own checker and
sign-off's routing check read the same LEF and pass.

The stage's count reads every V1 cut of the database and finds 8 such pairs
in the hold ECO's top, all on core clock tap nets. Seven are the deck's
markers. The eighth (373.786, 114.111 um, ``core_clock_q2_tap18_net``) lies
in none of the 190 windows that sign-off's drc read, so the count and the
deck agree wherever both look.

2. Fix in the flow
------------------

No setting or LEF rule was found that keeps the router off these pairs.
TritonRoute reads a ``LEF58_KEEPOUTZONE`` on a cut layer, and a V1 zone of
15 nm past the cut ends and 19 nm to the sides was added to the tech of an
earlier ECO database. The router's own checker on boxes of 0.6 um around
each pair then reported no marker, most likely because the zone is not
checked between cuts of one net, and every pair here is one net. A cell
level fix would take the M1 shapes of the ICG*DC pins into the obstructions
of a run-time copy of the cell LEF, so that the router can reach these pins
only on their own M2 strap. That changes the cells' abstract views and was
not tried. The pairs are therefore removed after routing by the stage below.

3. Repair stage
---------------

``make -f flow/flow.mk top-drc-repair`` repairs the hold ECO's variant eco
into the variant drc, with ``flow/kudu_llr/v1_corners.py`` and
``drc_repair.py``. The steps are given in the table below.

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
                   obstructions. Cells away from the rerouted nets are
                   removed. The old cut and the cut positions beside the
                   facing cut are closed on V1. Nets whose areas meet go to
                   separate scratch sessions. The router stops after five
                   passes. Only the new wires are copied back.
check              The router's checker (``drt::check_drc``) reads a box 2 um
                   around each new route, in the whole database and in the
                   input. A marker that names a rerouted net and that the
                   input does not have is new.
rounds             A new pair or a new marker sends its net back to the
                   reroute, with the marker's place grown by 50 nm and closed
                   on its layer. Closed places stay closed in later rounds.
                   There are at most 6 rounds.
result             No pair and no new marker may be left, and every other net
                   must come out unchanged.
final              The flow's final report and GDS of the variant drc follow,
                   then the count on its ``6_final.odb``.
=================  ==============================================================

``make -f flow/flow.mk top-drc-check TOP_DRC_CHECK=<database>`` runs the
count alone.

4. End-of-line marker of the first stage
----------------------------------------

The first form of the stage rerouted every pair's net in one scratch
session and checked only V1 pairs and unchanged wires. On an earlier hold
ECO database it cleared 6 pairs, but sign-off's routing check then failed
on a net pair that the reroute made:

::

   fail rules/Lef58EolKeepOut/M5: core_clock_q2_tap28_net and net13503 at 400.128 93.345 um

The router's checker on that database placed the marker between two M5 via
landing pads on the same track (x 400.128 to 400.152 um). ``net13503`` was a
neighbour that was never rerouted. Its M4 to M6 via stack ends on M5 at
y = 93.325 um. The rerouted ``core_clock_q2_tap28_net`` came down from M6
to M4 beside it in a new via stack, whose M5 pad starts at y = 93.365 um.
The two line ends face each other 40 nm apart, and M5's
``LEF58_EOLKEEPOUT`` reaches 48 nm ahead of a line end under 25 nm wide. In
the scratch session ``net13503`` was an obstruction, and the router does not
apply the end-of-line keep-out to obstructions, so it reported 0
violations. Holding the neighbours as special wires of their own nets
instead gave the same marker.

The stage therefore no longer trusts the scratch router. The check of
section 3 reads every new route with the router's checker in the whole
database, where every neighbour is a wire of its own net again, and sends
each new marker back to the reroute.

5. Result
---------

The stage ran on the hold ECO's top of 6f66550 (variant eco, read in
place) in a worktree with a home of its own and 3 threads, in 37 minutes:

::

   make -f flow/flow.mk top-drc-repair FLOW_THREADS=3 \
     TOP_DRC_HOME=<worktree>/build/flow/kudu_llr \
     TOP_DRC_BASE=build/flow/kudu_llr/results/asap7/kudu_llr/eco

Three rounds were needed. The next table lists them.

=====  ===============================  ===========================  ====================
Round  Sent to the reroute              Scratch sessions (left)      New checker markers
=====  ===============================  ===========================  ====================
1      8 pairs on 7 nets                3 sessions (3, 5, 0)         8
2      1 new pair, 8 markers, 4 nets    2 sessions (0, 3)            3
3      1 new pair, 3 markers, 3 nets    2 sessions (0, 0)            0
4      nothing (0 pairs, 0 markers)     none                         none
=====  ===============================  ===========================  ====================

The markers of round 1 were M2 shorts with the GCLK and ENA pins of other
clock gates, and M3 spacing and end-of-line markers to
VDD and VSS, all of them violations that the scratch router had left after
its five passes. The new pairs of rounds 2 and 3 were both on
``core_clock_q2_tap20_net``, at two other clock gates of that tap. The stage's
own lines:

::

   drc_repair: round 4, 0 V1 corner pairs among 5053980 cuts, 0 checker markers
   drc_repair: 7 nets rerouted: core_clock_q1_tap25_net core_clock_q1_tap26_net ...
   drc_repair: 0 other nets changed
   drc_repair: 0 V1 corner pairs left among 5053980 cuts
   drc_repair: 0 new checker markers left at the rerouted nets
   v1_corners: 0 V1 pairs closer than 23.0 nm corner to corner among 5053980 V1 cuts

The check was seen to fail twice: in round 1 of this run (8 new markers),
and on a copy of the input in which ``core_clock_q2_tap20_net`` also carried
the wire of ``net13503``, where it reported 91 new markers (cut and metal
shorts). The check that a marker line could not be read was added after the
run, and every report of the run was read again with it.

Sign-off ran on the variant drc through a copy of ``signoff/kudu_llr.toml``
that names its database and GDS, with 3 cores. Routing took 8 minutes and
drc 49 minutes:

::

   signoff run <copy> --only drc,routing -j 3 --out build/signoff/drc6
   PASS  routing      6 of 6 items passed, 480 s
   PASS  drc          3 of 3 items passed, 2953 s
           note: the deck ran on 190 of the die's 949 windows; --seed draws others

The deck read the same 190 windows as in the whole run at 6f66550. The
table below compares the two variants. The figures of the variant eco are
those of that whole run.

======================================  ==================  ==================
Figure                                  eco                 drc
======================================  ==================  ==================
Own count, V1 pairs (whole die)         8                   0
Sign-off drc, V1.S.2                    7                   0
Sign-off drc, other judged rules        0                   0
Sign-off drc, V1.S.4 (stock, unjudged)  2,153               2,153
Sign-off drc, all stock markers         139,925             139,916
Sign-off routing, router markers        0                   0
Sign-off routing, opens and shorts      0                   0
Wire length (um)                        780,862.3           780,875.1
Vias                                    681,040             681,112
Other nets changed                      n/a                 0
======================================  ==================  ==================

The flow's own final report hardly moved. The next table compares it on
the two variants.

===========================  ===========  ===========
Figure                       eco          drc
===========================  ===========  ===========
Setup WNS, slow (ps)         -166.4       -166.4
Setup TNS, slow (ps)         -364.7       -364.9
Hold WNS, fast (ps)          -8.4         -8.4
core_clk latency, max (ps)   562.9        563.0
===========================  ===========  ===========

6. Misses and open points
-------------------------

- Sign-off's drc samples 190 of the die's 949 windows of about 10 um, the
  same ones on both variants. 693 of the 778 wire shapes and vias of the
  seven rerouted nets lie in them, and ``core_clock_q2_tap18_net``, which
  held the eighth pair, lies in none. Only the stage's own count covers
  V1.S.2 on the whole die, and the deck's other rules were read only in
  those windows. No other draw (``--seed``) was run.
- Whole clock tap nets are routed again, not only the pin at fault, so the
  scratch router must find a clean route for up to 18 clock gates with
  every neighbour fixed. Five passes leave a few violations, which cost one
  or two more rounds. A reroute of the pin's own connection, with the rest
  of the net kept, was not tried.
- Closing the cut positions beside every V1 cut of every clock gate pin on
  a rerouted net, rather than beside the facing cut alone, was tried with
  all seven taps in one session. It left 23 violations that only the
  router's stubborn tile pass cleared, at 24 GB, and was dropped. An
  earlier run of it was stopped by the kernel for want of memory at 17 GB.
  The sessions of the final run peaked at 7 GB, and the fifth pass of three
  of them was a stubborn tile pass.
- The checker's boxes cover the rerouted nets' wires and 2 um. A new marker
  farther out cannot arise, since nothing else changed, but the router's
  checker also reports false markers at its own tile edges. Those are left
  out only when the input has the same marker, so a false one on a new wire
  would send its net to another round.
- The count covers V1.S.2 alone. V1.S.3 and V1.S.4 (corner spacing with one
  or no end cap) are not counted, and the deck's projection exclusion is
  approximated by dropping pairs of cuts that overlap in projection closer
  than 27 nm.
- Seven clock tap nets were routed again whole, which moved the flow's
  core_clk latency by 0.1 ps. Sign-off timing was not run on the result.
- ICGx8DC cells anywhere in a new route can give new pairs, since the
  router still sees no rule. The stage runs after the hold ECO in
  ``make signoff``, and must run after every other route of the top.
