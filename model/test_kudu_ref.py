#!/usr/bin/env python3
# ============================================================================
# test_kudu_ref.py   checks of the reference model and its vectors
# ============================================================================

import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors
import kudu_ref as ref

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def read_hex(path):
    items = []
    with open(path) as source:
        for line in source:
            text = line.split("//")[0].strip()
            if text:
                items.append(int(text, 16))
    return items


def check_frame_triples(items):
    # Returns the index of the first bad triple, or None
    for i in range(0, len(items), 3):
        stored, share, sent = items[i:i + 3]
        if not (ref.crc_ok(stored) and ref.crc_ok(share) and ref.crc_ok(sent)):
            return i // 3
        if stored & 0x3FF800 or share & ~(0x3FF800 | (0xFFFFFFFF << 224)):
            return i // 3
        if stored ^ share != sent:
            return i // 3
    return None


# ----------------------------------------------------------------------------
# CRC
# ----------------------------------------------------------------------------
def bytewise_crc(data):
    crc = 0
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ ref.CRC_POLY) if crc & 0x80000000 else (crc << 1)
            crc &= 0xFFFFFFFF
    return crc


def test_crc_check_value():
    # CRC-32/POSIX check value without its final inversion
    assert ref.crc32_frame(int.from_bytes(b"123456789", "big")) == 0x765E7680 ^ 0xFFFFFFFF


def test_crc_against_bytewise():
    rng = random.Random(1)
    for _ in range(50):
        bits = rng.getrandbits(224)
        assert ref.crc32_frame(bits) == bytewise_crc(bits.to_bytes(28, "big"))


def test_crc_linear_ack_share():
    rng = random.Random(2)
    for _ in range(50):
        frame_type = rng.choice(ref.SEQUENCED)
        seq, ack, retry = rng.randrange(256), rng.randrange(256), rng.randrange(8)
        payload = rng.getrandbits(202)
        stored = ref.build_stored(frame_type, seq, payload)
        assert ref.insert_ack(stored, ack, retry) == ref.pack_frame(frame_type, seq, ack, retry, payload)


def test_corrupted_bit_fails_crc():
    frame = ref.pack_frame(ref.TYPE_COMMAND, 3, 4, 5, 0x1234)
    assert ref.crc_ok(frame)
    for bit in (0, 11, 100, 223, 224, 255):
        assert not ref.crc_ok(frame ^ (1 << bit))


# ----------------------------------------------------------------------------
# Fields
# ----------------------------------------------------------------------------
def test_field_positions():
    frame = ref.pack_frame(ref.TYPE_RDATA, 0xA5, 0x5A, 6, 1)
    assert frame & 7 == 4
    assert (frame >> 3) & 0xFF == 0xA5
    assert (frame >> 11) & 0xFF == 0x5A
    assert (frame >> 19) & 7 == 6
    assert (frame >> 22) & 1 == 1
    fields = ref.unpack_frame(frame)
    assert (fields["type"], fields["seq"], fields["ack"], fields["retry"]) == (4, 0xA5, 0x5A, 6)


def test_payload_fields():
    command = ref.command_payload([{"channel": 1, "write": 0, "tag": 0x2A, "address": 0x2_0000_0001}])
    assert command & 7 == 0b011
    assert (command >> 3) & 0x3F == 0x2A
    assert (command >> 10) & ((1 << 34) - 1) == 0x2_0000_0001
    data = ref.read_payload([1, 2], 17, 1, 1)
    assert (data >> 192) & 0x3F == 17 and (data >> 198) & 3 == 2 and (data >> 200) & 3 == 3
    write = ref.write_payload([5], 1, 1)
    assert (write >> 192) & 0xF == 0b1101
    control = ref.parse_control(ref.control_payload([(1, 3), (0, 0), (1, 1), (0, 0)], 0x80001, [1, 2, 3, 4, 5, 6], 1))
    assert control["lane_map"] == [(1, 3), (0, 0), (1, 1), (0, 0)]
    assert control["failed_mask"] == 0x80001 and control["credits"] == [1, 2, 3, 4, 5, 6]
    assert control["link_down"] == 1


# ----------------------------------------------------------------------------
# Scrambler and lanes
# ----------------------------------------------------------------------------
def test_scrambler_recurrence():
    # Output bits follow x[n] = x[n-23] ^ x[n-18] from the seed bits, oldest first
    sequence = [1] * 23
    for _ in range(16 * 300):
        sequence.append(sequence[-23] ^ sequence[-18])
    outputs = sequence[23:]
    keys = ref.keystream(300)
    for n, key in enumerate(keys):
        assert key == sum(outputs[16 * n + i] << i for i in range(16))


def test_marker_value():
    assert ref.marker(1, 1, 13) == (0x2CB << 6) | 0x3D
    assert ref.parse_marker(ref.marker(0, 0, 8)) == {"notice": 0, "carry": 0, "lane": 8}
    assert ref.parse_marker(0x1234) is None


def test_lane_round_trip_with_spare():
    rng = random.Random(3)
    spare_map = [(0, 0), (1, 2), (0, 0), (1, 0)]
    transmitter = ref.LaneTransmitter()
    frames = [ref.ALIGN] + [ref.pack_frame(ref.TYPE_RDATA, n, 0, 0, rng.getrandbits(202)) for n in range(41)]
    for item in frames:
        transmitter.send(item, spare_map, 1 << 7)
    words = [list(lane) for lane in transmitter.words]
    for lane in (ref.physical_lane(1, 2), ref.physical_lane(3, 0)):
        words[lane] = [w if i == 0 else rng.getrandbits(32) for i, w in enumerate(words[lane])]
        words[lane][0] = (words[lane][0] & 0xFFFF) | (rng.getrandbits(16) << 16)
    receiver = ref.LaneReceiver()
    assert receiver.receive_words(words) == frames
    assert receiver.spare_map == spare_map and receiver.notices == 1 << 7


def test_lane_words_startup_file():
    words = read_hex(os.path.join(CASES, "lane_startup.hex"))
    frames = read_hex(os.path.join(CASES, "lane_startup_frames.hex"))
    lanes = [words[lane::ref.PHYSICAL_LANES] for lane in range(ref.PHYSICAL_LANES)]
    received = ref.LaneReceiver().receive_words(lanes)
    assert received[0] is ref.ALIGN
    assert received[1:] == frames[1:]
    assert all(ref.crc_ok(frame) for frame in frames[1:])


# ----------------------------------------------------------------------------
# Retry, credits, sparing
# ----------------------------------------------------------------------------
def test_retry_scenarios_deliver_in_order():
    for scenario in gen_vectors.SCENARIOS:
        scenario.run()


def test_replay_only_on_count_change():
    transmitter = ref.RetryTransmitter()
    for n in range(6):
        transmitter.send((ref.TYPE_RDATA, n))
    transmitter.peer_frame(2, 1)
    kinds = [transmitter.send(None)[:2] for _ in range(5)]
    assert kinds[:4] == [(ref.TX_REPLAY, 2), (ref.TX_REPLAY, 3), (ref.TX_REPLAY, 4), (ref.TX_REPLAY, 5)]
    transmitter.peer_frame(2, 1)
    assert transmitter.send(None)[0] == ref.TX_NONE
    assert transmitter.oldest == 2 and transmitter.outstanding() == 4


def test_store_holds_255():
    transmitter = ref.RetryTransmitter()
    sent = [transmitter.send((ref.TYPE_RDATA, 0))[0] for _ in range(256)]
    assert sent.count(ref.TX_NEW) == 255 and sent[-1] == ref.TX_NONE
    transmitter.peer_frame(1, 0)
    assert transmitter.send((ref.TYPE_RDATA, 0))[:2] == (ref.TX_NEW, 255)


def test_receiver_rules():
    receiver = ref.RetryReceiver()
    assert receiver.receive(ref.TYPE_COMMAND, 0) == ref.RX_ACCEPT
    assert receiver.receive(ref.TYPE_COMMAND, 2) == ref.RX_DROP_AHEAD and receiver.count == 1
    assert receiver.receive(ref.TYPE_COMMAND, 3, good_crc=False) == ref.RX_DROP_CRC and receiver.count == 1
    assert receiver.receive(ref.TYPE_COMMAND, 0) == ref.RX_DROP_BEHIND
    assert receiver.timeout() and receiver.count == 2
    assert receiver.receive(ref.TYPE_IDLE, 9) == ref.RX_UNSEQUENCED
    assert receiver.receive(ref.TYPE_WDATA, 1) == ref.RX_ACCEPT and not receiver.requesting
    assert not receiver.timeout()


def test_credits_wrap():
    counter = ref.CreditCounter()
    full = ref.CREDIT_FULL[0]
    for _ in range(full):
        assert counter.take(0)
    assert not counter.take(0)
    count = 0
    for _ in range(300):
        count = (count + 1) % 256
        counter.control_frame([count, 0, 0, 0, 0, 0])
        assert counter.take(0)
    counter.control_frame([(count + full) % 256, 0, 0, 0, 0, 0])
    assert counter.available == ref.CREDIT_FULL


def test_credit_start_is_the_buffer_sizes():
    # command buffer entries, 8-beat writes in 32 beats, tracker entries
    assert ref.CREDIT_FULL == [12, 12, 32 // 8, 32 // 8, 32, 32]


def replay_credits(items, start):
    # Returns the index of the first frame whose available credits differ, or None
    available = list(start)
    last = [0] * 6
    for frame in range(len(items) // 3):
        spent, counts, expected = [[(items[3 * frame + k] >> (8 * i)) & 0xFF for i in range(6)]
                                   for k in range(3)]
        for i in range(6):
            available[i] += (counts[i] - last[i]) % 256 - spent[i]
            last[i] = counts[i]
        if available != expected or any(a > f for a, f in zip(available, start)):
            return frame
    return None


def test_credit_file_replays_from_full():
    items = read_hex(os.path.join(CASES, "credit_counts.hex"))
    assert len(items) == 3 * gen_vectors.CREDIT_FRAMES and replay_credits(items, ref.CREDIT_FULL) is None


def test_credit_file_check_fails_on_wrong_start():
    # A host that starts from 8 command credits must not match the file
    items = read_hex(os.path.join(CASES, "credit_counts.hex"))
    assert replay_credits(items, [8, 8, 4, 4, 32, 32]) == 0


def test_lane_sparing_rules():
    sparing = ref.LaneSparing()
    assert sparing.lane_failed(1, 4) == ref.LANE_NO_SPARE
    assert sparing.lane_failed(1, 0) == ref.LANE_LINK_DOWN
    sparing = ref.LaneSparing()
    assert sparing.lane_failed(2, 3) == ref.LANE_NOTICE and sparing.holding()
    assert not sparing.alignment([(0, 0)] * 4)
    assert sparing.alignment([(0, 0), (0, 0), (1, 3), (0, 0)]) and not sparing.holding()
    assert sparing.lane_failed(2, 1) == ref.LANE_LINK_DOWN


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------
def test_vectors_up_to_date():
    with tempfile.TemporaryDirectory() as scratch:
        gen_vectors.main(scratch)
        names = sorted(os.listdir(scratch))
        match, mismatch, errors = filecmp.cmpfiles(scratch, CASES, names, shallow=False)
        assert not mismatch and not errors, mismatch + errors
        gen_vectors.OUT_DIR = CASES


def test_vectors_size():
    total = sum(os.path.getsize(os.path.join(CASES, name)) for name in os.listdir(CASES))
    assert total < 200_000


def test_frame_file_checks():
    items = read_hex(os.path.join(CASES, "frame_crc.hex"))
    assert len(items) % 3 == 0 and check_frame_triples(items) is None


def test_frame_file_check_fails_on_wrong_input():
    # One flipped payload bit in a sent frame must be caught
    items = read_hex(os.path.join(CASES, "frame_crc.hex"))
    items[3 * 4 + 2] ^= 1 << 150
    assert check_frame_triples(items) == 4


def test_wrong_crc_fails_vectors():
    # A reflected CRC is a common mistake and must not match the vectors
    def reflected(bits):
        crc = 0
        for i in range(224):
            feedback = (crc ^ (bits >> i)) & 1
            crc >>= 1
            if feedback:
                crc ^= 0xEDB88320
        return crc
    single = read_hex(os.path.join(CASES, "crc_single_bit.hex"))
    assert [reflected(1 << i) for i in range(224)] != single
    assert [ref.crc32_frame(1 << i) for i in range(224)] == single


# ----------------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------------
def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
