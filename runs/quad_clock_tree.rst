Quad clock trees and receive hold
=================================

1. Cause
--------

The clock tree trial stalled in hold repair on the receive inputs. The PHY
holds ``rx_data`` for 0 ps after the clock pin, so every 32-bit capture
register (``word_new``) needs as much data delay as its own clock insertion
at the fast corner. The stock tree put about 170 ps there, and repair
inserted no buffer on those nets while the HB delay cells were barred:

::

   Iteration | Resized | Buffers | ... |   WNS    | Endpoint
         620 |     181 |       0 | ... | -172.371 | g_rx_lane[3].u_rx_lane.word_new[19]$_DFF_P_/D

With the HB cells freed for hold repair, it still stopped at -50.5 ps on the
same flops after 669 buffers.

2. Fix
------

Three changes were made, each on the same placed database:

1. The trees are built with the clock wires estimated on M5
   (``flow/kudu_quad/clock_tree.tcl``), on BUFx4, BUFx8 and BUFx12f buffers
   with clusters of 16 flops within 20 um, and without dummy loads.
2. After the tree is built, the 32 capture flops of each lane leave it and
   hang on one BUFx6f fed straight from the ``rx_clk`` pin
   (``flow/kudu_quad/lane_capture.tcl``). Their insertion is then one buffer,
   independent of the lane tree, and the margin that the tree takes from
   the next stage (``word_mid`` and the marker compare) is an ordinary
   register-to-register hold repair in one clock domain. The HB delay cells
   are freed for hold repair only (``flow/common/post_cts.tcl``).
3. The scan chains are stitched again after the tree, ordered by leaf net
   and then by location (``flow/common/scan_stitch.tcl``). Ordered by
   location alone, 2,931 of the hold buffers sat on scan inputs, because the
   hop between two leaf clusters carries their skew and an SDFH leaves only
   about 7 ps beyond the 8 ps uncertainty and the 10 ps repair margin.

3. Result
---------

Insertion delay at the register clock pins, from ``report_clock_latency``
with placement parasitics, was as follows for the three tree settings.

=====================  ================  ================  ================
Clock, corner          Stock             M5 estimate       Final settings
=====================  ================  ================  ================
core_clk, slow (ps)    not recorded      224 to 283        216 to 275
rx_clk_0..4, slow      not recorded      180 to 235        160 to 218
tx_clk, slow           not recorded      117 to 153        126 to 161
rx_clk_0..4, fast      about 170 (max)   100 to 135        87 to 116
=====================  ================  ================  ================

Hold repair after the tree then gave the figures below.

===============================  ===============  ===============  ===============
Figure                           Tree only        Capture branch   Branch, chains
                                                                   by leaf
===============================  ===============  ===============  ===============
Hold WNS after repair (ps)       -50.5, stalled   +9.8             +10.0
Hold buffers                     669 when stopped 3,645            914
Of those on scan inputs          not counted      2,931            not counted
Area growth in repair            +1.7%            +9.3%            +2.4%
===============================  ===============  ===============  ===============

Routed, the branches clocked the capture flops 68 to 86 ps after the pin at
the slow corner, against 173 to 205 ps for the lane trees
(``quad_route.rst``). That was up to 105 ps before the lane's mean arrival,
over the sign-off limit of 100 ps for port registers, so a BUFx2 stage now
sits ahead of each branch buffer (``quad_signoff.rst``).
