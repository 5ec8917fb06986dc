Figures of the 11-word gearbox FIFO
===================================

1. Cause
--------

GEARBOX_DEPTH went from 10 to 11 words in 2b81ef0, but the figures of the
specification that follow from the FIFO's steady fill were left at depth 10
(review case 28). The grant of section 7.3 leaves up to 8 of the FIFO's 22
frames owed, so the FIFO now holds about 14 frames ahead of the output
register, and 12 at a pacing slot, where the text still gave 10 to 12. Every
frame held adds 1 ns to the NB path, which carries both the credit returns
and the retry round trip.

2. Runs
-------

The workload run was built and run on a5a1555 with the project's own script
(``BENCH_THREADS=2 tb/run_bench.sh workload``, build folder outside the
checkout). It runs ``+test=workload +seed=1`` from ``tb/runs.txt``.

::

   PASS  test=workload,seed=1   3.3 s  sb_cycles_per_frame 1.0622 nb_cycles_per_frame 1.0622
         nb_read_beats_per_cycle 2.000 sb_write_beats_per_cycle 1.011 write_credit_loop_cycles 63.6

The bench log of the release run (01496cd, sign-off's bench check) prints
the same five figures.

The testbench prints no command credit loop. A copy of it, outside the
checkout, counted the loop the way section 7.4 defines it, from each use of
a command credit by the host to the next use of the credit that comes back
for it, and also the time from the use until the credit is back at the
host. The copy only adds counters and prints and draws no random value. Its
traffic line equals that of the run above, and its other figures are the
same.

::

   FIGURE command_credit_loop_cycles 53.1
   FIGURE command_credit_return_cycles 51.5
   FIGURE command_loops 9045
   25649.9 ns  workload: SB frames 25480 sequenced 12684 replayed 0 corrupted 0; NB frames 25460
               accepted 18177 crc 0 ahead 0 behind 0 timeouts 0; reads 6059 writes 3006 poison 0
   BENCH PASS

The first run of the copy ended in BENCH FAIL with 5 errors of the CRC
vector check, because its folder lacked the vector files of ``tests/cases``.
With them copied in, the same binary passed as shown.

3. Figures
----------

The specification's figures before and after the change are listed below.

===========================================  ============  ============
Figure                                       Depth 10      Depth 11
===========================================  ============  ============
Frames held in the FIFO (plan 5.3)           10 to 12      12 to 14
Command credit loop, cycles (plan 7.4)       51.0          53.1
Write credit loop, cycles (plan 7.4)         about 61      63.6
Write credit bound, beats per cycle (7.5)    1.04          1.01
Command credits at 2.0 + 0.9 beats (7.6)     18.5 of 20    19.2 of 20
Write goal against the write bound (7.6)     87%           89%
Block share of the retry round trip (7.7)    about 39 ns   about 41 ns
Host share at line rate (7.7)                216 ns        214 ns
===========================================  ============  ============

The depth 11 command loop of section 7.4 adds the two extra frames (2 ns,
2.1 cycles) to the transmit step of the loop measured at depth 10, and the
copy of the testbench measures the same 53.1 cycles over 9,045 loops. The
write loop and the write rate are the measured ones. The command credits
and the write credits now bind the writes at about the same 1.01 beats per
cycle, and a command loop longer than 55 cycles leaves less than the goal
of 0.9.

4. Not checked
--------------

The steps of the command loop were not measured again at depth 11, only its
total, and the counters of the copy are not part of the testbench. Depth 10
was not run again, so its write loop of 62.2 cycles and 1.032 write beats
per cycle are the review's figures. Only seed 1 was run.
