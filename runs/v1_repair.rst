V1 repair on the hold ECO's route
=================================

The V1 repair (``make top-drc-repair``, ``flow/kudu_llr/drc_repair.py``)
finds V1.S.2 corner pairs on the routed top after the hold ECO, routes the
net of each pair again in a scratch database with every other net held, and
reads each new route with the router's checker in the whole database
(``top_drc.rst`` section 3). On the ECO route of ``top_eco_loads`` it did
not converge (``top_closure5.rst`` section 4). The runs below took that
route, copied from the run's build, through the repair again on 3 pinned
threads in a worktree of their own.

1. Cause of the pairs
---------------------

ICGx8DC_ASAP7_75t_L draws its CLK pin as an M2 strap with six V1 cuts and
five M1 fingers, and each finger meets the strap at one of those cuts
(GCLK, ENA and SE are drawn the same way). The router can reach the pin by
a VIA23 on the strap or by a VIA12 on a finger. A VIA12 on a finger lands
on the M2 track next to the strap, 0 to 10 nm along the track from the
strap's own cut, which puts the two cuts 18.4 or 20.6 nm apart corner to
corner. The technology LEF gives V1 only ``SPACING 0.018``, so the router
sees no fault.

The table below counts how the ECO route reached the CLK pins of the 868
ICGx8DC cells, read from the ECO's database.

==========================================  =====
CLK reached by                              Cells
==========================================  =====
VIA23 on the strap                          675
M2 wire on the strap                        131
both                                        28
VIA12 on a finger                           34
==========================================  =====

Each of the 15 pairs lies at one of the 34 finger accesses, at 15
different cells. The other 19 finger vias stand far enough along the
track. The finger cells are not placed differently from the others: 79% of
them abut another cell in their row against 84% of the strap cells, and
they have 2.0 clock gates in the rows above and below against 1.8. No
placement rule follows from the pairs, and the tree script has no other
gate cell, since every ICG cell of the kit draws V1 in its pins. The
earlier repair rerouted whole tap nets with the fingers still open, so the
router took a finger again at another gate of the same tap, which is how
pairs came back in later rounds.

2. Fix
------

Each scratch route now gives every cell on a rerouted net that has V1
cuts in a pin a copy of its master in which the M1 fingers of such pins
are obstructions. The copy is written as LEF from the database, read as a
library of the scratch session, and swapped in, so the router can reach
those pins on their M2 straps alone. Only the new wires are copied back,
so the database keeps its own cells, and the router's checker reads each
new route against the real pins.

Routed alone in a scratch session of the ECO's database,
``core_clock_q1_tap34_net`` (20 clock gates) left 0 violations after nine
passes and no pair. The nine-pass trial of ``top_closure5.rst`` left 16 in
the same session, and five passes left 17.

3. Runs
-------

The repair with the strap rule alone ran as ``make top-drc-repair`` on the ECO's
result and the router's report of its one short, as the run
``top_v1_straps``. The table below gives its rounds. A round's markers are the new checker markers of the round before
it (in round 1 the router's own short), and each scratch session is listed
with the violations that its router left.

=====  =====  =======  ======================  =======
Round  Pairs  Markers  Sessions (left)         Time
=====  =====  =======  ======================  =======
1      15     1        5 (0, 0, 0, 0, 6)       27 min
2      0      17       3 (4, 0, 8)             14 min
3      0      14       1 (12)                  12 min
4      0      7        1 (18)                  11 min
5      0      8        1 (12)                  10 min
6      0      4        2 (7, 15)               12 min
=====  =====  =======  ======================  =======

Its own lines at the end:

::

   drc_repair: 13 nets rerouted: core_clock_q1_tap20_net ... u_sb_decode.g_channel\[0\].g_bank\[0\].g_row\[7\].entry_clk_copy2
   drc_repair: 0 other nets changed
   drc_repair: 0 V1 corner pairs left among 5059010 cuts
   drc_repair: 10 new checker markers left at the rerouted nets
   drc_repair: 0 of the router's own markers left
   v1_corners: 0 V1 pairs closer than 23.0 nm corner to corner among 5059010 V1 cuts in .../drc/6_final.odb

Every pair closed in round 1 and none came back, and the router's own short
was gone after round 1. In the result no rerouted net reaches a clock gate
by a finger. The 14 finger vias left (34 before) lie on nets without a
pair, far enough from the strap cuts. Nine of the 10 markers left lie on
``u_sb_decode.g_channel[0].g_bank[0].g_row[7].entry_clk_copy2`` and one on
``core_clock_q1_tap20_net`` (section 4), so the target failed after writing
its result. The whole target took 1 h 44 min, with 7 min of final report.
The largest process was the first scratch session of round 1 (five tap
nets, 78 clock gates) at 17.8 GB, against 13 GB in the nine-pass trial.

The runs before the fix, on the same input, are given for comparison in
the next table: the whole repair with five passes (its log in the build of
``top_eco_loads``) and the nine-pass trial that its time limit stopped
(``top_closure5.rst`` section 4).

=====  ====================  ====================  ====================
Round  Five passes           Nine passes (trial)   Nine passes, straps
=====  ====================  ====================  ====================
1      15 pairs, 1 marker    15 pairs, 1 marker    15 pairs, 1 marker
2      3 pairs, 60 markers   3 pairs, 28 markers   0 pairs, 17 markers
3      1 pair, 41 markers    0 pairs, 13 markers   0 pairs, 14 markers
4      1 pair, 23 markers    stopped               0 pairs, 7 markers
5      1 pair, 26 markers    stopped               0 pairs, 8 markers
6      1 pair, 14 markers    stopped               0 pairs, 4 markers
left   1 pair, 24 markers    stopped               0 pairs, 10 markers
=====  ====================  ====================  ====================

The first round's sessions left 0, 0, 0, 16 and 6 violations in the
nine-pass trial and 0, 0, 0, 0 and 6 with the straps.

4. Markers that the repair cannot clear
---------------------------------------

The ECO route left one short of its own, between VDD and
``u_sb_decode.g_channel[0].g_bank[0].g_row[7].entry_clk_copy2`` on M4 at
(353.666, 80.178) um, which stood from the 17th pass to the 43rd in the
ECO's first attempt. That net clocks eight flops of one entry. One of them,
``stored[56]`` (MX at 353.322, 80.190 um), has its CLK pin at x 353.394 to
353.439 um, 27 nm from the via stacks that join the M2 rails to the VSS and
VDD straps on M5 (x 353.466 to 353.778 um). Those stacks put M3 and M4 pads
beside the pin at every rail. The lines below are taken from the ECO's
database.

::

   pin stored[56] CLK MX 353322 80190  pinbox 353394 80224 353439 80426
   VSS M3 353481 79903 353571 79937
   VDD M3 353673 80173 353763 80207
   VSS M3 353481 80443 353571 80477

The repair's routes of that net, with its neighbours held, always left
markers around the pin: M2 shorts with the SE straps of the flops beside it
and M3 spacing to the VSS pads at x 353.466 um. Routed alone in a scratch
session it left 7 violations after nine passes, with the strap rule and
without it, and 21 after twenty passes, and in the rounds above 6 to 18. The
ECO route reached the pin by an M3 stub at x 353.385 um and left it on M4
at y 80.160 to 80.184 um eastward across the VDD pad, where its short is.
The full router found no clean access to that pin either, so the short
comes from the placement of one flop against the supply straps, and a
reroute does not clear it.

The tenth marker lies at the A pin of the leaf buffer
``core_clock_q1_leaf120`` on ``core_clock_q1_tap20_net``, drawn at the
west edge of the cell (x 320.778 to 320.834 um). Each round closed the
place of the last marker on the pin's M2 tracks, and the next route took
the track beside it: a corner spacing with ``net14921``, then end-of-line
keep-outs with ``_22525_``, then a short with ``net11771``. The scratch
router holds those nets as obstructions and does not apply the end-of-line
keep-out to them. After six rounds the closed places covered every M2 track
of the pin (x 320.705 to 320.883 um, y 61.006 to 61.286 um), and the router
put its access on one of them.

The net was routed again in two scratch sessions of the repair's result,
with the three neighbours routed beside it. With the six places closed the
router left a short with one of them. With them open it left 0 violations
after six passes. The repair therefore now routes a signal net of at most 4
pins that a marker names beside the rerouted net, in the same session, and
leaves that marker's place open. Markers with larger nets, supply nets and
pins still close their places.

5. Pairs alone
--------------

The repair with both rules ran on the ECO's database with an empty router
report, so that only the 15 pairs were to be repaired, as the run
``top_v1_pairs``. The next table gives its rounds, in the form of the
first table of section 3.

=====  =====  =======  ======================  =======
Round  Pairs  Markers  Sessions (left)         Time
=====  =====  =======  ======================  =======
1      15     0        5 (0, 0, 0, 0, 0)       27 min
2      0      10       2 (4, 0)                13 min
3      0      4        1 (0)                   6 min
4      0      0        none                    count
=====  =====  =======  ======================  =======

In round 2 ``net15365`` (with ``core_clock_q1_tap22_net``) and in round 3
``_22525_`` (with ``core_clock_q1_tap20_net``) were routed beside the clock
net. The script ran alone, without the final report and GDS of the
target, in 54 min, and its largest process took 17.9 GB. Its own lines at
the end:

::

   drc_repair: round 4, 0 V1 corner pairs among 5059010 cuts, 0 checker markers
   drc_repair: 14 nets rerouted: _22525_ core_clock_q1_tap20_net ... net15365
   drc_repair: 0 other nets changed
   drc_repair: 0 V1 corner pairs left among 5059010 cuts
   drc_repair: 0 new checker markers left at the rerouted nets
   drc_repair: 0 of the router's own markers left

6. Checks of the change
-----------------------

The repair's own check (no pair, no new checker marker, no router marker
left and no other net changed) was seen both ways with the strap rule. It
failed on the ECO's route with the router's short (section 3, exit 1 after
writing its result, 10 markers). It passed on its own result read as input
with an empty router report, in 8 min at 4.1 GB:

::

   drc_repair: round 1, 0 V1 corner pairs among 5059010 cuts, 0 checker markers
   drc_repair: 0 V1 corner pairs left among 5059010 cuts
   drc_repair: 0 new checker markers left at the rerouted nets
   drc_repair: 0 of the router's own markers left

With both rules the check passed on the pairs alone (section 5, exit 0)
and failed on that run's result with a router report whose one marker
names only VDD (``1 of the router's own markers left``, exit 1).

The count ``v1_corners.py`` is unchanged. It found the 15 pairs in the
ECO's database and none in the repair's ``6_final.odb``.

7. Not run
----------

- The repair without the strap rule (as at 8530d79) was not run again in
  full on this input. The whole run above started from the working copy,
  because the repair's sessions read the script from the checkout, and a
  second whole run found too little free memory beside two detailed routes
  of other builds. The figures before the fix are those of the five-pass
  repair and the nine-pass trial in the table of section 3.
- The strap rule was not tried in the hold ECO's own route or in the
  flow's detailed route, where it would keep the router off the fingers of
  all 868 clock gates, because a whole route of the top takes about 30 GB.
  Until then every new route of the top can make such pairs again, and the
  repair must follow it.
- Nothing keeps a flop's clock pin away from the via stacks under the M5
  supply straps at placement, so the router's short on
  ``entry_clk_copy2`` stays, and the repair with both rules was not run on
  the ECO's route with that short. It is expected to fail there on that
  net as the strap rule alone did.
- The repair with both rules was run as the script alone, not through
  ``make top-drc-repair``, so its final report, GDS and count on
  ``6_final.odb`` were not made.
- The scratch sessions with the strap rule reached 17.9 GB, more than the
  13 GB of the trial. Sign-off's drc and routing checks, the threshold
  swaps, the hand-off set and sign-off were not run on the result.
