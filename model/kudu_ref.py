# ============================================================================
# kudu_ref.py   reference model of the Kudu-LLR link layer
# ============================================================================

# ----------------------------------------------------------------------------
# Frame fields
# ----------------------------------------------------------------------------
FRAME_BITS   = 256
PAYLOAD_BITS = 202
PAYLOAD_LSB  = 22
CRC_LSB      = 224

TYPE_IDLE    = 0
TYPE_CONTROL = 1
TYPE_COMMAND = 2
TYPE_WDATA   = 3
TYPE_RDATA   = 4

SEQUENCED = (TYPE_COMMAND, TYPE_WDATA, TYPE_RDATA)

TYPE_LSB  = 0
SEQ_LSB   = 3
ACK_LSB   = 11
RETRY_LSB = 19

SEQ_MOD         = 256
RETRY_MOD       = 8
MAX_OUTSTANDING = 255
ALIGN_INTERVAL  = 1024

QUADS          = 4
LANES_PER_QUAD = 4
SPARE          = 4
LOGICAL_LANES  = QUADS * LANES_PER_QUAD
PHYSICAL_LANES = QUADS * (LANES_PER_QUAD + 1)

MASK_202 = (1 << PAYLOAD_BITS) - 1
MASK_224 = (1 << CRC_LSB) - 1
MASK_64  = (1 << 64) - 1


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# CRC-32
# ----------------------------------------------------------------------------
CRC_POLY = 0x04C11DB7


def crc32_frame(bits):
    crc = 0
    for i in range(223, -1, -1):
        feedback = ((crc >> 31) ^ (bits >> i)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def ack_fields(ack, retry):
    return ((ack % SEQ_MOD) << ACK_LSB) | ((retry % RETRY_MOD) << RETRY_LSB)


def crc32_ack(ack, retry):
    return crc32_frame(ack_fields(ack, retry))


# ----------------------------------------------------------------------------
# Frame packing
# ----------------------------------------------------------------------------
def pack_frame(frame_type, seq, ack, retry, payload, crc=None):
    bits = ((frame_type & 7) << TYPE_LSB) | ((seq % SEQ_MOD) << SEQ_LSB) \
        | ack_fields(ack, retry) | ((payload & MASK_202) << PAYLOAD_LSB)
    if crc is None:
        crc = crc32_frame(bits)
    return bits | (crc << CRC_LSB)


def build_stored(frame_type, seq, payload):
    # Stored frame: ack and retry count zero, CRC over that form
    return pack_frame(frame_type, seq, 0, 0, payload)


def insert_ack(stored, ack, retry):
    # Transmit: the CRC is linear, so only the ack share is XORed in
    crc = field(stored, CRC_LSB, 32) ^ crc32_ack(ack, retry)
    bits = (stored & MASK_224) | ack_fields(ack, retry)
    return bits | (crc << CRC_LSB)


def unpack_frame(frame):
    return {
        "type":    field(frame, TYPE_LSB, 3),
        "seq":     field(frame, SEQ_LSB, 8),
        "ack":     field(frame, ACK_LSB, 8),
        "retry":   field(frame, RETRY_LSB, 3),
        "payload": field(frame, PAYLOAD_LSB, PAYLOAD_BITS),
        "crc":     field(frame, CRC_LSB, 32),
    }


def crc_ok(frame):
    return crc32_frame(frame & MASK_224) == field(frame, CRC_LSB, 32)


# ----------------------------------------------------------------------------
# Payloads
# ----------------------------------------------------------------------------
def command_payload(commands):
    # commands: up to three dicts with channel, write, tag, address (bits 39:6)
    payload = 0
    for c, command in enumerate(commands):
        word = 1
        word |= (command["channel"] & 1) << 1
        word |= (command["write"] & 1) << 2
        word |= (command.get("tag", 0) & 0x3F) << 3
        word |= (command["address"] & ((1 << 34) - 1)) << 10
        payload |= word << (64 * c)
    return payload


def write_payload(beats, channel, last):
    payload = 0
    for b, beat in enumerate(beats):
        payload |= (beat & MASK_64) << (64 * b)
    payload |= len(beats) << 192
    payload |= (channel & 1) << 194
    payload |= (last & 1) << 195
    return payload


def read_payload(beats, tag, poison, last):
    payload = 0
    for b, beat in enumerate(beats):
        payload |= (beat & MASK_64) << (64 * b)
    payload |= (tag & 0x3F) << 192
    payload |= len(beats) << 198
    payload |= (poison & 1) << 200
    payload |= (last & 1) << 201
    return payload


def control_payload(lane_map=None, failed_mask=0, credits=None, link_down=0):
    # lane_map: per quad (carry, lane); credits: six cumulative 8-bit counts
    payload = 0
    for q, (carry, lane) in enumerate(lane_map or [(0, 0)] * QUADS):
        payload |= (((carry & 1) << 2) | (lane & 3)) << (3 * q)
    payload |= (failed_mask & 0xFFFFF) << 12
    for i, count in enumerate(credits or [0] * 6):
        payload |= (count & 0xFF) << (32 + 8 * i)
    payload |= (link_down & 1) << 80
    return payload


def parse_control(payload):
    lane_map = [((payload >> (3 * q + 2)) & 1, (payload >> (3 * q)) & 3) for q in range(QUADS)]
    credits = [(payload >> (32 + 8 * i)) & 0xFF for i in range(6)]
    return {
        "lane_map":    lane_map,
        "failed_mask": (payload >> 12) & 0xFFFFF,
        "credits":     credits,
        "link_down":   (payload >> 80) & 1,
    }


# ----------------------------------------------------------------------------
# Markers and scrambler
# ----------------------------------------------------------------------------
MARKER_SYNC    = 0x2CB
SCRAMBLER_SEED = 0x7FFFFF


def marker(notice, carry, lane):
    return (MARKER_SYNC << 6) | ((notice & 1) << 5) | ((carry & 1) << 4) | (lane & 0xF)


def parse_marker(slice16):
    if (slice16 >> 6) != MARKER_SYNC:
        return None
    return {"notice": (slice16 >> 5) & 1, "carry": (slice16 >> 4) & 1, "lane": slice16 & 0xF}


def scrambler_step(state):
    out = ((state >> 22) ^ (state >> 17)) & 1
    return ((state << 1) & 0x7FFFFF) | out, out


def scrambler_key(state):
    key = 0
    for i in range(16):
        state, out = scrambler_step(state)
        key |= out << i
    return key


def scrambler_next(state):
    for _ in range(16):
        state, _ = scrambler_step(state)
    return state


def keystream(count):
    state = SCRAMBLER_SEED
    keys = []
    for _ in range(count):
        keys.append(scrambler_key(state))
        state = scrambler_next(state)
    return keys


# ----------------------------------------------------------------------------
# Lane striping
# ----------------------------------------------------------------------------
ALIGN = "align"


def physical_lane(q, k):
    return 5 * q + k


def frame_slice(frame, logical):
    return (frame >> (16 * logical)) & 0xFFFF


def tx_lane_sources(spare_map):
    # Logical lane sent on every physical lane (None: idle spare, zero slices)
    sources = []
    for q in range(QUADS):
        carry, lane = spare_map[q]
        for k in range(LANES_PER_QUAD):
            sources.append(4 * q + k)
        sources.append(4 * q + lane if carry else None)
    return sources


def align_slice(q, k, spare_map, notice_mask):
    notice = (notice_mask >> physical_lane(q, k)) & 1
    if k < SPARE:
        return marker(notice, 1, 4 * q + k)
    carry, lane = spare_map[q]
    return marker(notice, 1, 4 * q + lane) if carry else marker(notice, 0, 4 * q)


class LaneTransmitter:
    """Scrambles one direction's frames onto 20 physical lanes.

    Each item of the frame stream is a 256-bit frame or ALIGN. A steering
    change given with an ALIGN item takes effect at that alignment frame. A
    data lane that the peer has failed keeps sending its own stream.
    """

    def __init__(self):
        self.state = SCRAMBLER_SEED
        self.pending_half = None
        self.words = [[] for _ in range(PHYSICAL_LANES)]
        self.frame_index = 0

    def send(self, item, spare_map=None, notice_mask=0):
        spare_map = spare_map or [(0, 0)] * QUADS
        slices = []
        if item is ALIGN:
            assert self.frame_index % 2 == 0, "alignment frame must sit in the low half"
            for q in range(QUADS):
                for k in range(LANES_PER_QUAD + 1):
                    slices.append(align_slice(q, k, spare_map, notice_mask))
            self.state = SCRAMBLER_SEED
        else:
            key = scrambler_key(self.state)
            for source in tx_lane_sources(spare_map):
                data = 0 if source is None else frame_slice(item, source)
                slices.append(data ^ key)
            self.state = scrambler_next(self.state)
        if self.pending_half is None:
            self.pending_half = slices
        else:
            for lane in range(PHYSICAL_LANES):
                self.words[lane].append(self.pending_half[lane] | (slices[lane] << 16))
            self.pending_half = None
        self.frame_index += 1


class LaneReceiver:
    """Deskewed receive side: descrambles rows and steers the spare.

    The first row is the alignment row. The spare map in force is taken from
    the spare's marker at each alignment row.
    """

    def __init__(self):
        self.state = SCRAMBLER_SEED
        self.row = 0
        self.spare_map = [(0, 0)] * QUADS
        self.notices = 0

    def receive(self, slices):
        if self.row % ALIGN_INTERVAL == 0:
            self.notices = 0
            for q in range(QUADS):
                for k in range(LANES_PER_QUAD + 1):
                    parsed = parse_marker(slices[physical_lane(q, k)])
                    if parsed is None:
                        raise ValueError("missing marker on lane %d" % physical_lane(q, k))
                    self.notices |= parsed["notice"] << physical_lane(q, k)
                    if k == SPARE:
                        self.spare_map[q] = (parsed["carry"], parsed["lane"] & 3 if parsed["carry"] else 0)
            self.state = SCRAMBLER_SEED
            self.row += 1
            return ALIGN
        key = scrambler_key(self.state)
        self.state = scrambler_next(self.state)
        self.row += 1
        frame = 0
        for q in range(QUADS):
            carry, lane = self.spare_map[q]
            for k in range(LANES_PER_QUAD):
                source = physical_lane(q, SPARE) if carry and lane == k else physical_lane(q, k)
                frame |= (slices[source] ^ key) << (16 * (4 * q + k))
        return frame

    def receive_words(self, words):
        frames = []
        for w in range(len(words[0])):
            for half in (0, 16):
                frames.append(self.receive([(words[lane][w] >> half) & 0xFFFF
                                            for lane in range(PHYSICAL_LANES)]))
        return frames


# ----------------------------------------------------------------------------
# Go-back-N receiver
# ----------------------------------------------------------------------------
RX_ACCEPT        = 0
RX_DROP_CRC      = 1
RX_DROP_AHEAD    = 2
RX_DROP_BEHIND   = 3
RX_UNSEQUENCED   = 4
RX_TIMEOUT       = 5
RX_DROP_LANE     = 6


def seq_distance(seq, base):
    return (seq - base) % SEQ_MOD


class RetryReceiver:
    """Sequence check and retry request count of one receive direction.

    A sequence number 1..127 ahead of expected is an error and 128..255
    ahead is taken as behind (already accepted), so dropped silently.
    """

    def __init__(self):
        self.expected = 0
        self.count = 0
        self.requesting = False
        self.lane_hold = False

    def _request(self):
        if not self.requesting:
            self.count = (self.count + 1) % RETRY_MOD
            self.requesting = True

    def receive(self, frame_type, seq, good_crc=True):
        if self.lane_hold:
            return RX_DROP_LANE
        if not good_crc:
            self._request()
            return RX_DROP_CRC
        if frame_type not in SEQUENCED:
            return RX_UNSEQUENCED
        distance = seq_distance(seq, self.expected)
        if distance == 0:
            self.expected = (self.expected + 1) % SEQ_MOD
            self.requesting = False
            return RX_ACCEPT
        if distance < 128:
            self._request()
            return RX_DROP_AHEAD
        return RX_DROP_BEHIND

    def timeout(self):
        # Replay timeout expired with the expected frame still missing
        if self.requesting:
            self.count = (self.count + 1) % RETRY_MOD
            return True
        return False


# ----------------------------------------------------------------------------
# Go-back-N transmitter
# ----------------------------------------------------------------------------
TX_NEW    = 0
TX_REPLAY = 1
TX_NONE   = 2


class RetryTransmitter:
    """Retry store, pointers and replay decision of one send direction.

    A freed entry stays in the store until its row is written again. No new
    frame is sent while a replay runs, so a replay that an ack overtakes
    still reads intact frames, and the peer drops them as behind.
    """

    def __init__(self):
        self.oldest = 0
        self.next = 0
        self.replay = None
        self.peer_count = 0
        self.store = {}

    def outstanding(self):
        return seq_distance(self.next, self.oldest)

    def full(self):
        return self.outstanding() >= MAX_OUTSTANDING

    def peer_frame(self, ack, count):
        # Free every entry before ack, then replay on a count change
        valid = seq_distance(ack, self.oldest) <= self.outstanding()
        if valid:
            self.oldest = ack
        if count != self.peer_count:
            self.peer_count = count
            self.start_replay(ack if valid else self.oldest)

    def start_replay(self, start):
        self.replay = start if start != self.next else None

    def rollback(self):
        # Lane moved to the spare: resend from the oldest unacknowledged frame
        self.start_replay(self.oldest)

    def send(self, new_frame=None):
        """Return (kind, seq, stored frame) for this slot."""
        if self.replay is not None:
            seq = self.replay
            assert seq in self.store
            self.replay = (seq + 1) % SEQ_MOD
            if self.replay == self.next:
                self.replay = None
            return TX_REPLAY, seq, self.store[seq]
        if new_frame is not None and not self.full():
            frame_type, payload = new_frame
            seq = self.next
            stored = build_stored(frame_type, seq, payload)
            self.store[seq] = stored
            self.next = (seq + 1) % SEQ_MOD
            return TX_NEW, seq, stored
        return TX_NONE, self.next, None


# ----------------------------------------------------------------------------
# Credits (host side of the block's returns)
# ----------------------------------------------------------------------------
CMD_DEPTH     = 12
WRITE_CREDITS = 4
READ_CREDITS  = 32

# cumulative count order of the control payload, mc0 before mc1
CREDIT_FULL = [CMD_DEPTH, CMD_DEPTH, WRITE_CREDITS, WRITE_CREDITS, READ_CREDITS, READ_CREDITS]


class CreditCounter:
    """Host view of one set of cumulative credit counts."""

    def __init__(self, initial=None):
        self.available = list(initial or CREDIT_FULL)
        self.last = [0] * 6

    def control_frame(self, counts):
        for i in range(6):
            self.available[i] += (counts[i] - self.last[i]) % 256
            self.last[i] = counts[i]

    def take(self, index):
        if self.available[index] == 0:
            return False
        self.available[index] -= 1
        return True


# ----------------------------------------------------------------------------
# Lane sparing (receive direction of one side)
# ----------------------------------------------------------------------------
LANE_OK        = 0
LANE_NOTICE    = 1
LANE_NO_SPARE  = 2
LANE_LINK_DOWN = 3


class LaneSparing:
    """Failure handling of one receiver and the steering it waits for."""

    def __init__(self):
        self.failed = 0
        self.no_spare = [False] * QUADS
        self.steered = [(0, 0)] * QUADS
        self.waiting = [None] * QUADS
        self.link_down = False

    def lane_failed(self, q, k):
        self.failed |= 1 << physical_lane(q, k)
        carry, lane = self.steered[q]
        if k == SPARE:
            if carry:
                self.link_down = True
                return LANE_LINK_DOWN
            self.no_spare[q] = True
            return LANE_NO_SPARE
        if carry and lane == k:
            return LANE_OK
        if self.no_spare[q] or carry or self.waiting[q] is not None:
            self.link_down = True
            return LANE_LINK_DOWN
        self.waiting[q] = k
        return LANE_NOTICE

    def holding(self):
        return any(w is not None for w in self.waiting)

    def alignment(self, spare_map):
        # Returns True when a wait ended at this alignment frame (rollback point)
        resumed = False
        for q in range(QUADS):
            if self.waiting[q] is not None and spare_map[q] == (1, self.waiting[q]):
                self.steered[q] = spare_map[q]
                self.waiting[q] = None
                resumed = True
        return resumed and not self.holding()
