Top-level global routing
========================

1. First global route
---------------------

The first global route of the top ran on the floorplan of run top_place (4),
on the clock tree of ``runs/top_cts.rst``. FastRoute did not converge: after
ten rounds its congestion report still listed more than 20,000 gcells (the
report stops there) with about 51,700 of overflow, and the rounds went on
at about a minute each.

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   violation type: Horizontal congestion
     srcs: net:rx_data_16[22] net:rx_data_16[16] net:rx_data_15[30] net:net473
     comment: capacity:0 usage:4 overflow:4
     bbox = (503.8800, 5.7000) - (504.4500, 6.2700) on Layer -

About 30,300 of the overflow lay over the quads, where only M6 and M7 are
free. The lane ports sit under the quads, where the strip has no rows, so
the placer put all 1,304 lane port buffers into the 6 um channels and the
slivers at the strip ends, and every lane net crossed its quad twice. The
rest lay at x = 240 to 280 um and 360 to 400 um, where the outer retry
banks open their 512 data pins into a 15 um gap to the inner bank.

2. Cause and fix
----------------

The quads now stand nine rows (2.43 um) above the core edge. With the 1 um
row halo around macros, five rows remain under each quad, and the placer put
all 1,304 lane port buffers there, right above their pins. The bank pairs
are 40 um apart instead of 15 um. The check of the floorplan that holds the
quads within 1 um of the core edge fails on purpose with this layout.

3. Second global route
----------------------

On the frozen RTL, with the routed quad's views and the new floorplan, the
overflow over the quads fell to about 10,000 and the band's hot spots moved
onto the inner banks: the retry banks stand across the band like walls, and
all traffic along the strip crosses them on M6 or in the 5 um channels above
and below. Reserving 10% instead of 25% of M4 to M7 cut the overflow after
five rounds from 32,621 to 26,229. The flow then leaves the rest to the
detailed router.

==================================  ==============  ==============
Figure                              First route     Second route
==================================  ==============  ==============
Overflow after five rounds          45,940 (cap)    26,229
Overflow at the end                 not reached     36,021
Overflow over the quads             30,300          about 10,000
==================================  ==============  ==============

The final report of the second route shows the cause. M7 carries 1.6% of its
tracks and M5 16%, while the horizontal layers M2, M4 and M6 carry nearly all
of the overflow (4,634, 14,082 and 15,809). In a strip six times as long as
it is high, nearly every top-level net runs east and west.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              880815        325572           36.96%             5 /  1 / 4634
   M4             1011050        393254           38.90%             5 /  1 / 14082
   M6              864173        353331           40.89%             6 /  0 / 15809
   M7              878249         14009            1.60%             1 /  1 / 55
   Total          5854404       1586089           27.09%            20 / 10 / 36021

4. Global routing step of the flow
----------------------------------

The stock step passes -allow_congestion to its first route only. After its
repair it routes again incrementally, and that route stopped on the same
overflow:

::

   [WARNING GRT-0115] Global routing finished with congestion.
   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

The top therefore routes from ``flow/kudu_llr/global_route.tcl``: one route
of three rounds, no repair at global route, and the stock names for the
detailed router. Three rounds left an overflow of 53,199, against 36,021
after ten. At the end of this route the flow's timing showed a setup slack of
-643.4 ps (the lockup latch paths into the register clock's first scan flops,
seen only with scan_en free) and a hold slack of -155.4 ps.

5. Detailed routing
-------------------

Detailed routing started on that route, limited to ten rounds. Pin access
took 4 minutes. The first round reached 20% after 7 minutes, and the router
reported pins of the inner retry bank that it could not reach:

::

   [ERROR DRT-0255] Maze Route cannot find path of net
     u_link.u_retry_store.g_bank\[1\].u_bank.read_data\[213\] in worker of routeBox
     ( 279300 63840 ) ( 283290 67830 ).

The run was stopped before its first round ended, so no routed database,
final report, GDS or sign-off run exists for the top.

6. Height of the band
---------------------

The overflow lay over the inner retry banks and in the free rows above and
below them. A cut across the strip at the inner west bank (x = 267 um) meets
about 1,400 nets, of which the outer bank's 512 data nets and the frame,
retry and SB decode logic make up most. Over a bank only M6 runs along the
strip, so such a cut offered about 1,600 tracks in all, which the detours
then exceeded.

Turning the banks by 90 degrees was ruled out. Their 520 signal pins sit on
M4 at a 0.048 um pitch, and a turned pin is 0.024 um wide across the M4
direction, while the pad of VIA45 on M4 is 0.046 um wide, so no pin could be
reached without a spacing error to its neighbour. The band was therefore
made taller and the banks were moved. Each trial below placed the top on the
frozen RTL with the routed quad's views and ran eight rounds of global
routing on the placed database, without the clock tree
(``flow/kudu_llr/judge_route.tcl``, run by ``make top-judge``).

===========  ==========================  ========  ==========  ===============
Band (um)    Banks                       Gap (um)  Overflow    Setup (ps)
===========  ==========================  ========  ==========  ===============
70           against the north edge      40        3,986       -811.3
70           against the north edge      56        2,406       -336.4
74           against the north edge      40        4,016       -430.3
70           outer ones on the quads     40        19,983      -1,135.5
74           outer ones on the quads     40        10,937      -500.1
78           against the north edge      40        256         -138.0
===========  ==========================  ========  ==========  ===============

Setup is the slack after the global route, before any repair at that stage.
With 70 and 74 um the overflow gathered over the inner east bank (x = 360 to
400 um), while the west pair stayed clear. Placing the outer banks on the
quads made it worse, because the traffic of the middle then had to pass
between two walls at different heights. With 78 um the only overflow left
was 237 on M3 over quad 0 and 18 on M6, so the band is now 78 um and the
banks stand against the north edge. The strip is 647.8 x 123.1 um, a ratio
of 5.3 to 1 instead of 6 (plan 11.2).

The floorplan check's rule for the banks was widened from the middle third
to the middle half of the strip, because the 40 um gap puts the outer banks'
centres at x = 194.0 and 453.8 um, outside the middle third (216 to 432 um).

7. Detailed routing of the 78 um band
-------------------------------------

The first run on the new floorplan routed globally with no overflow after
the clock tree and its repair, and stopped in the first round of detailed
routing at bank 0:

::

   [WARNING DRT-0419] No routing tracks pass through the center of Term
     u_link.u_retry_store.g_bank\[0\].u_bank.u_macro/rd_out[0]
   [ERROR DRT-0255] Maze Route cannot find path of net
     u_link.u_retry_store.g_bank\[0\].u_bank.read_data\[0\] in worker of routeBox
     ( 207480 71820 ) ( 211470 75810 ).

The banks stood at y = 75.060 um, which put every pin centre 36 nm off the
M4 tracks (y = 0.012 + 0.048k um). The read buffers happened to sit on the
grid. The floorplan now lowers each SRAM until its first signal pin lies on
an M4 track (banks at y = 75.024 um). The DRT-0255 of the earlier band at
bank 1 (section 5) had the same cause.

The second run reached 29,958 violations after the first round, 6,872 after
the second and 76 after the fifth, where it stalled. Of the 92 in the report
of the fifth round, 72 were RECTONLY errors on M4 and M5 at the turns of the
core clock trunk, whose double-width rule makes an L-shaped outline at each
bend, and most of the rest were spacing errors between the trunk and the
supply straps. The trunk keeps double spacing and normal width now.

The third run, with double spacing only on the trunk, routed clean. Global
routing after the clock tree and its repair had no overflow (15 minutes,
584 hold buffers), and detailed routing reached 0 violations in its seventh
round (29,148, 6,207, 470, 67, 13, 13, 0), in 58 minutes on 10 threads with
a peak of 30 GB. Fill, extraction, the final report and the GDS with the
routed quads merged followed.

8. Result
---------

The table gives the flow's final report of the routed top (run
``top_route (4)``). It times the flow's constraints, in which scan_en is
left free, so its worst setup paths at the slow corner are the scan paths
into the register clock's first flops (``u_csr.*/SI``), which sign-off's
func mode does not have.

==========================================  ====================================
Figure                                      Value
==========================================  ====================================
Global routing overflow                     0
Detailed routing violations                 0
Setup WNS, slow (flow, scan_en free)        -213.9 ps (u_csr scan inputs)
Worst func setup endpoints, slow            -63.4 ps (channel 1 write-data clock
                                            gate enable), -59.8 ps
                                            (nb_frame.sel_frame), -37.5 ps
                                            (channel 0 cmd_out)
Hold WNS, fast                              -7.0 ps (read buffer 0 wd_in)
Cells, standard-cell area, SLVT             45,917, 7,848.0 um2, 0.8%
Core clock latency, slow (flow report)      97.7 to 798.2 ps over every pin
==========================================  ====================================

The enable of a clock gate fed from a controller ready input arrives from
a port whose delay counts from the mean register clock, while the gate's
own clock arrives earlier by the depth of the branch below it, about 130 to
275 ps. A trial of the levelling that moves the stages common to a gate's
groups in front of the gate (432 fewer delay cells) did not change this
path (-94.7 ps against -92.3 ps at the clock tree), so it was not kept.
