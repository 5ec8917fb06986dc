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
changed architecture. Cases 20 to 30 come from a review of the deeper
gearbox FIFO, the rebuilt outline and the designed clock trees, and cases
31 to 34 from a review of the retry banks as facing pairs and the command
buffer of 12 entries. Every fix is part of the Kudu-LLR Link Layer
Specification.

A bench run is named by its test plusarg (``+test=NAME``), and a case within
a run by the label of its messages in the run's log (case ``rx_reset`` of
``+test=resets_alone``). A model run is one of the Murphi configurations of
the Link Layer Specification, section 13.1, and a flow run is named as in the
Flow Runs table, section 1. A row whose run fails or does not exist yet is a
listed miss, and section 3 gives the reason.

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
     - Pass
   * - 6
     - A gearbox FIFO of 6 or 8 words against a space loop of 15 to 18
       cycles delivers 0.35 to 0.56 words per ns where 0.50 are needed, and
       runs empty.
     - High
     - GEARBOX_DEPTH is 11 words, derived from the space loop with one
       word lost to the pacing at the worst phase (10 words ran empty
       with seed 13). Reading starts at one word, and an empty lane holds
       the reads for one cycle only.
     - ``+test=workload``, ``+test=skew`` with case ``tx_phase`` (68
       gearbox starts over one tx_clk period at +300 and -300 ppm),
       ``+test=resets_alone`` and ``+test=resets_min`` at seed 13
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
     - Pass
   * - 12
     - A cell ceiling of 48,000 passes a quad of 72,000 cells that breaks
       the strip.
     - Medium
     - No change, because the ceiling only guards against a runaway
       synthesis. The ELASTIC_DEPTH rule, the utilization and channel checks
       and the outline hold the size.
     - elastic_depth, floorplan checks of quad_place and top_place,
       ``make own-area`` on the routed quad
     - Pass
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
     - ``+test=controller`` with cases ``held_writes`` and
       ``wdata_overflow``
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
     - Four-state reset simulation. Each reset alone in traffic and an
       access in its first cycle after: ``core_reset``, ``rx_reset``,
       ``spare_reset`` and ``tx_reset`` of ``+test=resets_alone``,
       ``reg_reset`` of ``+test=axi``. Every reset at its minimum length
       in ``+test=resets_min``: from a random start (``random_start``),
       together 1 and 3 core cycles into an AXI write
       (``min_together_0`` and ``1``), and alone (``min_core``, ``min_tx``
       over the tx_clk cycles of a gearbox transfer, ``min_rx`` over the
       core cycles of an elastic buffer transfer, ``reg_reset``)
     - Pass
   * - 20
     - The core clock misses its 600 ps of insertion at SS. In the top's
       clock tree step on the rebuilt quad the trunk takes about 408 ps
       from core_clk to an end point in six BUFx16f stages of 51 to 83 ps,
       where the plan's 0.4 ps per um over 637 um gives 255 ps. The quads'
       pins are reached at 429.8 to 443.3 ps and their latest registers,
       171.2 ps inside the quad, at 601.0 to 614.5 ps. The balance step
       then lifts the top's groups to the latest one, at 636.6 ps. The plan
       never adds its segments up against 600 ps.
     - High
     - Fixed by the third trunk design of section 12.2 (SLVT stages of at
       most 136 um, quad buffers and quarter roots on the half nets, the
       divider off the first spine stage). The routed top with its ECO
       reads 523.8 ps at SS.
     - ``make own-clock-tree`` on the routed top
     - Pass
   * - 21
     - The top's tree is balanced on wires that it does not get. Every
       clock net of the top is estimated on M6 while the balance step
       measures it, but only the trunk is routed on M6 and M7, and the
       branches, taps, leaves and delay stages are routed as signals on M2
       to M7. At the tree step the registers of both levels lie between
       547.5 and 636.7 ps, 89 ps of skew. Estimated on M4 (20.3 against
       11.9 ohm per um) the top's registers fall about 50 ps further behind
       the quads and the skew becomes 142 ps. Nothing balances the tree
       again after routing.
     - High
     - Partly fixed. The register clock divider is fed from the west
       half's last trunk stage (eda43ae), so the reg_clk groups need no
       delay stages and follow the trunk between the corners. The balance
       step measures the groups a second time on a trial global route,
       where each net has its own layers, and gives early groups stages
       there (section 12.6). Estimating each class of net with its routed
       figures was measured and does not help, because the error lies in
       single nets. Nothing reads the tree after detailed routing.
     - ``make own-clock-tree`` on the routed top (passes at 79.9 ps of
       skew at SS and 79.3 ps at FF in ``rebuild (9)``), run
       ``top_clock_balance`` to the global route
     - Miss
   * - 22
     - GEARBOX_DEPTH 11 moved the reset failures to other seeds. With it
       ``+test=resets_min`` seed 6 ends at its watchdog (38,001 ns), because
       after case ``min_tx`` the host finds a bad first frame at every
       alignment frame and NB traffic never resumes, and
       ``+test=resets_alone`` seed 7 fails in case ``spare_restart`` with
       SB_LANE_FAILED 00080080. Both pass at depth 10, where seed 13 fails.
       ``+test=workload`` seed 10 falls from 0.980 to 0.818 write beats per
       cycle (goal 0.9) and its write credit loop grows from 65.5 to 78.6
       cycles. Section 7.3 explains the seed 13 failure by the steady-state
       space loop, but those underflows were counted at link-up, before
       traffic.
     - High
     - None of the three is a fault of the gearbox depth. Seed 6: the
       testbench's host took a marker-like data slice on lane 0, three
       words before the alignment frame of an idle stream, as its marker,
       while the block's first frame after it had a good CRC. The host now
       gives up a candidate that its quad does not share, since the five
       lanes of a quad leave together (section 7.3). Seed 7: lane 7 had
       locked on the idle stream after its receive reset and was still
       relocking when the hunt of the restart ended, so it counts as failed
       (sections 3.5 and 3.7). The check now allows that lane's bit after a
       lock loss of the lane. Seed 10: the write goal rests on the 51-cycle
       command credit loop of section 7.4, 8% inside the 20 credits. At seed
       10 the SB and NB paths are each about 2.7 ns slower, the command loop
       is about 56 cycles, the command credits bind before the write
       credits, and the host holds a write credit for 13 cycles on average.
       Section 7.6 needs a margin for that, for example CMD_DEPTH 12. The
       testbench compared the writes with a goal that fell with the measured
       loop and now checks 0.9. Fixed in db47171: CMD_DEPTH is 12, and seed
       10 gives 0.965 write beats per cycle (sections 3.3, 7.4 and 7.6).
     - ``+test=resets_min`` seed 6, ``+test=resets_alone`` seed 7,
       ``+test=workload`` seed 10 (all three pass at db47171)
     - Pass
   * - 23
     - Lockup latches break the clock slew limit. The chains are laid again
       after the designed trees, and each lockup latch takes the clock net
       of the last flop of its segment wherever the latch is placed. At the
       top's tree step five of the eight latches see 281.6, 159.5, 103.0,
       62.4 and 62.4 ps of clock slew at TT, against sign-off's 60 ps, on
       nets stretched 64 to 199 um along the strip (scan_lockup_19_1 from
       reg_clock_leaf0, scan_lockup_16_0 from a cloned read buffer entry
       gate). The stubs also load the other registers of those nets.
     - Medium
     - Fixed. Each latch sits beside the leaf buffer of its tree nearest
       to the flop it feeds and is clocked from that leaf (section 10). The
       latches see 6.0 to 15.7 ps at TT on the routed top.
     - Sign-off clock slew check of the top
     - Pass
   * - 24
     - The skew pin set leaves out a core clock register that the
       specification's limit covers. The limit of 100 ps holds across all
       levels, and section 12.1 drops the clock pin of the register clock
       divider. At the top's tree step that pin is clocked at 290 ps (root,
       ten delay stages and a BUFx4) while the other registers lie between
       548 and 637 ps, so the skew over every core_clk register is about
       346 ps.
     - Medium
     - Closed by the pin set that section 12.1 defines, which leaves the
       divider out. The 100 ps limit does not name its pins. The
       divider's flop is the source of reg_clk, and its early clock lets
       the reg_clk registers, a clock-to-output delay and a tree behind it,
       arrive with the core_clk registers. Those registers are counted, and
       balancing the divider's pin with them would move all of them later
       by that delay and tree. The divider's own paths are timed at
       sign-off with its real arrival. No check measures that arrival
       against the registers.
     - ``make own-clock-tree`` on the routed top (78.9 ps at SS and
       98.2 ps at FF in the release run), sign-off setup and hold of the
       divider's paths (at least 69.7 ps of setup slack at SS and 23.3 ps
       of hold slack at FF in the release run)
     - Pass
   * - 25
     - The budget of a core-domain quad port keeps nothing for OCV on the
       trunk. Section 12.4 gives 640 ps to the top and 301 ps to the quad,
       the whole period. A path from a port flop of quad 0 to a top
       register east of the middle shares its clock only up to the end of
       the spine (252 ps at SS). The other 362 ps to the quad's latest
       register and about 385 ps to the top register take 5% OCV each, in
       all about 36 ps, more than the 28 ps of setup uncertainty. A path
       that meets both shares then fails flat timing.
     - Medium
     - Fixed in the split. Section 12.4 takes the unshared clock paths of
       ``rebuild (8)`` at SS: 300.6 ps from the end of the spine to the
       latest top flop on a quad port path, 153.2 ps from there to a quad's
       pin and up to 153.7 ps behind the pin. The top's flop and strip wire
       keep 640 ps, 15 ps and 8 ps go to the OCV of the first two, and the
       quad keeps 278 ps, within which its own timing derates its tree. The
       quad's SDC sets its core port delays to 663 ps, and the quad of
       ``quad_gate_trees`` meets them (setup +8.1 ps at SS in sign-off).
       ``rebuild (10)``, ``make signoff`` of dc97ca8, is the first top on
       that quad, and its flat timing passes (setup +3.1 ps at SS, hold
       +3.2 ps at FF).
     - ``make own-flat-timing`` on the routed levels of ``rebuild (10)``
     - Pass
   * - 26
     - Section 12.2 does not describe the built trees. It gives taps of up
       to 24 loads (10 to 16 at the top), clock gates cloned above 72
       registers and branches of up to four taps. The quad's taps take 10
       loads and the top's 24, gates are cloned above 48 registers in the
       quad and 40 at the top, and the top's branches take eight taps within
       150 um. A read buffer gate of 64 registers over 60 um, which the
       plan's 72 would leave whole, gave 223 ps of slew. Gates are cloned
       by count only, so 69 of the quad's 105 gates drive 32 to 34
       registers over 30 to 40 um, and the quad's slowest clock edge
       (52.8 ps at TT against 60 ps) lies on one of them.
     - Medium
     - Fixed. Section 12.2 gives the sizes of the tree scripts with the
       reason for each: leaves of 32 registers within 30 um at both levels,
       taps of 10 loads within 50 um in the quad and 24 within 70 um at the
       top, branches of 4 taps within 90 um and 8 within 150 um, and gates
       cloned above 48 registers in the quad and above 40 registers or a
       40 um spread at the top. It also gives the 8 um that root, branch
       and tap buffers keep from a macro's side, and the largest groups of
       the routed levels. The quad has no span rule, because its 105 gates
       spread over at most 39.7 um. The top's tap rule counts loads and not
       their capacitance, so 45 of its 91 taps give the clock pins of gates
       and leaves edges slower than 60 ps at TT (176.1 ps at worst), which
       no check limits. Section 12.2 lists this.
     - Sign-off clock slew check of both levels (``top_rebuild (7)``: 51.9
       ps at TT at the top, 52.8 ps in its quad)
     - Pass
   * - 27
     - Electromigration on the trunk is not bounded. The trunk is at the
       minimum M6 width of 32 nm, because double width broke the rectangle
       rule at its bends. The end stage core_clock_end1_1 drives 68.1 fF
       with 55 ps edges at 1.0625 GHz, about 48 fC per edge, 0.9 mA peak
       and 0.3 mA RMS next to its driver. For a wire of 32 x 64 nm this is
       about 15 MA/cm2 RMS. The kit has no EM rules, sign-off checks none,
       and the plan gives no current limit or width for the trunk.
     - Medium
     - Partly fixed. Section 12.5 sets the plan's own limit from the
       customary figure for copper, 1 MA/cm2 at 100 C, on the average
       current of one direction (C V f at FF, 0.77 V), with M6 and M7
       taken 64 nm thick, since the kit gives neither. On the routed top
       five trunk nets exceed it at 32 nm, worst core_clock_end1_net
       with 68.0 fF, 55.6 uA and 2.72 MA/cm2 (214 uA RMS and 0.95 mA
       peak in a circuit simulation of its parasitics), and the quad's
       core_clk root net carries 31.4 uA on minimum M4 and M5 (2.72
       MA/cm2). The next top build must route the trunk 0.16 um wide on
       M6 and M7 and 0.12 um on M4 and M5 (0.54 MA/cm2 at worst), with
       the branch nets under the same rule. The top's flow is unchanged,
       since the width needs a whole rebuild of the top. The quad's
       core_clk root and branch nets are 0.12 um wide on M4 and M5 since
       ``quad_clock_ndr``, through windows left in the grid's via stacks,
       with their pieces on M2 and M3 widened too.
     - ``make own-clock-current`` on the routed top: 13 of 32 nets over
       the limit in ``top_rebuild (7)``, 17 of 32 in ``rebuild (9)``, 11
       of 28 in ``rebuild (10)``. Its quad part fails on the quad of
       ``rebuild (8)`` (root 4.84 MA/cm2 on M3 at its driver) and passes
       on the quad of ``quad_gate_trees``, which ``rebuild (10)`` uses
       (root 0.53 MA/cm2)
     - Miss
   * - 28
     - Figures that follow from the gearbox depth were not updated. With
       22 frames and 8 owed, the grant keeps about 14 frames in each FIFO
       (12 at a pacing slot), but section 5.3 still gives 10 to 12, and
       sections 7.4 and 7.7 use 12. The block's share of the retry round
       trip is then about 41 ns, and the host's share at most 214 ns instead
       of 216 ns. ``+test=workload`` seed 1 measures a write credit loop of
       63.6 cycles and 1.011 write beats per cycle, against 62.2 and 1.032
       at depth 10.
     - Low
     - Sections 5.3 and 7.4 to 7.7 give the figures of depth 11: about 14
       frames held (12 at a pacing slot), a command credit loop of 53.1
       cycles, the measured write credit loop and write rate, command and
       write credits that bind the writes at about the same 1.01 beats per
       cycle, a block share of about 41 ns and a host share under 214 ns.
     - ``+test=workload`` seed 1 (63.6 cycles, 1.011 write beats per
       cycle), and its command credit loop counted on a copy of the
       testbench (53.1 cycles), in ``runs/gearbox_figures.rst``
     - Pass
   * - 29
     - The delay cells on rx_data are slower at SS than stated. Section 12.3
       gives the pair about 70 ps at FF and 140 ps at SS. On rx_data_0[16]
       the quad's sign-off timing shows 72 ps at FF but 232 ps at SS, and
       hold repair added a third HB4xp67 of 106 ps. Setup still meets the
       700 ps budget with 343 ps of slack and hold at FF is met by 9.8 ps.
       The top adds a port buffer on rx_data and none on rx_clk, which only
       adds hold margin.
     - Low
     - Section 12.3 now gives the delays read from the quad's sign-off
       timing of the release build. The pair takes 215 to 236 ps on the 25
       falling setup paths at SS that the report lists (232 ps on
       rx_data_0[16]) and about 70 ps on its 5 rising hold paths at FF.
       Hold repair put a third cell on 84 of the 160 inputs (106 ps at SS
       on rx_data_0[16]).
     - Sign-off timing of the quad (rx_data setup slack at least 334.5 ps
       at SS, hold slack at least 9.8 ps at FF in the release run)
     - Pass
   * - 30
     - The skew run fails at seeds outside the run list. ``+test=skew``
       fails at seeds 1, 4 and 8 of the first twelve, at both gearbox
       depths. In case ``skew_tolerance_plus_300ppm`` lane 0 of quad 0
       counts a lock loss before traffic, and the link comes up after
       4,617 ns instead of about 1,540 ns. Section 7.2 states that every
       seed passes up to 4 ns of skew.
     - Medium
     - A testbench fault. The host's skew line sent random words on every
       late lane until its stream started, where section 3.5 has the
       transmitter send zero slices. Lane 0, two words late, took a match in
       them, missed the first alignment frame while it confirmed that match,
       then locked on a marker-like word of the idle stream and was relocked
       by its quad. A late lane now sends zero words like the others.
     - ``+test=skew`` seeds 1 to 12
     - Pass
   * - 31
     - The credit budget of sections 7.4 to 7.6 no longer adds up with
       CMD_DEPTH 12. The bound table of section 7.6 still limits the writes
       to 1.01 beats per cycle (8 writes per 63.6-cycle loop), and section
       7.4 still gives 63.6 cycles for seed 1, while section 7.6 now states
       1.061 beats per cycle and a loop of 60.5 cycles for the same run, 5%
       above that bound. Section 7.5 keeps the 32-beat write buffer because
       the command credits bind at about the same rate, but 24 command
       credits leave 1.62 beats per cycle to the writes, so the write
       credits now bind alone. The goal of 0.9 then needs a write credit
       loop of at most 64 / 0.9 = 71.1 cycles, which no section states.
       Over workload seeds 1 to 81 the loop runs from 56.3 to 66.4 cycles
       (seed 10, 0.965 beats per cycle), 7% inside it. Case 28 still gives
       63.6 cycles and 1.011 beats per cycle for seed 1.
     - Low
     - Fixed. Sections 7.4 to 7.6 give the loop and rate of CMD_DEPTH 12
       (60.5 cycles and 1.06 beats per cycle for seed 1), the write credits
       as the binding bound, and the limit of 71.1 cycles on the write
       credit loop, which also keeps the 32-beat write buffer. Case 28
       keeps the figures of its own time.
     - ``+test=workload`` seeds 1 to 81
     - Pass
   * - 32
     - Other files still give 8 or 10 command credits. The reference model
       starts the host with 8 command credits a channel (``CREDIT_FULL`` in
       ``model/kudu_ref.py``), and the vectors written from it
       (``tests/cases/credit_counts.hex``) start from 8, so a host built
       from the model holds back 4 of the 12 commands that the block takes.
       The README's status list says that the ten command credits make
       workload seed 10 miss and that CMD_DEPTH 12 was not merged, and the
       entry of case 22 in section 3 still lists seed 10 as an expected miss
       at 0.818, while case 22 and ``tb/runs.txt`` give it as passing at
       0.965.
     - Low
     - Fixed. ``CREDIT_FULL`` starts at 12, 12, 4, 4, 32, 32, the sizes of
       the command buffer, write data buffer and tracker in sections 3.3 and
       7.4, which the RTL and the testbench's host also use. The vectors are
       written again and give the credits spent before each control frame,
       over 192 frames so that every count wraps. The model's tests and the
       vector check of every bench run replay them from their own full
       counts. The README's status and the entry of case 22 in section 3
       follow db47171.
     - ``make model-test``, the vector check at the start of every bench
       run
     - Pass
   * - 33
     - The gaps of the facing pairs in section 11.1 rest on one trial that
       is not recorded. The 40 um inside a pair was set for one field of
       512 data pins, where 15 um overflowed in global routing. Each pair's
       gap now holds two facing fields of 521 signal pins, with the first
       read multiplexer gates and the write fan-out of both banks, and the
       section gives no new derivation. The global route of the arrangement
       (no overflow, 854,337 um) has no run record and no row in the run
       table. A trial with the same orientations, 56 um inside each pair
       and 48 um in the middle, stopped with 253 overflows (192 on M7) and
       975,278 um of wire, and is not recorded either. The 927,556 um that
       the new route is compared with also comes from another clock tree
       and RTL, since 2297cf6's tree on the old floorplan gave 917,065 um.
     - Medium
     - Fixed. Section 11.1 derives the gaps from the pin fields. Each pair
       gap needs about 12 um, 5.8 um for the first read gates or write
       drivers in the 12.3 um band of their pins at 0.60 density, and 5.7
       um for the 290 vertical crossings of the field nets at 50.5 tracks
       per um. The middle gap needs 60 um for the 1,242 M3 crossings of the
       logic that stands in it, so a pair gap lies between 12 and 50 um of
       the 160 um that the three gaps share. ``top_pairs`` (40 and 80 um)
       lies inside and ended without overflow. ``top_pairs_wide`` (56 and
       48 um) puts the middle below its bound (124% of its M3 tracks) and
       stopped with 253 overflows. Both bounds rest on the placement of
       ``top_rebuild (7)``, and where the wide trial overflowed is inferred,
       since its congestion map was not read.
     - Global route of ``top_pairs`` and ``top_pairs_wide``, the routed top
       of ``top_rebuild (7)``
     - Pass
   * - 34
     - No run fills a command buffer. No testbench case sends a command
       without a credit, and the testbench only checks that CMD_OVERFLOW
       stays clear, so the drop of a thirteenth command and the flag of the
       corner case in section 5.2 of the Kudu-LLR Interface Specification
       are never exercised. A buffer of 13 entries or more, or room flags
       that keep one entry too many, would pass every run.
     - Low
     - Fixed. Case ``cmd_overflow`` of ``+test=controller`` holds
       mc0_cmd_ready low, and then mc1_cmd_ready. A command credit returns when its command leaves
       the buffer for the port stage (section 3.3), so two reads move into
       the port and skid registers and give their credits back, and twelve
       credited commands then fill the buffer. A read without a credit, the
       thirteenth into the buffer, must be dropped with CMD_OVERFLOW and
       reg_irq and return no credit, and the fourteen commands taken must
       reach the channel in order once ready rises.
     - ``+test=controller`` with case ``cmd_overflow``
     - Pass

==================
3. Listed Misses
==================

The rows marked as a miss are listed below with the state of each named run.

Rows 5, 11 and 12 pass in the release run of release 1.0
(``runs/release.rst``). Sign-off timed the AXI ports in both modes and
found no miss on them, the top's power check passed at 92.2 mW with the
SRAM models counted once, and the routed quad stands at 57.99%
utilization with channels of 6.26 um (``make own-area``).

====  =========================================================================
No.   State of the runs
====  =========================================================================
17    Case ``wdata_overflow`` of ``+test=controller`` sends a write beyond
      the write credits of each channel while its wdata ready is low. At
      5149c0f it passes at seeds 1 to 20 and in the bench check of both
      levels, and it fails on copies of the RTL with the write data room
      one beat larger or smaller, with mc1's WDATA_OVERFLOW lost, or with a
      write credit returned for a dropped last beat
      (``runs/credits_overflow.rst`` section 5).
21    The release run passes ``make own-clock-tree`` with 78.9 ps of skew
      at SS and 98.2 ps at FF (``runs/release.rst``). The same RTL and
      clock tree scripts gave 115.8 ps at FF in ``top_eco (3)``
      (``runs/top_closure.rst``), and the balance still runs on estimated
      wires, so the FF figure rests on the route and the finding stands.
      ``top_rebuild (7)`` fails the check at 108.3 ps (SS) and 144.6 ps
      (FF). With the divider fed from the west half's last trunk stage its
      placed top gives 68.3 ps and 79.4 ps over the same pins after global
      routing, against 81.2 ps and 109.4 ps (``runs/top_cts_corners.rst``).
      The routed top of ``rebuild (8)``, the first with the new feed,
      passes with 78.2 ps of skew and 526.8 ps of insertion at SS and
      81.9 ps at FF (``runs/rebuild8.rst``). On that routed top the group
      means differ from the balance step's placement estimate by -20.4 to
      +20.6 ps about their mean at SS, and from its global route by -18.8
      to +13.4 ps. With the second pass on a global route, run
      ``top_clock_balance`` on the same placed top reads 61.4 ps of skew at
      SS and 69.2 ps at FF after global routing (68.3 and 79.4 ps before),
      within 5.6 ps of the balance step's own estimate, but its setup after
      the global route's repair is +3.3 ps against +37.9 ps, through the
      port constraints' reference register and the repairs that the 10 new
      stages moved (``runs/top_clock_balance.rst``). No build with the second pass is
      routed, so the finding stands until one is and passes.
      ``rebuild (10)``, on the new quad, passes the check with 76.8 ps at
      SS and 70.4 ps at FF, without the second pass.
22    Seeds 6 and 7 pass on the current testbench, whose added cases draw
      their random values in another order. On the testbench of 4f5e6d6
      with the current RTL both failed as stated and pass with the two
      testbench fixes. Seed 10 of the workload missed the write goal at
      0.818 with 10 command credits a channel and gives 0.965 with 12
      (db47171). It is not in tb/runs.txt, because sign-off takes at most
      twelve runs. Workload seeds 1 to 81 give 0.965 to 1.066 at f9d12cc.
25    Flat timing of the release run fails on the two paths of sign-off's
      slack rows, both inside the top: setup -8.9 ps at SS and hold -1.4 ps
      at FF. No path between a quad and the top is among the five worst
      core_clk paths of each kind that it reports at SS and FF (the fifth
      setup path at SS has +4.5 ps), so none fails there yet. Since
      ``quad_clock_ndr`` the split of plan 12.4 keeps the OCV of the
      unshared clock paths, and the quad of ``quad_gate_trees`` meets
      its smaller share with +8.1 ps of setup at SS and passes sign-off
      (``runs/quad_clock_ndr.rst``). ``rebuild (10)``, the first top
      on that quad (``make signoff`` of dc97ca8), passes ``make
      own-flat-timing`` with setup +3.1 ps at SS and hold +3.2 ps at FF
      (``runs/rebuild10.rst``), so the row passes.

27    The routed top of ``top_rebuild (7)`` fails the limit of plan 12.5
      on five trunk nets at 32 nm (core_clock_end1_net 2.72 MA/cm2 at FF),
      and its quad on the core_clk root net and two branch nets on M4 and
      M5 (2.72 and 1.35 MA/cm2). No build with the wider trunk exists. The
      quad of ``quad_clock_ndr`` has its root and branch nets 0.12 um wide
      and passes the quad's part of the check, with the root net at 0.57
      MA/cm2 on its 0.12 um M5. Its sign-off failed on the clock slew of
      one lane clock gate (72.0 ps at TT), away from the wide nets. Built
      again from its global route with the gates' nets as shallow trees
      (``quad_gate_trees``), the quad passes sign-off and the check, with
      the root net at 0.53 MA/cm2 (``runs/quad_clock_ndr.rst``).
      Below the trunk, 58 of the top's 91 taps also carry more than a
      minimum M6 wire could, and nothing there has been widened. The limit
      rests on a customary figure and an assumed thickness, not on rules
      of the kit. The wide rule is in the flow as an option
      (``KUDU_TRUNK_WIDE``), still off by default, and its trial
      ``top_trunk_wide2`` routed without violation. On that routed trial
      the check fails on 7 of 32 nets (16 on ``rebuild (8)``), all on
      minimum-width M2 to M4 pieces at driver pins and between a quad
      buffer and the quarter root beside it, up to 4.49 MA/cm2
      (``runs/top_trunk_width.rst`` section 9). Taken through the hold
      ECO, the V1 repair and the swaps (``top_trunk_stages``, section
      12), it kept its tapered pieces and passed LVS at every stage and
      failed on 8 of 32 nets, but the ECO's route left two spacing errors
      on rule nets that sign-off's routing check fails and the V1 repair
      does not close. No full build has the rule yet.
31    Workload seeds 1 to 81 pass at f9d12cc, with 0.965 to 1.066 write
      beats per cycle and write credit loops of 56.3 to 66.4 cycles. The
      sections and case 28 still give the figures of CMD_DEPTH 10.
32    At 28f5197 the model's tests pass 24 of 24 and every run of the run
      list passes its vector check (4,717 items). A credit file written
      from 8 command credits fails three model tests and 384 items of the
      bench's vector check (``runs/credits_overflow.rst``).
34    The run list passes 12 of 12 at 28f5197 in the sign-off bench check
      of both levels, and the controller run with case ``cmd_overflow``
      passes at seeds 1 to 20. The case fails with the flag expected clear, with
      the dropped read expected kept, and on a copy of
      the RTL with CMD_DEPTH 13, where the read reaches mc0 and no flag is
      set (``runs/credits_overflow.rst``). At 5149c0f the case runs on mc1
      as well, passes at seeds 1 to 20 and in the bench check of both
      levels, and fails on CMD_DEPTH 13 on both channels and on a copy
      that loses mc1's CMD_OVERFLOW (section 5 of the same record).
====  =========================================================================
