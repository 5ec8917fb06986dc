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

The survivors left on d9f8940 are listed below. Section 5 treats 7, 23 and
94.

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

5. Survivors 7, 23 and 94
-------------------------

The draw on d9f8940 left mutants 4, 7, 23 and 94 in the quad. The text of a
draw names the source line of the multiplexer that it changes, so each of
them was first read in the mutated netlist of the sign-off check
(``mutants/mutated.v``). Each new case checks a rule of the specification,
and each was first run on a scratch copy of the RTL in which the mutant was
applied by hand, like the draw, to every quad. The cases pass on the RTL
and fail on their mutant, and the sign-off check then caught all three.

5.1 Mutant 23
~~~~~~~~~~~~~

The draw turns off the match of the SKIP item in the multiplexer of
``word_count`` of ``g_rx_lane[0]``, and in no other register. In SKIP the
count then follows the LOCK item, so after one missed marker a match at the
locked offset restarts the interval there. SKIP still ends, so the earlier
reading (SKIP never ends) was wrong. The false-lock case relocked its lanes
with no marker missed, which is why it passed.

By the Link Layer Specification, section 3.5, a relocking aligner lets the
interval run to the word it was locked on and takes the next match after
it. The false-lock case of the skew run now takes lane 15
(lane 0 of quad 3) as a fourth false lane. Just before the link enable its
false marker moves from row 300 to row 260, so the aligner misses it once,
and one interval later to row 280. It stops two intervals after that.
Copies of the markers of lanes 16 to 18 at row 150 give quad 3 its second
decision, so lane 15 relocks with the missed marker before row 260. Its
lock loss count must then rise by exactly one.

The probe on the scratch copy (seed 6) gave the steps below. Rows are those
of lane 15's host frames, about ten frames ahead of the aligner.

==========================  ===========================  ===========================
Step                        RTL                          Mutant
==========================  ===========================  ===========================
Relock, marker missed       row 182                      row 182
End of the skipped          row 310, the word it was     row 270 of the next
interval                    locked on                    interval
Next confirmation           true marker, offset 24       false marker at row 290,
                                                         offset 0
Lock losses in the case     1                            2, when the false marker
                                                         stops
==========================  ===========================  ===========================

5.2 Mutant 94
~~~~~~~~~~~~~

The draw holds the match of the CONFIRM item at 1 in the multiplexer of
``lock_offset`` of ``g_rx_lane[3]``. In every state the lock offset then
takes the hunt offset when the word count is zero and the hunt offset
matches. A data lane never sees an idle marker, so this differs from the RTL
only in a hunt that follows a failed confirmation and meets its next match
exactly one interval later at the failed offset. The lane then keeps the
failed candidate as its old offset and writes there in its next hunt.

By the Link Layer Specification, section 3.5, a lane that hunts after a
loss keeps writing at its old offset, a lane without block lock stays in
the gather until the first hunt after the core reset ends, and a hunt ends
at the next alignment row that every gathered lane holds.
The new bring-up ``hunt_old_offset`` at the end of the skew run starts the
host stream with the link disabled and the control frames on fixed rows. It
takes lane 3 of the first quad whose idle interval holds no marker-like
pattern (lane 3 at seed 6) and moves its bit slip by 8 bits once it has
locked at alignment frame 1. The lane misses frames 2 and 3 and hunts. It
confirms at its new offset from frame 4, fails at frame 5, which is
spoiled, starts again at frame 6 and fails at frame 7, also spoiled. The
link is enabled after frame 7. The lane writes at its old offset until
frame 8, so the first hunt may end only at frame 9, with no lane failed.

On the RTL the lane kept its lock offset of 20 through both failures and
locked at offset 12 at frame 9. With the mutant the lock offset became 12
at frame 6, frame 8 carried the lane's marker, the hunt ended there while
the lane was still confirming, and the lane failed once rows ran.

5.3 Mutant 7
~~~~~~~~~~~~

The draw inverts bit 0 of the sum in the marker error counter of lane 0.
Bit 0 then toggles in every core cycle and a marker error skips one toggle.
The register clock samples the counters at one parity of the core cycle,
where bit 0 reads right. The upper bits take a carry only when bit 0 is 1
at the error, so an error at the other parity adds 2. Several errors on one
lane can cancel, for example a sequence at the sampled, the other and the
other parity. Such a sequence can explain the earlier attempt, which
spoiled lanes 0, 5 and 10 together at three alignment frames, but the
parities of that run were not recorded.

By the Interface Specification, section 4.2, status words 3 to 7 count the
marker errors of each lane, and by the Link Layer Specification, section
3.7, a single bad marker does not fail a lane. The
held-row case of the errors run now spoils one marker each on lanes 0, 5
and 10, at the first alignment frame of the case, the next one and the
second one of lane 17, and each lane must count exactly one marker error
and no lock loss. At seed 3 the probe found the three errors in core cycles
25,235, 26,322 and 27,410, with ``reg_phase`` at 0, 1 and 1. The mutant
gave lanes 5 and 10 a count of 3.

5.4 Result
~~~~~~~~~~

The sign-off mutant check (``--only mutants -j 3``) on d7c152e gave the
figures below, against the run on d9f8940 from section 4.

=======  ========  ========  ==========================  ======================
Commit   All       Control   Survivors                   Source
=======  ========  ========  ==========================  ======================
d9f8940  27 of 30  19 of 20  4, 7, 23 / 94               ``--only mutants``
d7c152e  29 of 30  20 of 20  4                           ``--only mutants``
=======  ========  ========  ==========================  ======================

The runs that caught the three mutants failed with::

   BENCH ERROR held_marker_row: lane 0 of quad 1 counted 3 marker errors and 0 lock losses for one bad marker
   BENCH ERROR held_marker_row: lane 0 of quad 2 counted 3 marker errors and 0 lock losses for one bad marker
   BENCH ERROR false_lock: lane 15 counted 2 lock losses for one relock
   BENCH ERROR hunt_old_offset: link up at frame 8230, before alignment frame 9 that lane 3 confirms
   BENCH ERROR hunt_old_offset: SB_LANE_FAILED 00000008

As on d9f8940, the proof found mutant 93 equivalent and its replacement
110 is caught by the axi run. The top's draw on d7c152e (``--only mutants
-j 3``) gives 28 of 30 and 16 of 20, with every verdict as in the release
run of 01496cd.

The first version of the cases (60e7f93) kept lane 15's schedule in a
forked block. Verilator then moved the testbench's large task body from its
root class into a class of the module, and the sign-off build spent over
16 minutes at -O1 on that one file before the run was stopped. A process of
the module keeps the schedule in d7c152e, and the file compiles as before.

5.5 Bench time
~~~~~~~~~~~~~~

On d7c152e the sign-off bench check (``--only bench``) passes 12 of 12 runs
with 32.74 s of RTL simulation, against 30.96 s on d9f8940. The skew run
grows from about 58 to 67.5 us of simulated time and takes 5.9 s, almost
all of it for the new bring-up, and its watchdog moves from 68 to 82 us.
The errors run keeps its 21.8 us. With the build of ``tb/run_bench.sh`` the
twelve runs one after another took 45.3 s on the shared host, the skew run
8.1 s of it, against 42.4 s and 46.4 s for d9f8940 in section 4. The
script's total stays over its 40 s.

5.6 Survivors and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One survivor is left in the quad.

======  ==========================================  ==================================================
Number  Mutant                                      Reason
======  ==========================================  ==================================================
4       kudu_clock_gate.sv:20, clock inverted in    The gate's latch is open while rx_clk is low, so
        the gate of word 8 of lane 2                the inverted clock rises at the falling edge with
                                                    the enable of the next rising edge, and word 8
                                                    takes the same data half a period early. The core
                                                    side reads a word only after the write pointer,
                                                    which moves at the next rising edge, has passed
                                                    its synchronizer. Only in an overrun does the
                                                    reader meet a word being written, and there the
                                                    earlier write moves a give-up by at most one core
                                                    cycle. No zero-delay observable was found, and no
                                                    case was built on that cycle.
======  ==========================================  ==================================================

The new cases depend on their seeds in different ways. Like the held-row
check of section 3, the held-row case catches mutant 7
only when one of its three alignment rows falls at the parity that the
register clock does not sample. At seed 3 two of them do. Rows come about
1,087.7 core cycles apart, so another draw could put all three at the
sampled parity, and the case would then pass without reaching the mutant.
The bring-up of ``hunt_old_offset`` needs a lane 3 without a marker-like
pattern in its idle interval, and fails with a message when there is none.
The false-lock case of lane 15 depends on the relock coming before row 260,
but a later relock makes the RTL count two lock losses as well, so that
change would show as a failure and not as a silent pass.

The quad's coverage check on d7c152e (``--only coverage``) passes with 488
of 488 lines and 185 of 185 branches. The top's coverage, the gate-level
checks and the whole sign-off of either level were not run on d7c152e.

6. Survivor 4 at the ports
--------------------------

Survivor 4 inverts the clock inside the gate of word 8 of lane 2's elastic
buffer (``rtl/common/kudu_clock_gate.sv:20`` in ``g_word[8]`` of
``rtl/quad/rx_lane.sv``). The latch of the gate is open while rx_clk is low,
so the mutated gate rises at the falling edge of rx_clk with the enable of
the next rising edge and falls at that rising edge. The word is written half
a lane period early and never at the rising edge itself.

The word and its enable come only from flops on the rising edge of rx_clk:
the input window and hit flags, the aligner state and offsets, the retimed
receive reset, the core running synchronizer and the read pointer
synchronizer behind ``lapped``. None of them changes in the low phase, so
the early write stores the value and takes the decision of the RTL's write.
The write pointer that shows the word to the core side still moves at the
rising edge and passes two synchronizer flops before the word is read. A
lane clock that stops in its low phase, as the testbench stops it, gives the
mutant one write at the stop with the same data and no pointer move. In
test mode every gate is open and the buffer has no specified function.

No port-level case can therefore show the mutant in a simulation without
delays, and none was added. Only a timing view of the word's flops, where
the capture moves by half a lane period, tells it from the RTL.

7. Survivors 101 and 107 of the mended RTL
------------------------------------------

The top's draw after the mends of the RTL left two survivors in the new
lane logic.

Mutant 107 advances ``write_gray`` of transmit lane 2 of quad 2 on the
inverted ``write_word`` condition (``rtl/quad/tx_lane.sv:126``). That write
pointer runs one word ahead whenever no word is written, so the lane never
shows its gearbox FIFO empty once the NB stream stops. The skew run now
disables a running link in its false-lock stage and requires every lane of
every quad to set its run-empty bit (Interface Specification, section 3.3).
At seed 6 the RTL passes and the mutant fails with lane 2 of quad 2 without
an underflow (quad 2 status word 1 reads 0x6c00). The skew run is one of
sign-off's runs, so the draw counts this kill.

Mutant 101 holds ``deskew_hold`` at 0 in ``~deskew_hold`` in the one
instance ``u_quad_0.g_rx_lane[1]`` (``rtl/quad/rx_lane.sv:421``), which
keeps that lane's overwrite check on during the deskew hold. The lane then
counts one more overflow only when its head word is overwritten in the
cycle after the hold discards it, a window of about one core cycle. The
directed case ``hunt_overrun`` stops the clock of quad 3's idle spare, so
the rows stop and the other lanes fill, and then lets quad 2's idle spare
leave through a receive reset, which starts a new hunt. The leave is
stepped from 14.80 to 16.68 ns after the stall in five steps of 0.47 ns,
by moving that spare's clock phase alone. All lanes run at bit offset 0 on
one clock phase and the hold reaches every quad in the same cycle (Link
Layer Specification, section 5.1), so each step requires the same change of
the overflow count on all 16 data lanes (Interface Specification, section
4.2). The steps must reach both sides of the overwrite and the link must
stay up. The check holds whether an overwrite found during the hold counts
or not, which the specification leaves open.

The mutant was applied by hand to a scratch copy of the RTL in that one
instance and run on the same seeds:

=========  ==========================  ========================================
Seed       RTL (overflows per step)    Mutant
=========  ==========================  ========================================
41         0 0 0 1 1, pass             fail at 15.27 and 15.74 ns
42         1 0 1 1 1, pass             fail at 15.27 ns
=========  ==========================  ========================================

The mutant's message reads ``hunt_overrun: leave 15.27 ns after the stall,
lane 0 of quad 0 counted 0 overflows, lane 1 of quad 0 1``. Seeds 43 to 48
also pass on the RTL and fail on the mutant; they are not in the list. The
case is one of the directed cases (``tb/cases.txt``), not one of sign-off's
twelve runs, which are at the command's run limit, so sign-off's draw still
lists 101 as a survivor. The case rests on the overwrite falling about
15.5 ns after the stall; an RTL change that moves it makes the case fail
with too few steps on one side, not pass unseen.

8. Reset value of the SB spare map
----------------------------------

A fault that writes 1 in place of 0 as the reset value of ``rx_spare_map``
in ``rtl/quad/rx_steer.sv`` gives each quad the map ``{carry 0, lane 1}``
after a core reset. The carry bit stays 0, so no lane is steered and no
released row changes. The map reaches SPARE_MAP bits 11:0 through one
register of the link unit and stands there until the first alignment row
whose spare holds a marker, which writes the map that the marker carries.
Before the check below, every run read SPARE_MAP only after link-up, when
that row had come, so all runs passed with the fault.

The Interface Specification gives SPARE_MAP a reset value of 0 (register
fields). The testbench now reads SPARE_MAP after every bring-up, once the
resets have ended and before the link is enabled, and after the core and
register resets of the resets_min run's ``min_together`` steps; it requires
0 each time (``expect_spare_map_reset``). The read runs inside the wait of
110 core cycles that ``link_start`` keeps for the gearbox FIFOs after the
disable, so the link comes up at the same time as before; a read longer
than 100 core cycles fails the run. The quad bench
(``tb/quad/kudu_quad_tb.sv``) requires ``rx_spare_map`` at 0 after the
core reset of each bring-up, before its stream starts.

The directed case ``hunt_overrun`` depends on the phase of the core clock
to the lane clocks at link-up, which the length of the bring-up sets. With
the same read placed before ``link_start``, which moves every later event
by the read's cycles, seed 41 fails with all five steps counting overflows:
its steps at 14.80 to 16.68 ns after the stall no longer reach the side of
the overwrite without one (section 7). Any change of the bring-up's length
can do the same.

The fault was applied by hand to a scratch copy of the RTL of the commit
that adds these checks, and both benches were run with the new checks:

==========================  ==================  ========================
Bench                       RTL                 Fault
==========================  ==================  ========================
Sign-off's twelve runs      12 of 12 pass       12 of 12 fail
Quad bench, four seeds      4 of 4 pass         4 of 4 fail
==========================  ==================  ========================

The workload run fails at 78.1 ns with ``case workload: SPARE_MAP
00000249 after the core reset, before any alignment row``; the quad bench
fails at each bring-up with ``rx_spare_map 001``. The twelve runs are
those of sign-off's bench at both levels.

On the RTL the logs of the workload run and both resets_min runs equal
those of the bench before the checks, but for the line number of
``$finish`` and the wall time, so the link comes up at the same times. The
read takes 7.5 ns. With its limit set to one core cycle on a scratch copy,
the axi run fails with ``case axi: the SPARE_MAP read took 7.5 ns, over the
wait for the gearbox FIFOs``.
