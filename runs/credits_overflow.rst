Command credits and buffer overflow
===================================

1. Reference credits
--------------------

The reference model started the host with 8 command credits a channel, and
``tests/cases/credit_counts.hex`` was written from it. No check read the
file's start, so the model's tests passed with 8 while the block takes 12
commands a channel (CMD_DEPTH 12, db47171). ``CREDIT_FULL`` now holds 12, 12,
4, 4, 32, 32, the command buffer, write data buffer and tracker sizes of the
Link Layer Specification, sections 3.3 and 7.4, which are also the RTL's
sizes (``CMD_DEPTH``, ``WDATA_BEATS`` of 8-beat writes, ``ENTRIES`` of the
read tracker) and the testbench host's.

The file now gives, for each control frame, the credits spent before it, its
cumulative counts and the credits available after it. Its 48 frames never
wrapped a count, although its header said so, so it now runs for 192 frames
and every count wraps once. Two checks replay it from their own full counts:
``test_credit_file_replays_from_full`` of the model's tests, and the vector
check at the start of every bench run, which starts from the host's
``full_credit``.

Both checks were run on bad input. The table below gives the results.

=====================================  ==========================================
File in tests/cases                    Result
=====================================  ==========================================
Old file (8 credits, 2 items a frame)  model tests 22 passed, 2 failed
                                       (``test_credit_file_replays_from_full``,
                                       ``test_vectors_up_to_date``)
New format written from 8, 8, 4, 4,    model tests 21 passed, 3 failed (also
32, 32                                 ``..._fails_on_wrong_start``), bench
                                       vector check 384 of 4,717 items wrong,
                                       ``+test=axi`` BENCH FAIL
Written from the model at 12           model tests 24 passed, bench vector check
                                       4,717 items, 0 wrong
=====================================  ==========================================

2. Overflow case
----------------

Case ``cmd_overflow`` closes ``+test=controller``. It holds mc0_cmd_ready
low on a quiet link. A command credit returns when the command leaves its
buffer entry for the port stage (section 3.3), which holds a command in the
port register and one in the skid register. Two reads therefore move on and
give their credits back, and twelve credited commands (every fourth a write)
then fill the buffer. A read without a credit follows, the thirteenth into
the buffer and the fifteenth of the channel. By the Interface
Specification, sections 4.2 and 5.2, it must be dropped with CMD_OVERFLOW
set. The case checks the points below.

* The host gets its 12 command credits back after the first two reads, and
  CMD_MC0 of CREDIT_COUNT0 rises by 2 and no further while mc0 refuses.
* CMD_OVERFLOW stays clear through the twelve credited commands.
* After the read without a credit, INT_STATUS shows CMD_OVERFLOW, reg_irq is
  high, CMD_MC0 has not moved, and a write of 1 clears the bit.
* Once ready rises, mc0 takes exactly 14 commands in the order sent (the
  scoreboard), and the drain finds every credit back with the host and no
  protocol error.

The dropped read is not given to the scoreboard and carries a free host
tag, so a block that kept it fails on a command that the host never sent.

3. Runs
-------

The runs below used the testbench of this change. The bad inputs were run
on scratch copies of the tree, each changed in the one place named.

===================================  ==========================================================
Run                                  Result
===================================  ==========================================================
``controller`` seed 7                BENCH PASS, ends at 16,848 ns (15,077 ns before), 1.7 s
Run list, 12 runs                    12 pass, figures unchanged (workload 1.061 write beats per
                                     cycle, credit loop 60.5 cycles, nack loop 10 cycles)
Sign-off ``--only lock,design,       PASS at both levels (39 and 21 items), runs 47 s and 52 s in
bench -j 2``                         all at a load of about 10 on 15 cores, against 37 s for the
                                     top in CI on 2aedf6a; top again with the short drain, 39 of
                                     39, 45 s
``controller`` seeds 1 to 20         20 pass, the case ends between 16,823 and 16,856 ns
Sign-off ``--only coverage,mutants   top: lines 99.85%, branches 99.81%, mutants 28 of 30 and
-j 2``                               16 of 20; quad: 100% and 100%, 29 of 30 and 19 of 20
                                     (survivors 4 and 93); every verdict as in CI on 2aedf6a
Flag expected clear                  BENCH FAIL: ``IRQ_STATUS 00000000 without CMD_OVERFLOW``
Drop expected kept (a credited read  BENCH FAIL: ``1 mc0 commands never reached the controller``,
as the thirteenth)                   ``1 mc0 reads never returned to the host`` (at the watchdog,
                                     20,001 ns, before the drain of the case was shortened)
RTL copy with CMD_DEPTH 13           BENCH FAIL with 9 errors: no CMD_OVERFLOW, the read reaches
                                     mc0 (``command ... that the host never sent``), mc0 takes 15
                                     commands, its data return for host tag 42, and the host's
                                     credits go above 12 and 32
===================================  ==========================================================

4. Notes
--------

Review case 34 asked for a thirteenth command dropped and the first twelve
issued. With the credit returned at the port stage, a host that keeps to its
credits sends 14 commands to a refusing channel, so the command without a
credit is the fifteenth of the channel and the first twelve are not the
buffer's contents. The case follows the specification.

The case adds 1.8 us of simulated time to the controller run, which stays
inside its 20 us watchdog with 3.2 us to spare. The drain of the case
waits at most 3 us, because with the usual 20 us a kept read would end the
run at the watchdog before the scoreboard could name it. Only mc0 is tested, with reads and writes mixed but no write data
held back. No case sends write beats beyond the write credits, so
WDATA_OVERFLOW and the partial keep of a write data frame (Interface
Specification, section 5.2) are still never exercised.

The build of ``tb/run_bench.sh`` took 25 to 30 minutes on the loaded host,
almost all of it in one C++ file of about 25 MB, at -Os and also with the
sign-off check's split and -O1. A copy of the tree built with the sign-off
check's whole Verilator command line and make flags took 31 minutes, while
the sign-off bench check itself built the testbench in about 1.5 minutes.
The cause was not looked into.

5. Write data overflow and the second channel
---------------------------------------------

``+test=controller`` now ends with four overflow cases: ``cmd_overflow`` on
mc0 and then on mc1, and ``wdata_overflow`` on mc0 and then on mc1. The
command case is the one of section 2 run on either channel, and its messages
carry the channel (``cmd_overflow mc1``).

Case ``wdata_overflow`` holds the channel's wdata_ready low on a quiet link.
The write data buffer holds 32 beats, and a write credit returns when the
write's last beat leaves the buffer for the port stage (Link Layer
Specification, sections 3.3 and 7.5). The port stage holds two beats in its
port and skid registers, as for commands (Link Layer Specification,
section 4, and Integration Notes, section 5). Four credited writes therefore
leave two beats in the port stage and 30 in the buffer. No last beat has
left, so the host holds no write credit, and the buffer has room for 2
beats. The host then sends a write that has a command credit but no write
credit, in frames of 3, 3 and 2 beats. By the Interface Specification,
sections 4.2 and 5.2, the beats that fit are kept and the rest are dropped
with WDATA_OVERFLOW set, so 2 of the first frame's 3 beats are kept and the
other two frames are dropped whole. The case checks the points below.

* While the channel refuses, no write credit returns, WRITE_MC0 or
  WRITE_MC1 of CREDIT_COUNT0 stays put, and WDATA_OVERFLOW stays clear
  through the four credited writes.
* After the fifth write, INT_STATUS shows WDATA_OVERFLOW and not
  CMD_OVERFLOW, reg_irq is high, the write count has not moved, and a write
  of 1 clears the bit.
* Once ready rises, the channel takes exactly 34 beats in the order sent:
  the 32 of the credited writes and the first two beats of the fifth,
  which carry no last (the scoreboard).
* The write count rises by 4 and no further, and the drain finds every
  credit back with the host and no protocol error. A credit for the fifth
  write would lift the host above its full count of 4.

The command case now also checks that WDATA_OVERFLOW stays clear when
CMD_OVERFLOW is set. The two kept beats leave the controller with a write
of two beats and no last, which the specification leaves to the host that
overran its credits, so the case comes last on its channel. mc1's case
follows mc0's without a reset.

The runs below used the testbench of 5149c0f. The RTL copies were made in
the build folder, each with the one change to ``rtl/top/sb_decode.sv``
named in the table, and each was run through the sign-off bench check of
the top with ``-j 2``.

========================================  ===================================================
Run                                       Result
========================================  ===================================================
``controller`` seed 7                     BENCH PASS, ends at 22,527 ns (16,848 ns before),
                                          2.1 s; watchdog now 26 us (20 us before)
Sign-off ``--only bench -j 2``, top       PASS, 39 of 39 items, runs 45 s in all (48 s on
                                          8530d79), figures unchanged
Sign-off ``--only bench -j 2``, quad      PASS, 21 of 21 items, runs 44 s in all
``controller`` seeds 1 to 20, top build   20 pass, the run ends between 22,492 and 22,550 ns
``controller`` seeds 1 to 5, quad build   5 pass, the same end times
Write data room one beat larger           FAIL, 6 errors (room flags of 33 beats):
                                          ``mc0 write beat 3911a14011def350 that the host
                                          never sent``, ``wdata_overflow mc0: 35 write beats
                                          taken, expected 34``, and the same on mc1; the extra
                                          beat also overwrote a held beat
Write data room one beat smaller          FAIL: ``wdata_overflow mc0: 33 write beats taken,
                                          expected 34``, ``1 mc0 write beats never reached
                                          the controller``, then the watchdog at 26,001 ns
WDATA_OVERFLOW of mc1 not raised          FAIL: ``wdata_overflow mc1: IRQ_STATUS 00000000,
                                          expected bit 3 alone of the overflow flags``, no
                                          interrupt
Write credit for a dropped last beat      FAIL, 6 errors: ``count of credit kind 2 moved from
                                          183 to 184, expected 0 returns``, ``credit 2 above
                                          its full count (5 of 4)``, and the same on mc1
CMD_OVERFLOW of mc1 not raised            FAIL: ``cmd_overflow mc1: IRQ_STATUS 00000000,
                                          expected bit 2 alone of the overflow flags``, no
                                          interrupt
CMD_DEPTH 13                              FAIL, 18 errors, 9 on each channel: no flag, the
                                          read reaches the controller, 15 commands taken,
                                          data for a host tag without a read, credits above
                                          12 and 32
========================================  ===================================================

The coverage and mutant checks of both levels were run on the same
testbench with ``signoff run ... --only coverage,mutants -j 2`` (26 minutes
for the top, 13 for the quad). The table below compares them with the runs
of section 3.

==============================  ===========  ===========  ===========  ===========
Figure                          Top at       Top at       Quad at      Quad at
                                28f5197      5149c0f      28f5197      5149c0f
==============================  ===========  ===========  ===========  ===========
Lines                           99.85%       99.85%       100%         100%
Branches                        99.81%       99.81%       100%         100%
Mutants caught, all             28 of 30     28 of 30     29 of 30     29 of 30
Mutants caught, control         16 of 20     16 of 20     19 of 20     19 of 20
==============================  ===========  ===========  ===========  ===========

The overflow logic of sb_decode is written as continuous assignments, which
ordinary write data frames already counted as covered, and the two drawn
mutants in sb_decode lie in a command entry, so neither check moved. The
survivors are 6 and 24 of the whole draw and 94, 100, 105 and 106 of the
control draw at the top, all in the quads' lanes and a link counter, and 4
and 93 at the quad, as before.

In every RTL copy the other eleven runs of the run list passed, so only the
new cases see the write data faults and those of mc1 alone. CMD_DEPTH 13
was already caught on mc0 (section 3).

The specification leaves three points that the case had to settle. No
number gives the depth of the write data port stage. The case takes two
beats from the port and skid registers of section 4 and the integration
notes, and a design with one write data port register would fail it. The
beats kept are read as the first beats of the frame, in order. What the
controller receives after an overflow (a write with fewer than 8 beats and
no last) and how the channel recovers are not specified, and no case checks
them.

Neither case runs on both channels at once or with ready high, where the
room changes while beats arrive. The
controller run now ends at 22.5 us. The run list took 45 s, over the 40 s
that sign-off advises, and 48 s before this change on the same host.
