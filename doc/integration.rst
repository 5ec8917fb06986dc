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
The chip sees only the ports of ``kudu_llr``. The ports, the registers and
every ordering rule are given in the Kudu-LLR Interface Specification, and
the frame format and link rules in the Kudu-LLR Link Layer Specification.

============
2. Clocks
============

The block takes the clocks below at its ports. reg_clk is made inside the
block and has no port. The periods include +300 ppm.

=============  =============================  ============  ====================
Clock          Source at the chip             Period        Relation
=============  =============================  ============  ====================
core_clk       Chip PLL                       0.941176 ns   Same clock as the
                                                            controllers' channel
                                                            clock
reg_clk        core_clk divided by 2 inside   1.882352 ns   Synchronous to
               the block                                    core_clk
rx_clk_L       Recovered clock of PHY         1.9994 ns     Asynchronous to
               receive lane L                               every other clock
tx_clk_Q       Transmit clock of PHY quad Q   1.9994 ns     Asynchronous to
                                                            core_clk and to
                                                            each other
scan_clk       Tester, on every clock port    10 ns         ``shift`` only
=============  =============================  ============  ====================

The core clock tree of the block is built for an insertion delay of at most
600 ps and a skew of at most 100 ps over both levels, so that it balances with
the controllers. The chip clock tree should reach the block's core_clk pin
with the controllers' insertion delay less the block's. The lane and transmit
clocks enter at the south edge and run straight into their quads, with a
target of at most 350 ps of insertion and 80 ps of skew.

The delivered database (the release run of release 1.0 at commit 01496cd,
measured by the project's own clock tree check on sign-off's extraction)
has the insertion delays below, over the clock pins of every core_clk and
reg_clk register of both levels and the SRAMs. The core clock meets its
targets at SS, and its skew at FF is 98.2 ps.

===========  ==================  ==================
Clock        SS insertion, skew  FF insertion, skew
===========  ==================  ==================
core_clk     522.1 ps, 78.9 ps   378.7 ps, 98.2 ps
rx_clk_L     141.6 ps, 31.0 ps   87.9 ps, 22.2 ps
             (lane 0)            (lane 0)
tx_clk_Q     130.5 ps, 24.4 ps   83.7 ps, 19.4 ps
===========  ==================  ==================


===========
3. Resets
===========

Every reset is active low and may be asserted at any time, with or without
its clock. The block synchronizes each release in its own domain, so the chip
need not time the release. The path from each reset port to the first stage
of its synchronizer is bounded at 700 ps inside the block. The minimum
lengths below hold with the domain's clock running, and the Link Layer
Specification, section 9, derives them.

=============  ==========================  =====================
Reset          Domain                      Minimum length
=============  ==========================  =====================
core_rst_n     core_clk, register divider  16 core_clk cycles
reg_rst_n      reg_clk (AXI4-Lite side)    8 reg_clk cycles
rx_rst_n_L     lane L receive side         8 rx_clk_L cycles
tx_rst_n_Q     quad Q transmit side        8 tx_clk_Q cycles
=============  ==========================  =====================

The register clock divider is held by the core reset, so reg_clk stops while
core_rst_n is asserted. The register reset is also synchronized on core_clk,
so a reg_rst_n asserted during that time reaches the csr before reg_clk
restarts, and the AXI ready outputs stay low until the register logic is out
of reset on both clocks. At power-up the AXI ready and valid outputs and
reg_irq are low from the third core_clk edge of the reset, and the AXI data
outputs are zero from the first reg_clk edge after the core reset ends. The
Link Layer Specification, section 9.3, gives the exact edges. Apart from
that the order at power up is free, and the following sequence is enough.

1. Assert every reset, and start core_clk and the PHY clocks.
2. Release core_rst_n and reg_rst_n after at least 16 core_clk cycles, in
   either order.
3. Release each rx_rst_n_L and tx_rst_n_Q when the PHY has its clock stable.
   The order among them and against the core reset is free.
4. Once the AXI ready outputs are high, program the registers and set
   LINK_ENABLE. The link comes up when deskew is done and the first good SB
   frame has arrived.

Each reset may later be asserted alone. A register reset clears LINK_ENABLE
and so stops the link. A core reset clears the whole link state, and the
link restarts with a new deskew if LINK_ENABLE is still set, so the host must
restart its link as well. A transmit reset of one quad stops NB frames until
it ends. After every stop of the NB stream the first NB frame is an
alignment frame, and the host must deskew again on it. A receive lane in
reset counts as failed, the lane sparing rules apply, and once the link has
deskewed the failure is held until LINK_ENABLE is cleared. Apart from the
register reset during a core reset described above, no port accepts a
transfer while the logic behind it is in reset.

In a four-state chip simulation reg_rst_n must fall from 1 or X to 0, and not
only start at 0. reg_clk is stopped during the core reset, so the register
reset synchronizer is then cleared by its asynchronous edge alone. The
hardware responds to the level and needs no edge.

=========================
4. Register Clock Phase
=========================

The AXI4-Lite master must run on a core/2 clock of the same phase as reg_clk.
Its share of the reg_clk period is 848 ps (section 5), and a master in the
opposite phase would lose a whole core period of 941 ps. reg_phase is a
core_clk output that is high in the core cycle ending at a rising edge of
reg_clk. A master divider built as one core_clk flop that loads reg_phase
rises at the same core edge as reg_clk. The flop should sit near the block's
west edge, and the master's clock is then timed as a generated clock of
core_clk with the same edges as reg_clk. reg_phase is 0 while the core reset
holds the divider, and it has no meaning in ``shift``, where reg_clk is
core_clk.

=======================
5. Port Timing Budgets
=======================

The chip must meet the budgets below, which are the sign-off limits of the
top level. Each gives the share of the period outside the block, with a
minimum delay of 0 outside. Delays are set against the port's clock, and the
PHY lanes against the clock pin of their lane. Every input is driven by
BUFx2_ASAP7_75t_R and every output drives 5 fF.

==========================  =========  ===========  ==========  ==========
Ports                       Clock      Period       Outside     Inside
==========================  =========  ===========  ==========  ==========
rx_data_L                   rx_clk_L   1.9994 ns    1.300 ns    0.700 ns
tx_data_L                   tx_clk_Q   1.9994 ns    1.300 ns    0.700 ns
mcC_* (both directions)     core_clk   0.941 ns     0.517 ns    0.425 ns
axi_*, reg_irq              reg_clk    1.882 ns     0.848 ns    1.035 ns
reg_phase and other ports   core_clk   0.941 ns     65%         35%
==========================  =========  ===========  ==========  ==========

Data inputs are registered at the port and data outputs come from flops, with
two exceptions. mcC_cmd_ready and mcC_wdata_ready reach the valid flops of
the port and skid registers and the clock gate of the port register through
two or three gates. The AXI ready and valid outputs and reg_irq are the AND of their flop and the register reset. The reset
ports carry no budget against a clock (section 3).

=========================
6. Floorplan and Pins
=========================

The block is a strip about six times as long as it is high, placed between
the SerDes row on the south edge and the DDR5 controllers on the north. Four
quads stand along the south edge under a 78 um band of top logic and SRAMs.
The delivered strip is 728.2 x 120.7 um (6.0 to 1) with quads of
176.04 x 42.66 um and 6 um channels (Link Layer Specification, section
11.2), and the hand-off LEF holds its outline. The pins are
placed on the edges below.

==========  =========================================================
Edge        Pins
==========  =========================================================
South       rx_clk_L, rx_rst_n_L, rx_data_L, tx_clk_Q, tx_rst_n_Q,
            tx_data_L, each under its PHY quad
North       mc0_* west of the middle, mc1_* east of the middle
West        core_clk, core_rst_n, reg_rst_n, reg_phase, reg_irq, axi_*,
            scan_en, test_mode, scan_in, scan_out
==========  =========================================================

Quad Q must lie under PHY quad Q, in quad order from west to east. Within a
quad the lane pins run west to east as 0, 1, spare, 2, 3, and each lane's
receive clock, reset and data and its transmit data are grouped in the lane's
slot. Each controller's pins spread over 160 um of the north edge, centred on
its read buffer. Pins on the north and south edges are on M5, pins on the
west edge on M4, and the supply pins on M9. The block routes up to M7. M8
and M9 carry its power grid, and the chip feeds the grid from M9. The block
takes 2% of the 3% static IR drop per rail at its M9 feed points, and each
quad 1% inside. Supply bumps stand in six rows over the whole strip, each
rail's bumps 43.2 um apart on its own M9 straps (scripts/supply_bumps.py
writes them into the sign-off configuration from the routed DEF). With them
the top's drop is 1.86% on VSS and 2.14% on VDD, and the quad's own drop is
0.35% (release run). The VDD figure lies at quad 3's supply pin, where the sign-off
analysis draws the quad's 9.60 mW at one node. Over the top's own cells the
drop is read by ``make own-ir-cells``.

=========================
7. Scan Ports and Modes
=========================

The block has two modes. In ``func`` all clocks run, and scan_en and test_mode
must be 0. In ``shift`` the tester drives every clock port with scan_clk,
scan_en and test_mode are 1, the resets are held steady, and the register
clock divider is bypassed so that reg_clk is core_clk. Every clock gate passes
the clock while scan_en or test_mode is 1.

The block has 20 scan chains, with scan_in[i] and scan_out[i] for chain i.
Chains 4Q to 4Q+3 run through quad Q and chains 16 to 19 through the top
level. A chain changes clock tree only through a lockup latch and never ends
on the first stage of a synchronizer. In the RTL scan_out is low, and the
hand-off netlist has the chains stitched. In ``func`` the scan ports carry
the default budget of 65% of the core period. In ``shift`` every data port
has 65% of the scan_clk period outside. The lane ports (rx_data_L,
tx_data_L) count that share from their clock pin, as in ``func``, and every
other data port from the mean scan_clk arrival at the block's registers.

==================
8. Hand-off Views
==================

Each level is handed over as the views below, collected by ``make
top-handoff`` into ``build/handoff/kudu_llr/`` and by ``make quad-handoff``
into ``build/handoff/kudu_quad/``. The views of a level come from one routed
database. CORNER stands for slow, typical or fast. The views of release 1.0
come from its release run (``runs/release.rst``): the quad's from its
shift-mode ECO variant, the top's from its hold ECO variant.

==================  ==============================  ==========================
View                Top level                       Quad
==================  ==============================  ==========================
GDS                 6_final.gds, with the quads     kudu_quad.gds
                    and macros merged
LEF                 kudu_llr.lef, supply pins on    kudu_quad.lef, supply
                    M9                              pins on M6
Liberty             kudu_llr_CORNER.lib             kudu_quad_CORNER.lib
Netlist             6_final.v                       kudu_quad.v
SPEF                6_final.spef                    kudu_quad.spef
SDC                 kudu_llr_MODE_CORNER.sdc        kudu_quad_MODE_CORNER.sdc
Scan chains         scan_chains.txt                 scan_chains.txt
Gray skew report    kudu_llr_gray_skew.txt          covered by the top's
                                                    report
==================  ==============================  ==========================

The netlists have the scan chains stitched. The scan chain list gives every
chain in shift order, with its flops, its lockup latches and the inversions
from scan_in to each element.

Each level has one SDC for each mode (func, shift) and corner, because a
port budget that counts from the mean clock arrival at the block's registers
depends on the corner. The hand-off SDCs are written by
``scripts/handoff_sdc.tcl`` from the committed constraints, on the netlist
and SPEF of the same set, and read no other file and no environment
variable. Where the committed constraints time a port from the mean arrival,
the hand-off SDC names the register nearest that mean and gives its early
and late arrival after the clock's source, in ps. The arrival is added to an
input delay and subtracted from an output delay, which is how the timer
treats a reference pin, so the external budgets of section 5 are unchanged.
Each file ends by propagating the clocks and selecting OCV analysis, since
its numbers belong to the routed tree and to its own 5% derates.

The files are plain Tcl for OpenSTA and use its ``get_name`` and ``all_inputs
-no_clocks``. OpenSTA passes no rising edge through an ICG whose test enable
is held at 1, so a session in ``shift`` must read the kit's sequential
libraries without the condition on the ICG clock arc (``make
handoff-liberty`` writes such copies), or every gated register is
unclocked. ``make handoff-sdc-check`` reads each hand-off SDC alone with its
netlist and SPEF, the quad's Liberty views standing for the quads at the
top, and fails unless check_setup is clean and the worst slack of each kind
equals the sign-off run of that level within 0.01 ps. The resets, and
quad_id of the quad, have no input delay and are bounded by a maximum delay
alone, so check_setup lists them, and the check accepts such inputs only.
At the top, the quads' lane reset pins are also listed as unconstrained
endpoints, because the quad's Liberty view checks their rising edge only.
The check accepts a macro pin whose other edge is bounded by a maximum
delay.

The SRAM views in the kit are typical only, so the timing of paths through
the macros is an estimate, and the constraints give those cells a derate of
10% in place of 5%. The Liberty views of a level are written without a
driving cell on the clock ports, so that every clock arc starts at the pin.

======================
9. Gray Skew Report
======================

Every crossing between clock domains is either an elastic buffer or gearbox
FIFO, whose words are read under the control of Gray pointers, or a single
status bit through a synchronizer wrapper. Each lane has four pointer buses,
the elastic buffer's write pointer into the core and read pointer back, and
the gearbox FIFO's write pointer into the transmit side and read pointer back,
which gives 80 buses. ``make own-gray-skew`` writes the report for the slow
and fast corners (``build/own_checks/gray_skew_slow.txt`` and
``gray_skew_fast.txt``) from the flat routed design, and fails when a bus
is over either limit below.

================================================  ==========
Figure                                            Limit
================================================  ==========
Spread over the bits of the bus of the arrival    200 ps
at the first synchronizer flop, taken against
its capture clock with both clock trees counted
Delay from the launching flop to the first        700 ps
synchronizer flop, clock latency excluded
================================================  ==========

In the layout each crossing also carries a maximum delay of 700 ps in both
directions without clock latency, with hold exceptions, so the timing checks
bound the delay of every bus, and the report adds the spread.

=======================
10. State of Delivery
=======================

Both levels are routed. In the release run of release 1.0 (commit
01496cd) the quad is signed off (SIGNOFF PASS) and the top is SIGNOFF OPEN
with every miss listed in ``signoff/pending``. The figures below come from
those whole sign-off runs, setup at SS and hold at FF in the functional
mode.

==========  ==============  ============  ==========  =========  ========
Level       Outline (um)    Cells         Cell area   Setup WNS  Hold WNS
                                          (um2)       (ps)       (ps)
==========  ==============  ============  ==========  =========  ========
kudu_quad   176.04 x 42.66  25,281        4,064.3     +35.9      +9.3
kudu_llr    728.2 x 120.7   45,021        8,219.2     -8.9       -1.4
==========  ==============  ============  ==========  =========  ========

The top's open items are one setup endpoint 8.9 ps short
(``u_link.u_sb_frame.s2_crc_ok``), one scan input 1.4 ps short of hold, 16
register clock pins over 60 ps of slew at TT, the drop at a quad's supply
pin that the analysis models as one node, and four V1.S.2 DRC errors at
clock gate pins. The power in the workload is 92.2 mW, of which each quad
takes 9.60 mW.
