===========================
Kudu-LLR Design Review
===========================

===========
1. Review
===========

The architecture was reviewed before design work by reviewers who had only
the requirements and the plan. They worked concrete cases through it and
reported only faults that they could show, each with its failing case. Cases
1 to 14 come from that review and cases 15 to 19 from a second review of the
changed architecture. Every fix is part of the Kudu-LLR Link Layer
Specification.

A bench run is named by its test plusarg (``+test=NAME``). A model run is one
of the Murphi configurations of the Link Layer Specification, section 13.1,
and a flow run is named as in the Flow Runs table, section 1. A row whose run
fails or does not exist yet is a listed miss, and section 3 gives the reason.

=============
2. Findings
=============

The findings are listed below with the run that covers each one and the
result of that run on the current design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 19 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - 1
     - NB frame 40 is corrupted and the host nacks it in every SB frame for
       a round trip of R frames. Each nack rewinds the replay, and the link
       settles near 1/R of line rate.
     - High
     - The ack field carries the next expected number and a retry request
       count. The count changes once per error and again only after the
       replay timeout, and a replay starts only when it changes.
     - retry_nb, retry_sb, retry_both, ``+test=errors``
     - Pass
   * - 2
     - An SB lane fails while the retry store holds 255 frames. A sequenced
       notice finds no entry, and every SB frame is dropped from then on.
     - High
     - Notices, the lane map and credits travel unsequenced in control
       frames, repeated until the peer shows them taken.
     - lanes_nb, lanes_sb, lanes_errors, ``+test=sb_lanes``
     - Pass
   * - 3
     - The idle spare of quad 1 misses two markers. The block waits for the
       host to move a lane onto that spare, and SB traffic stops with no
       interrupt.
     - High
     - A failed idle spare marks its quad as having no spare, with a notice
       and no rollback. A later data lane failure there takes the link down
       with the interrupt.
     - ``+test=sb_lanes``
     - Pass
   * - 4
     - After a replay leaves beats in a read buffer, every later beat needs a
       write and a read on its single port, and the channel runs at 0.5 beat
       per cycle for as long as reads last.
     - High
     - Returns pass a flop queue in ordinary traffic. While a buffer holds
       beats no new read goes to its channel, so the buffer drains by reads
       alone.
     - ``+test=errors``
     - Pass
   * - 5
     - After scan shift or a separate reset the register clock divider has
       an arbitrary phase, and an AXI4-Lite master in the opposite phase
       keeps 93 ps of its 1,035 ps.
     - Medium
     - The core reset resets the divider, and reg_phase shows its phase at
       the boundary.
     - Four-state reset simulation, ``+test=axi``, sign-off timing of the
       AXI ports
     - Miss
   * - 6
     - A gearbox FIFO of 6 or 8 words against a space loop of 15 to 18
       cycles delivers 0.35 to 0.56 words per ns where 0.50 are needed, and
       runs empty.
     - High
     - GEARBOX_DEPTH is 11 words, derived from the space loop with one
       word lost to the pacing at the worst phase (10 words ran empty
       with seed 13). Reading starts at one word, and an empty lane holds
       the reads for one cycle only.
     - ``+test=workload``, ``+test=skew``
     - Pass
   * - 7
     - Every slice of the alignment frame is a marker, so it cannot carry an
       ack and a CRC. Every alignment frame fails its CRC and sets off a
       replay.
     - Medium
     - The alignment frame has no type, sequence number, ack or CRC, and is
       recognized by its markers before the CRC check.
     - ``+test=workload``
     - Pass
   * - 8
     - Pooled read credits let the host send 40 reads to mc0, and a replay
       then needs 320 beats in a 256-beat buffer.
     - Medium
     - 32 read credits per channel.
     - ``+test=controller``
     - Pass
   * - 9
     - Counting payload frames gives 1.0632 cycles per frame for an ideal
       design, NB payload is bound by the controllers, and counting from
       first frame in to last frame out adds the latency.
     - High
     - Both rates count every link frame over a window of at least 20,000
       frames at the ports. Read and write beats per cycle are printed
       against goals of their own.
     - ``+test=workload``
     - Pass
   * - 10
     - The 12-stage loop plus a bank conflict, a pacing slot and a due
       alignment frame gives 14 cycles, and a single sample would not catch
       it.
     - High
     - A 9-cycle base path leaves three cycles for the three stalls, and
       tx_space can drop only in the first of every 3 cycles. The nack run
       places nacks on each stall.
     - retry_pipeline, ``+test=nack``
     - Pass
   * - 11
     - Sign-off adds the stated macro power to the Liberty power of the SRAM
       models, so the SRAMs are counted twice.
     - Medium
     - The flow uses Liberty copies of the macros without power groups, and
       the stated figures are the whole count.
     - Sign-off power and IR drop of the top
     - Miss
   * - 12
     - A cell ceiling of 48,000 passes a quad of 72,000 cells that breaks
       the strip.
     - Medium
     - No change, because the ceiling only guards against a runaway
       synthesis. The ELASTIC_DEPTH rule, the utilization and channel checks
       and the outline hold the size.
     - elastic_depth, floorplan checks of quad_place and top_place,
       ``make own-area`` on the routed quad
     - Miss
   * - 13
     - A quad SDC bounding the Gray bits at 2 ns, or a quad grid with M7
       straps, passes the quad limits.
     - Medium
     - max_delay_ns = 0.7 and top_supply_layer = M6 in the quad limits.
     - Sign-off sdc and routing checks of the quad
     - Pass
   * - 14
     - The kit's 256x64 model ORs a write into the old word, so simulation
       corrupts beats once a read buffer reuses rows.
     - Medium
     - The project has its own model of both macros.
     - ``+test=errors``
     - Pass
   * - 15
     - An SB lane and an NB lane fail at once. The control frames of each
       side cross the other side's bad lane, so neither side learns of the
       failure.
     - High
     - The notice also rides in bit 5 of every marker, which needs no CRC.
     - lanes_nb, lanes_sb, ``+test=nb_lanes``
     - Pass
   * - 16
     - With the retry store full outside a replay, read returns have nowhere
       to go, because the controllers have no ready, and beats are lost.
     - High
     - Returns go to the read buffer whenever the flop queue cannot drain.
       No new read goes to a channel while its buffer holds beats.
     - ``+test=errors``
     - Pass
   * - 17
     - Write data have no storage or credit of their own, so a controller
       that holds wdata ready low backs SB frames up into a link without
       back-pressure.
     - High
     - Each channel has a 32-beat write data buffer and 4 write credits of
       one 8-beat write each.
     - ``+test=controller``
     - Pass
   * - 18
     - A lane whose recovered clock stops writes nothing more. Its marker is
       never checked, and deskew waits for it for ever.
     - High
     - A lane whose synchronized write pointer has not moved for 64 core
       cycles has failed, and a change of the failed set starts a new deskew
       hunt.
     - ``+test=nb_lanes``
     - Pass
   * - 19
     - An asynchronous reset assertion reaches the synchronous-reset flops
       and the register clock divider anywhere in the cycle, and reg_clk can
       glitch.
     - Medium
     - The reset synchronizer retimes the assertion through two flops, and
       the divider is reset from the retimed signal.
     - Four-state reset simulation, ``+test=resets_alone``,
       ``+test=resets_min``
     - Pass

==================
3. Listed Misses
==================

The rows marked as a miss are listed below with the state of each named run.

====  =========================================================================
No.   State of the runs
====  =========================================================================
5     ``+test=axi`` passes, and the four-state reset simulation passes on the
      synthesized top netlist since the register reset change (6cd1b9b). The
      AXI ports have not been timed at sign-off, because the top is not
      routed.
11    The quad's power and IR drop checks pass (9.12 mW, 0.26%). Those of the
      top need the routed top and have not run.
12    The runs named pass at placement. The routed quad is at 61.1%
      utilization against the 58% target, because the clock tree and repair
      add cells after the floorplan; the outline derived in plan 11.2 is not
      yet built.
====  =========================================================================
