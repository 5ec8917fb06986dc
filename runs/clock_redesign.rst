Designed clock trees
====================

1. Cause
--------

On the routed levels of runs ``quad_eco`` and ``top_route (4)`` the core
clock reached its latest register 798 ps after the port at SS, against
600 ps. About 376 ps lay in the top's trunk, with its wires estimated on M5,
and 237 ps in the quad's tree behind its pin. The tree builder made H-trees
of four to six levels in the quad and added three delay buffers in front of
the register tree to level it with the clock gates' tree:

::

     2   5.50  46.91  18.33   18.33 ^ core_clk (in)
     1   1.36  12.72  31.24   49.56 ^ delaybuf_2_core_clk/Y (BUFx8_ASAP7_75t_L)
     1   1.45  11.35  22.81   72.37 ^ delaybuf_3_core_clk/Y (BUFx8_ASAP7_75t_L)
     1   0.82  10.49  21.99   94.36 ^ clkbuf_regs_0_core_clk/Y (BUFx8_ASAP7_75t_L)
     4  14.85  33.60  29.86  124.22 ^ clkbuf_0_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
     ...
    16  13.44  29.55  40.54  225.28 ^ clkbuf_leaf_73_core_clk_regs/Y (BUFx8_ASAP7_75t_L)

At the top, about 2,850 BUFx2 stages levelled every register group to the
quads. Each receive lane's 32 capture flops sat on an early branch, 96 ps
before the rest of the lane.

2. Quad trees
-------------

Every quad clock now has a designed tree (``flow/common/clock_tree.tcl``,
``flow/kudu_quad/clock_tree.tcl``) and the tree builder is not run. The
trials ran on the placed quad of the rebuild (RTL a78c181, outline
176.04 x 42.66 um) with clock wires estimated on M5 and placement
parasitics, without OCV. The table gives the arrival at the register clock
pins at SS.

==================================================  ==============  ==============  ==============
Structure                                           core_clk (ps)   rx_clk_0 (ps)   tx_clk (ps)
==================================================  ==============  ==============  ==============
Stock tree, routed (quad_eco)                       242 to 282      94 to 190       137 to 150
Eight column taps, ICGx5, leaves of 20              140 to 233      88 to 165       112 to 134
Leaves of 32, taps of 10 loads, ICGx8DC             136 to 213      113 to 139      109 to 129
Same, with branches of four taps (built)            153 to 201      113 to 139      109 to 129
Same, root in the middle of the sinks               159 to 207      132 to 158      126 to 140
Taps of 24 loads, no branches                       140 to 208      97 to 163       109 to 129
==================================================  ==============  ==============  ==============

The column taps had up to 43 loads and 114 ps of slew. ICGx5 took 87 ps for
32 registers, against about 35 ps for ICGx8DC. Without branches the root's
single net across the quad cost up to 110 ps in its wire. A root in the
middle of the sinks left a long port net ahead of it, and taps of 24 loads
made each lane's clock gates slower than its leaves.

The capture branch is gone. Two HB4xp67 cells stand on every rx_data input
beside its pin (``flow/kudu_quad/rx_delay.tcl``), and hold repair after the
tree inserted 271 buffers, against 914 before.

3. Routed quad
--------------

The rebuilt quad (run ``quad_rebuild``) routed with no global overflow, and
detailed routing took 12.6 minutes on 10 threads (55 minutes on the old
outline). The flow's final report on the extracted wires:

=======================================  ================  ================
Figure                                   quad_eco          quad_rebuild
=======================================  ================  ================
Setup WNS, SS (ps)                       +6.8              +41.1
Hold WNS, FF (ps)                        +4.2              +9.3
core_clk insertion, SS (ps)              242 to 282        123 to 196
rx_clk_0 insertion, SS (ps)              94 to 190         89 to 139
Cell area (um2)                          4,032.8           4,060.2
Routed utilization of the core           61.1%             57.6%
=======================================  ================  ================

The quad figures of ``quad_eco`` are sign-off's. Those of ``quad_rebuild``
come from the flow's report before the shift-mode hold ECO, with OCV only
where sign-off applies it.

4. Top trees
------------

The top's trunk keeps its binary shape, with a BUFx16f every 150 um, and
only the trunk nets take the clock layers M6 and M7
(``flow/kudu_llr/pre_global_route.tcl``). The registers, clock gates and
SRAM clock pins of each quarter hang on a designed tree below the trunk's
end point, and the balance step moves whole branches, then only the groups
that are more than 50 ps early (``flow/kudu_llr/clock_balance.tcl``). The
trials ran on the placed top with the rebuilt quad's views and clock wires
estimated on M6, without OCV. The table gives the arrivals at SS before
the balance step.

=====================================================  ===========  ==============  ===========
Structure                                              Quad pins    Top registers   Stages
=====================================================  ===========  ==============  ===========
Trunk every 170 um on M5, tree builder (top_route (4)) 376 (trunk)  547 to 785      about 2,850
Trunk every 150 um, M5 estimate                        402          431 to 763      3,572
Same, M6 estimate                                      363          496 to 592      not run
Larger taps, gates of up to 72 registers uncloned      363          490 to 587      not run
Gates of more than 40 registers cloned                 383          528 to 590      not run
Same, quarter trees on the end points (built)          393          528 to 585      not run
=====================================================  ===========  ==============  ===========

In the built run the balance step took the register groups from 377 to
642 ps to 550 to 637 ps, with 1,318 stages in front of leaf groups, and
the quads' registers came to 601 to 615 ps. The insertion therefore stays
above 600 ps at the tree step. The trunk alone takes about 340 ps to the
end points, 50 to 55 ps a stage against the 0.4 ps per um (60 ps a stage)
of plan section 12, and the port and root add 54 ps.

5. Global routing of the top
----------------------------

The first global route of the rebuilt top ran through its overflow
iterations for 40 minutes without clearing. Of the 54 overflowing routing
cells at iteration 25, 28 had no horizontal capacity at all, every one in
the two rows of cells just inside a quad's top edge:

::

   violation type: Horizontal congestion
           srcs: net:net1173 net:net15807 net:net15801
           comment: capacity:0 usage:3 overflow:3
           bbox = (637.8300, 45.6000) - (638.4000, 46.1700) on Layer -

The quads' top edge lies at 46.17 um, exactly on the 0.57 um routing grid,
so each north pin sat in a cell wholly inside the quad. The quad buffer
nets also carried the trunk's double spacing there (usage 200). With the
grid offset by half a cell and the spacing rule kept to the trunk, the
next global route ended with no overflow. Its hook then stopped on a
dont_touch test_mode buffer (ODB-0369), whose supplies global_connect had
skipped, and the step ran again with the supplies joined one by one.
