Quad routing to GDS
===================

1. Run
------

The quad was taken from placement through the clock tree, global and
detailed routing, fill, the final report and the GDS (``make -f
flow/flow.mk quad-cts quad-route quad-final``, 6 threads). It used the RTL of
01:50 UTC, one change before the quad RTL froze, with the clock tree
settings of ``quad_clock_tree.rst``. The results were kept as the first
routed views of the quad for the top.

2. Global route
---------------

Global routing found no overflow with the platform's layer adjustment of
0.25 on every layer. M2 was the fullest layer and M5 nearly empty:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              158806         82656           52.05%             0 /  0 /  0
   M3              237303         79123           33.34%             0 /  0 /  0
   M4              185672         50018           26.94%             0 /  0 /  0
   M5              175010          4940            2.82%             0 /  0 /  0

Repair on the global routes fixed 8 setup endpoints by Vt swaps and added
141 hold buffers. ASAP7 has no antenna rules, so the repair found nothing.

3. Detailed route
-----------------

Detailed routing converged to no violation, but took 63 minutes, most of it
in the first three passes on crowded M2 tiles (``eolKeepOut`` and short
markers on M2):

::

   [INFO DRT-0199]   Number of violations = 10882.
   [INFO DRT-0199]   Number of violations = 1610.
   [INFO DRT-0199]   Number of violations = 1066.
   [INFO DRT-0199]   Number of violations = 59.
   ...
   [INFO DRT-0199]   Number of violations = 0.

For the next build the global router is given less of M2 and more of M4
and M5 (``flow/kudu_quad/global_route.tcl``: 0.45, 0.30, 0.20 and 0.10 on
M2 to M5), so that fewer M2 tiles reach the detailed router crowded.

4. Result
---------

The final report reads the extracted parasitics once for each corner
(``flow/common/final_timing.tcl``).

===============================  ==================
Figure                           Value
===============================  ==================
Setup WNS, slow (ps)             +16.6
Setup TNS, slow (ps)             0
Setup WNS, fast (ps)             +143.3
Hold WNS, fast (ps)              +8.9
Hold WNS, slow (ps)              +27.6
Global route overflow            0
Detailed route violations        0
Cells (no taps, fill)            25,402
Cell area (um2)                  4,019.6
Utilization                      60.8%
SLVT share                       0%
===============================  ==================

Clock arrival at the register clock pins was measured with the sign-off
SDC (port driver BUFx2 included) and the extracted wires.

=====================  ======================  ======================
Group                  Slow (ps)               Fast (ps)
=====================  ======================  ======================
core_clk tree          295 to 342              151 to 183
rx_clk_k tree          188 to 231              100 to 124
rx_clk_k capture       83 to 99                39 to 50
tx_clk tree            154 to 168              82 to 92
=====================  ======================  ======================

Within each tree the spread was at most 47 ps (core_clk), 23 ps (receive)
and 14 ps (transmit) at the slow corner. At the core_clk pin alone the
BUFx2 driver of the specification took 95 ps with a 232 ps edge, because
the lockup latches hung on the port net across the whole quad. They now
hang on the clock net of the flop that they follow.

5. Build on the frozen RTL
--------------------------

The quad was then built again from synthesis on the RTL frozen at commit
b031ba0, with the lockup latches on the leaf nets and the new layer
capacities for the global router. Global routing again found no overflow,
now with M2 at 57% of its smaller share and M4 at 35%. Detailed routing
still took 56 minutes and converged in eight passes (9,949, 1,360, 879, 30,
7, 1, 1 and 0 violations), so the capacities saved only a few minutes.

The table below compares the two builds.

===============================  ==============  ===============
Figure                           RTL of 01:50    RTL b031ba0
===============================  ==============  ===============
Setup WNS, slow (ps)             +16.6           +32.5
Setup WNS, fast (ps)             +143.3          +160.1
Hold WNS, fast (ps)              +8.9            +8.5
Hold WNS, slow (ps)              +27.6           +25.2
Hold buffers, tree / route       914 / 141       913 / 15
Global route overflow            0               0
Detailed route violations        0               0
Detailed route time (min)        63              56
Cells (no taps, fill)            25,402          25,242
Cell area (um2)                  4,019.6         4,006.7
Utilization                      60.8%           61%
core_clk tree, slow (ps)         295 to 342      227 to 258
rx_clk_k tree, slow (ps)         188 to 231      173 to 205
rx_clk_k capture, slow (ps)      83 to 99        68 to 86
tx_clk tree, slow (ps)           154 to 168      140 to 150
===============================  ==============  ===============

With the latches off the port nets, the core_clk tree is 84 ps shorter at
its latest register and its spread fell from 47 to 31 ps at the slow corner.
The receive and transmit trees spread by at most 22 ps and 10 ps.

6. Unchecked
------------

The quad RTL changed twice after this build (commits 2dcd972 and 95080bd,
both in ``rx_lane``), so this database is not the final quad. Sign-off ran on
it for its layout, timing and electrical checks. Its logic checks against
the RTL cannot pass, because the RTL moved on.
