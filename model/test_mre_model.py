# =============================================================================
# test_mre_model.py    Tests of the packet-level reference model
# =============================================================================

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mre_model as m


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def ipv4_packet(length, ihl=5, flags=0, offset=0, options=b"", payload_seed=1, protocol=17,
                ethertype=0x0800, checksum=None):
    header = bytearray(4 * ihl)
    header[0] = 0x40 | ihl
    header[2] = (length - 14) >> 8
    header[3] = (length - 14) & 0xFF
    header[4:6] = b"\x12\x34"
    word = (flags << 13) | offset
    header[6] = word >> 8
    header[7] = word & 0xFF
    header[8] = 64
    header[9] = protocol
    header[12:16] = bytes([10, 0, 0, 1])
    header[16:20] = bytes([232, 1, 2, 3])
    header[20:20 + len(options)] = options
    value = m.ipv4_checksum(header) if checksum is None else checksum
    header[10] = value >> 8
    header[11] = value & 0xFF
    generator = random.Random(payload_seed)
    l2 = bytes(range(12)) + ethertype.to_bytes(2, "big")
    payload = bytes(generator.randrange(256) for _ in range(length - 14 - len(header)))
    return l2 + bytes(header) + payload


def configure(model, group, legs, ports, template_words, mtu_values, first_node=0):
    """A left-leaning chain that issues every leg in order."""
    for i in range(legs):
        left = first_node + i + 1 if i + 1 < legs else 0
        fanout = legs - i - 1
        word = m.node_word(left=left, left_fanout=fanout, port=ports[i],
                           template=i % len(template_words), mtu=i % len(mtu_values))
        model.write_entry(m.TABLE_NODE, first_node + i, word)
    for index, value in enumerate(template_words):
        model.write_entry(m.TABLE_TEMPLATE, index, value)
    for index, value in enumerate(mtu_values):
        model.write_entry(m.TABLE_MTU, index, value)
    model.write_entry(m.TABLE_ROOT, group, m.root_word(first_node, legs))


def send(model, packet, group, length=None, beats=None, cfg=False):
    length = len(packet) if length is None else length
    data = bytearray(packet)
    data += bytes((-len(data)) % 64)
    cells = [bytes(data[i:i + 64]) for i in range(0, len(data), 64)]
    if beats is not None:
        cells = (cells + [bytes(64)] * beats)[:beats]
    closed = []
    for i, cell in enumerate(cells):
        closed += model.beat(cell, sop=i == 0, eop=i == len(cells) - 1,
                             length=length, group=group, cfg=cfg)
    return closed[-1]


def plain_template(index, vlan=False, tci=0):
    return m.template_word(bytes([1, 0, 0x5E, 0, 0, index]), bytes([2, 0, 0, 0, 0, index]),
                           tci=tci, vlan=vlan)


# -----------------------------------------------------------------------------
# Peak load
# -----------------------------------------------------------------------------

def test_peak_load_fragments():
    model = m.Model()
    configure(model, 7, 64, list(range(64)), [plain_template(i) for i in range(64)], [576])
    packet = send(model, ipv4_packet(1514), 7)
    assert len(packet.copies) == 64
    for copy in packet.copies:
        assert [len(f.data) for f in copy] == [586, 586, 410]
        assert [(f.data[16] << 8) | f.data[17] for f in copy] == [572, 572, 396]
        assert [((f.data[20] << 8) | f.data[21]) & 0x1FFF for f in copy] == [0, 69, 138]
        assert [f.data[20] >> 5 for f in copy] == [1, 1, 0]
        for frame in copy:
            assert m.ipv4_checksum(frame.data[14:34]) == (frame.data[24] << 8) | frame.data[25]
    beats = sum(m.beats_of(len(f.data)) for f in packet.copies[0])
    assert beats == 27
    assert beats + 2 == 29
    assert sum(len(f.data) for f in packet.copies[0]) == 1582
    assert model.counters[m.COUNTER_INDEX["fragments"]] == 192
    assert model.counters[m.COUNTER_INDEX["legs_issued"]] == 64
    assert model.counters[m.COUNTER_INDEX["root_mismatch"]] == 0


def test_peak_load_payload_continuity():
    model = m.Model()
    configure(model, 1, 1, [3], [plain_template(0)], [576])
    original = ipv4_packet(1514)
    packet = send(model, original, 1)
    payload = b"".join(f.data[34:] for f in packet.copies[0])
    assert payload == original[34:]


# -----------------------------------------------------------------------------
# Checksum
# -----------------------------------------------------------------------------

HAND_HEADER = bytes.fromhex("450005dc1c4600004006ec46ac100a63ac100a0c")


def test_hand_checksum():
    assert m.ipv4_checksum(HAND_HEADER) == 0xEC46
    first = m.fragment_header(HAND_HEADER, 0, 3, 552, 552)
    assert first[2:4] == bytes.fromhex("023c")
    assert first[6:8] == bytes.fromhex("2000")
    assert first[10:12] == bytes.fromhex("cfe6")
    last = m.fragment_header(HAND_HEADER, 2, 3, 552, 376)
    assert last[2:4] == bytes.fromhex("018c")
    assert last[6:8] == bytes.fromhex("008a")
    assert last[10:12] == bytes.fromhex("f00c")


def test_wrong_checksum_stays_wrong():
    bad = bytearray(HAND_HEADER)
    bad[10:12] = bytes.fromhex("ec40")
    first = m.fragment_header(bytes(bad), 0, 3, 552, 552)
    right = m.fragment_header(HAND_HEADER, 0, 3, 552, 552)
    got = (first[10] << 8) | first[11]
    assert got != m.ipv4_checksum(first)
    assert (got - ((right[10] << 8) | right[11])) % 0xFFFF == (0xEC40 - 0xEC46) % 0xFFFF


def test_incremental_matches_full_recompute():
    generator = random.Random(5)
    for _ in range(300):
        ihl = generator.randrange(5, 16)
        header = bytearray(generator.randrange(256) for _ in range(4 * ihl))
        header[0] = 0x40 | ihl
        header[6] &= 0x9F
        value = m.ipv4_checksum(header)
        header[10] = value >> 8
        header[11] = value & 0xFF
        k = generator.randrange(0, 4)
        new = m.fragment_header(bytes(header), k, 4, 8 * generator.randrange(1, 100), 24)
        assert fold_sum(new) == 0xFFFF


def fold_sum(header):
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    return m.fold(total)


def test_offset_wraps():
    header = bytearray(HAND_HEADER)
    header[6:8] = (8190).to_bytes(2, "big")
    new = m.fragment_header(bytes(header), 1, 3, 552, 552)
    assert ((new[6] << 8) | new[7]) & 0x1FFF == (8190 + 69) % 8192


def test_last_fragment_keeps_packet_mf():
    header = bytearray(HAND_HEADER)
    header[6:8] = bytes.fromhex("2004")
    last = m.fragment_header(bytes(header), 2, 3, 552, 100)
    assert last[6:8] == ((1 << 13) | (4 + 138)).to_bytes(2, "big")


# -----------------------------------------------------------------------------
# SEC-DED
# -----------------------------------------------------------------------------

def test_secded_hand_case():
    assert m.secded_encode(1) == 0x8600000000000001
    assert m.secded_check(0x8600000000000001) == ("clean", 0x8600000000000001)


@pytest.mark.parametrize("seed", range(4))
def test_secded_single_errors(seed):
    data = random.Random(seed).getrandbits(57)
    word = m.secded_encode(data)
    for bit in range(64):
        outcome, fixed = m.secded_check(word ^ (1 << bit))
        assert outcome == "corrected"
        assert fixed == word


@pytest.mark.parametrize("seed", range(4))
def test_secded_double_errors(seed):
    generator = random.Random(seed)
    word = m.secded_encode(generator.getrandbits(57))
    for _ in range(200):
        first, second = generator.sample(range(64), 2)
        outcome, _ = m.secded_check(word ^ (1 << first) ^ (1 << second))
        assert outcome == "uncorrectable"


def test_node_write_and_raw_read():
    model = m.Model()
    model.command(bytes([1, m.TABLE_NODE, 5, 0]) + bytes(4) + (0xFF << 56 | 1).to_bytes(16, "little") + bytes(8))
    frame = model.command(bytes([2, m.TABLE_NODE_RAW, 5, 0, 9, 9, 9, 9]) + bytes(24))
    assert int.from_bytes(frame.data[8:24], "little") == m.secded_encode(0x01 << 56 | 1)


# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------

def options_header(options, ihl):
    header = bytearray(4 * ihl)
    header[0] = 0x40 | ihl
    header[20:20 + len(options)] = options
    return bytes(header)


def test_option_overwrite_mixed():
    record_route = bytes([0x07, 7, 4, 0, 0, 0, 0])
    source_route = bytes([0x83, 7, 4, 1, 2, 3, 4])
    options = record_route + source_route + bytes([0x01, 0x00, 0x55, 0x66])
    out = m.overwrite_options(options_header(options, 10))
    assert out[20:27] == bytes([1] * 7)
    assert out[27:34] == source_route
    assert out[34] == 0x01
    assert out[35:40] == bytes([1] * 5)


def test_option_bad_length_stops_parse():
    options = bytes([0x07, 1, 0x44, 0x44]) + bytes([0x07, 4, 0, 0])
    out = m.overwrite_options(options_header(options, 7))
    assert out[20:28] == options


def test_option_past_header_stops_parse():
    options = bytes([0x44, 4, 0, 0, 0x07, 8, 0, 0])
    out = m.overwrite_options(options_header(options, 7))
    assert out[20:24] == bytes([1] * 4)
    assert out[24:28] == bytes([0x07, 8, 0, 0])


def test_ihl15_fragments_keep_copied_options():
    options = bytes([0x94, 4, 0, 0]) + bytes([0x44, 36, 5, 0] + [7] * 32)
    model = m.Model()
    configure(model, 3, 1, [9], [plain_template(0, vlan=True, tci=0x0123)], [576])
    packet = send(model, ipv4_packet(1514, ihl=15, options=options), 3)
    frames = packet.copies[0]
    hlen = 60
    payload = 1500 - hlen
    size = 8 * ((576 - hlen) // 8)
    assert size == 512
    assert len(frames) == (payload + size - 1) // size
    assert frames[0].data[12:16] == bytes([0x81, 0x00, 0x01, 0x23])
    assert frames[0].data[18 + 20:18 + 60] == options
    for frame in frames[1:]:
        header = frame.data[18:18 + 60]
        assert header[20:24] == options[0:4]
        assert header[24:60] == bytes([1] * 36)
        assert m.ipv4_checksum(header) == (header[10] << 8) | header[11]


# -----------------------------------------------------------------------------
# MTU decisions and length rules
# -----------------------------------------------------------------------------

def test_oversize_drops():
    model = m.Model()
    configure(model, 2, 4, [1, 2, 3, 4], [plain_template(0)], [576, 576, 27, 9216])
    send(model, ipv4_packet(1514, flags=2), 2)
    assert model.counters[m.COUNTER_INDEX["df_drops"]] == 3
    ipv6 = bytearray(ipv4_packet(1514))
    ipv6[12:14] = b"\x86\xdd"
    packet = send(model, bytes(ipv6), 2)
    assert model.counters[m.COUNTER_INDEX["nonip_drops"]] == 3
    assert len(packet.copies) == 1
    packet = send(model, ipv4_packet(1514), 2)
    assert model.counters[m.COUNTER_INDEX["mtu_drops"]] == 1
    assert len(packet.copies) == 3


def test_mtu_equal_to_l3_length_is_not_cut():
    model = m.Model()
    configure(model, 2, 1, [1], [plain_template(0)], [1500])
    packet = send(model, ipv4_packet(1514, flags=2), 2)
    assert [len(f.data) for f in packet.copies[0]] == [1514]


def test_short_packet_is_padded():
    model = m.Model()
    configure(model, 2, 1, [1], [plain_template(0)], [9216])
    packet = send(model, ipv4_packet(1514), 2, beats=1)
    assert packet.short
    assert packet.copies[0][0].data[64:] == bytes(1514 - 64)
    assert model.counters[m.COUNTER_INDEX["short_packets"]] == 1


def test_long_packet_is_cut():
    model = m.Model()
    configure(model, 2, 1, [1], [plain_template(0)], [9216])
    packet = send(model, ipv4_packet(200), 2, beats=6)
    assert packet.long
    assert len(packet.copies[0][0].data) == 200
    assert model.counters[m.COUNTER_INDEX["long_packets"]] == 1


def test_length_and_zero_leg_drops():
    model = m.Model()
    configure(model, 2, 1, [1], [plain_template(0)], [9216])
    send(model, ipv4_packet(64), 2, length=40)
    send(model, ipv4_packet(64), 9)
    assert model.counters[m.COUNTER_INDEX["length_drops"]] == 1
    assert model.counters[m.COUNTER_INDEX["zero_leg_drops"]] == 1
    assert model.counters[m.COUNTER_INDEX["data_packets"]] == 0


# -----------------------------------------------------------------------------
# Walk rules
# -----------------------------------------------------------------------------

def balanced(model, first, count, port_base=0):
    """Write a balanced tree of count nodes at consecutive indices, return its root."""
    indices = list(range(first, first + count))

    def build(items):
        if not items:
            return None, 0
        middle = items[0]
        rest = items[1:]
        half = (len(rest) + 1) // 2
        left, left_count = build(rest[:half])
        right, right_count = build(rest[half:])
        word = m.node_word(left=left or 0, right=right or 0, left_fanout=left_count,
                           right_fanout=right_count, port=port_base + middle - first)
        model.write_entry(m.TABLE_NODE, middle, word)
        return middle, 1 + left_count + right_count

    root, _ = build(indices)
    return root


def test_walk_order_depth_first():
    model = m.Model()
    root = balanced(model, 0, 7)
    model.write_entry(m.TABLE_ROOT, 0, m.root_word(root, 7))
    legs, deltas = model.walk(0)
    assert [leg.node for leg in legs] == [0, 1, 2, 3, 4, 5, 6]
    assert deltas["root_mismatch"] == 0


def test_walk_leg_limit_and_loop():
    model = m.Model()
    model.write_entry(m.TABLE_NODE, 10, m.node_word(left=11, left_fanout=1))
    model.write_entry(m.TABLE_NODE, 11, m.node_word(left=10, left_fanout=1))
    model.write_entry(m.TABLE_ROOT, 0, m.root_word(10, 2))
    legs, deltas = model.walk(0)
    assert len(legs) == 64
    assert deltas["walk_errors"] == 1
    assert deltas["root_mismatch"] == 0


def test_walk_exactly_64_legs_is_clean():
    model = m.Model()
    root = balanced(model, 100, 64)
    model.write_entry(m.TABLE_ROOT, 0, m.root_word(root, 64))
    legs, deltas = model.walk(0)
    assert len(legs) == 64
    assert deltas["walk_errors"] == 0


def test_walk_stack_overflow():
    model = m.Model()
    for i in range(9):
        model.write_entry(m.TABLE_NODE, 200 + i, m.node_word(left=200 + i + 1, right=300 + i,
                                                             left_fanout=1, right_fanout=1, port=i))
    for i in range(9):
        model.write_entry(m.TABLE_NODE, 300 + i, m.node_word(port=100 + i))
    model.write_entry(m.TABLE_ROOT, 0, m.root_word(200, 18))
    legs, deltas = model.walk(0)
    assert [leg.node for leg in legs] == [200 + i for i in range(8)]
    assert deltas["walk_errors"] == 1
    assert deltas["root_mismatch"] == 0


def test_walk_single_error_restores_stack():
    model = m.Model()
    root = balanced(model, 0, 7)
    model.write_entry(m.TABLE_ROOT, 0, m.root_word(root, 7))
    clean, _ = model.walk(0)
    for node in (0, 1, 2, 6):
        saved = model.nodes[node]
        model.nodes[node] ^= 1 << 20
        legs, deltas = model.walk(0)
        assert [leg.node for leg in legs] == [leg.node for leg in clean]
        assert deltas["ecc_corrected"] == 1
        model.nodes[node] = saved


def test_walk_double_error_drops_subtree():
    model = m.Model()
    root = balanced(model, 0, 7)
    model.write_entry(m.TABLE_ROOT, 0, m.root_word(root, 7))
    model.nodes[1] ^= 0b11
    legs, deltas = model.walk(0)
    assert [leg.node for leg in legs] == [0, 4, 5, 6]
    assert deltas["ecc_uncorrectable"] == 1
    assert deltas["root_mismatch"] == 0
    model.nodes[1] ^= 0b11
    model.nodes[0] ^= 0b11 << 30
    legs, deltas = model.walk(0)
    assert legs == []


# -----------------------------------------------------------------------------
# Root leg count
# -----------------------------------------------------------------------------

def seven_node_group(model, group, first, legs_field, flips=()):
    """Balanced tree of seven nodes, walked as first to first + 6, with raw bit flips."""
    root = balanced(model, first, 7)
    model.write_entry(m.TABLE_ROOT, group, m.root_word(root, legs_field))
    for node, bits in flips:
        for bit in bits:
            model.nodes[first + node] ^= 1 << bit


def mismatch_groups(model):
    """Groups named by the outcome of their walk."""
    seven_node_group(model, 1, 0, 5)
    seven_node_group(model, 2, 10, 9)
    seven_node_group(model, 3, 20, 7, flips=[(6, [27, 44])])
    seven_node_group(model, 4, 30, 7, flips=[(0, [3, 48])])
    seven_node_group(model, 5, 40, 5, flips=[(2, [20])])
    seven_node_group(model, 6, 50, 7)
    model.write_entry(m.TABLE_NODE, 60, m.node_word(left=61, left_fanout=1))
    model.write_entry(m.TABLE_NODE, 61, m.node_word(left=60, left_fanout=1))
    model.write_entry(m.TABLE_ROOT, 7, m.root_word(60, 2))
    for i in range(9):
        model.write_entry(m.TABLE_NODE, 70 + i, m.node_word(left=71 + i, right=90 + i,
                                                            left_fanout=1, right_fanout=1))
        model.write_entry(m.TABLE_NODE, 90 + i, m.node_word())
    model.write_entry(m.TABLE_ROOT, 8, m.root_word(70, 19))

    # Roots whose bad left leaf sends the walk on into the loop or the chain
    for group, root, right in ((9, 100, 60), (10, 102, 70)):
        model.write_entry(m.TABLE_NODE, root, m.node_word(left=root + 1, right=right,
                                                          left_fanout=1, right_fanout=1))
        model.write_entry(m.TABLE_NODE, root + 1, m.node_word(port=group))
        model.nodes[root + 1] ^= (1 << 27) | (1 << 44)
        model.write_entry(m.TABLE_ROOT, group, m.root_word(root, 7))
    return {"fewer": 1, "more": 2, "last_node": 3, "root_node": 4, "corrected": 5,
            "clean": 6, "leg_limit": 7, "overflow": 8, "bad_leaf_leg_limit": 9,
            "bad_leaf_overflow": 10}


MISMATCH_VERDICT = {"fewer": 1, "more": 1, "corrected": 1, "last_node": 0, "root_node": 0,
                    "clean": 0, "leg_limit": 0, "overflow": 0, "bad_leaf_leg_limit": 0,
                    "bad_leaf_overflow": 0}


def test_root_mismatch_clean_walk_with_stale_count():
    model = m.Model()
    groups = mismatch_groups(model)
    for name in ("fewer", "more", "corrected"):
        legs, deltas = model.walk(groups[name])
        assert len(legs) == 7
        assert deltas["walk_errors"] == 0 and deltas["ecc_uncorrectable"] == 0
        assert deltas["root_mismatch"] == 1
    _, deltas = model.walk(groups["corrected"])
    assert deltas["ecc_corrected"] == 1
    _, deltas = model.walk(groups["clean"])
    assert deltas["root_mismatch"] == 0


def test_root_mismatch_not_counted_after_leg_limit_or_overflow():
    model = m.Model()
    groups = mismatch_groups(model)
    legs, deltas = model.walk(groups["leg_limit"])
    assert len(legs) == 64 and deltas["walk_errors"] == 1
    assert deltas["root_mismatch"] == 0
    legs, deltas = model.walk(groups["overflow"])
    assert len(legs) == 8 and deltas["walk_errors"] == 1
    assert deltas["root_mismatch"] == 0


def test_root_mismatch_not_counted_after_uncorrectable_last_node():
    model = m.Model()
    groups = mismatch_groups(model)
    legs, deltas = model.walk(groups["last_node"])
    assert [leg.node for leg in legs] == [20, 21, 22, 23, 24, 25]
    assert deltas["ecc_uncorrectable"] == 1 and deltas["walk_errors"] == 0
    assert deltas["root_mismatch"] == 0
    legs, deltas = model.walk(groups["root_node"])
    assert legs == []
    assert deltas["ecc_uncorrectable"] == 1
    assert deltas["root_mismatch"] == 0


def test_root_mismatch_not_counted_after_uncorrectable_and_walk_error():
    model = m.Model()
    groups = mismatch_groups(model)
    legs, deltas = model.walk(groups["bad_leaf_leg_limit"])
    assert [leg.node for leg in legs] == [100] + [60, 61] * 31 + [60]
    assert deltas["ecc_uncorrectable"] == 1 and deltas["walk_errors"] == 1
    assert deltas["root_mismatch"] == 0
    legs, deltas = model.walk(groups["bad_leaf_overflow"])
    assert [leg.node for leg in legs] == [102] + list(range(70, 78))
    assert deltas["ecc_uncorrectable"] == 1 and deltas["walk_errors"] == 1
    assert deltas["root_mismatch"] == 0


@pytest.mark.parametrize("name", ["last_node", "root_node", "bad_leaf_leg_limit"])
def test_root_mismatch_counted_after_core_reset(name):
    model = m.Model()
    groups = mismatch_groups(model)
    roots = list(model.roots)
    before = send(model, ipv4_packet(64), groups[name])
    assert before.deltas["ecc_uncorrectable"] == 1 and before.deltas["root_mismatch"] == 0

    model.core_reset()
    assert not any(model.counters)
    assert model.roots == [0] * 256

    model.write_entry(m.TABLE_ROOT, groups["fewer"], roots[groups["fewer"]])
    after = send(model, ipv4_packet(64), groups["fewer"])
    assert after.deltas["root_mismatch"] == 1 and after.deltas["ecc_uncorrectable"] == 0
    assert model.counters[m.COUNTER_INDEX["root_mismatch"]] == 1
    assert model.counters[m.COUNTER_INDEX["ecc_uncorrectable"]] == 0
    assert model.counters[m.COUNTER_INDEX["walks_ended"]] == 1


def test_root_mismatch_exactly_64_legs_with_stale_count():
    model = m.Model()
    root = balanced(model, 100, 64)
    model.write_entry(m.TABLE_ROOT, 0, m.root_word(root, 63))
    legs, deltas = model.walk(0)
    assert len(legs) == 64 and deltas["walk_errors"] == 0
    assert deltas["root_mismatch"] == 1


def test_root_mismatch_next_walk_is_judged_alone():
    model = m.Model()
    groups = mismatch_groups(model)
    first = send(model, ipv4_packet(64), groups["last_node"])
    second = send(model, ipv4_packet(64), groups["fewer"])
    assert first.deltas["root_mismatch"] == 0 and first.deltas["ecc_uncorrectable"] == 1
    assert second.deltas["root_mismatch"] == 1 and second.deltas["ecc_uncorrectable"] == 0
    assert model.counters[m.COUNTER_INDEX["root_mismatch"]] == 1


@pytest.mark.parametrize("seed", range(4))
def test_root_mismatch_walks_in_a_row(seed):
    generator = random.Random(seed)
    model = m.Model()
    groups = mismatch_groups(model)
    names = list(MISMATCH_VERDICT) * 3
    generator.shuffle(names)
    packets = [send(model, ipv4_packet(64), groups[name]) for name in names]
    for name, packet in zip(names, packets):
        assert packet.deltas["root_mismatch"] == MISMATCH_VERDICT[name], name
    assert model.counters[m.COUNTER_INDEX["root_mismatch"]] == sum(MISMATCH_VERDICT[n] for n in names)
    assert model.counters[m.COUNTER_INDEX["walk_errors"]] == 12
    assert model.counters[m.COUNTER_INDEX["ecc_uncorrectable"]] == 12
    assert model.counters[m.COUNTER_INDEX["walks_ended"]] == len(names)


# -----------------------------------------------------------------------------
# Commands and readback
# -----------------------------------------------------------------------------

def command(opcode, table, index, tag=0, value=0):
    return (bytes([opcode, table]) + index.to_bytes(2, "little") + tag.to_bytes(4, "little")
            + value.to_bytes(16, "little") + bytes(8))


def test_readback_format():
    model = m.Model()
    model.command(command(1, m.TABLE_ROOT, 3, value=0xFFFE0000 | m.root_word(17, 5)))
    frame = model.command(command(2, m.TABLE_ROOT, 3, tag=0xA1B2C3D4))
    assert frame.cfg and frame.port == 0 and len(frame.data) == 64
    assert frame.data[0:8] == bytes([2, 0, 3, 0, 0xD4, 0xC3, 0xB2, 0xA1])
    assert int.from_bytes(frame.data[8:24], "little") == 0xFFFE0000 | m.root_word(17, 5)
    assert frame.data[24:] == bytes(40)


def test_out_of_range_writes_do_not_alias():
    model = m.Model()
    model.command(command(1, m.TABLE_ROOT, 256, value=0x1234))
    model.command(command(1, m.TABLE_MTU, 16, value=100))
    model.command(command(1, 7, 0, value=5))
    assert model.roots[0] == 0
    assert model.mtus[0] == 9216
    frame = model.command(command(2, m.TABLE_TEMPLATE, 512))
    assert frame.data[8:24] == bytes(16)


def test_config_packet_commands_and_counters():
    model = m.Model()
    beat = command(1, m.TABLE_MTU, 2, value=700) + bytes(32)
    tail = command(1, m.TABLE_MTU, 3, value=800) + bytes(32)
    closed = []
    closed += model.beat(beat, sop=True, length=80, cfg=True)
    closed += model.beat(tail, eop=True)
    assert model.mtus[2] == 700 and model.mtus[3] == 9216
    assert model.counters[m.COUNTER_INDEX["config_packets"]] == 1
    assert model.counters[m.COUNTER_INDEX["config_commands"]] == 1


def test_framing():
    model = m.Model()
    model.beat(bytes(64))
    assert model.counters[m.COUNTER_INDEX["framing_drops"]] == 1
    configure(model, 2, 1, [1], [plain_template(0)], [9216])
    model.beat(ipv4_packet(1514)[0:64], sop=True, length=1514, group=2)
    closed = model.beat(ipv4_packet(128)[0:64], sop=True, length=128, group=2)
    assert closed[0].short and len(closed[0].copies[0][0].data) == 1514
    assert model.counters[m.COUNTER_INDEX["short_packets"]] == 1


# -----------------------------------------------------------------------------
# Properties over random packets and trees
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("seed", range(6))
def test_fragments_reassemble(seed):
    generator = random.Random(seed)
    for _ in range(40):
        ihl = generator.choice([5, 5, 6, 10, 15])
        length = generator.randrange(14 + 4 * ihl + 9, 9217)
        mtu = generator.randrange(4 * ihl + 8, 9300)
        offset = generator.randrange(0, 4000)
        original = ipv4_packet(length, ihl=ihl, offset=offset, payload_seed=seed,
                               options=bytes([0x94, 4, 0, 0]) * (ihl - 5))
        model = m.Model()
        configure(model, 1, 1, [5], [plain_template(0)], [mtu])
        copy = send(model, original, 1).copies[0]
        hlen = 4 * ihl
        if length - 14 <= mtu:
            assert [len(f.data) for f in copy] == [length]
            continue
        payload = b""
        for k, frame in enumerate(copy):
            header = frame.data[14:14 + hlen]
            assert fold_sum(header) == 0xFFFF
            assert (header[2] << 8 | header[3]) == len(frame.data) - 14
            word = (header[6] << 8) | header[7]
            assert (word & 0x1FFF) == offset + len(payload) // 8
            assert (word >> 13) & 1 == (k < len(copy) - 1)
            assert len(frame.data) - 14 <= mtu
            payload += frame.data[14 + hlen:]
        assert payload == original[14 + hlen:]


def preorder(model, address):
    fields = m.node_fields(model.nodes[address])
    order = [address]
    if fields["left_fanout"]:
        order += preorder(model, fields["left"])
    if fields["right_fanout"]:
        order += preorder(model, fields["right"])
    return order


@pytest.mark.parametrize("seed", range(10))
def test_walk_matches_preorder(seed):
    generator = random.Random(seed)
    model = m.Model()
    count = generator.randrange(1, 64)
    nodes = generator.sample(range(1024), count)

    def build(items):
        if not items:
            return 0, 0
        split = generator.randrange(0, len(items))
        left, left_count = build(items[1:1 + split])
        right, right_count = build(items[1 + split:])
        model.write_entry(m.TABLE_NODE, items[0], m.node_word(left=left, right=right,
                                                              left_fanout=left_count,
                                                              right_fanout=right_count))
        return items[0], 1 + left_count + right_count

    build(nodes)
    model.write_entry(m.TABLE_ROOT, 0, m.root_word(nodes[0], count))
    legs, deltas = model.walk(0)
    if deltas["walk_errors"] == 0:
        assert [leg.node for leg in legs] == preorder(model, nodes[0])
        assert deltas["root_mismatch"] == 0
    else:
        assert [leg.node for leg in legs] == preorder(model, nodes[0])[:len(legs)]
        assert deltas["root_mismatch"] == 0
