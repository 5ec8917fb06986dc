Mutant survivors
================

1. Result
---------

The sign-off command's mutant draw was run on commit 97c5f12 at both
levels, with the ten bench runs of ``tb/runs.txt``. Both levels meet their
bars, 85% of 30 mutants over all modules and 70% of 20 in control logic.

=========  ==============  ==============  =============================
Level      All             Control         Output folder
=========  ==============  ==============  =============================
kudu_quad  27 of 30        17 of 20        build/signoff/bench_top.quad
kudu_llr   27 of 30        15 of 20        build/signoff/bench_top.mutants
=========  ==============  ==============  =============================

Four checks were added to the testbench for this result: a held alignment
row with two spoiled markers on lane 17 (errors run), a second failure that
must take the link down after the first went to the spare, the quad 0 spare
locked at bit offset 26 (both in the sb_lanes run), and a copied marker in
one data frame that lanes 0 and 1 must give up without a relock (skew run).
The top went from 23 to 27, the quad from 26 to 27 of its draw.

2. Survivors
------------

The survivors of the top's draw are listed below with the reason that no
check catches them yet.

======  ==========================================  ==================================================
Number  Mutant                                      Reason
======  ==========================================  ==================================================
5       tx_lane.sv:118, lane_active stuck at 1      The extra write falls in the first core cycle of
        (quad 3, lane 1)                            a transmit or core reset, into the word at the
                                                    write address, which is written again before the
                                                    read side reaches it. No port shows it.
24      link_counter.sv:15, saturation constant     Needs 64,511 retry requests, over 120 us of
        bit 10 inverted                             simulation, beyond the 40 s bench budget.
27      kudu_clock_mux.sv:12, select_test stuck 0   test_mode is defined for shift only, where no
                                                    functional behaviour is specified at the ports.
                                                    The scan shift simulation on the netlist covers
                                                    the mux.
95      rx_lane.sv:564, stall_count bit 3 stuck 1   The lane fails about 8 cycles early. A clock stop
        (control)                                   on lane 7 against the 60-cycle lower bound may
                                                    catch it; not tried.
100     rx_lane.sv:369, words_held bit 3 stuck 1    Not treated.
101     rx_lane.sv:393, deskew_hold stuck at 0      The specification does not say whether an overrun
                                                    during a hunt counts as an overflow.
106     rx_lane.sv:236, lock_offset bit 3 stuck 1   Not treated.
107     tx_lane.sv:127, write_word inverted         Not treated.
======  ==========================================  ==================================================

3. Weakness
-----------

The held-row check reaches mutant 3 only because lane 15 is the last lane
to deliver its slices at seed 3 of the errors run. If the run's random draws
change, the check still runs and passes but may stop reaching the mutant,
and nothing flags that.

Counts on the bench with the directed cases
-------------------------------------------

The function checks of a clean clone of a6d3639 (``make ci``) caught 27 of
30 mutants and 19 of 20 control mutants in the quad, and 28 of 30 and 16
of 20 at the top. Lines and branches were covered at 100% and 100% in the
quad and 99.85% and 99.81% at the top. The survivors of this draw were not
listed again.

4. Relock parity survivor
-------------------------

Mutant 6 of the quad's draw inverts the output of ``u_rx_steer.suspect[1]``
(``rtl/quad/rx_steer.sv:81``). The flop holds its value through that
output, so in the mutated quad the stored bit flips on every core cycle of
the deskew hold, which rises at the link disable. A single give-up on lane 1
then relocks that lane whenever the decision falls on an even cycle of the
hold. The skew run's single give-up case (lanes 0 and 1 of quad 0) decided
on cycle 145, so the mutant passed every run and the quad fell from 27 to 26
of 30.

The case is now the task ``single_give_up`` of the testbench, called once
as before and once for lane 1 of every quad (lanes 1, 6, 11 and 16), with
the four marker copies four lane words apart from row 780 on. At the skew
run's clocks (1.9994 ns lane, 0.941176 ns core) four lane words are 8.50
core cycles, so the four decisions lie 0, 8.5, 17.0 and 25.5 cycles after
the first and cover both parities of the hold whatever the lane clock
phase. The copies start at row 780 because at seed 6 the hunt begins only
about four lane words before row 700.

The case was checked on a scratch copy with the flop's output inverted by
hand as the draw does, and a probe on the relock decisions. The link enable
was moved later by 0 to 28 lane clock periods to find the margin. The table
below gives the results.

=============================  ===========  ====================================  ==========  =======
Marker copies                  Enable late  Decisions (cycle of the hold)         Unmutated   Mutated
=============================  ===========  ====================================  ==========  =======
All four at row 700            0 to 3       4 quads on one cycle, 144 to 138      pass at 0   fail
All four at row 700            4 to 15      none                                  not run     pass
From row 700, 8 frames apart   0 to 15      4 quads at 0 to 3, one from 13        pass        fail
From row 740, 8 frames apart   0 to 28      4 quads, quad 0 none from 24          pass        fail
From row 780, 8 frames apart   0 to 28      4 quads, both parities at each step   pass        fail
=============================  ===========  ====================================  ==========  =======

The last row is the committed case (d9f8940), checked at every fourth step.

The sign-off command's mutant check was then run on d9f8940 with
``--only mutants -j 2``. The table below compares it with the function
checks of a clean clone of 01496cd, which had the testbench before the
change.

=======  ========  ========  ========================  ======================
Commit   All       Control   Survivors                 Source
=======  ========  ========  ========================  ======================
01496cd  26 of 30  18 of 20  4, 6, 7, 23 / 93, 94      clean clone, CI checks
d9f8940  27 of 30  19 of 20  4, 7, 23 / 94             ``--only mutants``
=======  ========  ========  ========================  ======================

The change gains mutant 6, which the skew run now fails with::

   BENCH ERROR single_give_up_lane_1: SB_LANE_FAILED 00000840
   BENCH ERROR single_give_up_lane_1: lane 6 relocked, lock loss count went from 0 to 1
   BENCH ERROR single_give_up_lane_1: lane 11 relocked, lock loss count went from 0 to 1

The control figure did not move with the testbench. In the run on d9f8940
the proof found mutant 93 (``rtl/quad/rx_lane.sv:197``) equivalent, and its
replacement 110 is caught by the axi run. In the clean clone of 01496cd, and
in a second run of the same draw an hour later, that proof was still open
after its minute, so 93 counted as a survivor and control stood at 18 of 20.

On d9f8940 the sign-off bench check passes 12 of 12 runs with 30.96 s of
RTL simulation (30.18 s for 01496cd in CI). The skew run grows from 54 to
58 us of simulated time. With the build of ``tb/run_bench.sh`` the twelve
runs one after another took 42.4 s and 46.4 s, against 41.7 s and 46.2 s
for the testbench of 01496cd, measured in turn on the shared host at a load
of about 15 on 15 cores. The script's total was over its 40 s before this
change, which adds 0.2 to 0.7 s to it.

The remaining survivors are listed below.

======  ==========================================  ==================================================
Number  Mutant                                      Reason
======  ==========================================  ==================================================
4       kudu_clock_gate.sv:20, clock inverted in    Word 8 of lane 2 is written on the falling edge of
        the gate of word 8 of lane 2                rx_clk with the data of the rising edge. The core
                                                    side reads it only after the write pointer has
                                                    passed its synchronizer, so no port shows it in
                                                    simulation without delays.
7       quad_ctrl.sv:77, bit 0 of the marker        The bit flips on every core cycle, and the
        error count of lane 0 inverted              register clock reads the counters at one phase.
                                                    A count stays right when each error falls on that
                                                    phase. Tried: lanes 0, 5 and 10 spoiled with lane
                                                    17 at three alignment frames two intervals apart,
                                                    with exact counts. All counts stayed right and the
                                                    mutant passed, so the errors did not fall on both
                                                    phases as expected. The cause was not found and
                                                    the change was not committed.
23      rx_lane.sv:205, SKIP never ends on lane 0   Only a relock enters SKIP. The false-lock case
        of a quad                                   relocks lanes 0, 6 and 12, and lane 0 still shows
                                                    block lock within 8 us with the mutant, so at
                                                    seed 6 it leaves its false lock without a relock.
                                                    Not confirmed with a probe, not treated.
94      rx_lane.sv:210, idle candidate condition    Not treated.
        stuck at 1 in the lock offset of lane 3
======  ==========================================  ==================================================

The quad's coverage check on d9f8940 (``--only coverage``) passes with
488 of 488 lines and 185 of 185 branches. The top's draw on d9f8940
(``--only mutants -j 2``) gives 28 of 30 and 16 of 20, with every verdict
as in the clean clone of 01496cd, although the skew run's later cases now
start 4 us later. The gate-level checks and the whole sign-off of either
level were not run on d9f8940.

The first call of the task (lanes 0 and 1 at row 700) keeps its small
margin: at seed 6 a link enable four lane clock periods later leaves it
without any give-up, and it still passes. No port shows a give-up during a
hunt, because the overflow counter counts only while rows run, so the
testbench cannot tell that the case reached it. The parity spread of the
second call holds for the skew run's lane and core periods.
