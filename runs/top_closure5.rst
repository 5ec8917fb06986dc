Fifth top closure round
=======================

The routed base of ``top_rebuild (7)`` (``runs/top_closure4.rst`` section
5) was taken through the hold ECO and the V1 repair again with the fixes
below, on 8 threads in the same worktree, as the run ``top_eco_loads``.
The base, its slack lists and the quad were not rebuilt. The tree change
of ``top_cts_corners.rst`` came later and is not in this run.

1. Delay chains by their loads
------------------------------

Sign-off's electrical check of ``top_rebuild (7)`` failed on one net: the
hold ECO had put the chain of the lockup path from ``scan_lockup_18_1`` to
``u_link.rx_sb_slice[117]/SI`` beside the latch, so its last HB4xp67 drove
the whole scan net (slew 0.411 ns at 4 pins, 24.69 fF against 23.04 fF).
The hold ECO placed every startpoint chain at its driver. Delay cells have
slow edges by design, so the long wire belongs to the driver.

``flow/kudu_llr/eco_hold.tcl`` now places a startpoint chain in the middle
of the loads of the startpoint's net where those loads lie within 20 um of
each other, and keeps it by the driver otherwise (17 of 69 chains in this
run). After legalization it lists each delay cell whose output net spans
more than 40 um. The table gives the half perimeter of the delay cells'
output nets in the two ECO runs on the same base, read from the ECO's
output databases.

=====================================  ===================  ===================
Delay cell output nets                 top_rebuild (7)      top_eco_loads
=====================================  ===================  ===================
delay cells                            198                  198
longest                                116.3 um (HB4,       44.9 um (HB2,
                                       scan_lockup_18_1_q)  _10479_)
second                                 76.4 um (HB3,        38.6 um
                                       scan_lockup_19_1_q)
over 40 um                             3                    1
=====================================  ===================  ===================

The chains, the cell choice and the slew repair after them (18 violations
found, 16 buffers inserted) are the same in both runs. Sign-off's
electrical check has not read the new result, since the chain did not reach
sign-off (section 4).

2. Pass limit of the ECO's route
--------------------------------

The ECO destroys every signal wire and routes the top again from the
guides. In the first attempt of this run one M4 short between VDD and
``u_sb_decode.g_channel[0].g_bank[0].g_row[7].entry_clk_copy2`` stood from
the 17th pass to the 43rd, while a stubborn-tile pass grew from 3 to more
than 16 minutes; the run was stopped there. A second attempt was stopped by
the kernel for want of memory, while two testbench compiles of 9.5 GB each
ran beside it. The third stopped the route after 32 passes
(``-droute_end_iter 32``) and ended with the same single short, written to
the ECO's report.

3. V1 repair
------------

Two changes to ``flow/kudu_llr/drc_repair.py`` came from ``top_rebuild
(7)``, where the repair left two pairs of a routed cut and a cut inside the
CLK strap of an ICGx8DC on the same net. Run again from its own output
with only the current pair's places closed, both pairs closed in one round
(``core_clock_q1_tap30_net`` and ``core_clock_q2_tap11_net``, 0 pairs and
0 markers left). The places that earlier rounds had closed had left the
router only an access point on a closed place, where it ignores
obstructions. A pin pair that comes back now opens the net's earlier
places. Mirroring the gate in place was also tried on the same database and
dropped: the gate's scan enable net spans the whole quarter, and its new
route left 41 markers after one round.

The repair also takes the router's own leftovers from the ECO's report
(``--router-drc``): the signal net with the fewest pins in each marker is
routed again with the marker's place closed, and the target fails while
any such marker is found again in the whole database. On the routed quad
with an invented short on a two-pin net the marker was routed away and the
repair passed. With a marker that names only VDD it failed
(``1 of the router's own markers left``, exit 1).

``top-drc-repair`` now writes its result, report and GDS before it fails,
and ``make signoff`` records the failure and goes on to the swaps and
sign-off, so that one run shows every miss.

4. The chain on the routed base
-------------------------------

The hold ECO's slack sessions (one mode and corner a session) give the
figures below against the base. In ``top_rebuild (7)`` the same stage
ended at -14.4 ps of setup (4 endpoints) and -1.1 ps of hold (1).

==============  ==================  ==================
Stage           Setup, SS (ps)      Hold, FF (ps)
==============  ==================  ==================
base            -10.2 (3 misses)    -69.3 (65), shift -97.0 (83)
hold ECO        -13.2 (4 misses)    -8.8 (3), shift -8.8 (4)
==============  ==================  ==================

The worst hold miss after the ECO is
``u_sb_decode.g_channel[0].g_bank[0].g_row[4].stored[38]/SI`` (6.5 ps
before, -8.8 ps after), an endpoint that the ECO did not touch, moved by
the new route. The threshold swaps of the next stage cleared misses of this
size in ``top_rebuild (7)``.

The V1 repair found 15 pairs and the router's one short. After six rounds
one pair was left on ``core_clock_q1_tap29_net`` (a pin pair, whose places
were opened in rounds 3 and 5) and the checker found 24 new markers, all
shorts of rerouted clock nets on M2 and one on M6. The router's own short
was gone. The scratch router stops after four passes and left 0 to 33
violations a session, so each round chased the shorts of the last one.

A second pass was run by hand on the first pass's result, with its 24
markers and the router's short given as the router report. Its first round
rerouted the smaller net of each short and left 1 pair and 25 markers, its
second 2 pairs and 94 markers, and it was stopped there. The repair does
not converge on this route: the pairs and shorts lie in the band of bank 0's
entry clock gates of sb_decode (x 352 to 360 um, y 75 to 92 um), where
each scratch route of four passes left 0 to 33 violations (median 9 in the
first pass) that the next round had to take up. The scratch router's pass
count, the size of its sessions, or a fix of the pin pairs at placement
(the ICGx8DC CLK strap) were the next steps. All 15 pairs are of this kind:
a routed cut beside a cut of the CLK strap of an ICGx8DC on a core clock
tap net.

The repair was then run from the ECO's result again with the scratch
router stopping after nine passes instead of five, for three rounds, on 8
threads. It was stopped by its time limit during the third round's routes.
Its sessions left far fewer violations, and both counts fell each round:

=====  ====================  ====================
Round  Five passes           Nine passes
=====  ====================  ====================
1      15 pairs, 1 marker    15 pairs, 1 marker
2      3 pairs, 60 markers   3 pairs, 28 markers
3      1 pair, 41 markers    0 pairs, 13 markers
=====  ====================  ====================

A round's markers are the new checker markers of the round before it (the
router's short in round 1). The first round's sessions left 0, 0, 0, 16 and
6 violations with nine passes, against 2, 9, 9, 17 and 33 with five, and no
session took more than 13 GB. ``drc_repair.py`` now stops the scratch
router after nine passes. Whether the repair closes every pair and marker
on this route within its six rounds has not been run.

Not run on this result: the threshold swaps, the hand-off set, sign-off
and the own checks. The figures of ``top_rebuild (7)`` stand in the README.
