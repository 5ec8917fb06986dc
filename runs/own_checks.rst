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
own-gray-skew      Spread and delay to the first synchronizer flop of the
                   80 Gray pointer buses, written as a table for hand-off
own-area           SLVT share of each level, quad utilization, channels
                   between the quads
own-scan-shift     A pattern shifted through every chain of
                   scan_chains.txt on the final netlists (Icarus)
own-reset-sim      Four-state netlist simulation in which no control output
                   of kudu_llr may be unknown after reset (Icarus)
=================  ========================================================

No SDC sets ``set_max_transition -clock_path``, so no clock-pin slew script
is needed.

2. Failing demonstrations
-------------------------

Each check was run once on a doctored copy of a development database under
``build/own_checks/demo`` and failed as below.

================  ===================================  ==========================================================
Check             Bad input                            Result
================  ===================================  ==========================================================
own-area          a third of the quad's cells moved    ``FAIL SLVT 33.25% of 23692 cells (at most 25%)``
                  to SLVT
own-area          u_quad_1 moved 8 um east             ``channels 14.01 -1.99 6.01 um (at most 12)``
own-flat-timing   missing SPEF                         ``FAIL missing input .../missing.spef``
own-flat-timing   quad SPEF without one Gray net       ``FAIL 4 loaded drivers without parasitics``
own-gray-skew     2,000 kohm on one write_gray bit     ``FAIL 80 buses, worst delay 860.2 ps (limit 700),
                                                       worst spread 769.7 ps (limit 200)``
own-scan-shift    chain list one flop short            ``FAIL 8 of 20 chains wrong``
own-reset-sim     mc0_cmd_valid cut off its driver     ``FAIL 7 control outputs unknown``
own-clock-tree    top taken before the SRAM clock      ``FAIL core_clk: 6 of 21742 pins without its clock``
                  pins are hung on the tree
================  ===================================  ==========================================================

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
