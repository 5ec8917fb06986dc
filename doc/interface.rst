===================================
Kudu-LLR Interface Specification
===================================

============
1. Overview
============

The block has two levels with ports of their own. ``kudu_llr`` is the block
that the chip instantiates, and ``kudu_quad`` is the hardened lane-quad
partition that it places four times. Frame format, link rules and the sizes
named here (ELASTIC_DEPTH, GEARBOX_DEPTH, READY_LEVEL, HOLD_MARGIN,
TX_SPACE_LEVEL, STALL_LIMIT) are given in the link layer specification. Every
data input is captured by a flop at the port and every data output comes from
a flop.

Lane L of the block (0 to 19) is local lane k of quad Q, with L = 5Q + k and
k = 4 the spare. C is the controller channel, 0 or 1.

========================
2. Ports of kudu_llr
========================

2.1 Clocks, resets and status
-----------------------------

The clock, reset and status ports are listed below. Resets are active low
and asynchronous at the port.

=============  ===  =====  ========  ==========================================
Port           Dir  Width  Clock     Description
=============  ===  =====  ========  ==========================================
core_clk       in   1      |nbsp|    Core clock, 0.941176 ns
core_rst_n     in   1      async     Core reset, synchronized in the block
reg_rst_n      in   1      async     Register reset, synchronized on reg_clk
reg_phase      out  1      core_clk  High in the core cycle that ends at a
                                     rising edge of reg_clk
reg_irq        out  1      reg_clk   Interrupt, high while any enabled bit of
                                     INT_STATUS is set
=============  ===  =====  ========  ==========================================

.. |nbsp| unicode:: 0xA0

2.2 Register interface
----------------------

The register interface is an AXI4-Lite slave on reg_clk with 12-bit byte
addresses and 32-bit data. Only word-aligned accesses are decoded, and the
low two address bits are ignored.

=============  ===  =====  ========  ==========================================
Port           Dir  Width  Clock     Description
=============  ===  =====  ========  ==========================================
axi_awvalid    in   1      reg_clk   Write address valid
axi_awready    out  1      reg_clk   Write address ready
axi_awaddr     in   12     reg_clk   Write byte address
axi_wvalid     in   1      reg_clk   Write data valid
axi_wready     out  1      reg_clk   Write data ready
axi_wdata      in   32     reg_clk   Write data
axi_wstrb      in   4      reg_clk   Byte strobes, one per byte lane
axi_bvalid     out  1      reg_clk   Write response valid
axi_bready     in   1      reg_clk   Write response ready
axi_bresp      out  2      reg_clk   Write response, OKAY (0) or SLVERR (2)
axi_arvalid    in   1      reg_clk   Read address valid
axi_arready    out  1      reg_clk   Read address ready
axi_araddr     in   12     reg_clk   Read byte address
axi_rvalid     out  1      reg_clk   Read data valid
axi_rready     in   1      reg_clk   Read data ready
axi_rdata      out  32     reg_clk   Read data
axi_rresp      out  2      reg_clk   Read response, OKAY (0) or SLVERR (2)
=============  ===  =====  ========  ==========================================

2.3 PHY receive
---------------

Each receive lane has the ports below, 20 of each. The PHY delivers one word
in every cycle of the lane's recovered clock, and bit 0 of a word is the
first bit on the wire.

=============  ===  =====  ========  ==========================================
Port           Dir  Width  Clock     Description
=============  ===  =====  ========  ==========================================
rx_clk_L       in   1      |nbsp|    Recovered clock of lane L, 1.9994 ns
rx_rst_n_L     in   1      async     Receive reset of lane L, held low by the
                                     PHY while the lane is not usable
rx_data_L      in   32     rx_clk_L  Received word of lane L
=============  ===  =====  ========  ==========================================

2.4 PHY transmit
----------------

Each quad has one transmit clock and reset, and each lane one data output.
The block drives a word in every tx_clk cycle once its gearbox FIFO has
started (section 3.3).

=============  ===  =====  ========  ==========================================
Port           Dir  Width  Clock     Description
=============  ===  =====  ========  ==========================================
tx_clk_Q       in   1      |nbsp|    Transmit clock of quad Q, 1.9994 ns
tx_rst_n_Q     in   1      async     Transmit reset of quad Q
tx_data_L      out  32     tx_clk_Q  Transmitted word of lane L, Q = L div 5.
                                     Zero while the quad's transmit side is
                                     in reset or not reading
=============  ===  =====  ========  ==========================================

2.5 Controller channels
-----------------------

Each channel C has a command channel, a write data channel and a read data
channel, all on core_clk. Command and write data use valid and ready, and a
transfer takes place in a cycle with both high. Read data have no ready, and
the block accepts a beat in every cycle.

===================  ===  =====  ========  ====================================
Port                 Dir  Width  Clock     Description
===================  ===  =====  ========  ====================================
mcC_cmd_valid        out  1      core_clk  Command valid
mcC_cmd_ready        in   1      core_clk  Command ready
mcC_cmd_write        out  1      core_clk  Write (1) or read (0)
mcC_cmd_addr         out  34     core_clk  Address bits 39:6 of the 64-byte
                                           line
mcC_cmd_tag          out  5      core_clk  Read tag, the channel's tracker
                                           entry (0 to 31) in allocation
                                           order, 0 for a write
mcC_wdata_valid      out  1      core_clk  Write beat valid
mcC_wdata_ready      in   1      core_clk  Write beat ready
mcC_wdata_data       out  64     core_clk  Write beat
mcC_wdata_last       out  1      core_clk  Last (eighth) beat of a write
mcC_rdata_valid      in   1      core_clk  Read beat valid
mcC_rdata_data       in   64     core_clk  Read beat
mcC_rdata_tag        in   5      core_clk  Tag of the read that the beat
                                           belongs to
mcC_rdata_last       in   1      core_clk  Last (eighth) beat of a read
mcC_rdata_uerr       in   1      core_clk  Uncorrectable ECC error in this
                                           beat
===================  ===  =====  ========  ====================================

Every access is a 64-byte line of 8 beats. The block presents a channel's
write data in the order of that channel's write commands, 8 beats per write
with last on the eighth. Write data are presented as they arrive, but only
once their write command has left the command buffer for the port stage, so
a beat can reach the controller ahead of its command only while the command
waits behind a refused one. Commands of a channel are presented in the order
of arrival, reads and writes alike. The controller must return each channel's
reads in the order of issue, with the 8 beats of a read in order, tag equal to
the command's tag, and last on the eighth beat. A pause between beats only
delays its frames. A return whose
tag or last flag does not match that order is counted as a read data error and
sets RDATA_ERROR in INT_STATUS. It is not repaired, and since the read queue
holds whole frames of 8-beat reads, the frames of that channel are out of step
from then on. A beat with uerr set poisons the NB frame that carries it.

The block holds a read command back while the channel's read buffer holds
beats or its tracker has no free entry, and the commands behind it wait. A
write command at the head goes regardless. The command and write data
outputs come straight from registers, and a command reaches mcC_cmd_valid
two core cycles after its frame is accepted. A write data frame with a beat
count of 0 writes nothing, and its last bit is ignored, so last goes on the
frame with the eighth beat. A read's first NB frame is offered 4 cycles after
the frame's last beat is at the mcC_rdata pins, and the second and third
frames only when they are complete. cmd_valid and wdata_valid stay high until the transfer,
with address, data and tag stable. While valid is low the other outputs hold
the last transfer, and they are 0 after the core reset.

2.6 Test
--------

The test ports are listed below. In ``func`` scan_en and test_mode must be 0.

=============  ===  =====  ========  ==========================================
Port           Dir  Width  Clock     Description
=============  ===  =====  ========  ==========================================
scan_en        in   1      scan_clk  Scan shift enable
test_mode      in   1      scan_clk  Test mode, register clock bypass and
                                     clock gates open
scan_in        in   20     scan_clk  Scan chain inputs, chain i at bit i
scan_out       out  20     scan_clk  Scan chain outputs, tied low in the RTL
=============  ===  =====  ========  ==========================================

Chains 4Q to 4Q+3 run through quad Q and chains 16 to 19 through the top.

=========================
3. Ports of kudu_quad
=========================

3.1 Port list
-------------

The quad's ports are listed below. Every signal between the quad and the top
is registered on both sides, by a flop at the quad port and a flop in the
top. core_rst_n at the quad is already synchronous to core_clk, while the
receive and transmit resets arrive raw and are synchronized in the quad.

=================  ===  =====  ========  ======================================
Port               Dir  Width  Clock     Description
=================  ===  =====  ========  ======================================
core_clk           in   1      |nbsp|    Core clock
core_rst_n         in   1      core_clk  Synchronous core reset from the top's
                                         reset pipeline
quad_id            in   2      static    Quad number, tied at the top
rx_clk_k           in   1      |nbsp|    Recovered clock of local lane k
                                         (k = 0 to 4)
rx_rst_n_k         in   1      async     Receive reset of local lane k
rx_data_k          in   32     rx_clk_k  Received word of local lane k
tx_clk             in   1      |nbsp|    Transmit clock
tx_rst_n           in   1      async     Transmit reset
tx_data_k          out  32     tx_clk    Transmitted word of local lane k
rx_release         in   1      core_clk  Release one row, one slice from
                                         every gathered lane in lockstep
rx_lane_ready      out  5      core_clk  Lane holds at least READY_LEVEL
                                         slices
rx_lane_marker     out  5      core_clk  Lane's head slice is a marker during
                                         the deskew hunt
rx_lane_failed     out  5      core_clk  Lane failed by any rule of the link
                                         layer specification
rx_gather          in   5      core_clk  Lanes in the deskew gather
rx_deskew_hold     in   1      core_clk  Gathered lanes hold their marker
                                         until release
sb_valid           out  1      core_clk  A released row is on sb_slice
sb_align           out  1      core_clk  The row is the alignment row
sb_slice           out  64     core_clk  Steered, descrambled row, logical
                                         lane j of the quad at bits 16j+15:16j
rx_spare_map       out  3      core_clk  {carry, lane[1:0]} from the spare's
                                         last marker, the SB steering in force
rx_notice          out  5      core_clk  Notice bits (marker bit 5) of the
                                         five markers at the last alignment
                                         row, 0 for a lane without a valid
                                         marker
nb_valid           in   1      core_clk  One NB frame slice on nb_slice
nb_align           in   1      core_clk  Send markers in place of the slice
nb_slice           in   64     core_clk  NB slice, logical lane j at bits
                                         16j+15:16j
nb_spare_map       in   3      core_clk  {carry, lane[1:0]} for the transmit
                                         spare, applied at the next alignment
                                         frame
nb_notice          in   5      core_clk  Notice bits for the quad's five NB
                                         markers
tx_space           out  1      core_clk  One more frame may be sent. Every
                                         gearbox FIFO has room for it beside
                                         the frames already granted
cfg_lane_disable   in   5      core_clk  Lanes forced out of the gather and
                                         failed
stat_select        in   3      core_clk  Status word select
stat_data          out  16     core_clk  Status word selected, 2 cycles after
                                         stat_select at the port
scan_en            in   1      scan_clk  Scan shift enable
test_mode          in   1      scan_clk  Test mode
scan_in            in   4      scan_clk  Scan chain inputs
scan_out           out  4      scan_clk  Scan chain outputs
=================  ===  =====  ========  ======================================

3.2 Receive handshake
---------------------

While rx_deskew_hold is 1 every gathered lane discards head slices until its
head is a marker, then holds it and raises rx_lane_marker. A lane raises
rx_lane_marker only while its fill is at most ELASTIC_DEPTH - HOLD_MARGIN
words, so that the marker word is still intact when a release decided on the
flag has read it. A lane whose fill passes that level lowers rx_lane_marker,
keeps the marker for 3 more cycles, in case a release decided on the flag is
on its way, and then gives the marker up and hunts for the next one. When
every gathered lane shows marker and ready, the top drops rx_deskew_hold and
releases rows. Each rx_release pops one slice from every gathered lane. The
first row released is the alignment row. In steady state the top releases a
row only in a cycle when every gathered lane that has not failed reports
ready. The quad counts released rows modulo 1,024 and raises sb_align on
row 0.

An rx_release reaches the quad's port flop one cycle after the top's flop, and
the row appears on sb_valid one cycle later. The release loop from the quad's
ready flop through the top receive flop and the top's release flop to the
quad's release flop holds four registers, so up to four releases are in flight
that the ready flag has not seen. READY_LEVEL (5 slices) covers them and the
release that the flag decides. ELASTIC_DEPTH is a parameter of kudu_quad, 10
by default, and the top instantiates the quads without an override.

The top takes into rx_gather the lanes that are not out. Until the first hunt
after LINK_ENABLE is done, a lane is out while it reports rx_lane_failed, and
any change of that set starts a new deskew hunt, with rx_deskew_hold raised
and the new set taken into rx_gather in the same cycle. From then on a lane
that has reported rx_lane_failed stays out until LINK_ENABLE is cleared, so
the gather can only lose lanes. A lane that leaves while rows are released is
dropped, and the rows go on. The top starts a new hunt on such a leave only
when the rows were held for HOLD_LIMIT (4) cycles in a row before it, which
only a lane with a stopped clock causes. Once rows have been released after
the core reset, rx_lane_failed also covers a lane whose aligner is not locked,
so a lane without markers never holds a hunt.

3.3 Transmit handshake
----------------------

The top sends a frame only when tx_space is 1 in every quad, and each
nb_valid writes one slice into every lane's gearbox FIFO. An nb_valid at
the quad port in cycle n is registered at the end of n, scrambled into the
gearbox register at the end of n+1, and written into the FIFO at the end of
n+2. tx_space is a grant. The quad counts the frames granted in the last 7
cycles as owed and grants one more only when it fits beside them, which
assumes that the top decides from its own flop of tx_space and shows
nb_valid at the quad port 2 cycles after the decision.

tx_space can be low only in the first cycle of every PACE_SLOTS = 3 cycles,
counted from the core reset, and there it also needs room for the frames of
the two cycles after it. The four quads leave the core reset on the same
edge, so their slots coincide and the top never sees two low cycles closer
than 3 cycles apart. The one exception is a quad whose transmit side is in
reset, which holds tx_space low throughout. The top takes two low cycles in a
row as a stop of the NB stream and sends an alignment frame as the first
frame after it, which the reset quad waits for.

After any reset the quad waits for an alignment frame (nb_align) before it
takes slices, so every alignment frame lands in the low half of a lane word.
nb_align makes every lane send its marker, with the notice bit from
nb_notice and carry and lane from the lane position and the spare map, and
reseeds the scrambler. A spare map on nb_spare_map takes effect at the next
alignment frame, whose spare marker already shows it.

The five lanes of a quad read one word each in every tx_clk cycle in which
no FIFO is empty, from the first word after a reset on, so the transmitter
adds no skew between them. An empty FIFO holds the reads of all five for
that cycle only, counts an underflow on the empty lanes and sets their
underflow status bits, and every lane of the quad sends a zero word in that
cycle. While LINK_ENABLE is 0 the FIFOs stay empty after the start, so every
lane counts underflows and sets its run-empty bit.

=============
4. Registers
=============

4.1 Register map
----------------

The registers are 32 bits wide at word addresses. Bits that are not listed
read as zero and ignore writes. A write to a read-only register has no effect
and returns OKAY. An access to an address that is not listed returns SLVERR,
and a write there has no effect. Byte strobes apply to the RW registers. The
one-bit and five-bit fields at bit 0 (LINK_ENABLE, INT_STATUS, INT_ENABLE)
take their write from strobe 0.

========  ====================  ======  =========================================
Offset    Name                  Access  Content
========  ====================  ======  =========================================
0x000     ID                    RO      32'h4B554455
0x004     VERSION               RO      32'h00010000
0x008     SCRATCH               RW      Free for software, reset 0
0x010     LINK_CTRL             RW      Link enable
0x014     REPLAY_TIMEOUT        RW      Replay timeout in core cycles
0x018     LANE_DISABLE          RW      Lanes forced out
0x020     LINK_STATUS           RO      Link up, link down, read hold
0x024     SB_LANE_FAILED        RO      Failed SB (receive) lanes
0x028     NB_LANE_FAILED        RO      NB lanes that the host reported
                                        failed
0x02C     SPARE_MAP             RO      SB and NB spare maps in force
0x030     REPLAY_LOOP_MAX       RO      Largest nack-to-replay loop
0x040     CNT_SB_CRC_ERROR      RO      SB frames with a bad CRC
0x044     CNT_SB_SEQ_ERROR      RO      SB frames ahead of the expected
                                        number, or of type 4 to 7
0x048     CNT_SB_RETRY_REQUEST  RO      Increments of the block's retry
                                        request count
0x04C     CNT_NB_REPLAY         RO      NB replays started
0x050     CNT_LANE_FAIL         RO      Cycles in which a lane newly failed
0x060     CREDIT_COUNT0         RO      Returned command and write credits
0x064     CREDIT_COUNT1         RO      Returned read credits
0x070     INT_STATUS            W1C     Interrupt events
0x074     INT_ENABLE            RW      Interrupt enables
0x100     QUAD_STATUS           RO      Quad status words at
                                        0x100 + 32Q + 4S
========  ====================  ======  =========================================

4.2 Fields
----------

The fields of each register are listed below with their reset values. The
registers of the register block (SCRATCH, LINK_CTRL, REPLAY_TIMEOUT,
LANE_DISABLE, INT_STATUS and INT_ENABLE) are reset by reg_rst_n only. The
status fields and counters come from the core and follow the core reset.

====================  ======  ==============  =======  ====================================
Register              Bits    Field           Reset    Description
====================  ======  ==============  =======  ====================================
LINK_CTRL             0       LINK_ENABLE     0        1 runs the link. 0 holds every link
                                                       unit in reset, sends nothing and
                                                       clears link down
REPLAY_TIMEOUT        11:0    TIMEOUT         0x200    Core cycles before a repeated retry
                                                       request, 0 acting as 1. A value
                                                       written at or below the cycles
                                                       since the last request raises the
                                                       next one at once
LANE_DISABLE          19:0    DISABLE         0        Bit L forces lane L out of the
                                                       gather and marks it failed. After
                                                       the first deskew a cleared bit
                                                       acts at the next link enable
LINK_STATUS           0       LINK_UP         0        Deskew done, a good SB frame seen,
                                                       link not down
LINK_STATUS           1       LINK_DOWN       0        Link down, held until LINK_ENABLE
                                                       is cleared
LINK_STATUS           3:2     READ_HOLD       0        Bit C set while channel C's read
                                                       buffer holds beats and new reads
                                                       of that channel wait
SB_LANE_FAILED        19:0    FAILED          0        Bit L set once SB lane L fails after
                                                       the first deskew, held until the
                                                       link is disabled, and longer for
                                                       a marker or stall failure (5.2)
NB_LANE_FAILED        19:0    FAILED          0        Bit L set once the host reports NB
                                                       lane L, held until the link is
                                                       disabled
SPARE_MAP             11:0    SB_MAP          0        {carry, lane[1:0]} per quad Q at
                                                       bits 3Q+2:3Q, SB steering in force
SPARE_MAP             27:16   NB_MAP          0        The same for the NB spares in force
REPLAY_LOOP_MAX       7:0     CYCLES          0        Largest loop since core reset,
                                                       saturating at 255
CNT_*                 15:0    COUNT           0        Saturating at 0xFFFF, cleared only
                                                       by the core reset
CREDIT_COUNT0         7:0     CMD_MC0         0        Returned command credits of mc0,
                                                       cumulative, wrapping at 256, held
                                                       at 0 while LINK_ENABLE is 0
CREDIT_COUNT0         15:8    CMD_MC1         0        The same for mc1
CREDIT_COUNT0         23:16   WRITE_MC0       0        Returned write credits of mc0
CREDIT_COUNT0         31:24   WRITE_MC1       0        Returned write credits of mc1
CREDIT_COUNT1         7:0     READ_MC0        0        Returned read credits of mc0,
                                                       counted as CMD_MC0
CREDIT_COUNT1         15:8    READ_MC1        0        Returned read credits of mc1
INT_STATUS            0       LINK_DOWN       0        The link went down
INT_STATUS            1       LANE_FAIL       0        A lane failed in either direction
INT_STATUS            2       CMD_OVERFLOW    0        A command arrived with no free
                                                       command buffer entry and was dropped
INT_STATUS            3       WDATA_OVERFLOW  0        Write beats arrived beyond the free
                                                       space of the write data buffer and
                                                       were dropped
INT_STATUS            4       RDATA_ERROR     0        A read return did not match the
                                                       order of issue (tag or last)
INT_ENABLE            4:0     ENABLE          0        One enable per INT_STATUS bit
QUAD_STATUS           15:0    DATA            0        Status word S (0 to 7) of quad Q
====================  ======  ==============  =======  ====================================

reg_irq is high while any INT_STATUS bit is set with its enable, one reg_clk
cycle after the bit. A read of QUAD_STATUS selects the word in every quad and
waits 4 reg_clk cycles before it samples it. The status words are listed
below. The event counters of words 3 to 7 have 4 bits and wrap, so software
takes the difference of two reads. A lane that loses its lock at its second
missed marker leaves the gather before that row is checked, so it counts one
marker error and one lock loss.

====  ============  =========================================================
S     Bits          Content
====  ============  =========================================================
0     4:0           Receive lanes failed now (rx_lane_failed).
                    SB_LANE_FAILED holds the failures of the link
0     9:5           Receive lanes with block lock
0     14:10         Receive lanes in reset
0     15            Transmit side not running (in reset)
1     4:0           Lanes failed by the marker rule
1     9:5           Lanes failed by the stall rule
1     14:10         Lanes whose gearbox FIFO has run empty (held until the
                    core reset)
2     2:0           SB spare map from the spare's marker
2     5:3           NB spare map in force
2     7:6           quad_id
2     12:8          Lanes in the deskew gather
3..7  3:0           Lane S-3, marker errors
3..7  7:4           Lane S-3, block lock losses
3..7  11:8          Lane S-3, elastic buffer overflows
3..7  15:12         Lane S-3, gearbox FIFO underflows
====  ============  =========================================================

=========================
5. Ordering and Conflicts
=========================

5.1 Register accesses
---------------------

The outcome of requests that meet on one register or resource is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI write and read of one register arrive in the same reg_clk cycle
     - Both complete at the next reg_clk edge, where bvalid and rvalid rise
       together. The read returns the value before the write. A read whose
       data are taken after the write's edge returns the new value.
   * - Write address and write data on different cycles
     - Each is held when it arrives. The write takes place at the first edge
       at which both are held and no write response is pending. The order of
       AW and W is free.
   * - A new write while a write response waits for bready
     - One more address and one more data can be accepted and held. That
       write takes place at the edge after the response has been taken.
   * - A new read while a read is pending
     - arready stays low while a read is held or rvalid is high. Read data
       are taken at the edge that raises rvalid, one reg_clk cycle after the
       address handshake and five for QUAD_STATUS.
   * - Hardware sets an INT_STATUS bit in the cycle that software clears it
     - The bit stays set. No event is lost.
   * - An event pulse of one core cycle
     - It is held in the core domain until the core cycle that ends at a
       reg_clk edge, so it is never missed. Two events of one kind within one
       reg_clk cycle set the bit once.
   * - A counter increments in the cycle that software reads it
     - The read returns the value before or after the increment, never a
       mix, because reg_clk is synchronous to core_clk.
   * - A QUAD_STATUS read while another quad word is selected
     - The read waits 4 reg_clk cycles after it selects its own word, so it
       never returns the word of the previous read.
   * - LANE_DISABLE changes while the link runs
     - A set bit takes the lane out of the gather without a new hunt, with
       the outcome of a lane failure. Once the link has deskewed, clearing
       the bit takes effect only at the next link enable.
   * - LINK_ENABLE is cleared and set again
     - The link units are held in reset while it is 0. Link down and the
       failed lanes of both directions are cleared, and the link starts with
       a new deskew. NB frames already in the gearbox FIFOs still leave, and
       the first NB frame after the restart is an alignment frame, on which
       the host must deskew again. Every credit count is held at 0 while
       LINK_ENABLE is 0, and the new link starts with empty command and write
       data buffers, so the host's full counts fit. Commands still in a
       command buffer are dropped. A command in the port stage stays
       presented until the controller takes it, and every write command that
       has left its command buffer gets its 8 beats: held beats of the write
       go out while LINK_ENABLE is 0, and those still missing when it is set
       again, or never sent by the host, go out as zero beats with last on
       the eighth. The channel's new write commands wait until these beats
       are out. Other held beats are dropped. Reads of the old link that
       reached the port stage are issued, and their returns, arriving before
       or after LINK_ENABLE is set, are dropped in issue order without a read
       credit. New reads take the tags that follow and leave north only
       behind the old returns.
   * - AXI access during reg_rst_n
     - The ready and valid outputs and reg_irq are low from the third
       core_clk edge after reg_rst_n falls. A transfer accepted at one of the
       first two reg_clk edges after the fall is lost. The ready outputs rise
       at the seventh reg_clk edge after reg_rst_n rises, so the first
       transfer is accepted at the eighth.
   * - AXI access during core_rst_n
     - The ready outputs fall at the first reg_clk edge after the core reset
       has passed its synchronizer. reg_clk can make one more edge, at which
       no transfer is accepted, before it stops. The ready outputs rise at
       the third edge of the restarted clock, so the first transfer is
       accepted at the fourth. A pending response stays valid across the
       stop.
   * - reg_rst_n asserted while reg_clk is stopped by core_rst_n
     - The register reset is applied through core_clk before reg_clk
       restarts, so no transfer is accepted while the registers are in
       reset. The ready outputs rise at the seventh restarted edge, and a
       write held from the restart is accepted at the eighth and completes.
   * - Power-up with both resets asserted
     - The ready and valid outputs and reg_irq are low from the third
       core_clk edge of the reset, before reg_clk has run. axi_bresp,
       axi_rresp and axi_rdata are unknown until the first reg_clk edge after
       the core reset ends, and zero from then on.
   * - A transfer accepted at the edge where the ready outputs fall in a
       core reset
     - It completes after the core reset ends.
   * - A response pending when reg_rst_n asserts
     - The response is lost. The master must be reset with the block.

5.2 Link events
---------------

The outcome of link events that meet in one cycle, one frame or one
alignment interval is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An ack and a changed retry count in one frame
     - Both act in the same cycle. The ack frees entries before its number and
       the replay starts from the same number.
   * - An ack outside the range from oldest to next
     - It frees nothing, and a changed retry count in the same frame starts no
       replay. The count is still taken, so the request is not seen again,
       and it is not counted in CNT_NB_REPLAY.
   * - A retry request during a replay
     - The replay restarts from the new ack number. Replay data already read
       are dropped.
   * - A retry request whose ack equals the next sequence number
     - No replay starts.
   * - A retry request and an NB rollback in one cycle
     - One replay starts, from the request's ack number.
   * - A replay start and a new frame written to the same bank
     - The write goes first and the replay read waits one cycle.
   * - An ack during a replay that frees entries not yet replayed
     - The entries stay readable until the replay has passed them, because no
       new frame is written during a replay.
   * - The retry store becomes full
     - No new sequenced NB frame is sent. Read returns go to the read buffers,
       and control, idle and alignment frames continue.
   * - A credit count changes in the cycle a control frame is built
     - The frame carries the counts of the cycle before. The change goes out
       in the next control frame, at most 8 frames later, or during a replay
       at the latest with the control frame at the 28-frame bound.
   * - A control frame falls due during a replay
     - Due for its state or its credits, it waits for a slot in which the
       replay has no data ready. At 28 frames since the last control frame it
       goes ahead of every replayed frame but the first of a replay, and at 30
       ahead of all of them.
   * - An alignment frame falls due with a replayed frame ready
     - The alignment frame goes first, and the replayed frame follows.
   * - A control frame and the first frame of a replay are both ready
     - The first replayed frame goes first unless the control frame is
       urgent (30 frames since the last one).
   * - A bad CRC and a sequence error in one frame
     - Counted as a CRC error only, since the sequence number of a bad frame
       is not read.
   * - Two lanes fail in one alignment interval, in different quads
     - Each quad spares its own lane at the same alignment frame.
   * - Two data lanes fail in one alignment interval, in the same quad
     - The link goes down with the interrupt.
   * - A data lane and the idle spare of one quad fail together
     - The link goes down with the interrupt.
   * - An SB lane and an NB lane fail in one interval
     - Both are handled. The notices reach each side through the marker
       notice bits even when control frames of both directions are lost.
   * - A receive lane fails by the marker or stall rule and its data
       return
     - The quad holds the failure until a reset of that lane, a disable of
       the lane, or the core reset, so it still stands after LINK_ENABLE is
       cleared and set again. Once the link has deskewed, the top also holds
       it until LINK_ENABLE is cleared.
   * - A receive lane leaves its receive reset while the link runs
     - The lane stays failed and out of the gather until LINK_ENABLE is
       cleared, and SB_LANE_FAILED keeps its bit. A data lane stays on the
       spare. The link stays up.
   * - A lane leaves the gather (fails or is disabled) while rows are
       released
     - The lane is dropped and the rows go on without a new hunt. Only a
       lane whose clock stopped, after the rows were held for 4 cycles,
       starts a new hunt, which ends at the next alignment row that every
       gathered lane holds. When the rows resume the block raises a retry
       request, and the host replays the SB frames lost in the hunt.
   * - The spare takes over a failed SB data lane
     - The block drops SB frames until the spare carries the lane. The end of
       the drop
       raises a retry request as well as the host's rollback, and the
       request asks for the same frame or a later one, so the host may
       restart its rollback at that ack.
   * - The gather changes in consecutive cycles before the first hunt after
       LINK_ENABLE is done
     - Each change restarts the hunt, and the hunt ends only when the gather
       has stood still.
   * - A read return meets a replay start
     - The beat goes to the channel's read buffer, and every later beat of
       that channel follows it there until the buffer has drained.
   * - Write beats of a channel arrive beyond the free space of its buffer
     - The host has exceeded its credits. The beats that fit are kept, the
       rest are dropped, and WDATA_OVERFLOW is set.
   * - A command arrives with no free entry in its channel's command buffer
     - The host has exceeded its credits. The command is dropped and
       CMD_OVERFLOW is set.
