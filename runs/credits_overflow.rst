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
