Quad sign-off on the routed database
====================================

1. Run
------

The whole sign-off run was made on the quad routed from the RTL of commit
b031ba0 (``quad_route.rst``, section 5), on a copy of its results, since
the RTL changed again during the run. It ended with SIGNOFF FAIL. The
layout, timing and electrical checks that the flow answers for passed, with
two exceptions.

2. Hold in the shift mode
-------------------------

::

   fail hold/shift/SS: -0.046447 ns (at least 0), g_tx_lane[3].u_tx_lane.read_gray[3]$_SDFFE_PN0P_/QN
        to g_tx_lane[3].u_tx_lane.g_read_gray_sync[3].u_sync.stage[0]$_DFF_P_/D; 60 of 11457 endpoints miss

In the shift mode every clock port carries the tester clock, so the Gray
pointers from the transmit tree into the core tree meet a hold check on one
edge, and the transmit tree is about 100 ps earlier. The flow reads the
functional SDC, where these crossings have no hold relation, so it never
repaired them. The flow's branch of ``constraints/kudu_quad_func.sdc``
(``KUDU_FLOW``) now sets a minimum delay of 0 between the core clock and each
lane clock in place of those false paths, and sign-off never reads that
branch. On the same database after the clock tree this found 71 endpoints,
repaired with 99 HB buffers, with setup unchanged at +28.8 ps.

3. Port register skew
---------------------

::

   fail port_skew/func/SS/rx_clk_0: 0.10395 ns (at most 0.09997),
        g_rx_lane[0].u_rx_lane.word_new[17]$_DFF_P_/CLK at 0.06321, mean 0.1672

The capture branch of ``flow/kudu_quad/lane_capture.tcl`` clocked the
``word_new`` flops up to 105 ps before the lane's mean arrival at the slow
corner, against the limit of 5% of the period. A BUFx2 stage now sits ahead
of the branch buffer. With placement parasitics the gap fell from 123 to
102 ps, and the extracted gap was 19 ps below that estimate before.

4. Other items
--------------

The remaining failures are outside the flow:

==============  ==========================================================
Check           Figure
==============  ==========================================================
bench           resets_alone, seed 9, fails on this RTL (20 lane underflows)
coverage        not measured, the same run fails
mutants         not measured, the same run fails
gatesim         resets_alone, seed 9, fails on both netlists
rtl             2,427 of 5,647 registers differ (the RTL changed after this build)
crossings       7,466 crossings have no crossing entry
record          runs/signoff.csv has no row for kudu_quad
==============  ==========================================================

The setup slack was +33.5 ps, power 9.07 mW, and routing, DRC, LVS, grid,
IR drop, electrical, placement, equivalence, structure (13 lockup latches
listed) and the SDC checks passed.

5. Unchecked
------------

Neither fix has been through a routed build and sign-off. Both were checked
together by a run of the clock tree step on this placement (883 hold
buffers, hold +9.8 ps, setup +29.9 ps).
