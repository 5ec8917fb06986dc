=================================
Kudu-LLR Integration Notes
=================================

=============
1. The Block
=============

Kudu-LLR (top module ``kudu_llr``) is the link layer between one 16-lane host
link with four spare lanes and two DDR5 controllers. It is delivered as one
hardened top level that contains four placed copies of the hardened lane-quad
partition ``kudu_quad`` (``u_quad_0`` to ``u_quad_3``) and six SRAM macros.
The chip sees only the ports of ``kudu_llr``. The port list, the registers and
every ordering rule are given in the interface specification, and the frame
format and link rules in the link layer specification.

============
2. Clocks
============

The block takes the clocks below from the chip. Only core_clk, the lane
clocks and the transmit clocks are driven from outside in ``func``. reg_clk
is made inside the block.

=============  =============================  ============  ====================
Clock          Chip source                    Period        Relation
=============  =============================  ============  ====================
core_clk       Chip PLL                       0.941176 ns   Same clock as the
                                                            DDR5 controllers'
                                                            channel clock
reg_clk        Inside the block, core_clk     1.882352 ns   Synchronous to
               divided by 2                                 core_clk
rx_clk_L       Recovered clock of PHY         1.9994 ns     Asynchronous to
               receive lane L                               every other clock
tx_clk_Q       Transmit clock of PHY quad Q   1.9994 ns     Asynchronous to
                                                            core_clk and to
                                                            each other
scan_clk       Tester, on every clock port    10 ns         ``shift`` only
=============  =============================  ============  ====================

All receive clocks carry the host's frequency and all transmit clocks the
buffer's reference, so the PHY must not run a lane from another reference.
The periods above include +300 ppm. The core clock tree of the block has an
insertion delay of at most 600 ps and a skew of at most 100 ps across both
levels, so that it balances with the controllers. The chip clock tree should
meet the block's core_clk pin with the controllers' insertion less the
block's.

=======================
3. Resets and Order
=======================

Every reset is active low and may be asserted at any time, with or without
its clock. Each is released inside the block through a synchronizer in its
own domain, so the chip need not time the release. The minimum lengths below
hold with the domain's clock running and are derived in the link layer
specification.

=============  ==========================  =====================
Reset          Domain                      Minimum length
=============  ==========================  =====================
core_rst_n     core_clk, register divider  8 core_clk cycles
reg_rst_n      reg_clk (AXI4-Lite side)    2 reg_clk cycles
rx_rst_n_L     lane L receive side         4 rx_clk_L cycles
tx_rst_n_Q     quad Q transmit side        4 tx_clk_Q cycles
=============  ==========================  =====================

The register clock divider is held by the core reset, so reg_clk stops while
core_rst_n is asserted. A reg_rst_n asserted during that time clears its
synchronizer at once and acts at the first edges of the restarted clock,
before the AXI ready outputs rise 2 reg_clk cycles after the core reset
ends. The order at power up is therefore free, and the following is enough.

1. Assert every reset, and start core_clk and the PHY clocks.
2. Release core_rst_n and reg_rst_n after at least 8 core_clk cycles, in
   either order.
3. Release each rx_rst_n_L and tx_rst_n_Q when the PHY has its clock stable.
   The order among them and against the core reset is free.
4. Program the registers and set LINK_ENABLE. The link comes up when deskew
   is done and the first good SB frame has arrived.

Each reset may later be asserted alone, with the effects given in the link
layer specification. A register reset clears LINK_ENABLE and so stops the
link. A core reset clears the whole link state, and the link restarts with a
new deskew if LINK_ENABLE is still set, so the host must restart its link as
well. A transmit reset of one quad stops NB frames until it ends and damages
the frames that the quad sends before the next alignment frame, which the
host then has replayed. A receive lane in reset counts as failed, and the
lane sparing rules apply. When its reset ends the lane rejoins the link
through a new deskew hunt. No port accepts a transfer while the logic behind
it is in reset.

In a four-state chip simulation reg_rst_n must fall from 1 or X to 0, and not
only start at 0, because reg_clk is stopped during the core reset and the
register reset synchronizer is then cleared by its asynchronous edge alone.
The hardware responds to the level and needs no edge.

===================
4. Use of reg_phase
===================

reg_clk is core_clk divided by two inside the block, and its phase is fixed by
the core reset. The AXI4-Lite master must run on a core/2 clock of the same
phase, because the budget of 1,035 ps inside the block leaves 848 ps outside
and a master in the opposite phase would lose a core period. reg_phase is a
core_clk output that is high in the core cycle ending at a rising edge of
reg_clk. A master divider built as one core_clk flop that loads reg_phase
rises at the same core edge as reg_clk. The flop should sit near the block's
west edge, and the master's clock is then timed as a generated clock of
core_clk with the same edges as reg_clk. reg_phase has the default budget of
65% of the core period outside the block. It is 0 while the core reset holds
the divider, and it has no meaning in ``shift``, where reg_clk is core_clk.

======================
5. Port Timing Budgets
======================

The budgets below give the share of the period outside the block. Input and
output delays are set against the port's clock, except the PHY lanes, whose
delays are set against the clock pin of the lane. Every input is driven by
BUFx2_ASAP7_75t_R and every output drives 5 fF.

==========================  =========  ===========  =================  ==========
Ports                       Clock      Period       Outside the block  Inside
==========================  =========  ===========  =================  ==========
rx_data_L                   rx_clk_L   1.9994 ns    1.300 ns           0.700 ns
tx_data_L                   tx_clk_Q   1.9994 ns    1.300 ns           0.700 ns
mcC_* (both directions)     core_clk   0.941 ns     0.517 ns           0.425 ns
axi_*, reg_irq              reg_clk    1.882 ns     0.848 ns           1.035 ns
reg_phase and other ports   core_clk   0.941 ns     65%                35%
==========================  =========  ===========  =================  ==========

Data inputs are registered at the port and data outputs come from flops.
Two kinds of port differ. mcC_cmd_ready and mcC_wdata_ready go straight to
the register enables behind the controller ports, which is the tightest path
inside the 425 ps share, and the AXI ready outputs are the AND of two
flops. Reset inputs are asynchronous to the block. They are bounded by a
maximum delay of 700 ps from the port to their synchronizers and are not
otherwise timed against a clock. The scan ports carry the default 65% budget
on core_clk in ``func`` and are timed against scan_clk in ``shift``.

======================
6. Floorplan Placement
======================

The block is a strip about six times as long as it is high, placed between
the SerDes row on the south edge and the DDR5 controllers on the north. The
current floorplan is 644 x 107 um, four quads of 155.1 x 44.9 um along the
south edge under a 62 um band of top logic and SRAMs. The final outline is
the one in the hand-off LEF. The pins are placed on the sides below.

==========  =========================================================
Edge        Pins
==========  =========================================================
South       rx_clk_L, rx_rst_n_L, rx_data_L, tx_clk_Q, tx_rst_n_Q,
            tx_data_L, each under its PHY quad
North       mc0_* west of the middle, mc1_* east of the middle
West        core_clk, core_rst_n, reg_rst_n, reg_phase, reg_irq, axi_*,
            scan_en, test_mode, scan_in, scan_out
==========  =========================================================

The quads sit along the south edge in quad order from west to east, and quad Q
must lie under PHY quad Q. Within a quad the lane pins run west to east as 0,
1, spare, 2, 3, and each lane's receive clock, reset and data and its transmit
data are grouped in the lane's slot. Each controller's pins spread over 160 um
of the north edge, centred on its read buffer, mc0 west and mc1 east of the
middle. Pins on the north and south edges are on M5, pins on the west edge on
M4, and the supply pins on M9. The block routes up to M7. M8 and M9 carry its
power grid, and the chip feeds the grid from M9. The block takes 2% of the 3%
static IR drop per rail at its M9 feed points, and each quad 1% inside.

=========================
7. Scan Ports and Modes
=========================

The block has two modes. In ``func`` all clocks run. In ``shift`` the tester
drives every clock port with scan_clk (10 ns), scan_en and test_mode are 1,
and the register clock divider is bypassed so that reg_clk is core_clk.

The block has 20 scan chains, with scan_in[i] and scan_out[i] for chain i.
Chains 4Q to 4Q+3 run through quad Q and chains 16 to 19 through the top
level. A chain changes clock tree only through a lockup latch. In the RTL
scan_out is tied low, and the netlist of the hand-off has the chains
stitched. test_mode must be 0 in ``func``. scan_en must be 0 in ``func``.

==================
8. Hand-off Views
==================

The block is handed over as the views below, built by ``make`` from the
repository. Every view comes from the same routed database.

==================  ==========================================================
View                Content
==================  ==========================================================
GDS                 Layout of kudu_llr with the quads and macros merged
LEF                 Abstract with the outline, pins and routing blockages up
                    to M7, power pins on M9
Liberty             Timing model of kudu_llr at the SS and FF corners
Netlist             Verilog netlist with scan stitched
SPEF                Parasitics of the top level and of each quad
SDC                 Constraints for ``func`` and ``shift``
Gray skew report    Bit-to-bit spread and delay to the first synchronizer
                    flop of each of the 80 Gray buses
==================  ==========================================================

The SRAM views in the kit are typical only, so the Liberty timing of paths
through the macros is an estimate.

In this version both levels are placed and nothing is routed. Scan
stitching, the clock tree, routing and the views from a routed database are
not built yet, and the quad's timing views used at the top come from its
placed database with ideal clocks. The placed levels give the figures below,
with placement parasitics and ideal clocks, setup at the slow corner and hold
at the fast corner. Hold figures before the clock tree are not meaningful.

==========  ==============  ============  ==========  =========  ========
Level       Outline (um)    Cells placed  Cell area   Setup WNS  Hold WNS
                            (no taps)     (um2)       (ps)       (ps)
==========  ==============  ============  ==========  =========  ========
kudu_quad   155.1 x 44.9    23,591        3,746.9     +105.1     -0.4
kudu_llr    644.4 x 106.9   40,244        7,103.1     +2.8       -11.0
==========  ==============  ============  ==========  =========  ========

The top's figures cover its own cells, with the quads read through their
placed views. Its worst setup paths run from the controller ready inputs of
channel 1 into the command buffer and credit logic of that channel, whose
pins lie about 170 um east of it. They have the least margin in the block.

The placed quad predates the last change to its receive lanes (the lock and
marker give-up rules of the deskew hunt), so the quad, and the top with the
quad's new views, must be built again from the final RTL. A
clock tree trial of the quad left hold violations of up to 172 ps at the fast
corner on the receive data inputs, where the PHY gives 0 ps of hold at the
pin against about 170 ps of lane clock insertion, and hold at those inputs is
still open.
