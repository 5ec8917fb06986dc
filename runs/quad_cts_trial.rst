Quad clock tree trial
=====================

1. Run
------

The quad was taken one stage past placement (``make -f flow/flow.mk
quad-cts``) to try the clock tree hook ``flow/common/post_cts.tcl``, which
reads the SDC again on the built tree, so that the port budgets count from
the mean clock arrival, and then repairs setup and hold. The flow's own
repair after the tree is skipped (``SKIP_CTS_REPAIR_TIMING = 1``).

2. Result
---------

The tree was built in 7 to 10 s, and after the SDC was read again no setup
path failed:

::

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 2886 endpoints with hold violations.

Hold repair then stalled twice, and both runs were stopped by hand.

==============================  =========================  =========================
Figure                          SI on the D net            SI on the flop's own QN
==============================  =========================  =========================
Hold endpoints before repair    2,886                      2,673
Stalled at                      -89.4 ps, ``word_new/SI``  -172.4 ps, ``word_new/D``
Buffers when it stalled         84                         181
Iterations without progress     more than 500              more than 300
==============================  =========================  =========================

The first run stalled on the scan input of a receive input flop, which then
shared the net of its data input with the input port. The scan swap now
ties SI to the flop's own QN (unstitched chains only). The second run
stalled on the data input itself.

3. Diagnosis
------------

The worst hold paths all run from ``rx_data_*`` to the first receive
register ``word_new``. The PHY budget counts from the clock pin with a hold
of 0 ps (``-min 0``), so each of the 160 receive inputs must be delayed by
the insertion delay of its lane clock at the fast corner, about 170 ps here.
Why the repair stops inserting buffers on these inputs was not established.
Two fixes remain to be tried: a short clock branch for the 32 ``word_new``
flops of each lane at the lane's pins, or delay cells placed at the inputs
before repair. The clock tree is outside the scope of this run, so neither
was tried, and the placed database stays the last result.
