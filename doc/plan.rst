=====================================
Kudu-LLR Link Layer Specification
=====================================

==========
1. Design
==========

Kudu-LLR is the link layer of a server memory buffer. It terminates one host
link of sixteen 16 Gb/s lanes in each direction, with one spare lane in each
group of four, and connects it to two DDR5 controllers (mc0 and mc1).
Southbound (SB, host to buffer) frames carry commands and write data.
Northbound (NB, buffer to host) frames carry read data, with poison set where
a controller flags an uncorrectable ECC error. Every NB frame that carries
payload is held in a retry store until the host acknowledges it, and is sent
again when the host requests a retry.

The block is built in ASAP7 as two levels. The lane-quad partition
``kudu_quad`` is hardened once and placed four times (``u_quad_0`` to
``u_quad_3``). Each quad serves four lanes and a spare in both directions. On
receive it takes 32-bit words on each lane's recovered clock, moves them
through an elastic buffer into the core clock, and does block lock,
descrambling, deskew hold and spare steering. On transmit it steers, scrambles
and feeds gearbox FIFOs onto its PHY transmit clock. The top level
``kudu_llr`` holds frame assembly, the CRC, sequence and retry logic, the read
tracker, the register block and the six SRAMs.

Sixteen lanes at 16 Gb/s carry 256 Gb/s, which is one 256-bit frame per ns.
At the 1.0625 GHz core clock that is 16 frames in 17 core cycles, so every
core-side unit accepts one frame in every cycle and the spare cycle in 17
absorbs stalls, clock offset and deskew.

==================
2. Frame Format
==================

2.1 Lanes and words
-------------------

A frame has 256 bits, and bit 0 is the least significant. Logical lane j
(0 to 15) carries frame bits 16j+15 to 16j, so quad q carries bits 64q+63 to
64q. One 32-bit lane word holds the slices of two consecutive frames, the
earlier frame in bits 15:0. The wire sends bit 0 of a word first. Lane L of
the block (0 to 19) is local lane k of quad Q with L = 5Q + k, and k = 4 is
the spare.

2.2 Fields
----------

Every frame except the alignment frame has the fields below.

=========  ========  ===========================================================
Field      Bits      Content
=========  ========  ===========================================================
type       2:0       0 idle, 1 control, 2 command, 3 write data, 4 read data,
                     5 to 7 reserved
seq        10:3      Sequence number of a sequenced frame
ack        18:11     Next sequence number that the sender expects to receive
retry      21:19     Retry request count, 3 bits, wraps
payload    223:22    p[201:0], by type
crc        255:224   CRC-32 over bits 223:0 (section 2.7)
=========  ========  ===========================================================

Command and write data frames (SB) and read data frames (NB) are sequenced.
Idle and control frames are not sequenced. Their seq field carries the
sender's next sequence number and is not checked. An SB frame of type 4 to 7
(read data or reserved) with a good CRC is dropped and counted as a sequence
error.

2.3 Command and write data payloads
-----------------------------------

A command frame carries up to three 64-bit commands, command c in
p[64c+63:64c], laid out as follows. Bits p[201:192] are zero.

===========  =============================================================
Bits         Content
===========  =============================================================
0            valid
1            channel (0 for mc0, 1 for mc1)
2            write (1) or read (0)
8:3          host tag, returned with the read data (reads only)
9            reserved, zero
43:10        address bits 39:6 (64-byte line of 8 beats of 64 bits)
63:44        reserved, zero
===========  =============================================================

A write data frame carries up to three beats of one write, laid out as
follows. The data of a write follow its command on the same channel, and each
channel's writes arrive in command order.

===========  =============================================================
Bits         Content
===========  =============================================================
63:0         first beat
127:64       second beat
191:128      third beat
193:192      beat count (1 to 3)
194          channel
195          last, the frame ends the write
201:196      zero
===========  =============================================================

2.4 Read data payload
---------------------

A read data frame carries up to three beats of one read. An 8-beat read goes
out as three frames of 3, 3 and 2 beats. The payload is laid out as follows.

===========  =============================================================
Bits         Content
===========  =============================================================
191:0        beats, first beat in bits 63:0
197:192      host tag of the read
199:198      beat count (1 to 3)
200          poison, a beat of this frame carried the uncorrectable flag
201          last, the frame ends the read
===========  =============================================================

2.5 Control payload
-------------------

Control frames go both ways and carry link state. They are unsequenced and
are sent again until the peer's own frames show the state taken, so a lost
control frame costs only time. The payload is laid out as follows. Bits that
are not listed are zero.

===========  =============================================================
Bits         Content
===========  =============================================================
11:0         Transmit lane map, 3 bits per quad q at p[3q+2:3q], holding
             {carry, lane[1:0]}. When carry is 1 the spare of quad q carries
             local lane ``lane``. The first control frame after the
             alignment frame that moves a spare may still carry the old map.
31:12        Failed-lane mask of the sender's receive direction. Bit 5q+k is
             physical lane k of quad q, k = 4 the spare.
39:32        Returned command credits of mc0 (cumulative)
47:40        Returned command credits of mc1
55:48        Returned write credits of mc0
63:56        Returned write credits of mc1
71:64        Returned read credits of mc0
79:72        Returned read credits of mc1
80           Link down
===========  =============================================================

Credit counts are sent by the block only. The host sends zero in p[79:32].

2.6 Alignment frame, markers and scrambler
------------------------------------------

Each direction sends an alignment frame as its first frame after reset and
then as every 1,024th frame, so 1,023 other frames lie between two of them.
The host keeps at least 1,023 other frames, zero slices counted, between two
of its alignment frames, also across a link restart or a restart of its
transmitter.
Because 1,024 is even, the alignment frame always sits in the low half of a
lane word. Its slice on every lane, the spare included, is the unscrambled
marker below. It has no type, sequence number, acknowledgment or CRC, and the
receiver recognizes it by its markers before any CRC or sequence check.

===========  =============================================================
Marker bits  Content
===========  =============================================================
15:6         sync pattern 10'h2CB
5            notice
4            carry
3:0          lane
===========  =============================================================

A data lane k of quad q sends carry = 1 and lane = 4q+k. A spare that carries
local lane k sends carry = 1 and lane = 4q+k, and an idle spare sends
carry = 0 and lane = 4q. The notice bit on the marker of physical lane (q, k)
is 1 when the sender's receiver has failed physical lane (q, k) of the
opposite direction. A failure notice therefore reaches the peer even when a
bad lane in the other direction corrupts every control frame.

Every lane has its own additive scrambler, a PRBS23 generator with polynomial
x^23 + x^18 + 1. The state is 23 bits. Each step forms the output bit
s[22] XOR s[17] and shifts it into s[0]. Key bit i of a 16-bit slice is the
i-th output, and every slice other than a marker is XORed with its key and
advances the state by 16 steps. The state is reseeded to 23'h7FFFFF after
every alignment frame, and the seed is the same on every lane. A spare that
carries lane k therefore sends exactly the slice stream of lane k. The first
three keys after a reseed are 16'h0000, 16'h007C and 16'h3FF0. An idle spare
sends markers and scrambled zero slices, so it stays deskewed and can take
over a lane at any alignment frame.

2.7 CRC-32
----------

The CRC uses the polynomial 32'h04C11DB7 with a zero start value, no bit
reflection and no final inversion. Frame bit 223 enters first and bit 0 last,
and the remainder is placed in bits 255:224 with its most significant bit at
bit 255. Because the start value is zero the CRC is linear, so the CRC of a
frame equals the XOR of the CRCs of any split of its bits into two frames.
The checks below fix the definition.

==============================================================  ============
Bits 223:0                                                      CRC
==============================================================  ============
all zero                                                        32'h00000000
only bit 0 set                                                  32'h04C11DB7
all ones                                                        32'h2F2AC900
type 2, seq 5, ack 8'h21, retry 1, payload zero (24'h09082A)    32'h32FCEBDB
==============================================================  ============

The block computes the CRC of each new NB frame when the frame is built, with
ack and retry zero, and stores it with the frame. At transmission only the
CRC of the ack and retry fields (bits 21:11) is XORed in, so a replayed frame
needs no full CRC pass.

===============
3. Link Rules
===============

3.1 Sequence numbers and acknowledgment
---------------------------------------

Retry is go-back-N on 8-bit sequence numbers, with at most 255 frames
outstanding in each direction. Each sequenced frame takes the next number,
modulo 256. The ack field of every frame holds the next sequence number that
its sender expects to receive. The receiver reads ack and retry from every
non-alignment frame with a good CRC, sequenced or not, in order or not.

At the transmitter an acknowledgment frees every retry entry before the
acknowledged number. The compare is a wraparound compare of the ack against
the oldest and next pointers. An ack a is taken when (a - oldest) mod 256 is
at most (next - oldest) mod 256, and oldest then becomes a. Any other ack is
stale and frees nothing. The compare and the pointer update take one core
cycle. A retry request starts a replay only when its ack passes the same
test. So that the bank read still leaves in cycle 3, the ack of the frame in
cycle 2 is compared one cycle early against both values that oldest and next
can take in cycle 3, and cycle 3 selects one registered result. A request
outside the window is ignored, its retry count is still taken, and it is not
counted as a replay.

3.2 Retry requests and replay
-----------------------------

A receiver drops a frame with a bad CRC, or a sequenced frame numbered ahead
of the expected one, and then increments its retry request count once for
that error and enters the requesting state. While it is requesting, further
errors do not increment the count. It increments the count again only if the
expected frame has not arrived within the replay timeout (REPLAY_TIMEOUT,
default 512 core cycles, a value of 0 acting as 1), and the timer restarts at
each increment. A frame is ahead when (seq - expected) mod 256 is 1 to 127,
and behind when it is 128 to 255. A frame behind the expected one is dropped
silently. The expected frame is accepted and ends the requesting state. A
receiver drops a sequenced frame with a good CRC silently only when it is
behind, or while the receiver waits for a lane to move to the spare.

While the block drops SB frames for a lane rollback (section 3.6) or with the
link down, it accepts no sequenced frame, raises no retry request and holds
the timeout. It still counts CRC errors and still takes acks, retry counts
and control frames from frames with a good CRC, so link state keeps flowing.

The end of a drop counts as an error. Frames can be lost without a trace
while the block drops them or while a deskew hunt runs, and when only idle
frames follow, no frame would show the gap. The block therefore increments
its retry request count once and enters the requesting state, unless it is
already requesting, in which case the replay timeout covers the loss. The end of a deskew hunt in running traffic (section 3.5)
is treated as the end of a drop of one empty row slot. The host then replays
from the block's next expected sequence number by the rules below. When the
host holds no unacknowledged frame the replay is empty, and the block stays
requesting until the next sequenced frame arrives, raising the count again
at each replay timeout.

A transmitter keeps the last retry count that it has read from its peer. When
a good frame shows a different count, the transmitter replays from that
frame's ack number, sending every stored frame from there up to the newest
one again in order. A request that is repeated in many frames therefore
starts one replay. A new request (a changed count) during a replay drops the
replay data already read and restarts the replay from the new ack number. A
request whose ack equals the next sequence number starts no replay, because
the peer already holds every frame sent. The block sends no new sequenced
frame in the cycle a replay starts or while it is busy, and goes on with new
frames after it. The only retry store write that a replay can meet is
therefore the one of the frame chosen in the cycle before the start.

The timeout must exceed the round trip of section 7.7, so that the replay
of a first request has time to arrive before the receiver asks again. The
default of 512 cycles is 482 ns.

3.3 Credits
-----------

The host sends commands and write data only against credits that the block
returns, so SB frames never back up inside the block. The credits of each
channel are listed below.

=============  =======  ==================================================
Credit         Count    Returned when
=============  =======  ==================================================
command        12       the command leaves its command buffer entry
                        (CMD_DEPTH = 12) for the controller port stage
write          4        the last beat of the write leaves the write data
                        buffer (32 beats) for the controller port stage
read           32       the last frame of the read enters the frame build
                        register, which can be one frame before it is sent
=============  =======  ==================================================

A read uses one command and one read credit, and a write uses one command and
one write credit. The block sends each count as a cumulative 8-bit number of
returned credits in its control frames. The counts start at zero, and the
host starts with the full counts at link-up. Because at most 32 credits of a
kind are outstanding, the 8-bit counts wrap without ambiguity. While
LINK_ENABLE is 0 the counts are held at zero and the command and write data
buffers are emptied, and reads of the old link never return a credit, so the
full counts hold again at the next link-up (Interface Specification, section
5.1).

A control frame falls due for one of the reasons below, and each reason
gives it a rank in the frame choice of section 3.4.

* Bound. 28 frames have gone out since the last control frame. The control
  frame goes ahead of replayed frames except the first frame of a replay.
* Urgent. 30 frames have gone out since the last one. The control frame
  goes ahead of every replayed frame.
* State. The lane map, the failed-lane mask or the link down bit differ from
  the last control frame sent.
* Credits. Only credits differ, and at least 7 frames have gone out since the
  last control frame.

A control frame at the bound yields once to an alignment frame and once to
the first frame of a replay, so at most 31 other frames lie between two
control frames, during a long replay too. In ordinary traffic a control frame
goes every 29 frames, and at least 7 frames apart when only credits change.
The first control frame follows the first alignment frame.

3.4 NB frame choice
-------------------

The block chooses one NB frame in each cycle in which every quad reports
tx_space and the link is enabled. The first rule that matches, in the order
below, gives the frame.

1. Alignment frame, when due (first frame after reset, link enable or a
   stop of the NB stream, then every 1,024th frame).
2. Control frame, when urgent, or at the bound while the replay data ready is
   not the first frame of a replay.
3. Replayed frame, when the replay has its data ready.
4. While a replay is busy without data ready, a control frame if one is due,
   else an idle frame.
5. Control frame, when due for its state or its credits.
6. Read data frame, when one is built, the retry store is not full, no replay
   is busy and none starts in that cycle. It takes the next sequence number
   and is written into the retry store in the following cycle.
7. Idle frame.

3.5 Block lock and deskew
-------------------------

Each receive lane registers its PHY word and searches a 64-bit window of two
words for the marker at all 32 bit offsets. A data lane matches the sync
pattern with carry 1 and its own lane number. The spare matches the sync
pattern and the quad bits of the lane field only, since it may carry any lane
of its quad, and a spare marker with carry 0 must be followed by a zero
slice, because an idle spare sends zero data and the first key after a reseed
is 16'h0000. The lane takes the first match in time and locks when the marker
is found again at that offset 512 words later, one alignment interval on.
A locked lane checks its offset every 512 words and hunts again after two
misses in a row, counting a lock loss. After one miss, the next match at the
locked offset moves the check to that word. A host that restarts its lanes
in a new word phase, for example after a core reset of the block, therefore
costs no lock. While a lane hunts after a loss it keeps writing at the old
offset, so the core side sees marker errors rather than a silent lane. The elastic buffer takes words from the first lock
on, and the core side reads them as 16-bit slices. Each buffer word carries a
marker flag from the aligner's match at the locked offset, so the core side
reads the flag instead of comparing slices.

With constant traffic (idle frames, or zero data on an idle spare) the
reseeded keystream repeats in every interval and holds patterns that match a
marker, up to 11 false candidates per interval over the 16 data lanes. A hunt
that starts in mid-stream can lock on one of them. When a lane gives up its
held marker during the deskew hunt, the quad tells the lanes that disagree
with the majority of its gathered lanes to relock, and then ignores further
give-ups for 63 cycles. A lane is relocked only when it disagrees at two
decisions in a row of one hunt, because a marker-like word in scrambled data
(2^-15 per lane word) makes a true lane hold and give up once, while a false
lock repeats in every interval. A relocking aligner lets the interval run to
the word it was locked on and takes the next match after it, so it steps
through the candidates of an interval in order. This needs a majority of good
lanes in the quad. Two false locks in one quad at once, or a false lock in a
quad with two lanes out, are not resolved, and each false candidate costs one
to a few alignment intervals. Bring-up from reset is not affected, because
the transmitter starts with zero slices and then the alignment frame.

An idle spare sends the bare keystream in every interval, with or without
traffic on the data lanes, so a hunt after its receive reset in running
traffic often meets a false candidate with carry 1 before the true idle
marker. The spare therefore prefers a carry-0 match (the idle marker and the
zero slice after it, which the keystream never holds): a carry-0 match is
taken over other matches of the same word, and while a carry-1 candidate is
being confirmed, a carry-0 match anywhere in the window replaces it and the
confirmation starts again there. A spare that carries a lane never sees an
idle marker and behaves as a data lane.

Deskew makes the 20 lanes release one slice each, in lockstep, from the same
frame. While the deskew hold is on, every lane in the gather discards slices
until its head slice is a marker, then holds it and reports it. When every
gathered lane holds a marker and reports enough fill, the hold is dropped and
rows are released. A lane offers its held marker only while its fill leaves
room for the words that arrive before the first release takes the marker
word (section 7.2). When its fill passes that level, the lane withdraws the
offer, keeps the marker for 3 more cycles, which is the time that a release
decided on its last offer takes to reach it, and then gives the marker up
and hunts for the next one. A lane therefore never offers a marker whose
following words can be lost, and no release starts on a marker that has
been given up. The first row released is the alignment row. In steady state
a row is released only in a cycle when every gathered lane reports ready.
The spare's marker also gives the SB steering (section 3.6). Each quad
counts released rows modulo 1,024, row 0 being the alignment row, and checks
the marker of every gathered lane there.

The gather holds the lanes that are not out. Until the first hunt after
LINK_ENABLE is done, a lane is out while it reports failed. From then on a
lane that has failed stays out until LINK_ENABLE is cleared (section 3.7),
so while rows are released the gather can only lose lanes. A lane that
leaves while rows run is dropped from the gather, and the rows go on, since
the other lanes are still in step. A lane that fails by a PHY reset, the
marker rule or LANE_DISABLE never holds the rows for more than one cycle.
A lane whose recovered clock stops holds the rows until the stall rule fails
it, and the other lanes overrun in that time. When the rows have been held
for HOLD_LIMIT (4) cycles in a row before a lane leaves, the top therefore
starts a new hunt. In running traffic a row is never held for more than one
cycle in a row, so the limit is only reached by a stalled lane. A change of
the gather before the first hunt is done also starts a new hunt.

In a new hunt the gather takes the new set, the hold is raised at once, rows
stop, and the first decision waits 3 cycles for the lane status to settle.
The hunt ends at the next alignment row that every gathered lane holds, so
SB frames are lost for up to one alignment interval. When the rows resume,
the block raises a retry request (section 3.2), and the host replays the lost
frames. This matters after the failure of an idle spare by the stall rule,
because no rollback follows it and idle frames carry no checked sequence
number. After a data lane failure the host also rolls back (section 3.6).
The link stays up during a new hunt.

Once rows have been released after the core reset, a lane whose aligner is
not locked counts as failed, both after its receive reset and during a
relock. Before the first hunt after LINK_ENABLE is done it joins the gather
once it has locked, and a lane that never locks stays out. Without this rule
a gathered lane without markers would hold the hunt for ever, because a hunt
ends only when every gathered lane shows its marker. A lane that loses its lock by two missed
markers, and not by a relock, is also failed by the marker rule of section
3.7 and stays out, but only while it is in the gather. A lane out of the
gather after a receive reset in running traffic can lock on the keystream of
idle frames, and losing that lock later is no fault of the lane. At bring-up the rule is off, so the first hunt waits for
every lane. It stays on when the link is disabled and enabled again, until
the next core reset.

The lanes of one direction carry the same frequency, because the host drives
every SB lane from one reference and every NB transmit clock comes from the
buffer's reference. Lanes therefore never drift apart, and the elastic buffer
covers only skew and synchronization.

3.6 Lane sparing and rollback
-----------------------------

Lane sparing follows the scheme of one spare per group of four, with rollback
to the last confirmed point, described in "An FPGA-based Fault Tolerance
Hypercube Multiprocessor DSP System", sections 2 and 3. There a cluster of
four processors has one spare, which takes the address of a failed node. A
node fails when its heartbeat message misses its interval, and after the
reconfiguration every node returns to the point of the last heartbeat and
resumes. In this block the quad is the cluster, the alignment marker is the
heartbeat, the spare's marker names the lane that it carries, and the last
acknowledged frame is the confirmed point. Unlike the cited scheme, a lane
fails only after two missed markers, so that one bit error never fails a
lane, and there is no second stage of spares. A second data lane failure in a
quad takes the link down.

SB sparing runs as follows when a data lane of quad q fails.

1. The block drops every SB frame from then on and sets the notice, both in
   the failed-lane mask of its control frames and in the notice bit of the NB
   marker of that physical lane.
2. The host moves the lane to the spare of quad q and shows it in the
   transmit lane map of its control frames and in the spare's marker.
3. At the alignment frame where the spare's marker names the lane, the block
   steers the spare in place of the lane and accepts frames again.
4. The host rolls back to the block's last ack and sends from there. The
   normal sequence rules then apply. The end of the drop also raises a retry
   request (section 3.2), which asks for the same frame or a later one, so
   the host may restart its rollback at the ack of that request.

NB sparing is reported by the host, in the failed-lane mask of its control
frames or in the notice bits of its SB markers. A marker notice counts when it
is seen on two SB alignment rows in a row, on a lane that has not failed. The
block moves the lane to its quad's spare at the next NB alignment frame, where
the spare's marker names the lane, and then replays from the oldest
unacknowledged frame. That alignment frame already carries the new spare
marker, and the failed lane goes on sending its own slice stream. A rollback
and a retry request in the same cycle start one replay, from the request's ack
number.

SB steering follows the spare's marker and not the host's lane map, because
the marker shows the alignment frame at which the host's steering is in
force.

3.7 Lane failure rules
----------------------

A receive lane has failed when any of the following holds:

* its marker is missing or wrong at two alignment rows in a row,
* its PHY holds it in reset (rx_rst_n low),
* its synchronized write pointer has not moved for STALL_LIMIT (64) core
  cycles while the lane is in the gather, has locked and holds fewer than 3
  words, which covers a stopped recovered clock,
* it is disabled in LANE_DISABLE,
* its aligner is not locked, once rows have been released after the core
  reset (section 3.5).

A failed lane leaves the deskew gather at once, with a new deskew hunt only
after a stall of the rows (section 3.5). A failure that ends before the
first hunt after LINK_ENABLE is done lets the lane join that hunt. From then
on the failure is held, in the gather, in SB_LANE_FAILED and in the notices,
until LINK_ENABLE is cleared. This holds also when the receive reset has
ended and the lane has locked again, or when its disable bit is cleared. A
lane that rejoined would need a new hunt in running traffic, which loses up
to one alignment interval of SB frames and costs a replay of them.

A failure by the marker or stall rule is also held in the quad itself,
until the lane's receive reset, its LANE_DISABLE bit or the core reset, so
clearing LINK_ENABLE alone does not end it. The write side of a lane whose
clock stopped starts again cleanly only through the PHY's receive reset.

A lane whose recovered clock stops holds up the rows until the stall rule
fails it, STALL_LIMIT cycles later, and the other lanes' buffers overrun
during that wait. Their lost words do not matter, because the new hunt that
follows the failure discards up to the next marker, and the retry request
raised at the end of the hunt recovers the SB frames of that time.

The outcome of a failure depends on the lane, as listed below.

==============================  ==============================================
Failed lane                     Outcome
==============================  ==============================================
SB data lane, spare idle        SB sparing of section 3.6
SB idle spare                   Quad marked as having no spare, notice,
                                no rollback, SB traffic continues, retry
                                request after a stall
SB data lane, no working spare  Link down, interrupt
SB spare carrying a lane        Link down, interrupt
NB lane reported by the host    NB sparing of section 3.6, or link down when
                                the quad has no working spare
==============================  ==============================================

Link down stops sequenced traffic in both directions. The block keeps sending
alignment frames and control frames with the link down bit set. Link down is
held until software clears LINK_ENABLE, and the link comes up again after
LINK_ENABLE is set. A link that is disabled holds every link unit in its reset
state and sends nothing, but keeps its counters. The transaction units finish
or drop the old link's commands, write data and reads as given in the
Interface Specification, section 5.1.

The link is up when deskew is done and a good SB frame has been seen, and the
link is not down.

3.8 Notices
-----------

A notice is carried in two places. The failed-lane mask of each control frame
holds the sender's whole receive-side state, and the notice bit of each
marker (marker bit 5, between the sync pattern and the carry bit) repeats the
bit of that physical lane. The receiver takes the notices of every lane with
a valid marker at each alignment row. The control frame is the usual
path. The marker path covers simultaneous failures in both directions, when a
bad SB lane corrupts the host's control frames and a bad NB lane corrupts the
block's at the same time. A notice of the block stays set as long as the
lane stays failed, which is until LINK_ENABLE is cleared (section 3.7).

==========
4. Units
==========

The design contains the units below. Each is one or more modules.

=============  =====  ====================  ==================================
Unit           Level  Clock                 Function
=============  =====  ====================  ==================================
rx_lane (x5)   quad   rx_clk_k, core_clk    Input register, block aligner,
                                            elastic buffer, Gray pointers
                                            both ways, descrambler, marker
                                            check, lane health
rx_steer       quad   core_clk              Lockstep release, spare steering
                                            5 to 4, 64-bit SB slice
tx_lane (x5)   quad   core_clk, tx_clk      Scrambler, 16 to 32-bit gearbox,
                                            gearbox FIFO, output register
tx_steer       quad   core_clk              NB slice intake, spare steering
                                            4 to 5, space report
quad_ctrl      quad   core_clk              Lane status, counters,
                                            configuration
clock_reset    top    all                   Register clock divider with test
                                            bypass, reg_phase, reset
                                            synchronizers, core reset
                                            pipeline to the quads
csr            top    reg_clk, core_clk     AXI4-Lite slave, registers,
                                            interrupt, event transfer from
                                            the core domain
deskew_ctrl    top    core_clk              Gather of 20 lanes, release of
                                            rows to all quads in one cycle
sb_frame       top    core_clk              Frame assembly, alignment
                                            detection, CRC and sequence
                                            checks, ack and retry extraction,
                                            link state from control frames
sb_decode      top    core_clk              Commands and write data to mc0 and
                                            mc1, command and write buffers,
                                            port and skid registers, credits
read_tracker   top    core_clk              64 flop entries, at most 32 per
                                            channel, host tag, order of return
read_buffer    top    core_clk              Bypass flop queue and one 256x64
(x2)                                        SRAM per channel
nb_frame       top    core_clk              Frame choice, sequence numbers,
                                            CRC of each new frame
retry_store    top    core_clk              Four 64x256 banks by seq[1:0],
                                            oldest, next and replay pointers
nb_crc         top    core_clk              Ack insertion and CRC completion
link_state     top    core_clk              Sparing decisions, notices, link
                                            up and down, lane failure count
replay_meter   top    core_clk              Nack-to-replay loop measurement
                                            for REPLAY_LOOP_MAX, replay count
=============  =====  ====================  ==================================

The CRC trees of sb_frame, nb_frame and nb_crc are built as a matrix, each CRC
bit the XOR of the field bits whose single-bit CRC sets it, which gives a
balanced tree instead of the 70-gate chain of a bit-serial loop. Each field's
share of the CRC is one link_crc module, and the 16-bit counters of the link
are link_counter modules. Module ``kudu_link`` groups deskew_ctrl, sb_frame,
nb_frame, retry_store, nb_crc, link_state and replay_meter with the retry
banks, and the top ``kudu_llr`` joins it to the other top units and the four
quads.

=============
5. Pipeline
=============

5.1 Boundaries
--------------

Every signal between a quad and the top is registered on both sides. The SB
slices of all four quads reach the assembly register in the same cycle, and
deskew release and NB slices reach all four quads in the same cycle. The
assembly, CRC and retry logic sit in the middle of the strip, so no crossing
is longer than about 300 um.

5.2 Nack-to-replay loop
-----------------------

The loop runs from the deskew output of the SB frame that changes the retry
count to the gearbox write of the first replayed NB frame. Its base path is
the nine cycles below, counted from 0 to 8.

=======  ==============================================================
Cycle    Stage
=======  ==============================================================
0        Deskew output register in the quad
1        Top receive register
2        Frame assembly and CRC check
3        Retry request decode, replay pointer set, bank read issued
4        Retry store read data, frame select
5        Ack insertion and CRC completion
6        Top send register
7        Quad receive register, scrambler
8        Gearbox and FIFO write
=======  ==============================================================

Three stalls can meet a replay, and each adds one cycle. They are listed
below with the worst case.

===========================  ======  =========================================
Stall                        Cycles  Cause
===========================  ======  =========================================
Bank conflict                +1      A new frame still in the write pipeline
                                     is written to the bank that the replay
                                     reads first, and the read waits
tx_space low                 +1      A quad has no room for the frame at a
                                     pacing slot, and its next low cycle is
                                     at least 3 cycles later
Alignment frame due          +1      The alignment frame takes the slot
Worst case                   12      All three in one loop
===========================  ======  =========================================

Apart from the alignment frame, only an urgent control frame (section 3.3)
goes ahead of the first replayed frame. A control frame at the bound yields
to a first replayed frame once, so it becomes urgent in that slot only when a
replay restarted within two frames of an earlier first frame, and such a
restart also restarts the measurement. A control frame that falls due before
the replay data are ready goes in the start or conflict slot, which carry no
new frame anyway.

Each quad can drop tx_space only in the first cycle of every PACE_SLOTS = 3
cycles, and there it also needs room for the frames of the two cycles after
it. The slot counter is reset by the core reset, so the four quads share its
phase, and the top never sees two low cycles closer than 3 cycles apart. A
full FIFO therefore costs the first replayed frame at most one cycle, even
with an alignment frame beside it, and the worst case is 12 cycles. Without
the shared slots the low cycles of different quads can fall one cycle apart,
and a bank conflict, two low cycles and an alignment frame then give 13.

The bound rests on every quad leaving the core reset on the same edge. The
top sends the core reset to every quad through reset pipelines of equal depth
(section 9.1), and a quad has no core reset of its own, so this holds in the
block. A transmit reset holds tx_space low for its whole length, and a loop
that meets it is longer. A second retry count change while a replay waits
restarts the measurement.

The register REPLAY_LOOP_MAX holds the largest loop measured since reset,
counted inclusively from cycle 0 to cycle 8 (9 for the base path) and
saturating at 255. Only a replay started by a retry count change is measured.

5.3 Receive and transmit latency
--------------------------------

The SB path from the PHY word to stage 0 passes the input register, two
more word registers of the aligner, the elastic buffer, and the descrambler
and steering, which load the stage 0 register directly. An rx_release at the
quad port in cycle n gives sb_valid in cycle n+2. The time spent in the
elastic buffer depends on the fill that deskew leaves in each lane. On the NB
side an nb_valid at the quad port in cycle n is written into the gearbox FIFO
at the end of cycle n+2. In steady state the FIFO holds about 12 to 14
frames ahead of the output register. The grant of section 7.3 leaves up to
8 of the FIFO's 22 frames owed, so about 14 are held, and 12 where the
pacing room of section 5.2 is taken. The delays of sections 7.4 and 7.7 use
14.

=============
6. Memories
=============

The six SRAMs are ASAP7 fakeram macros behind wrapper modules. Each has one
read-write port, and read data are registered at the clock edge. A write
cycle returns the old word. The project's own model of both macros replaces
the kit's (the kit's 256x64 model ORs a write into the old word).

================  ================  =====  =================================
Memory            Macro             Count  Use
================  ================  =====  =================================
Retry store       fakeram7_64x256   4      Frame seq in bank seq[1:0],
                                           row seq[7:2]
Read buffer       fakeram_256x64    2      Read beats returned during a
                                           replay or a stall, and those
                                           behind them
================  ================  =====  =================================

A retry bank takes one write per new frame and one read per replayed frame.
Four consecutive frames fall in four banks, so the one-cycle read of a replay
and the writes of new frames meet only at the first replayed frame.

In ordinary traffic each channel's read returns pass through a flop queue into
NB frames, and the read buffer is idle. The queue has three frame slots of
three beats, and beats 0 to 2, 3 to 5 and 6 to 7 of a read fill one slot each,
so the head frame is read without rotation. The slots rely on reads of 8
beats. When the queue cannot drain (during a replay, with a full retry store
or while the link is not up) the returns go to the channel's read buffer, and
later returns of that channel follow them, so each channel's reads go north in
issue order. While a buffer holds beats no new read is issued to its channel,
so its returns end and the buffer drains by reads alone at one beat per cycle.
At most 32 reads of 8 beats are in flight per channel, so the 256-beat buffer
never overflows. A read data frame is offered when all of its beats are in the
queue, and the two channels take turns when both offer one. Its poison bit is
the OR of the uncorrectable flags of its beats. Without arbitration wait, a
read data frame is offered 4 cycles after its last beat is at the controller
pins, and a beat that passes through the read buffer leaves at least 2 cycles
later than an ordinary one.

The Liberty views of both macros are typical only (clock to output 218 ps,
setup 50 ps at 1.0 V and 25 C). Timing that rests on them carries a 10%
derate and is an estimate. The retry paths around the banks were estimated
at SS from the link units' netlist before placement, with the results below,
all of them estimates.

=====================================================  ==========  ==========
Path                                                   Arrival     Slack
=====================================================  ==========  ==========
Retry request (CRC check register) to bank ce_in       749 ps      114 ps
Frame choice into the select register                  752 ps      135 ps
CRC tree and compare into the CRC check register       652 ps      233 ps
Bank rd_out to the select register                     560 ps      321 ps
=====================================================  ==========  ==========

======================
7. Sizes and Margins
======================

7.1 Line rate
-------------

A lane word takes 2 ns and holds two frame slices, so a frame takes 1 ns,
1.0625 core cycles. With every lane clock at 1.9994 ns (500 MHz + 300 ppm) a
frame takes 0.9997 ns, 1.0622 core cycles. Every core-side stage accepts a
frame per cycle, so each direction has one free cycle in 17.

7.2 Elastic buffer depth and skew tolerance
-------------------------------------------

ELASTIC_DEPTH is the depth of each receive lane's elastic buffer in 32-bit
words. It may be 6 to 12 words, and the design uses 10. The depth was chosen
at the first synthesis of the quad, as the one whose cell count came nearest
to the estimate of 24,000 cells per quad. The counts, taken before the scan
flops are swapped in, are listed below. They leave out the lap bit that each
buffer word carries, which adds one flop per word in each lane (50 flops per
quad at 10 words). Every two words of depth add 340 flops in the five lanes
(350 with the lap bit).

=============  ========  =======  ==========
ELASTIC_DEPTH  Cells     Flops    Area (um2)
=============  ========  =======  ==========
6              22,223    5,006    3,055
8              23,181    5,336    3,204
**10**         24,560    5,676    3,408
12             25,361    6,006    3,537
=============  ========  =======  ==========

Part of the depth is taken by the ready level and the release loop, and the
rest holds lane-to-lane skew at 2 ns per word. The latest lane sets the
release of rows, and every earlier lane holds its skew on top of the latest
lane's fill. The words taken are listed below.

=====================================================  ===========
Item                                                   Words
=====================================================  ===========
Ready level of the latest lane (3 whole words, the     3
head possibly half read, at least READY_LEVEL = 5
slices)
Arrivals from the fill seen by the core side to the    4
take of the marker word's second slice (HOLD_MARGIN):
two synchronizer flops, write_binary, quad marker
flop, top receive flop, release flop, quad release
flop and two takes, 8 core cycles or 7.5 ns
=====================================================  ===========

The write side does not wait for the read pointer to come back. It writes
every word and stops only one step short of a full lap of the pointers, so
the read pointer's crossing takes no depth. Each word is stored with its lap,
bit 4 of its write pointer, which tells the half of the 2 x ELASTIC_DEPTH
pointer range that it was written in. A slot whose lap differs from that of
the read pointer has been overwritten by the word one lap later. While rows
run, the core side samples the lap of the last cycle's head once more,
through a synchronizer, one cycle after the head was taken. A word
overwritten before it was read therefore always counts as an elastic buffer
overflow, and so does a word overwritten in the cycle after its take.

During the deskew hold the fill is checked before an overwrite can happen. A
lane offers its marker only while its fill, taken from the synchronized write
pointer, is at most ELASTIC_DEPTH - HOLD_MARGIN words (6 at a depth of 10).
A release decided on an offer reaches the lane while it still keeps the
marker (section 3.5), and at most HOLD_MARGIN words arrive before the marker
word has been read in full, so an offered marker is intact when the rows
start. A lane whose fill passes the level gives the marker up before it can
be overwritten.

The latest lane reports ready at a fill of 3 words, and every earlier lane
must then hold at most ELASTIC_DEPTH - HOLD_MARGIN words. With equal bit
offsets and clock phases on every lane the skew tolerance is therefore at
least (ELASTIC_DEPTH - 7) x 2 ns, which is 6 ns at 10 words. A lane whose
marker starts late in its PHY word, or whose clock samples late, shows its
words up to about one word later, and that comes out of the same depth, so
4 ns is left for delay between lanes at 10 words. Below 8 words nothing is
left for skew. At 6 words most hunts end in a give-up unless the bit offsets
and clock phases are equal, and the fill in running traffic then comes so
close to the depth that overflows are counted.

The table below sets the derived tolerance beside the RTL simulation of one
quad with the top's release loop, with one lane delayed against the others.
A skew passes when every seed deskews within 8 us, with no released row that holds a lost word and no
overflow. The random runs put the delayed lane at bit offset 0 and every
other lane 0 or 1 word late at a random bit offset (0 to 31), with every lane
clock at its own phase. Each figure covers 12 seeds, with the lane clocks
300 ppm fast in half of them and 300 ppm slow in the rest.

=============  ===========  ================  ============================
ELASTIC_DEPTH  Derived      Equal offsets     Random offsets and phases,
                            and phases        every seed passes up to
=============  ===========  ================  ============================
6              none         none              none
8              2 ns         2 ns              none
10             6 ns         6 ns              4 ns (6 ns fails 6 seeds)
12             10 ns        10 ns             8 ns (10 ns fails 7 seeds)
=============  ===========  ================  ============================

The specification's skew tolerance is 4 ns (2 words) between any two lanes, in
addition to any bit offset and clock phase of each lane. It is the figure
derived for 10 words, and the testbench tests against it. The 4 ns tolerance
holds at 10 and 12 words. At 6 and 8 words the depth leaves no skew tolerance
once lane clock phases differ, so those depths serve only the area trial. The
skew run delays one lane by 2 words at bit offset 0 and every other lane by 0
or 1 word at a random bit offset, with the receive clocks 300 ppm fast and the
transmit clocks 300 ppm slow, and expects traffic without loss. It then delays
that lane by 5 words and expects the link to stay down.

A lane later than the tolerance makes an earlier lane pass the level while it
holds its marker. That lane then gives the marker up and hunts for the next
one, so deskew does not complete and the link does not come up.

7.3 Gearbox FIFO depth
----------------------

The top sends a frame only when tx_space is 1 in every quad, and each frame
writes one slice into every lane's gearbox FIFO. The transmit side starts
reading as soon as every FIFO of the quad holds a word, while the top still
sends, and then reads one word per tx_clk cycle, 0.5 words per ns. A
FIFO can deliver at most GEARBOX_DEPTH words per space loop, the time from a
word's read until the word that replaces it can be read. The loop is listed
below.

=================================================  ==============
Step                                               Time
=================================================  ==============
Read pointer into the core, Gray register and two  up to 2.8 ns
flops with phase
Binary conversion and free space registers         2 cycles
tx_space register in the quad                      1 cycle
Top receive register                               1 cycle
Select, CRC completion, send register, quad        6 cycles
receive, gearbox register, FIFO write
Write pointer into tx_clk, two flops with phase,   up to 6 ns
and the read edge
Total                                              about 18.2 ns
=================================================  ==============

The FIFO must therefore hold at least 0.50 x 18.2 = 9.1 words, and the pacing
below costs one more word at the worst phase, so GEARBOX_DEPTH is 11 words. A
depth other than a power of two needs a Gray sequence of even length. The
pointers step through the 5-bit reflected Gray codes of the values 5 to 26,
which wrap from 26 (10111) to 5 (00111) with one bit change. At 11 words the
FIFO sustains 0.60 words per ns, 21% above the need, before the pacing is
counted.

tx_space is a grant. The quad counts the frames owed to the FIFO, those
granted in the last 7 cycles and not yet written, and grants one more only
when every lane's frame count plus the frames owed plus one fits in the 22
frames of the FIFO. At most TX_SPACE_LEVEL = 8 frames are thus owed, a
granted frame always fits, and a steady stream keeps the FIFO about 8 frames
from full instead of stopping the top for a whole loop. The grant assumes
that the top decides from its own flop of tx_space and that nb_valid reaches
the quad's port 2 cycles after the decision.

tx_space can drop only in the first cycle of every 3 (section 5.2), and there
the grant also needs room for the two frames of the other slots. This keeps
the FIFO about one word lower, and that word comes out of the loop above. At
the worst phase of every step 10 words then serve 18.2 ns, 0.55 words per ns,
10% above the need. With a depth of 10 words only 9 were left at that
phase (0.49 words per ns), and in the testbench runs resets_alone and
resets_min with seed 13 every lane of quads 0 and 1 counted gearbox
underflows after the core reset.
The grant counts in frames, so TX_SPACE_LEVEL stays at 8 and the FIFO holds
22 frames.

A lane that finds its FIFO empty after the start holds the reads of all five
lanes of its quad for that cycle only, and the quad goes on transmitting. The
lanes send a zero word in that cycle, so the quad's lanes fall one word behind
the other quads, and the host sees damaged frames until it deskews again, as
after a transmit reset (section 9.3). An underflow is therefore an error, and
it is counted per lane and held in a status bit until the core reset. The
FIFO of a quad that ran empty then holds at most about one word more than
those of the other quads, so the fills do not drift apart. A start at half
the depth, or a new prefill after each underflow, would let the four quads
run empty in turn for good with some transmit clock phases, because the
fullest quad sets the top's rate.

7.4 Credit counts and the credit loop
-------------------------------------

Command credits equal CMD_DEPTH, 12 per channel. Read credits are 32 per
channel, one per tracker entry that the channel may hold, so that at most 256
beats of a channel are in flight, which is the size of its read buffer. Write
credits are 4 per channel, one per 8-beat write that the 32-beat write data
buffer holds.

A credit is used again only after a credit loop, from its use by the host
through the SB frames, the block and a control frame back to the host. The
loop of a command credit in the sustained workload of the testbench is listed
below in core cycles. The steps are averages over about 6,700 commands,
measured with a gearbox FIFO of 10 words. The FIFO of 11 words holds two
frames more (section 5.3), which adds about 2.1 cycles to the transmit step.
The whole loop, counted at depth 11 in the same workload over 9,045
commands, is 53.1 cycles.

=================================================  ===========  ===========
Step                                               Depth 10     Depth 11
=================================================  ===========  ===========
Host send, frames queued ahead of the SB lanes     6.4          6.4
SB input, aligner, elastic buffer, deskew and      22.1         22.1
stages 0 to 3 up to the sb_decode inputs
Command buffer to port register, credit count      2.2          2.2
Wait for a control frame (at least 7 frames        3.4          3.4
since the last one when only credits change)
Select, stages 5 to 8, gearbox FIFO and output     13.1         15.2
register up to the host's lanes
Host receive, decode and next use                  3.8          3.8
Total                                              51.0         53.1
=================================================  ===========  ===========

The block's own share is about 43 cycles, and most of it lies in the SB
receive path and the gearbox FIFO. The credit is counted in the cycle after
the command is pushed to the port register, and the control frame compares
and takes the counts without a staging register, so these two steps together
add 3 to 4 cycles beyond the wait for the control frame.

A write credit returns when the write's eighth beat leaves the write data
buffer. Its data frames follow the command by about 3 cycles, and the last
beat waits about 6.5 cycles behind the beats ahead of it, so the write
credit loop is about 63 cycles when the host uses every write credit at
once. The workload run (seed 1) measures 60.7 cycles with CMD_DEPTH 12
(63.6 cycles with 10, when the command credits also held the writes back),
and workload seeds 1 to 81 run from 58.8 to 67.8 cycles. A beat leaves the
buffer only once its write command has left the command buffer, so the beats
of a write whose command waits behind a held read wait as well, which adds
about 1.5 cycles to the slowest seeds. A read credit returns when the read's
last frame enters the frame build register, after the controller's latency
and the 24 cycles that a read needs at one beat per cycle, which is
more than 100 cycles.

7.5 Write data buffer
---------------------

The write data buffer holds 32 beats per channel in flops, four writes of 8
beats. Write beats are written as they arrive and leave at up to one beat per
cycle, so SB write data never wait on the controller and never back up into
the link. A channel moves at most 32 beats per write credit loop, 0.53 beats
per cycle at 60.7 cycles, and both channels together 1.05 beats per cycle.
The write goal of section 7.6 (0.9 beats per cycle) therefore holds while
the write credit loop stays at or below 64 / 0.9 = 71.1 cycles, and the
slowest workload seed (67.8 cycles) is 5% inside that. A 64-beat buffer
would double the bound at a cost of about 4,100 flops and their
multiplexers. It is not used, because the goal is met with that margin.

7.6 Read and write beats per cycle
----------------------------------

The rates that bound the payload are listed below for the sustained workload
of the testbench. Its host picks a read nine times in ten for each command,
with the channels in turn, and sends the other kind when it holds no credit
for the first. Every access is 8 beats.

==================================================  ==========================
Bound                                               Beats per core cycle
==================================================  ==========================
SB link, one read and one write in 3.67 frames,     1.99 read and 1.99 write
one frame in 1.0622 cycles, less alignment and
host control frames (1 in 32)
NB link, a read in 3 frames, less alignment and     2.19 read
control frames (1 in 8)
Controllers, one read beat and one write beat per   2.0 read and 2.0 write
cycle on each channel
Command credits, 24 commands per 53-cycle loop      3.62 read and write
                                                    together
Write credits, 8 writes per 60.7-cycle loop         1.05 write
Read credits, 64 reads per loop of over 100 cycles  more than 2.0 read
==================================================  ==========================

The reads run at the controllers' 2.0 beats per cycle, and the command
credits leave 3.62 - 2.0 = 1.62 beats per cycle to the writes, so the write
credits alone bind the writes, at 1.05 beats per cycle. The workload run
(seed 1) measures 1.058 write beats per cycle. The goals below
are the project's own. The write goal is 85% of the write credit bound,
and the read goal lies below the controllers' rate.

===========================  ============
Figure                       Goal
===========================  ============
nb_read_beats_per_cycle      at least 1.0
sb_write_beats_per_cycle     at least 0.9
===========================  ============

Reads at 2.0 and writes at 0.9 beats per cycle need 0.36 commands per cycle,
which is 19.2 command credits at the 53-cycle loop. CMD_DEPTH is 12 per
channel, and the 24 credits of both channels hold that rate up to a command
credit loop of 66 cycles. With 10 per channel the margin was 4% (a loop of
55 cycles): at workload seed 10, whose SB and NB paths are each about 2.7 ns
slower, the loop was about 56 cycles and the writes 0.818 beats per cycle
(review case 22). With 12 that seed gives 0.944 beats per cycle and a write
credit loop of 67.8 cycles. With 8, the
writes stayed near 0.51 beats per cycle in the same workload.

7.7 Retry depth against the host round trip
-------------------------------------------

The retry store holds 255 outstanding frames, 255 ns of NB traffic at line
rate. An entry stays from its write (the cycle after its selection) until the
ack that frees it reaches stage 3 of the SB path. The block's own share of
that time is listed below.

=================================================  ==============
Step                                               Time
=================================================  ==============
Stages 5 to 8                                      4 cycles, 3.8 ns
Gearbox FIFO, about 14 frames held                 14 ns
Output register                                    2 ns
Input register, aligner window and match register  6 ns
Elastic buffer of the latest lane                  up to 10 ns
Deskew release and stages 0 to 3                   5 cycles, 4.7 ns
Total                                              about 41 ns
=================================================  ==============

The host's share (both PHYs, the channel and the host's own link layer,
including the wait for an SB frame to carry the ack) must stay under
255 - 41 = 214 ns for the NB link to run at line rate. A longer round trip
only slows NB traffic, since a full store holds back new read data frames
and the read returns then wait in the read buffers.

7.8 Nack-to-replay loop
-----------------------

The loop of section 5.2 is 9 cycles in the base path and 12 in the worst
case, 11.3 ns. It adds to the host's recovery time and not to the retry depth,
because replayed frames come from entries that are still held.

============
8. Clocks
============

The clocks are fixed by name, and the modes are ``func`` and ``shift``.

=============  ====================================  ============  ======
Clock          Source                                Period        Mode
=============  ====================================  ============  ======
core_clk       Port, from the chip PLL               0.941176 ns   func
reg_clk        Divide-by-two flop on core_clk,       1.882352 ns   func
               then a clock mux with test bypass
rx_clk_0..19   Ports, recovered lane clocks          1.9994 ns     func
tx_clk_0..3    Ports, PHY transmit clock per quad    1.9994 ns     func
scan_clk       Tester clock on every clock port      10 ns         shift
=============  ====================================  ============  ======

Receive clocks are asynchronous to each other and to the core. Transmit
clocks are asynchronous to the core and to each other. reg_clk is synchronous
to core_clk. Its divider is reset from the retimed core reset, so its phase
is defined, and the block shows the phase on reg_phase, a core_clk output
that is high in the core cycle ending at a rising edge of reg_clk.

Every crossing between asynchronous clocks is a Gray pointer pair of a FIFO,
or a single bit through the synchronizer wrapper. There are 80 Gray buses,
two per lane in each direction. Each has a bit-to-bit spread of at most
200 ps and at most 700 ps to its first synchronizer flop.

============
9. Resets
============

9.1 Reset domains
-----------------

All resets are active low, asserted asynchronously and released through a
reset synchronizer in their own domain. The synchronizer clears its two
flops at once and retimes the result through two plain flops, so the
assertion also reaches the logic on a clean clock edge. Its output asserts
2 clock edges after the input falls and releases 4 edges after the input
rises, so any assertion lasts at least 2 cycles inside.

The core reset is synchronized once at the top and reaches the top logic
through CORE_RESET_PIPE = 2 flops and every quad through 2 flops of its own,
so the quad's core_rst_n port is a synchronous reset. The quad takes it
through one more port flop. The receive and transmit resets enter the quad
raw and are synchronized there. Every flop other than those of the reset
synchronizers has a synchronous reset or is qualified by a valid bit that
has one.

The register reset has a second synchronizer on core_clk, because reg_clk is
stopped during a core reset. It holds the register reset of the csr low
until two reg_clk edges have passed after its own release, and lets it go at
the core_clk edge between two reg_clk edges. The csr sees the AND of this
hold and the reg_clk synchronizer, so a register reset reaches the registers
even when it starts and ends while reg_clk is stopped, and it is already
asserted before reg_clk first runs after power-up.

The hold also reaches the AXI outputs through their reset gates. Its rise
never reaches a port, because the output flops are held at zero by the same
reset until after it, and its fall is a reset assertion. The path from the
hold flop to the AXI outputs is therefore not timed.

9.2 FIFO sides in reset
-----------------------

Each side of an elastic buffer or gearbox FIFO learns that the other side is
in reset through a synchronized reset-status bit. These synchronizers are not
reset by their own domain, so each side sees the other side's true state in
the first cycle after its own reset. A side holds its pointer at its start
value while it is in reset or sees the other side in reset, so both sides
restart from an empty FIFO. The core side of a lane whose receive side is in
reset reports the lane failed, and a quad whose transmit side is in reset
reports no tx_space.

A reset is long enough when the other side has seen it, has set its pointer
to the start value, and that value has crossed back before the reset ends.
For the core reset this takes up to 3 rx_clk or tx_clk cycles (status
synchronizer and pointer register, 6 ns) and 2 core cycles plus one of phase
(2.8 ns), 9 core cycles in all. For a receive or transmit reset it takes up to
3 core cycles (2.8 ns), one core cycle for the pointer and 2 lane cycles for
the way back, 7.8 ns or 4 lane cycles.

9.3 Effect of each reset alone
------------------------------

The table gives what each reset does when it is asserted alone, and its
minimum length at the port with its own clock running. The length covers the
synchronizer, the pipeline behind it and the FIFO handshakes of section 9.2
at least twice over, and it is the length that the testbench applies.

===========  =============================================  ===============
Reset        Effect alone                                   Minimum length
===========  =============================================  ===============
core_rst_n   Whole core domain, the quads' core sides,      16 core_clk
             retry store pointers, tracker, command and     cycles
             write buffers, counters. The register clock
             divider is held, so reg_clk stops. The AXI
             ready outputs fall at the first reg_clk edge
             after the core reset has passed its
             synchronizer. reg_clk can make one more edge,
             at which no transfer is accepted, before it
             stops. Every lane FIFO is held empty. The block aligners keep their lock.
             The link restarts with a new deskew when the
             reset ends, if LINK_ENABLE is set, and the NB
             lanes restart as described below.
reg_rst_n    Registers return to their reset values, so     8 reg_clk
             LINK_ENABLE is 0 and the link units are held   cycles
             in reset. The AXI ready and valid outputs
             and reg_irq are low from the third core_clk
             edge after the assertion.
rx_rst_n_L   Lane L's receive side. Its elastic buffer is   8 rx_clk_L
             held empty, block lock restarts, and the lane  cycles
             counts as failed (section 3.7). Once the link
             has deskewed, the failure is held until
             LINK_ENABLE is cleared, and a data lane moves
             to the spare (section 3.6).
tx_rst_n_Q   Quad Q's transmit side. Its five gearbox       8 tx_clk_Q
             FIFOs are held empty and its tx_data are       cycles
             zero. tx_space is low, so NB frames stop in
             every quad. The first NB frame after the
             reset is an alignment frame, which every quad
             takes, and the host deskews again on it. The
             frames lost in the stop are replayed.
===========  =============================================  ===============

Each minimum covers the handshake time of section 9.2 once the synchronizer
has passed the assertion on. The core reset needs 9 core cycles inside, and
the synchronizer stretches an assertion by at least one cycle, so 8 would
suffice at the port. A lane reset takes 2 lane cycles to reach the logic and
needs 4 lane cycles inside, so 4 would suffice at the port. The register
reset needs only its own synchronizer and one edge for the registers, 2
reg_clk cycles. The table gives at least twice these figures, and shorter
resets are not verified.

After a core reset the AXI ready outputs rise at the third edge of the
restarted reg_clk, so the first transfer is accepted at the fourth edge. A
register reset asserted while reg_clk is stopped acts through its core_clk
synchronizer before the clock restarts. The registers are then reset at the
first restarted edge, and the ready outputs rise at the seventh.

Whenever the NB stream stops, the gearbox FIFOs run empty. This happens in a
core reset, in a transmit reset and while LINK_ENABLE is 0. The top takes
tx_space low in two cycles in a row as the stop of a transmit reset. Every
quad, the one that leaves its transmit reset included, starts again at the
first tx_clk edge at which its FIFOs hold data, and the transmit clocks are
asynchronous, so the four quads can start up to one word apart from where
they stood before. The first NB frame after a restart is an alignment frame,
and the host must deskew again on it, even where no alignment frame is due.
The quads cannot keep their word positions across a stop, because the restart
point of each depends on its own clock phase. Note that the frames already in
the gearbox FIFOs when LINK_ENABLE is cleared still leave, up to
GEARBOX_DEPTH (11) words per lane or about 22 ns of frames.

No port accepts a transfer while the logic behind it is in reset. Every AXI
ready and valid output and reg_irq is gated by the register reset of the csr,
which falls at the third core_clk edge after reg_rst_n falls (section 9.1).
A transfer accepted at one of the first two reg_clk edges after the fall is
lost like a pending response. The ready outputs stay low for as long as
reg_rst_n or core_rst_n lasts, and rise at the seventh reg_clk edge after
reg_rst_n rises. The ready outputs fall at the first reg_clk edge after the
core reset has passed its synchronizer. reg_clk can make one more edge, at
which no transfer is accepted, before it stops. The controller valid outputs are low during core_rst_n, and read
returns during core_rst_n are dropped.

At power-up, with both resets asserted from an unknown state, the AXI ready
and valid outputs and reg_irq are low from the third core_clk edge of the
reset, although reg_clk has not run. The data outputs (axi_bresp, axi_rresp,
axi_rdata) are zero from the first reg_clk edge after the core reset ends.

==========
10. Modes
==========

In ``func`` every clock runs at its period. In ``shift`` the tester drives
every clock port with scan_clk, scan_en and test_mode are 1, and the register
clock mux selects core_clk instead of the divider. Every clock gate passes the
clock while its test enable (scan_en or test_mode) is 1. There are 20 scan
chains. Chains 4Q to 4Q+3 run through quad Q and chains 16 to 19 through the
top's own logic. A chain stays within one clock tree or has a lockup latch
where it changes tree, and never ends on the first stage of a synchronizer.
At the top each lockup latch is placed beside the leaf buffer of its own
tree that lies nearest to the flop it feeds, and is clocked from that leaf,
so its clock pin sees a leaf's edge and the long wire of the hop lies on
its data side.

================
11. Floorplan
================

11.1 Placement
--------------

The die is a strip about six times as long as it is high, with the SerDes
quads on the south edge and the DDR5 controllers on the north. The four quads
are placed in a row along the south edge, west to east in quad order, each
under its PHY quad with its lane pins on the south edge. Within a quad the
lanes run west to east as 0, 1, spare, 2, 3, so the spare is at most two lane
pitches from any lane that it replaces.

Each quad has its pins on M5. The south edge holds five lane slots, west to
east lanes 0, 1, spare, 2 and 3, each with the lane's receive clock, reset
and data and its transmit data, and the transmit clock and reset sit in the
spare's slot. On the north edge the SB and NB slices of logical lane j sit
above the slot of physical lane j, and the control, configuration, status and
scan pins sit above the spare's slot. The top's lane pins lie straight below
the quad pins that they feed.

The top's own logic fills the band north of the quads. Core clock, AXI4-Lite,
resets and test ports enter at the west end, where the register block and the
clock divider sit. The frame, CRC and retry logic and the four retry banks
lie in the middle of the band. The banks are placed as two pairs with an
80 um gap at the middle of the strip and 40 um between the banks of a pair,
banks 0 and 1 to the west and banks 2 and 3 to the east, against the north
edge. The banks of a pair face each other: banks 0 and 2 are mirrored (pins
east), banks 1 and 3 are not (pins west). The read multiplexer pairs banks 0
and 1 and banks 2 and 3, so the first gates of each bit stand in the gap
between the two read pins of a pair, which lie at the same height, and one
wire a bit crosses the inner bank to the frame logic in the middle; the
write data cross the other way and feed both banks of a pair from the gap.
The middle gap has no pin edge. With all four banks facing the middle (runs
up to top_rebuild (6)), each outer bank's 256 read wires had to come down
into the inner bank's pin field, and global routing took up to nine of them
round under a quad, about 450 um for 80 um. Traffic along the strip passes
below the banks in one channel and over them on M6. Each read buffer sits
against the north edge 40 um beyond the outer bank, mc0 to the west
(mirrored, pins east) and mc1 to the east (pins west), and its controller's
pins spread over 160 um of the north edge centred on it.

With the outer banks and the read buffers where they stand, the two pair
gaps and the middle gap share 160 um of the strip. Each gap is sized below
by the wiring that must turn in it and the cells that must stand in it,
with figures read on the routed top of top_rebuild (7).

A bank has its 521 signal pins on one side edge, all on M4 at the M4 track
pitch of 0.048 um, and M1 to M4 are blocked over the whole bank. The 256
read pins fill 12.3 um at the bank's south end, the 256 write pins another
12.3 um that begins 7.25 um above them, and the 6 address and 3 control pins
lie above those. Every M4 track along a field therefore starts at a pin, and
each pin leaves on its own track into the gap. In a facing pair, bit i of
both banks lies on the same M4 track, so its two read pins meet at their
first multiplexer gate and one write driver feeds both write pins along it.
M4 carries nothing else in the two bands, and every other turn of the
fields' wiring is made on the gap's vertical layers. The global router
offers the vertical tracks per um of gap listed below, after its reserve
(25% on M2 and M3, 10% above) and the tracks under the M5 and M7 straps.

=====  =================  ===========  ===========  =================
Layer  Pitch (um)         Reserve      Straps       Tracks per um
=====  =================  ===========  ===========  =================
M3     0.036              25%          none         20.8
M5     0.048              10%          7.1%         17.4
M7     0.064              10%          12.7%        12.3
All                                                 50.5
=====  =================  ===========  ===========  =================

A pair gap holds the first read multiplexer gates of its two banks (509 and
512 cells, 40.5 and 35.2 um2) and the write fan-out (430 and 311 cells, 42.5
and 24.1 um2). Each group stands in the band of its pins, 12.3 um high,
which at the placement density of 0.60 takes at most 42.5 / (12.3 x 0.60) =
5.8 um of the gap's width. The field nets and the nets one cell on
(multiplexer outputs and write driver inputs) cross a horizontal line of the
gap at most 290 times (banks 0 and 1) and 227 times (banks 2 and 3), which
takes 290 / 50.5 = 5.7 um of vertical tracks. A pair gap therefore needs
about 12 um for its fields. The wires that run across the gap, from a pin to
its gate, need the same tracks at any width. The 15 um gap of the first
global route (run top_route) faced the back of the inner bank, so every wire
of its field had to cross that bank, in a band then 62 um high that
overflowed along its whole length. It does not bound the facing pairs.

The middle gap holds logic between the inner banks, 10,281 cells of 2,551
um2 in the built top (68% of the gap beside the banks). Nearly all of its
registers (4,178 of 4,192) belong to the command and write data buffers of
sb_decode. The fields cross it only 187 times, but its own nets cross a
horizontal line up to 1,969 times, 1,242 of them on M3, where the cells'
pins are reached. M3 alone then needs 1,242 / 20.8 = 60 um. The pair gaps
can therefore take at most (160 - 60) / 2 = 50 um each, and the window for a
pair gap is 12 to 50 um. The table below compares the two global routes of
the facing pairs with these bounds. The use of tracks sets the crossings at
the worst horizontal line of the built top against the tracks of each middle
gap.

======================  ==============  ==============  ====================
Item                    top_pairs       top_pairs_wide  Bound
======================  ==============  ==============  ====================
Pair gap (um)           40              56              12 to 50
Middle gap (um)         80              48              60 or more
Middle, M3 tracks used  75%             124%            at most 100%
Middle, vertical used   49%             81%
Overflow                0               253 (192 M7)
Wire (um)               854,337         975,278
======================  ==============  ==============  ====================

The built 40 and 80 um lie inside the window, and their global route ended
without overflow. The wide trial put the middle gap below its bound, and
its global route stopped with 253 overflows, 192 of them on M7, the
vertical layer with the fewest tracks. That trial's congestion map was not
read, so the place of its overflow is inferred and not recorded. Both
bounds also rest on the placement of one build, because the placer fills
whatever room a gap offers. The gap of banks 0 and 1 holds read buffer,
read tracker, frame and CRC cells at 60% of its area, and that of banks 2
and 3 holds cells at 23%.

11.2 Outline
------------

The outline follows from four rules: 58% utilization in the quad, channels
of at most 12 um between quads, a band above the quads that global routing
can cross, and a strip about six times as long as it is high. The band is
78 um high. With 62 um, global routing of the top overflowed by 36,021 across
the retry banks (33.25 x 46.8 um), and 70 or 74 um still left about 4,000
(run top_route, section 6). The channels are 6 um, and the quad row has 3 um
at each end. Each quad keeps a 1 um margin around its core, which makes its
die 2.04 um wider and 2.08 um higher than the core after the core is snapped
to rows and sites.

For a quad die of width w and height h the strip is therefore 4w + 24 um long
and h + 78 um high, and a 6:1 strip needs w = 1.5h + 111 um. The quad core
must hold the quad's cell area A at 58%, so (w - 2.04)(h - 2.08) = A / 0.58.
The area that counts is that of the routed quad, with its clock tree, repair
buffers and tap cells and without fillers. The first quad build on the
frozen RTL had A = 4,044 um2 after global routing, which gave a quad of
174.7 x 42.5 um and a strip of 722.8 x 120.5 um. The specification takes
the quad die at 7,300 to 7,550 um2 (57% to 59%) and the strip at no more
than 88,000 um2.

The quad is built on rows and sites: 150 rows of 0.27 um and 3,222 sites of
0.054 um give a core of 173.99 x 40.50 um (7,047 um2) and a die of
176.04 x 42.66 um (7,510 um2). The strip is then 728.2 x 120.7 um
(87,860 um2), 6.0 to 1. The rebuild with the eleventh gearbox word and the
designed clock trees (run quad_rebuild) routed at A = 4,060 um2 before its
hold ECO, 57.6% of the core. The table below compares the builds.

====================  ===================  ===================  ===================
Item                  Derived              First build          Rebuild
====================  ===================  ===================  ===================
Quad die (um)         174.7 x 42.5         155.9 x 45.1         176.04 x 42.66
Quad die area (um2)   7,425                7,033                7,510
Quad core area (um2)  6,972                6,593                7,047
Quad utilization      58.0%                61.1%                57.6%
Channels (um)         6.0                  6.05                 6.0
Band (um)             78.0                 78.0                 78.0
Strip die (um)        722.8 x 120.5        647.8 x 123.1        728.2 x 120.7
Strip aspect ratio    6.0                  5.26                 6.03
====================  ===================  ===================  ===================

The top's own logic is about 40,800 placed cells, well above the first
estimate of 16,000, mostly in the write data buffers. It covers only about
a quarter of the band beside the SRAMs, so the band height is set by the
traffic across the retry banks and not by the logic.

11.3 Layers and power grid
--------------------------

Quads route signals up to M5 and the top up to M7. M8 and M9 carry only
power. Each quad has M1 and M2 rails with M5 straps (0.12 um wide, 5.4 um
pitch) and M6 straps (0.288 um, 5.4 um) and its supply pins on M6, with no
ring. The top adds M7 straps (0.544 um, 10.8 um), M8 straps (1.6 um,
10.8 um) and M9 straps (1.6 um, 21.6 um), joins the quads' grids from M6 to
M7, and has its supply pins on M9. Static IR drop is at most 3% per rail,
shared as 1% in each quad and 2% at the top.

The supplies enter through bumps over the whole strip. Each bump sits on an
M9 strap of its own rail, and each rail's straps are 21.6 um apart, so a
rail's bump pitch is a multiple of 21.6 um. The two rails are staggered by
half a pitch in both directions, which puts the half pitch on the strap grid
as well, so the pitch is a multiple of 43.2 um. A bump feeds its strap along
the 16 um under its pad, which the sign-off drop analysis models as nine
points on the strap.

On ASAP7's M9 a grid of this kind drops 1.3% at 1.6 W/mm2 with each rail's
bumps 50 um apart and points under a 16 um pad (2.7% with one point a
bump). The drop grows with the power density and about with the square of
the pitch. The top averages 1.1 W/mm2 (87.4 mW on the first build's
strip), but its cells and SRAMs reach about 2.5 W/mm2 over 40 x 20 um
windows beside the retry banks. The 2% share then allows a pitch of
50 x (2 / (1.3 x 2.5 / 1.6))^0.5 = 49.6 um, and the pitch is 43.2 um, for an
expected drop of 1.5%. The next step, 86.4 um, would give about 6%.

The rows alternate rails and span the strip's height, with the pads 2 um
inside the die. Their count is even, so that each rail has a row near each
edge, and their spacing is at most half the pitch. The table below gives
the array for the strip of the rebuild. Nearest bumps of the two rails are
28 to 31 um apart, which leaves at least 12 um between pads. The list of
sources in the sign-off configuration is written by scripts/supply_bumps.py
from the latest strip of section 11.2, and is written again whenever the
outline changes.

=================  ====================================================
Item               Rebuild strip
=================  ====================================================
Strip (um)         728.2 x 120.7
Rows               6, at y = 10.0 to 110.7 um, 20.14 um apart
Bumps along a row  43.2 um apart, halfway between those of the next row
Bumps              48 VDD and 51 VSS
=================  ====================================================

The table below gives the drop that the sign-off analysis read on the first
build's strip (647.8 x 123.1 um, 42 VDD and 45 VSS bumps, from the
configuration fitted to that build) and in the rebuild's whole sign-off run
(728.2 x 120.7 um, 48 VDD and 51 VSS bumps, 93.8 mW). The two rows of single
points of the 107 um strip had read 8.42% (VSS) and 5.64% (VDD) on the
first build.

============================  ========  ========  ========  ========
Drop (% of 0.7 V)             First build         Rebuild
----------------------------  ------------------  ------------------
Where                         VSS       VDD       VSS       VDD
============================  ========  ========  ========  ========
Worst                         4.54      5.23      3.99      3.34
More than 5.5 um from SRAMs   1.78      1.95      1.89      2.14
Top cells only, as above      1.25      1.28      1.89      1.65
Average                       0.40      0.39      0.40      0.40
============================  ========  ========  ========  ========

The worst drop of both builds lay in the cells below and beside the retry
banks. With a 2 um halo around each SRAM grid the core M5 straps stopped
short of the top four rails under a bank, which were fed only beyond the
bank's ends, up to 43 um apart, and the rails beside a bank ran up to
6.4 um past their last strap. The group west of retry bank 2 sat on such
rail ends. The SRAM grid's halo is therefore 0.5 um, inside the 1 um row
halo, so the core straps cross every rail that ends below or beside an
SRAM, and their ends stay at least 1.05 um from the SRAM's own M5 straps.
The floorplan check requires each M2 rail to meet a via up to the straps
at least every 10.8 um and within 5.4 um of its ends. Global routing of
the rebuild's placed top with the new grid ended without overflow, with
2.5% more wire than with the old grid.

The table below gives the drop on the rebuild's routed top with only its
grid built again by each halo, through the same configuration and workload
(93.7 to 93.8 mW). The columns on the right leave out the one point at
which the analysis draws each quad's power.

=============================  ==========  ==========  ==========  ==========
Drop (% of 0.7 V)              Worst                   Without quad points
-----------------------------  ----------------------  ----------------------
SRAM grid halo                 VSS         VDD         VSS         VDD
=============================  ==========  ==========  ==========  ==========
2 um (sign-off run)            3.99        3.34        3.99        3.34
0.5 um below, 2 um beside      2.49        2.26        2.49        2.26
0.5 um                         1.75        2.14        1.60        1.50
=============================  ==========  ==========  ==========  ==========

The worst VDD point left is the middle of quad 3 (2.14%, and 2.09% in quad
2). The analysis draws each quad's 9.6 mW at one node of its M6 supply pin
nearest the quad's middle, while the quad's own grid spreads that current
over eight straps 174 um long, so the figure overstates the drop at the
quad's pins. The sign-off configuration can set a macro's power but not
where it is drawn. Of the 15 mV at that node in rebuild (8), 6.6 mV lie in
the 3.4 um of pin strap up to the first M7 crossing and 7.6 mV in the M8
strap that carries the current sideways from the M9 strap of the nearest
bump, 17 um away. An estimate with the current spread along the straps
gives at most 0.9% from the top's grid at a quad's pins.

Because M8 carries the current of every cell and quad sideways from the
bump columns, its straps stand 10.8 um apart, half the M9 pitch. They take
no routing track, since M8 carries no signals. The table below gives
the drop on the routed top of rebuild (8) with its grid built again with
each M8 pitch (92.9 and 93.0 mW). No full build has run with 10.8 um yet.

=============================  ==========  ==========  ==========  ==========
Drop (% of 0.7 V)              Worst                   Without quad points
-----------------------------  ----------------------  ----------------------
M8 pitch                       VSS         VDD         VSS         VDD
=============================  ==========  ==========  ==========  ==========
21.6 um (sign-off run)         1.75        2.15        1.65        1.54
10.8 um                        1.40        1.70        1.40        1.22
=============================  ==========  ==========  ==========  ==========

===============
12. Clocking
===============

12.1 Targets
------------

Insertion delay of the core clock is at most 600 ps and skew at most 100 ps
across both levels at SS, 0.63 V, 100 C with 5% OCV, to balance with the
controllers. The core clock's skew counts the clock pins of every flip-flop
on core_clk or reg_clk in both levels and the clock pins of the six SRAMs,
and no other pin. Clock gates, lockup latches and the register clock divider
are left out. The divider's flop is the source of reg_clk and is clocked
one trunk stage ahead of the quads on purpose, so that the reg_clk
registers, a clock-to-output delay and a tree behind it, arrive with the
core_clk registers. Lane and transmit clocks enter at their lane's pins and stay
within 350 ps of insertion and 80 ps of skew over every register of the
clock. Setup uncertainty is 28 ps on core_clk and reg_clk and 60 ps on lane
clocks, hold uncertainty is 8 ps, and hold is also met at FF.

12.2 Trees
----------

Every clock has a designed tree and no clock tree synthesis. A root buffer
(BUFx24) sits at the clock pin. Below it the registers are split by place
into leaf groups, each driven by one leaf buffer (BUFx12f), and the leaves
and clock gates of one area hang on a tap (BUFx16f). Where there are more
taps than one net can serve, a level of branches (BUFx16f) comes between
root and taps, because a single net across the 176 um quad took about 110 ps
in its wire. The quad's core_clk tree is therefore root, branch, tap and
leaf (6 branches and 18 taps in the built quad), and each lane clock and
tx_clk is root, tap and leaf. The largest group that each level drives is
listed below. The span of a group is the width plus the height of the box
around its loads.

===========  ===========================  ===========================
Level        Quad                         Top
===========  ===========================  ===========================
Branch       4 taps within 90 um          8 taps within 150 um
Tap          10 loads within 50 um        24 loads within 70 um
Leaf         32 registers within 30 um    32 registers within 30 um
Clock gate   48 registers                 40 registers within 40 um
===========  ===========================  ===========================

A clock gate is the DC gate ICGx8DC placed in the middle of its registers,
which it drives itself, so gated and free registers sit at the same depth.
It takes 32 registers in about 35 ps at SS, against 49 ps for ICGx5 and 131
ps for ICGx1. A gate with more registers than the table allows is cloned,
and at the top so is a gate whose registers spread over more than 40 um.
Each copy takes one leaf group of the gate's registers and sits in its
middle. Root, branch and tap buffers keep 8 um from the side of a macro,
where a big buffer on the rail ends beside the macro read 14.2 mV of static
drop against about 6 mV a few um further in. Leaves and gates stay among
their registers, because a leaf moved 7 um from its 28 registers beside a
read buffer gave them 81.7 ps of clock slew.

The sizes have these reasons:

- Leaf. A leaf takes as many registers as a clock gate, so that gated and
  free registers, which hang at the same depth, arrive together. 32 clock
  pins of 0.49 fF and up to 30 um of wire are the load that the ICGx8DC
  drives in about 35 ps at SS.
- Clock gate, quad. Each gate of the quad clocks one word of a lane, 32 to
  34 registers over at most 39.7 um, so the count of 48 clones none of
  them. A gate's net is a leaf clock net, which the global router keeps on
  the signal layers, and its shortest Steiner tree can reach a register
  through a long path of minimum M2 and M3. In run quad_clock_ndr a
  register 12.1 um from its gate lay behind 1.71 kohm of wire and saw
  72.0 ps at TT, against sign-off's 60 ps. The quad's global route
  therefore draws every gate's net as a shallow tree (routing alpha 0.8),
  which keeps the path to each register near its distance from the gate,
  and the slowest register edge behind a gate is then 54.0 ps at TT. A
  span rule of 30 um, tried instead, cloned 77 gates, gave core_clk 8
  branches and 32 taps, and still left one copy at 70.6 ps in a trial
  global route.
- Clock gate, top. A read buffer slot gate of 64 registers over 60 um gave
  223 ps of clock slew when gates were cloned only above 72 registers, so
  every gate above the 40 registers of a write channel's command gates is
  cloned. The command skid gate of mc0, 40 registers over 77 um, then gave
  78.7 ps at TT, which set the span of 40 um, about the largest spread that
  the quad's gates show within the limit.
- Tap, quad. A tap load is a leaf input (2.4 fF) or a gate's clock pin
  (6.2 fF), and ten gate pins are 62 fF. Taps of 24 loads made each lane's
  clock gates slower than its leaves.
- Tap, top. The top's taps are larger so that one level of branches serves
  a quarter of the band, and its taps and leaves are SLVT.
- Branch. Branches of four taps within 90 um split the quad's 18 core_clk
  taps into six nets of at most 18 fF. At the top a quarter of the band,
  about 180 um, holds up to 37 taps, which branches of eight within 150 um
  cover in one level.

The table below gives the largest groups of the routed quad and top of run
top_rebuild (7) at TT with sign-off's parasitics: the largest load count,
the largest net capacitance and the slowest edge at the level's loads.

===========  ====================  =========  ====================  =========
Level        Quad loads, fF        Edge (ps)  Top loads, fF         Edge (ps)
===========  ====================  =========  ====================  =========
Branch       4 taps, 17.9          20.5       5 taps, 29.0          42.4
Tap          10 loads, 62.5        55.2       21 loads, 138.5       176.1
Leaf         29 registers, 22.1    32.9       28 registers, 43.0    51.9
Clock gate   34 registers, 34.5    52.8       40 registers, 26.0    42.3
===========  ====================  =========  ====================  =========

The quad's slowest tap edge is at the clock pins of ten lane gates and its
slowest leaf edge at a lockup latch. The top's tap rule counts loads and not
their capacitance. In the middle quarters most tap loads are clock pins of
the gates of sb_decode and the read buffers, so 26 of the 91 taps drive more
than 100 fF, and 45 give their loads edges slower than 60 ps at TT, up to
176.1 ps at core_clock_q1_leaf69. Sign-off counts only register and SRAM
clock pins, where the gates and leaves restore the edge (51.9 ps at worst),
so nothing checks those inputs. A tap limit in fF would bound them.

The core clock enters the top at the west end. Its trunk runs east to the
middle of the quad row and splits once, to the middle of each half. Each
half net runs 91 um on to both quads of its half, so every quad lies 633 um
of trunk from the port. At each quad the half net drives two buffers side by
side: one for the quad's core_clk pin, and the root of the quarter tree, a
designed tree of the kind above for the top's registers, gates and SRAM
clock pins of that quarter. In top_rebuild (7) the quarters from west to
east have 3, 8, 8 and 0 branches over 9, 36, 37 and 4 taps, since the two
middle quarters hold most of the top's registers. The register clock divider
takes its clock from the west half of the trunk, at the input of its last
stage, through a BUFx16f of its own, and reg_clk has a tree of the same kind
from a BUFx16f at the output of its clock mux. Most of the divider's
insertion is therefore trunk wire and buffers, as for the quads and the
quarter trees, and it follows them between the corners and after routing.
The divider's clock-to-output delay and the clock mux are cell delay, which
at FF shrinks to about half of its SS value against 0.72 on a trunk stage,
so the reg_clk registers are fed late enough to sit among the later
core_clk groups at SS and get no delay stages. Top_rebuild (7) was built
before this feed, with the divider on the first spine stage through a
BUFx4. Only the trunk takes the clock routing layers M6 and M7, and the
rest of every tree is routed as signals. The trunk buffers and the top's
branches, taps and leaves are SLVT (BUFx24 at the root, BUFx16f in the
trunk, branches and taps, BUFx12f in the leaves), which keeps the insertion
within its target with the quad's LVT tree behind its pin. They are 383
cells in top_rebuild (7), 0.8% of the top's 45,709. The clock gates are LVT
at both levels.

A trunk stage of length L, driven by a buffer of intrinsic delay t0 and
drive resistance R into the next stage's input capacitance Cin, on a layer
of r ohm and c fF per um, costs about

   t(L) = t0 + R(cL + Cin) + rL(cL/2 + Cin)

and its delay per um is least at L = sqrt(2(t0 + R Cin)/(rc)). The buffer
figures below are read from the kit's SS tables at 20 ps input slew, and
the layer figures are the platform's extraction values (M6 11.9 ohm and
0.176 fF per um, M7 12.5 ohm and 0.147 fF per um). The trunk runs east and
west, so its stages lie on M6. M7 is vertical and carries only the short
drops.

=====================  =====  =======  ========  ========  ===========  ========  ==========
Buffer                 Layer  t0 (ps)  R (kohm)  Cin (fF)  Best L (um)  t(L) ps   ps per um
=====================  =====  =======  ========  ========  ===========  ========  ==========
BUFx16f, LVT           M6     22.4     0.35      2.26      149          59.5      0.40
BUFx16f, SLVT          M6     18.7     0.30      2.34      136          49.7      0.37
BUFx24, SLVT           M6     23.2     0.23      2.35      151          57.6      0.38
BUFx16f, SLVT          M7     18.7     0.30      2.34      145          49.4      0.34
=====================  =====  =======  ========  ========  ===========  ========  ==========

The trunk's SLVT BUFx16f stages are therefore at most 136 um long: three
spine stages of 120 um and two stages of 91 um in each half. The smaller intrinsic
delay of the SLVT buffer also counts at every split and in every level of
the quarter trees, where the loads are short. M6 also allows a 0.16 um wire,
a fifth of the resistance, which would move the best stage to about 300 um,
but the placement estimate of the clock tree step gives every clock wire the
layer's figures whatever its width.
The trunk of the built top has the minimum width with double spacing, which
its current does not allow, and the next build must route it 0.16 um wide
on M6 and M7 and 0.12 um wide on M4 and M5 (section 12.5). In the global
route of run top_trunk_wide, with that rule on the trunk and the branches,
the wide wires took 89 ps of insertion off at SS (469.8 against 558.8 ps),
more from the top's register groups than from the quads, so the skew grew
from 68.3 to 86.3 ps at SS and fell from 79.4 to 57.6 ps at FF. The second
pass of the balance step (section 12.6) measures on a global route, which
carries the rule's widths, but it has not been run with the wide rule.

The top's trees then get whole-branch delay stages to meet the latest
register group, in the top or in a quad (from the quad's view), and a group
more than 50 ps early gets stages of its own. Stages are added in rounds
on a legal placement until none is needed, at most five. A quad's registers
spread over the view's shortest to longest tree path (118 to 171 ps at SS),
so each quad pin is brought to within 10 ps of the target rather than 50.
The groups are then measured again on a trial global route, and early
groups get stages by the same rules there (section 12.6).

12.3 Receive inputs
-------------------

The PHY gives 0 ps of hold at the rx_clk pin, so each capture flop needs as
much data delay as its clock insertion at FF, about 45 to 70 ps on the lane
tree, plus the 8 ps uncertainty. Each rx_data input takes two HB4xp67 (RVT)
delay cells beside its pin, and hold repair adds what is left. The cells are
far slower at SS and on a falling edge. In the quad's sign-off timing of the
release build the pair takes about 70 ps on the rising hold paths at FF and
215 to 236 ps on the falling setup paths at SS (232 ps on rx_data_0[16]).
Hold repair put a third cell ahead of the pair on 84 of the 160 inputs (81
HB4xp67 and 3 BUFx2), which on rx_data_0[16] adds 106 ps at SS. At SS the
delay cells still leave the capture flops inside the 700 ps input budget,
since the clock insertion also counts there. Repair alone stalled on these
inputs, and an early branch for the capture flops, used before, put about 96
ps of skew into each lane.

12.4 Clock gates and crossings
------------------------------

reg_clk is a generated clock, core_clk divided by 2, defined at the output of
the register clock mux. The kit has no clock mux cell, so the mux is an AO22
cell with an inverter on its static select. Clock gates map to the kit's
integrated clock gate, with the test enable on its SE pin. Paths between
core_clk and reg_clk are single core-period paths, so the clock tree balances
reg_clk sinks with core_clk sinks.

Every crossing between asynchronous clocks in a quad is bounded by a maximum
delay of 700 ps without clock latency, in both directions, with hold
exceptions. This bounds the Gray pointer bits and the FIFO word paths. The
top has no logic in a lane clock domain, so it has no crossing exceptions.
A core-domain signal between quad and top has a flop on both sides, and the
core period of 941 ps is split between them. Both sides are timed against
the mean clock arrival of the quad's registers. In flat timing the two
flops share their clock only up to the end of the trunk's spine (the output
of core_clock_spine_3) when the top flop lies in the other half, and beyond
that point sign-off's 5% derate, late on the launch and early on the
capture, falls on each side's own clock path. The quad's own timing derates
its tree behind its pin, but it sees neither the trunk from the spine to its
pin nor the top register's clock path, so the split keeps 5% of both for
OCV. The clock arrivals below are those of rebuild (8) at SS with sign-off's
parasitics and no derate. The quad figures are the latest of the four
quads, and the registers are the flops of the core-domain port paths.

=========================================  ============  ====================
Point                                      Arrival (ps)  Beyond the spine (ps)
=========================================  ============  ====================
End of the spine                           173.1         0
Quad pin (input of core_clk_tree_root)     326.3         153.2
Quad port flop                             477.0         303.9
Top flop on a quad port path               473.7         300.6
=========================================  ============  ====================

The quad's port flops lie up to 153.7 ps behind its pin, which its own
timing derates. The top's side needs 5% of 300.6 ps, 15 ps, and the trunk
from the spine to the quad's pin 5% of 153.2 ps, 8 ps. The split is
therefore:

===================================================  =========
Share                                                Time (ps)
===================================================  =========
Top: its flop and up to 300 um of strip wire         640
OCV of the top flop's clock beyond the spine         15
OCV of the trunk from the spine to the quad's pin    8
Quad: its port flop and the wire to the north edge   278
===================================================  =========

The quad's functional SDC sets its core-domain input and output delays to
663 ps, and its sign-off configuration holds them to at least 0.663 ns. The
top is timed with the quad's views under its own derates and has no budget
of its own, so its constraints do not change. The flat check (``make
own-flat-timing``) derates the whole clock path of both flops. The quad
of run quad_gate_trees meets the smaller share with 8.1 ps of setup slack
at SS in sign-off (nb_slice[53] into its port flop), against 35.9 ps with
the old share in rebuild (8). Its shift-mode hold ECO fits each delay cell
into the functional setup slack of its endpoint, since a cell sized for
hold alone took a port flop 6.7 ps below zero.

12.5 Current in the clock nets
------------------------------

The kit gives no electromigration rule and the sign-off checks none, so the
plan sets a limit of its own for the clock nets. Copper interconnect is
customarily held to an average current density of 1 MA/cm2 for ten years of
life at 100 to 110 C, and the plan takes that figure at the 100 C of the
requirements. A clock wire carries the charge of each rising edge from its
driver to its loads and back on the falling edge. The reversal slows the
wear, but the plan gives no credit for it, so the average current of one
direction, I = C V f, must stay within 1 MA/cm2 of the wire's cross section.
C is the net's wire and pin capacitance from sign-off's parasitics at FF and
V the FF supply of 0.77 V, so the largest charge that a part moves is taken
at the highest temperature of the requirements.

The kit gives widths but no thicknesses. The plan takes each layer twice as
thick as its minimum width, 64 nm on M6 and M7, 48 nm on M4 and M5 and 36 nm
on M2 and M3. The platform's resistance of 11.9 ohm per um on a 32 nm M6
wire would need a resistivity below that of bulk copper (1.7 uohm cm) for a
cross section under 1,430 nm2, so the true one is at least 70% of the
assumed 2,048 nm2. The table below gives the widths used here, each one
that the kit allows on its layer, and the current that each carries within
the limit.

=========  ===========  =======================  ==================
Layer      Width (um)   Cross section (nm2)      Limit (uA)
=========  ===========  =======================  ==================
M2, M3     0.018        648                      6.5
M2, M3     0.09         3,240                    32.4
M2, M3     0.162        5,832                    58.3
M4, M5     0.024        1,152                    11.5
M4, M5     0.12         5,760                    57.6
M6, M7     0.032        2,048                    20.5
M6, M7     0.16         10,240                   102.4
M6, M7     0.288        18,432                   184.3
=========  ===========  =======================  ==================

The table below gives the nets of the core clock trunk on the routed top of
run top_rebuild (7) at FF. Edges are the driver's 10 to 90% transitions,
rising and falling. For the RMS and peak currents each edge's current is
taken as a triangle over the full swing t (the edge divided by 0.8), so
I_rms = C V (4f/3 (1/t_rise + 1/t_fall))^0.5 and I_peak = 2 C V / t for
the faster edge. The lumped triangle ignores the wire's own delay, which
spreads the charge of the far loads, so both figures lean high. The
density is that of the built minimum width.

========================  ========  =======  ===========  =========  ========  =========  ==========
Net                       Driver    C (fF)   Edges (ps)   I (uA)     MA/cm2    RMS (uA)   Peak (mA)
========================  ========  =======  ===========  =========  ========  =========  ==========
core_clock_root_net       BUFx24    17.7     11.1, 11.2   14.5       0.71      194        1.96
core_clock_spine_1_net    BUFx16f   22.7     10.6, 11.0   18.6       0.91      254        2.65
core_clock_spine_2_net    BUFx16f   23.9     11.6, 12.1   19.5       0.95      254        2.53
core_clock_spine_3_net    BUFx16f   36.7     19.3, 18.9   30.0       1.46      307        2.39
core_clock_west_1_net     BUFx16f   19.0     11.7, 12.2   15.6       0.76      202        2.00
core_clock_west_2_net     BUFx16f   34.0     17.2, 16.4   27.8       1.36      304        2.55
core_clock_east_1_net     BUFx16f   16.5     11.4, 12.0   13.5       0.66      177        1.78
core_clock_east_2_net     BUFx16f   34.8     17.3, 16.4   28.5       1.39      311        2.61
core_clock_end0_net       BUFx16f   16.4     12.0, 12.3   13.4       0.65      172        1.68
core_clock_end1_net       BUFx16f   68.0     22.0, 18.9   55.6       2.72      552        4.43
core_clock_end2_net       BUFx16f   57.3     14.2, 14.0   46.9       2.29      560        5.06
core_clock_end3_net       BUFx16f   20.9     10.6, 11.0   17.1       0.84      234        2.45
reg_clock_root_net        BUFx16f   44.5     19.2, 17.4   18.2       0.89      270        3.15
========================  ========  =======  ===========  =========  ========  =========  ==========

The register clock's root net switches at 531.25 MHz and runs on M6 and M7
like the trunk. The four quad buffer nets (3.0 fF, 2.5 uA) and the divider's
net (1.4 fF) are about 2 um long on M2 to M5 and stay far within the limit.

Five nets exceed the limit at the built width of 32 nm: the two end nets of
the middle quarters, which drive eight branches each over 275 and 335 um of
wire (2.29 and 2.72 MA/cm2), the last spine stage (1.46) and the two half
nets (1.36 and 1.39). The first spine stages run at 0.91 and 0.95. The trunk
of the built top therefore does not meet the limit. The next build must
route every net of the trunk's routing rule (root, spine, half and end nets)
0.16 um wide on M6 and M7, where core_clock_end1_net runs at 0.54 MA/cm2 and
the wire keeps 1.8 times its current in reserve (0.78 MA/cm2 on the smallest
cross section that the resistance allows). The router also jogs the trunk on
M4 and M5 at up to its full current: 1.35 um of M5 beside the driver of
core_clock_east_1_net carries all of its 13.4 uA (1.17 MA/cm2), 0.70 um of
M5 on the path of core_clock_spine_1_net 12.9 uA (1.12 MA/cm2) and 2.07 um
of M5 on core_clock_end1_net 13.0 uA (1.13 MA/cm2), so the rule must give
M4 and M5 0.12 um as well. The 2.54 um of M4 on core_clock_spine_3_net lies
west of the split at its driver and carries 10.2 uA, the west half's charge
less the wire before it (0.89 MA/cm2), and the two pieces of M5 under 1 um
on core_clock_west_2_net carry 5.4 uA (0.47 MA/cm2). Each
width must be one that the kit allows on its layer. A doubled width on every
layer broke the rectangle rule at the trunk's turns on M4 and M5, where 48
nm is not allowed. Pieces at load pins carry only that load's charge, and
the via stack between a driver's pin and M6 has pieces of at most 0.25 um.
The kit gives no via rule, so the stacks are not judged.

These figures come from ``make own-clock-current``, which reads the routed
top and its parasitics at FF. It takes each net's C, edges and clock as
above, walks the routed wire from the driver, and gives each piece longer
than 0.25 um the charge of the pins and wire beyond it, over its drawn width
and the thickness above. On top_rebuild (7) it finds 13 of the 32 nets of
the trunk, the branches and the register clock root over the limit
(core_clock_end1_net 2.71 MA/cm2), six of them branch nets on pieces of
M2 to M5.

The flow gives these widths when KUDU_TRUNK_WIDE is 1. The trunk nets take
0.16 um on M6 and M7 and 0.12 um on M4 and M5. The branch nets and the
register clock's root net take 0.16 um on M6 and M7 and 0.12 um on M5, but
the minimum width on M4. On the routed top of top_rebuild (7) their M5
pieces beside the drivers carried up to 22.8 uA, while no branch piece on
M4 carried more than 9.9 uA (0.86 MA/cm2 at 24 nm), against 12.9 uA on 0.38
um of M4 of core_clock_end1_net. A 0.12 um M4 drop to a tap under a VDD
strap also cannot keep its 72 nm from the grid's via stack there, and such
a drop carries one tap's charge. The register clock's root net is estimated
at 60.5 fF and 24.8 uA with the divider's new feed, 1.21 MA/cm2 at the
minimum M6 width, so it takes the branches' widths.

In run top_trunk_wide, with 0.12 um on M4 for the branches as well, the
global route estimated at FF gives core_clock_end1_net 77.7 fF and 63.5 uA,
0.62 MA/cm2 in a 0.16 um wire but 1.10 MA/cm2 in a 0.12 um M4 or M5 piece
that carried all of it, and every other trunk and branch net at most 0.51
MA/cm2 on M6 and M7. Its detailed route stopped on one spacing error
between a branch's M4 drop and the grid and wrote no database. With the
branch rule above, run top_trunk_wide2 routed without violation, and on the
routed trial every piece of 0.16 um on M6 and M7 and of 0.12 um on M4 and
M5 keeps the limit (core_clock_end1_net 0.58 and core_clock_end2_net 0.78
MA/cm2). Run top_trunk_stages took that routed trial through the hold
ECO, the V1 repair and the swaps. Every stage kept the rule's tapered
pieces at the pins, which a second route of the quad had lost
(runs/quad_clock_ndr.rst), but the ECO's route of the whole top left two
spacing errors on rule nets that sign-off's routing check fails: a 32 nm
gap between two 0.16 um M6 pieces of core_clock_end2_net, and a 0.12 um M5
piece of core_clock_q2_branch1_net beside a VDD strap. The V1 repair does
not close them, so the rule stays an option. Seven nets (eight after the
ECO's route) still exceed
it on minimum-width pieces at pins: the router leaves a driver's M1 output
pin on M2 or M3 and runs up to 2.3 um there before it climbs (4.49 MA/cm2
on 0.40 um of M2 at core_clock_east_2's output), and it joins a quad
buffer and the quarter root beside it on M2, where one piece carries the
charge of both. The kit's width table also allows 0.09 and 0.162 um on M2
and M3. With those widths on the trunk (0.162 um) and the branches (0.09
um) in run top_trunk_wide3, four nets still exceed the limit, since the
router draws a rule's wire at the minimum width where it meets a pin (up
to 0.83 um of M2 at core_clock_west_1's output, 3.37 MA/cm2), the
branches keep the minimum M4 at their drivers, and core_clock_end1_net
carries its whole 59.9 uA on 1.60 um of 0.12 um M5 (1.04 MA/cm2). That
route ended with one M3 spacing error against VDD, so the M2 and M3 widths
are not in the flow.

The quad is checked the same way. Its core_clk root net (BUFx24, LVT) drives
the six branches over 160 um of M4 and M5, 38.4 fF in rebuild (8) with
edges of 13.5 and 12.0 ps, so I = 31.4 uA, with 394 uA RMS and 3.94 mA
peak. The two largest branch nets carry 15.5 and 15.4 uA, and the tx_clk
root net at 500 MHz 10.8 uA (0.94 MA/cm2 on minimum M4), which may stay at
the minimum width. At the minimum width the root and branches exceed the
limit, so since run quad_clock_ndr their routing rules draw them 0.12 um
wide on M4 and M5. The few pieces that they have on M2 and M3 at the pins
are widened as well, to 0.09 um on the branches and 0.162 um on the root,
because a 0.30 um piece of minimum M3 at the root's driver carried the
whole current (4.72 MA/cm2). The table below adds the widths of M2 and M3.

=========  ===========  =======================  ==================
Layer      Width (um)   Cross section (nm2)      Limit (uA)
=========  ===========  =======================  ==================
M2, M3     0.09         3,240                    32.4
M2, M3     0.162        5,832                    58.3
=========  ===========  =======================  ==================

A wide M4 wire needs 72 nm to any other shape, and the grid's stacks from
the rails to each M5 strap pair land on M4 every 0.27 um, 0.224 um apart,
so such a wire cannot cross a strap pair. In a trial reroute of rebuild
(8)'s quad under the M4 and M5 rule the router crossed them on minimum M2
and M3 instead (36 um of M2 on the root net). Every other VDD and VSS rail
therefore ends its stack at M3 at each strap and is fed from the rail 0.54
um below through an M3 link, which leaves a window of 0.76 um in every
1.08 um for the wide wires. The root, branch and tap buffers keep 0.5 um
from the strap columns, since a wide wire finds no room on M4 or M5 beside
a strap pair. In the built quad ``make own-clock-current`` (its quad part)
finds the root net, 37.7 fF and 30.9 uA, at 0.53 MA/cm2 on its 0.12 um
M5, and no branch piece above 0.21 MA/cm2 (run quad_gate_trees). The same check fails the quad
of rebuild (8) at 4.84 MA/cm2 on the M3 piece at the root's driver.

A circuit simulation (ngspice) of six trunk nets and the quad's root net,
each from its sign-off parasitics at FF with its driver pin as an ideal ramp
of the edges above, gives RMS currents 1.7 to 2.6 times and peaks 2.6 to 4.9
times below the lumped figures, with 214 uA RMS and 0.95 mA peak on
core_clock_end1_net, 221 uA and 1.08 mA on core_clock_end2_net, and 164 uA
and 0.91 mA on the quad's root net. The average of one direction does not
depend on the waveform. At 0.16 um the end nets then carry about 2.2 MA/cm2
RMS and 10.5 MA/cm2 at their peak. Those figures set the wire's heating and
the stress on vias and pins, for which the kit gives no data, and the plan
takes no limit for them. A rule that held the RMS density to 1 MA/cm2 as
well would need 221 uA / (1 MA/cm2 x 64 nm) = 0.35 um on the end nets, the
0.416 um wire of the kit's table.

Below the trunk the trees are routed as signals at the minimum width, and
the rule is strict there too. The top's 19 branch nets carry up to 25.0 uA,
6 of them more than a minimum M6 wire and 18 more than a minimum M4 or M5
wire, so in the next build they must join the trunk on M6 and M7 and take
0.12 um on M5, as the quad's branches take 0.12 um (above). Their drops to
the taps carry only a tap's charge, about 2 uA. At the top 58 of the 91 taps
carry more than a minimum M6 wire, the largest 124 uA on
core_clock_q1_tap31_net (151.8 fF of gate clock pins and wire at FF), more
than even a 0.16 um wire carries, and in the quad 26 of the 33 taps exceed
a minimum M4 or M5 wire (up to 45.2 uA). Most leaves and taps of both
levels exceed the 6.5 uA of a minimum M2 or M3 wire. A gate's net switches
only in the cycles that it is enabled, so its figure at the full clock rate
is an upper bound. The plan does not widen the taps, leaves and gates. The
tap limit in fF that section 12.2 asks for would lower their currents, and
whether they need wider wires turns on a credit for the reversal of their
current, which the plan gives only with a rule of the kit.

12.6 Balance on routed wires
----------------------------

The balance step of section 12.2 reads the register groups on the flow's
placement estimate, in which every clock net is a Steiner tree with the
platform's M6 figures, 11.9 ohm and 0.176 fF per um. Only the trunk is
routed on M6 and M7, and the rest of the tree is routed as signals. The
table below gives what each class of clock net got in the routed top of
run rebuild (8), from its database and sign-off's extraction: the share of
routed length on each layer, the vias per net, and the resistance and the
ground and coupling capacitance per um of routed wire and per um of the
placement estimate's length.

========  =====  =================================  ====  ==============  ==============
Class     Nets   Layers M2/M3/M4/M5/M6/M7 (%)       Vias  Routed ohm, fF  Placed ohm, fF
========  =====  =================================  ====  ==============  ==============
Trunk     12     0 / 0 / 0 / 0 / 81 / 18            32    14.6, 0.134     15.2, 0.140
Branch    20     0 / 1 / 5 / 9 / 54 / 32            37    19.9, 0.143     20.6, 0.148
Tap       91     3 / 10 / 8 / 18 / 35 / 26          54    37.3, 0.170     37.0, 0.169
Leaf      255    51 / 46 / 2 / 0 / 2 / 0            44    72.8, 0.165     75.2, 0.171
Gate      865    19 / 52 / 27 / 2 / 1 / 0           39    48.4, 0.194     50.0, 0.201
Delay     614    13 / 28 / 8 / 7 / 19 / 25          5     80.7, 0.195     63.0, 0.152
========  =====  =================================  ====  ==============  ==============

The classes differ by a factor of five in resistance, but in each class
the higher resistance and the lower capacitance of the route largely
cancel, so the estimate is right on average: the mean error that each
class adds along a group's path lies between -0.8 and +1.3 ps at SS. The
error lies in single nets. Over the 1,124 register groups (the mean
arrival of the registers, latches and SRAMs on one cell, and each quad's
pin), the routed arrival differs from the balance step's estimate by -1.5
ps on average with a standard deviation of 7.3 ps at SS, and from -20.4 to
+20.6 ps about that mean. At FF it is 8.8 ps later on average and spreads
from -17.2 to +26.6 ps. Most of the spread comes from the taps (standard
deviation 3.9 ps, up to 18.8 ps), whose layers range from M2 to M7 by net,
then from the trunk (3.2 ps, by the end net that a group hangs on) and the
branches (2.2 ps).

Estimating each class with its own figures (the last column, net by net)
does not help. It moves every net
of a class alike and not the nets that stray, and the spread about the mean
grows to -37.2 to +22.4 ps at SS. A global route gives every net its own
layers. The global route of rebuild (8) differs from its routed top by a
standard deviation of 6.1 ps at SS and 5.6 ps at FF, from -18.8 to +13.4
ps and from -19.0 to +15.5 ps about a mean that lies 32.4 and 22.1 ps
late, because the router's estimate takes the platform's layer figures
without the trunk's double spacing (0.180 fF per um on the trunk against
0.140 routed). A tree levelled on the global route thus takes 32 ps of the
route's spread at SS and 35 ps at FF, against 41 and 44 ps on the
placement estimate.

The balance step therefore has a second pass. After the stages of section
12.2 it routes the top globally with the settings of the route step
(pre_global_route.tcl, without pin access), estimates every net on its
route, and gives early groups and quads stages by the rules of section
12.2 against the latest group there, in at most three rounds with an
incremental route after each. The trial routes are then dropped and the
clock nets get back their type, so that the repairs of the tree step see
the placement estimate as before, and the route step routes the tree
again after those repairs.

On the placed top of run rebuild (8) (run top_clock_balance) the second
pass found the groups between 484.4 and 541.3 ps on its global route,
against 469.8 to 519.7 ps on the placement estimate, and added 10 stages
in front of nine leaves and one clock gate. The global route of the route
step then gave 61.4 ps of skew at SS and 69.2 ps at FF, against 55.8 and
71.7 ps in the balance step's own estimate, and its insertion lay 7.5 ps
(SS) and 2.1 ps (FF) after that estimate, where the placement estimate of
rebuild (8) had been 32.4 and 39.5 ps early. Setup after the global
route's repair fell from +37.9 to +3.3 ps in that run, through the port
constraints' reference register and the repairs that the stages moved
and not through the clock of the failing paths. The figures after
detailed routing are not known for this tree. The flow runs the second
pass only with KUDU_BALANCE_ROUTED set to 1, which is not the default
until a routed build with the wide trunk rule shows the setup recovered.

=====================
13. Protocol Models
=====================

13.1 Models and results
-----------------------

The link protocol and the retry pipeline are model-checked in Murphi, each at
the smallest size at which requests collide. A message that a state does not
expect is an error.

The message model covers both directions with sequence numbers modulo 4 and
at most 3 frames outstanding (the ratio of 255 to 256), an ahead and behind
split at half the number space, retry request counts modulo 4, two SB credits
with cumulative counts, two frames in flight per direction, and one data lane
with a spare per direction. Payloads are a value modulo 8 that only the
checks read. It checks that an entry is freed only after its frame was
delivered, that the store holds exactly the outstanding frames, that every
frame is delivered once and in order, that SB credits are conserved and never
exceed their limit, that no unexpected message arrives (an ack outside the
window, a withdrawn notice, steering onto a failed spare and the like), and
that from every reachable state the link can still drain.

The pipeline model runs one rule per core cycle with the tables of section
5.2, sequence numbers modulo 8 in four banks of two rows, at most 7 frames
outstanding and a retry count modulo 2. It checks that a replay reads a frame
only after its write and takes the right frame, that the store never
overruns, that the host takes the right frames in order and can always reach
the newest one, and that the nack-to-replay loop is at most 12 cycles.

The full message model, with data, frame errors and lane faults in both
directions at once, passed 20 million states without finishing in five
minutes. It is therefore checked in six configurations, listed below with
the pipeline model. Each check was also seen to fail on purpose, with the loop
limit set to 11 or 8 and without the bank conflict rule.

===============  ================  ======  ======  ==========  ======  ======
Configuration    Data              Frame   Lane    States      Time    Result
                                   errors  faults
===============  ================  ======  ======  ==========  ======  ======
retry_nb         NB                2       0       238,439     7 s     pass
retry_sb         SB with credits   2       0       351,624     11 s    pass
retry_both       both              1       0       1,605,644   55 s    pass
lanes_nb         NB                0       2       235,744     6 s     pass
lanes_sb         SB with credits   0       2       251,582     6 s     pass
lanes_errors     NB                1       1       619,810     18 s    pass
retry_pipeline   NB pipeline       any     none    32,064      34 s    pass
===============  ================  ======  ======  ==========  ======  ======

13.2 What the models leave out
------------------------------

The message model takes the replay timeout as a free event while requesting.
Alignment frames are sent at the transmitter's choice and are never lost or
corrupted. A lane failure is seen at once at an alignment row, so the CRC
errors before the second missed marker are left to the frame error
configurations. Link down is seen by both sides at once, and a restart
returns to the start state. Credits cover only SB, one per new frame. Lane
faults and frame errors in both directions together are not checked in one
run. An ack that overtakes a replay moves the model's replay pointer up to
the oldest entry, while the design keeps reading the freed entries, which the
pipeline model shows to be safe.

The pipeline model lets the host see each frame in the cycle it is selected
and corrupt any frame or time out in any cycle. Control frames fall due at
will. tx_space low and a due alignment frame are free, except that each may
stall the select once while a loop is measured, which for tx_space the pacing
slots of section 5.2 ensure. Lane rollback and the read
path are not modelled.

13.3 Findings
-------------

The findings below were decided by the models. Each one that concerns the
design is a case of the testbench.

1. The select must not take a new frame in the cycle that a replay starts.
   Otherwise, when the start point is next - 4k, the new frame is written one
   cycle later into the bank whose output holds the replay's first frame, a
   write cycle reloads that output with the old row, and if the select waits
   in that cycle (tx_space low or an alignment frame due) the replay sends
   the old frame. The rule of section 3.4 removes the case. The nack run
   sweeps nacks around the alignment frame to cover it.
2. The worst nack-to-replay loop is exactly 12 cycles, a bank conflict
   followed by tx_space low and a due alignment frame. The nack run checks
   that REPLAY_LOOP_MAX never exceeds 12.
3. Simultaneous SB and NB lane failures need the marker notice bits. Without
   them each receiver drops the control frames that carry the other side's
   notice, neither side moves its lane to the spare, and the link can never
   drain. The NB lane run fails an SB and an NB lane in one interval.
4. If frames could be lost without a trace, a frame arriving two ahead would
   count as behind and be dropped silently, and no replay would ever be
   requested. At full size this needs 128 sequenced frames lost in a row
   with no CRC error, which the link never does, because of the rule of
   section 3.2 on silent drops, and rollback covers the drops during a lane
   move.
