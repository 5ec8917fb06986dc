===========================
Kudu-LLR Design Review
===========================

The architecture was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show, each with its failing case. A second review
of the changed architecture added five cases. Every finding and its fix are
in the link layer specification, and each has a test or run that covers it.

=============
1. Findings
=============

The table lists each failing case, its severity, the fix or the reason for
none, and the bench run (``+test=NAME``) or flow run that covers it. Cases 1
to 14 are from the first review and cases 15 to 19 from the second.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - NB frame 40 is corrupted and the host nacks it in every SB frame for a
       round trip. Each nack rewound the replay, so duplicates set off new
       nacks and the link settled near 1/R of line rate.
     - High
     - The ack field carries the next expected number and a retry request
       count that rises once per error and again only after the replay
       timeout. Frames behind the expected one are dropped silently, and a
       replay starts only when the count changes.
     - Message model (retry configurations), ``+test=errors``
   * - 2
     - An SB lane fails under load while the retry store holds 255 frames. A
       sequenced notice found no entry, so the host never learned of the
       failure and every SB frame was dropped.
     - High
     - Notices, the lane map and credits are link state in unsequenced control
       frames, repeated until the peer shows them taken.
     - Message model (lane configurations), ``+test=sb_lanes``
   * - 3
     - The idle spare of quad 1 misses two markers. The block waited for the
       host to move a lane onto that spare, which cannot happen, and SB
       traffic stopped with no interrupt.
     - High
     - A failed idle spare only marks its quad as having no spare, with a
       notice and no rollback, and leaves the gather. A later data lane
       failure there takes the link down with the interrupt.
     - ``+test=sb_lanes`` (spare, then a data lane of the same quad)
   * - 4
     - After a replay leaves beats in a read buffer, every later beat needs a
       write and a read on its single port, so the channel ran at 0.5 beat
       per cycle for as long as reads lasted.
     - High
     - Returns pass a flop queue in ordinary traffic. While a buffer holds
       beats no new read is issued to its channel, so the buffer drains by
       reads alone and issue order is kept.
     - ``+test=errors`` (read rate before and after the replays)
   * - 5
     - After scan shift or a separate reset the register clock divider's
       phase was arbitrary, and an AXI4-Lite master in the opposite phase was
       left 93 ps of its 1,035 ps.
     - Medium
     - The divider is reset from the core reset and reg_phase gives its phase
       at the boundary.
     - Four-state reset simulation, ``+test=axi`` (master clocked from
       reg_phase), sign-off timing of the AXI ports
   * - 6
     - With a 6 or 8-word gearbox FIFO and a 15 to 18-cycle space loop the
       FIFO delivered 0.35 to 0.56 words per ns against 0.50, ran empty and
       corrupted frames.
     - High
     - GEARBOX_DEPTH is 10 words, derived from the space loop. Reading
       starts at one word, and an empty lane holds the reads for one cycle
       only, so the four quads do not drift apart.
     - ``+test=workload``, ``+test=skew`` (receive and transmit clocks
       300 ppm apart both ways, no damaged NB frame)
   * - 7
     - Every lane slice of the alignment frame is a marker, yet the frame was
       to carry an ack and a CRC. Each alignment frame failed its CRC and set
       off a replay.
     - Medium
     - The alignment frame is all marker, with no type, sequence number, ack
       or CRC, and is recognized by its markers before the CRC check.
     - ``+test=workload`` (no retry request over many alignment intervals)
   * - 8
     - Pooled read credits let the host send 40 reads to mc0, so a replay
       could need 320 beats in a 256-beat read buffer.
     - Medium
     - 32 read credits per channel.
     - ``+test=controller`` (every read to mc1, 32 in flight)
   * - 9
     - Counting payload frames gave 1.0632 cycles per frame for an ideal
       design, NB payload was bound by the controllers, and counting first
       frame in to last frame out added the latency.
     - High
     - Both figures count every link frame over a window of at least 20,000
       frames at the ports, and an SB window counts only with every sequenced
       frame acknowledged and no retry request. Read and write beats per cycle
       are printed against goals of their own.
     - ``+test=workload``
   * - 10
     - The 12-stage loop plus a bank conflict, a gearbox pacing slot and a due
       alignment frame gave 14 cycles, and a single sample would not catch it.
     - High
     - A 9-cycle base path, with the CRC stored with each frame and completed
       by the ack's share, leaves three cycles for the stalls. Each quad
       drops tx_space only in the first of every 3 cycles, on slots that all
       quads count from the same core reset edge, so that stall lasts one
       cycle.
       The nack run places nacks on each stall and prints the largest loop.
     - Retry pipeline model, ``+test=nack``
   * - 11
     - Signoff adds the stated macro power to the fakeram Liberty power, so
       the SRAMs were counted twice.
     - Medium
     - Run-time Liberty copies of the macros without power groups. The stated
       figures are the whole count.
     - Sign-off power and IR drop checks of the top
   * - 12
     - A cell ceiling of 48,000 would pass a quad of 72,000 cells that breaks
       the strip.
     - Medium
     - No change. The ceiling only guards against a runaway synthesis. The
       size is held by the ELASTIC_DEPTH rule, utilization and channel
       checks, and the outline goal.
     - Run record of the elastic depth at first synthesis (cells at each
       depth), floorplan check of utilization and channels
   * - 13
     - A quad SDC bounding Gray bits at 2 ns, or a quad grid with M7 straps,
       would have passed the quad limits.
     - Medium
     - max_delay_ns = 0.7 and top_supply_layer = M6 in the quad limits.
     - Sign-off SDC and routing checks of the quad
   * - 14
     - The kit's 256x64 model ORs a write into the old word, so simulation
       corrupts beats once the read buffer reuses rows.
     - Medium
     - The project has its own model of both macros.
     - ``+test=errors`` (more than 256 buffered beats meet a replay)
   * - 15
     - An SB lane and an NB lane fail at once. The block's control frames
       cross the bad NB lane and the host's cross the bad SB lane, so neither
       side learns of the other's failure.
     - High
     - The notice also rides in the notice bit of every marker (marker bit
       5), which needs no CRC and reaches the peer on the good lanes.
     - Message model (lane configurations, fails without the marker
       notices), ``+test=nb_lanes`` (SB and NB lane failures in one
       interval)
   * - 16
     - With the retry store full outside a replay, read returns had nowhere to
       go, because the controllers have no ready, and beats were lost.
     - High
     - Returns go to the read buffer whenever the flop queue cannot drain
       (replay, full store, link stall). No new read goes to a channel while
       its buffer holds beats.
     - ``+test=errors`` (host holds its ack while reads return)
   * - 17
     - Write data had no storage or credit of their own, so a controller that
       held wdata ready low backed SB frames up into a link without
       back-pressure.
     - High
     - A 32-beat write data buffer per channel and 4 write credits, one per
       8-beat write.
     - ``+test=controller`` (write data ready held low)
   * - 18
     - A lane whose recovered clock stops writes nothing more. Its marker is
       never checked because no row is released, and deskew waits for it
       forever.
     - High
     - A lane whose synchronized write pointer has not moved for 64 core
       cycles has failed. Any change in the set of failed lanes starts a new
       deskew hunt, so the other lanes, which overrun meanwhile, realign.
     - ``+test=nb_lanes`` (recovered clock stops, reset high)
   * - 19
     - An asynchronous reset assertion reached synchronous-reset flops and the
       register clock divider at any point in the cycle, so reg_clk could
       glitch.
     - Medium
     - The reset synchronizer retimes the assertion through two flops, and the
       divider is reset from the retimed signal.
     - Four-state reset simulation, ``+test=resets_alone``,
       ``+test=resets_min``
