Own sign-off checks
===================

1. Checks
---------

The project's own checks run under ``make own-checks`` and read each
level's final netlist, SPEF and database, from the sign-off output when a
whole run has written it and from the flow's results otherwise. Each prints
one verdict line beginning with ``own_`` and exits non-zero on a miss, a
missing input or an unparsed report.

=================  ========================================================
Target             Check
=================  ========================================================
own-flat-timing    Setup and hold of both levels read flat in OpenSTA, the
                   four quads linked with their own SPEF, slow and fast
                   corners in sessions of their own
own-clock-tree     Insertion and skew of core_clk over every register of
                   both levels, and of every rx_clk and tx_clk
own-gray-skew      Delay to the first synchronizer flop and bit-to-bit
                   spread of the 80 Gray pointer buses at SS and FF, in
                   one table of both corners for hand-off (section 5)
own-area           SLVT share of each level, quad utilization, channels
                   between the quads
own-scan-shift     A pattern shifted through every chain of
                   scan_chains.txt on the final netlists (Icarus)
own-reset-sim      Four-state netlist simulation in which no control output
                   of kudu_llr may be unknown after reset (Icarus)
own-ir-cells       Worst static drop of each rail at the top's own cell
                   pins, from the sign-off run's voltage files without the
                   quads' single current points, against the top's 2%
own-clock-current  Average current density of each routed piece of the
                   top's core clock trunk, quarter tree branches and
                   register clock root at FF, against 1 MA/cm2
                   (``top_trunk_width.rst`` section 4), and then of the
                   quad's core_clk root and branch nets
                   (``make own-clock-current-quad``)
=================  ========================================================

No SDC sets ``set_max_transition -clock_path``, so no clock-pin slew script
is needed.

2. Failing demonstrations
-------------------------

Each check was run once on a doctored copy of a development database under
``build/own_checks/demo`` and failed as below.

=================  ===================================  ==========================================================
Check              Bad input                            Result
=================  ===================================  ==========================================================
own-area           a third of the quad's cells moved    ``FAIL SLVT 33.25% of 23692 cells (at most 25%)``
                   to SLVT
own-area           u_quad_1 moved 8 um east             ``channels 14.01 -1.99 6.01 um (at most 12)``
own-flat-timing    missing SPEF                         ``FAIL missing input .../missing.spef``
own-flat-timing    quad SPEF without one Gray net       ``FAIL 4 loaded drivers without parasitics``
own-gray-skew      2,000 kohm on one write_gray bit     ``FAIL 80 buses, worst delay 860.2 ps (limit 700),
                                                        worst spread 769.7 ps (limit 200)``
own-gray-skew      the synchronizers of receive lane    ``FAIL 72 of 80 buses within both limits``, with
                   2's read pointer and of bit 3 of     ``80 buses expected, 76 found`` and the rows
                   transmit lane 0's write pointer      ``not found`` and ``width 4, not 5`` in each quad
                   renamed (``g_read_sync``) in the
                   quad's netlist and SPEF
own-gray-skew      ``OWN_GRAY_SPREAD_LIMIT=50``         ``FAIL 60 of 80 buses within both limits``
                                                        (20 buses over at SS, 4 at FF)
own-gray-skew      ``OWN_GRAY_SPREAD_LIMIT=250``        ``FAIL KUDU_GRAY_SPREAD_LIMIT = 250 is not a limit
                                                        above 0 and at most 200 ps``
own-gray-skew      slow corner file cut after 23 buses  ``FAIL 23 of 80 buses ...; slow corner file ...
                                                        incomplete``
own-scan-shift     chain list one flop short            ``FAIL 8 of 20 chains wrong``
own-reset-sim      mc0_cmd_valid cut off its driver     ``FAIL 7 control outputs unknown``
own-clock-tree     top taken before the SRAM clock      ``FAIL core_clk: 6 of 21742 pins without its clock``
                   pins are hung on the tree
own-ir-cells       the voltage files of the whole run   ``VDD FAIL 3.34% (23.4 mV) at hold16919 (301.5, 71.0)``
                   at a6d3639 (rows along the banks)    and ``VSS FAIL 3.99%``
own-ir-cells       a hardened instance name that the    ``no pin of ['u_quad_9'] in .../VDD.voltage.csv``
                   files do not hold
own-ir-cells       a folder without the files           ``.../VDD.log is missing``
own-clock-current  the routed top of ``top_rebuild      ``FAIL 13 of 32 nets over 1.0 MA/cm2: ...
                   (7)``, trunk at the minimum width    core_clock_end1_net 2.71 MA/cm2 on 14.34 um of M7``
own-clock-current  missing SPEF                         ``FAIL missing input .../missing.spef``
own-clock-current  a tree step's database (no wires)    ``FAIL core_clock_east_1_net is not routed``
own-clock-current  the routed quad of ``rebuild (8)``,   ``FAIL 1 of 7 nets over 1.0 MA/cm2: core_clk_tree_root_net
                   root net at the minimum width        4.84 MA/cm2 on 0.30 um of M3 at 0.018 um``
=================  ===================================  ==========================================================

3. Development results
----------------------

Before the final build the checks ran on a routed quad of the RTL of 01:50
and a top after its clock tree, with SPEF estimated from placement. They are
listed only to show the checks working. The Gray buses passed at both
corners (worst delay 211.4 ps, worst spread 113.8 ps), the scan shift passed
on 20 chains of 512 bits, and the top's SLVT share was 0.03%. The flat
timing, clock tree, quad utilization (61.3%) and reset simulation failed.
The reset simulation found AXI readies, valids and reg_irq unknown for 8 to
10 core cycles after reset, which led to the register reset change of the
RTL (AXI port closed until the register logic is out of reset on both
clocks).

4. Final databases
------------------

``make own-checks`` ran on the routed top of run ``top_route (4)`` and the
routed quad of run ``quad_final``, with the netlists that the top's whole
sign-off run exported and the flow's SPEF of each level. The verdict lines
follow.

::

   own_flat_timing slow: FAIL setup WNS -303.7 ps TNS -2463.0 ps (181 endpoints),
                         hold WNS -192.7 ps TNS -2269.7 ps (21 endpoints)
   own_flat_timing fast: FAIL setup WNS 18.4 ps TNS 0.0 ps (0 endpoints),
                         hold WNS -199.2 ps TNS -5601.2 ps (62 endpoints)
   own_clock_tree slow: core_clk 21882 pins, insertion 798.2 ps, skew 685.3 ps
   own_clock_tree fast: core_clk 21882 pins, insertion 573.7 ps, skew 500.8 ps
   own_gray_skew slow: PASS 80 buses, worst delay 193.9 ps (limit 700), worst spread 102.8 ps (limit 200)
   own_gray_skew fast: PASS 80 buses, worst delay 103.7 ps (limit 700), worst spread 58.2 ps (limit 200)
   own_area kudu_quad: FAIL SLVT 0.00% of 25536 cells (at most 25%), utilization 61.10% of 6606.9 um2
   own_area kudu_llr: PASS SLVT 0.82% of 45936 cells (at most 25%), 4 quads in a row,
                      channels 6.05 6.05 6.05 um (at most 12)
   own_scan_shift: PASS 20 chains shifted 512 bits each, longest 2729 flops, 33723 flops in all
   own_reset_sim: PASS 11 control outputs and 20 transmit lanes known from core cycle 64 to 664

The flat setup miss is the unbuffered 300 um net from the top's
``quad_nb_slice`` register to quad 0, which ends on the quad's input hold
buffer (runs/top_signoff.rst, section 3). The core clock's skew of 685 ps
counts the register clock divider, which sits on an early branch of its own
by design at 97.7 ps; the receive lane clocks exceed 80 ps of skew because
of their capture branch, as before. The first flat run read the top's
constraints without the flag that makes port budgets count from the mean
clock arrival (-628 ps on every port); ``own_flat_read.tcl`` now sets it.
The reset simulation ran on the netlists only, because Icarus does not take
the RTL's packed array parameters.

5. Gray pointer buses
---------------------

Every lane of a quad has a receive unit (``rx_lane``) and a transmit unit
(``tx_lane``), and each unit passes a write and a read pointer to the other
clock as a 5-bit Gray code, one ``kudu_sync`` per bit. The top's own logic
has no lane clock. ``own-gray-skew`` counts from the flat netlist the
``kudu_quad`` instances, the lane units in each and the first synchronizer
stages (``g_write_gray_sync[b].u_sync.stage[0]`` and
``g_read_gray_sync[b].u_sync.stage[0]``), and expects 4 quads x 10 units x
2 pointers = 80 buses of 5 bits. It fails when either count is not 80, when
a unit lacks a pointer, when a bus has another width, when a cell named as a
Gray synchronizer does not fit that pattern, or when one appears in the
top's own logic.

The delay of a bit runs from the clock pin of its launching flop to the D
pin of its first synchronizer flop, without clock latency, as the crossing
bound is set. The spread of a bus is the range over its bits of launch clock
arrival plus delay less capture clock arrival, so the skew of either tree
counts. Both take each bit's latest arrival with the 5% late derate. The
limits are the specification's 700 ps, read as ``max_delay_ns`` from the
quad's limits, and 200 ps. ``OWN_GRAY_DELAY_LIMIT`` and
``OWN_GRAY_SPREAD_LIMIT`` can lower them for a trial, and a higher value
fails the check.

The check reads the flow's final views, which sign-off reads and the
hand-off sets copy: ``6_final.v`` and ``6_final.spef`` of the top (variant
``base``) and of the quad (variant ``eco``). One OpenSTA session for each
corner writes ``gray_skew_slow.txt`` or ``gray_skew_fast.txt``, and a tclsh
step joins them into ``gray_skew.txt`` with one row per bus: width, clocks,
source flops, first synchronizer flops, and delay and spread at SS and FF.
A corner file without its closing line, a bus missing at one corner or a
row that differs between the corners fails the check. Both corners read the
same SPEF, since the kit has one extraction corner, and sign-off's
``SS.spef`` and ``FF.spef`` differ from the flow's only in the date line.

The table below compares the run on the quad before its ECO (section 4,
run ``quad_final``) with the run on the released databases (runs
``top_route (4)`` and ``quad_eco``). Both passed, 80 of 80 buses.

=================  =========  =========  ==============================================
Figure             Before     After      Bus after the ECO
=================  =========  =========  ==============================================
Worst delay, SS    193.9 ps   278.4 ps   ``u_quad_0/g_tx_lane[1].u_tx_lane.read_gray``
Worst spread, SS   102.8 ps   102.9 ps   ``u_quad_0/g_tx_lane[3].u_tx_lane.write_gray``
Worst delay, FF    103.7 ps   142.8 ps   ``u_quad_0/g_tx_lane[1].u_tx_lane.read_gray``
Worst spread, FF   58.2 ps    58.3 ps    ``u_quad_0/g_tx_lane[3].u_tx_lane.write_gray``
=================  =========  =========  ==============================================

The run on the released databases printed these verdict lines.

::

   own_gray_skew slow: 4 kudu_quad x 10 units x 2 pointers = 80 buses expected, 80 found, 80 wanted
   own_gray_skew slow: PASS 80 buses, worst delay 278.4 ps (limit 700), worst spread 102.9 ps (limit 200),
                       0 over or unmeasured
   own_gray_skew fast: PASS 80 buses, worst delay 142.8 ps (limit 700), worst spread 58.3 ps (limit 200),
                       0 over or unmeasured
   own_gray_skew table: PASS 80 of 80 buses within both limits at SS and FF, SS delay 278.4 ps,
                        SS spread 102.9 ps, FF delay 142.8 ps, FF spread 58.3 ps

The delay grew because the shift-mode hold ECO put delay cells on 50 of the
100 first stages of each quad, every bit of the 10 pointers that cross into
the core clock. Their delay rose by 90 to 140 ps at SS (receive write
pointers from about 100 ps to at most 244 ps, transmit read pointers to at
most 278 ps). The transmit read pointers' spread fell from up to 83.5 ps
to at most 39.0 ps and the receive write pointers' rose to at most 21.0 ps.
The worst spread is on a transmit write pointer that the ECO did not touch.

The failing runs of ``own-gray-skew`` in section 2, other than the first,
were made on the released databases or copies of them, through ``make
own-gray-skew`` and its variables, and the last two through the tclsh step
alone.

Three points stay open. The table belongs in the top's hand-off set as
``kudu_llr_gray_skew.txt``, written there by ``make own-gray-skew
OWN_GRAY_TABLE=...``, but the ``top-handoff`` target does not run the check
yet, so the set holds no table. The spread compares each bit's latest
arrival only, because the crossings have no hold check from which an
earliest arrival could be read, so the gap between the rise and the fall of
one bit is not counted. The top was routed with the quad before the ECO,
and the check links the ECO quad's netlist into it.

7. Results on the rebuilt levels
--------------------------------

``make own-checks`` ran on the top of run ``top_rebuild (4)`` and the quad
with its ECO, with sign-off's SS and FF extraction of both whole runs.

================  ======  ===========================================================
Check             Result  Figures
================  ======  ===========================================================
own_flat_timing   FAIL    setup -83.9 ps at SS (127 endpoints), hold -75.7 ps at FF
own_clock_tree    FAIL    core_clk 668.3 ps at SS, skew 119.6 ps (SS), 136.4 ps (FF);
                          lane clocks at most 147.0 ps, skew at most 41.6 ps
own_gray_skew     PASS    80 of 80 buses; 294.3 ps and 68.1 ps at SS, 140.3 ps and
                          32.8 ps at FF
own_area          PASS    quad 57.99% of 7,046.5 um2, SLVT 0.00%; top SLVT 0.34%,
                          channels 6.26 um
own_scan_shift    PASS    20 chains, 512 bits each, longest 2,731 flops
own_reset_sim     PASS    11 control outputs and 20 transmit lanes known
================  ======  ===========================================================

The clock tree check now counts the core_clk and reg_clk registers and the
SRAM clock pins, without the register clock divider's own pin.

8. Slew check of the flow
-------------------------

``make top-slew-check`` (``flow/kudu_llr/slew_repair.tcl``, pass
``check``) is the last step of ``make top-slew``, not one of
``make own-checks``. It reads the final top with the flow's own
extraction, one mode and corner a session (func at SS, TT and FF, shift at
SS), and fails on any pin or output port over the library's 320 ps limit
and, at TT, on any register or SRAM clock pin over 60 ps; a report line
that it cannot parse stops it. It was run on two databases of
``rebuild (14)`` that sign-off had failed:

======================  ==========================================================
Input                   Result
======================  ==========================================================
the hold ECO's result   func at SS: ``4 pins over the slew limit at slow``
(variant eco)           (place13501/A 385.6 ps, place13333/A 360.0 ps,
                        place13217/A 353.7 ps, place13463/A 345.3 ps)
the swapped top         func at TT: ``1 pins over the slew limit and 17 register
(variant vt)            clock pins over the clock slew limit at typical``, worst
                        u_sb_decode.g_channel[1].wd_skid_valid$_SDFF_PN0_/CLK
                        68.3 ps
======================  ==========================================================

Sign-off's own run on the swapped top gave the same pins and figures
(electrical: 4 pins over at SS, worst place13501/A 0.3856 ns; clocks: 17 of
11,142 pins over at TT, worst 68.332 ps at the same pin), so the flow's
extraction with via resistance reads these nets as sign-off does.
