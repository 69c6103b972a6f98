# ============================================================================
# test_model.py : tests of the PCS and parser reference models
# ============================================================================

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import lad_pcs as pcs      # noqa: E402
from model import lad_parse as parse  # noqa: E402


# ----------------------------------------------------------------------------
# Frame builders
# ----------------------------------------------------------------------------

DESTINATION = bytes.fromhex("020000000001")
SOURCE = bytes.fromhex("020000000002")


def vlan_tag(tpid, vlan, priority=0):
    return tpid.to_bytes(2, "big") + ((priority << 13) | vlan).to_bytes(2, "big")


def ipv4(protocol, source, destination, options=b"", flags_offset=0, payload=b""):
    header_length = 5 + len(options) // 4
    header = bytes([0x40 | header_length, 0]) + (20 + len(options) + len(payload)).to_bytes(2, "big")
    header += bytes(2) + flags_offset.to_bytes(2, "big") + bytes([64, protocol]) + bytes(2)
    return header + bytes(source) + bytes(destination) + options + payload


def ipv6(next_header, source, destination, payload=b""):
    header = bytes([0x60, 0, 0, 0]) + len(payload).to_bytes(2, "big") + bytes([next_header, 64])
    return header + bytes(source) + bytes(destination) + payload


def ports(source, destination):
    return source.to_bytes(2, "big") + destination.to_bytes(2, "big") + bytes(range(40, 60))


def frame(ethertype, body, tags=b"", length=None):
    data = DESTINATION + SOURCE + tags + ethertype.to_bytes(2, "big") + body
    if length is not None:
        data = data[:length].ljust(length, b"\x5A")
    return data


SOURCE4 = bytes([10, 1, 2, 3])
DESTINATION4 = bytes([192, 168, 7, 9])
SOURCE6 = bytes(range(0x20, 0x30))
DESTINATION6 = bytes(range(0xF0, 0x100))


# ----------------------------------------------------------------------------
# CRCs
# ----------------------------------------------------------------------------

def test_crc32_check_value():
    assert parse.crc32(b"123456789") == 0x0376E6E7


def test_crc16_check_value():
    assert parse.crc16(b"123456789") == 0x29B1


def test_crc_of_empty_is_initial_value():
    assert parse.crc32(b"") == 0xFFFFFFFF
    assert parse.crc16(b"") == 0xFFFF


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------

def test_ipv4_udp_key():
    data = frame(0x0800, ipv4(17, SOURCE4, DESTINATION4, payload=ports(0x1234, 0x0050)), length=64)
    result = parse.parse(data, default_group=0x15)
    expected = bytearray(40)
    expected[0] = 4
    expected[1] = 17
    expected[14:18] = SOURCE4
    expected[30:34] = DESTINATION4
    expected[34:38] = bytes.fromhex("12340050")
    assert result.key == bytes(expected)
    assert not result.tagged
    assert result.group == 0x15
    assert result.flow_crc == parse.crc32(bytes(expected))
    assert result.member_hash == parse.crc16(bytes(expected))
    assert result.flow_index == result.flow_crc & 0xFFF


def test_ipv4_options_move_ports():
    options = bytes([1, 1, 1, 1, 0x44, 4, 5, 0])
    data = frame(0x0800, ipv4(6, SOURCE4, DESTINATION4, options, payload=ports(1000, 2000)), length=80)
    key = parse.parse(data).key
    assert key[34:38] == (1000).to_bytes(2, "big") + (2000).to_bytes(2, "big")


def test_ipv4_options_push_ports_beyond_64_bytes():
    options = bytes(40)
    data = frame(0x0800, ipv4(17, SOURCE4, DESTINATION4, options, payload=ports(1, 2)), length=128)
    key = parse.parse(data).key
    assert key[0] == 4 and key[14:18] == SOURCE4
    assert key[34:38] == bytes(4)


def test_ports_need_both_fields_within_64_bytes():
    # 14 + 8 + 40 = 62: the source port fits, the destination port does not
    options = bytes(20)
    tags = vlan_tag(0x88A8, 5) + vlan_tag(0x8100, 6)
    data = frame(0x0800, ipv4(17, SOURCE4, DESTINATION4, options, payload=ports(7, 8)), tags, length=96)
    assert parse.parse(data).key[34:38] == bytes(4)


@pytest.mark.parametrize("flags_offset", [0x2000, 0x0001, 0x1FFF, 0x2010])
def test_ipv4_fragment_has_no_ports(flags_offset):
    data = frame(0x0800, ipv4(17, SOURCE4, DESTINATION4, flags_offset=flags_offset, payload=ports(5, 6)), length=64)
    key = parse.parse(data).key
    assert key[1] == 17 and key[34:38] == bytes(4)


def test_ipv4_dont_fragment_keeps_ports():
    data = frame(0x0800, ipv4(17, SOURCE4, DESTINATION4, flags_offset=0x4000, payload=ports(5, 6)), length=64)
    assert parse.parse(data).key[34:38] == bytes.fromhex("00050006")


def test_ipv4_other_protocol_has_no_ports():
    data = frame(0x0800, ipv4(1, SOURCE4, DESTINATION4, payload=ports(5, 6)), length=64)
    key = parse.parse(data).key
    assert key[1] == 1 and key[34:38] == bytes(4)


def test_ipv6_tcp_key():
    data = frame(0x86DD, ipv6(6, SOURCE6, DESTINATION6, ports(0xABCD, 443)), length=90)
    key = parse.parse(data).key
    assert key[0] == 6 and key[1] == 6
    assert key[2:18] == SOURCE6 and key[18:34] == DESTINATION6
    assert key[34:38] == bytes.fromhex("abcd01bb")
    assert key[38:40] == bytes(2)


def test_ipv6_behind_vlan_keeps_ports():
    data = frame(0x86DD, ipv6(17, SOURCE6, DESTINATION6, ports(1, 2)), vlan_tag(0x8100, 300), length=90)
    result = parse.parse(data, default_group=3)
    assert result.key[34:38] == bytes.fromhex("00010002")
    assert result.tagged and result.group == 300 & 0x7F


def test_ipv6_behind_qinq_loses_ports():
    tags = vlan_tag(0x88A8, 0x7FF) + vlan_tag(0x8100, 12)
    data = frame(0x86DD, ipv6(17, SOURCE6, DESTINATION6, ports(1, 2)), tags, length=96)
    result = parse.parse(data)
    assert result.key[2:18] == SOURCE6 and result.key[18:34] == DESTINATION6
    assert result.key[34:38] == bytes(4)
    assert result.group == 0x7F


def test_ipv6_extension_header_not_followed():
    data = frame(0x86DD, ipv6(0, SOURCE6, DESTINATION6, ports(1, 2)), length=90)
    key = parse.parse(data).key
    assert key[1] == 0 and key[34:38] == bytes(4)


@pytest.mark.parametrize("tpid", [0x8100, 0x88A8, 0x9100])
def test_vlan_group_from_outer_tag(tpid):
    tags = vlan_tag(tpid, 0x0A5, priority=5) + vlan_tag(0x8100, 0x033)
    data = frame(0x0800, ipv4(17, SOURCE4, DESTINATION4, payload=ports(1, 2)), tags, length=72)
    result = parse.parse(data, default_group=0x11)
    assert result.group == 0x25
    assert result.key[34:38] == bytes.fromhex("00010002")


def test_third_tag_is_taken_as_ethertype():
    tags = vlan_tag(0x8100, 1) + vlan_tag(0x8100, 2)
    data = frame(0x8100, vlan_tag(0x0800, 3)[2:] + bytes(60), tags, length=80)
    key = parse.parse(data).key
    assert key[0] == 0
    assert key[2:8] == DESTINATION and key[8:14] == SOURCE
    assert key[14:16] == bytes.fromhex("8100")


def test_non_ip_key_and_default_group():
    data = frame(0x88CC, bytes(range(50)), length=64)
    result = parse.parse(data, default_group=0x4F)
    expected = bytearray(40)
    expected[2:8] = DESTINATION
    expected[8:14] = SOURCE
    expected[14:16] = bytes.fromhex("88cc")
    assert result.key == bytes(expected)
    assert result.group == 0x4F and not result.tagged


def test_short_frame_reads_zero_beyond_its_end():
    data = frame(0x0800, ipv4(17, SOURCE4, DESTINATION4, payload=ports(9, 10)))[:32]
    key = parse.parse(data).key
    assert key[14:18] == SOURCE4
    assert key[30:32] == DESTINATION4[:2] and key[32:34] == bytes(2)
    assert key[34:38] == bytes(4)


def test_bytes_beyond_64_are_ignored():
    base = frame(0x0800, ipv4(17, SOURCE4, DESTINATION4, payload=ports(9, 10)), length=64)
    longer = base + bytes(range(100))
    assert parse.parse(base).key == parse.parse(longer).key


# ----------------------------------------------------------------------------
# Scrambler
# ----------------------------------------------------------------------------

def test_scrambler_round_trip():
    rng = random.Random(1)
    scrambler = pcs.Scrambler(rng.getrandbits(58))
    descrambler = pcs.Scrambler(0)
    payloads = [rng.getrandbits(64) for _ in range(20)]
    received = [descrambler.descramble(scrambler.scramble(value)) for value in payloads]
    # The descrambler is right once it has seen 58 scrambled bits
    assert received[1:] == payloads[1:]


def test_scrambler_taps():
    scrambler = pcs.Scrambler(0)
    assert scrambler.scramble(1) == 1 | (1 << 39) | (1 << 58)


# ----------------------------------------------------------------------------
# Encoding
# ----------------------------------------------------------------------------

def test_block_layout():
    block = pcs.control_block(pcs.TYPE_START, pcs.PREAMBLE)
    assert block & 0b11 == 0b01
    assert (block >> 2) & 0xFF == 0x78
    assert (block >> (8 * 7 + 2)) & 0xFF == 0xD5
    assert pcs.data_block(bytes(range(8))) & 0b11 == 0b10


@pytest.mark.parametrize("length", [64, 65, 66, 67, 68, 69, 70, 71])
def test_terminate_type_by_length(length):
    blocks, _ = pcs.encode_frames([bytes(length)], idle_after=0)
    last = pcs.block_bytes(blocks[-1])
    assert last[0] == pcs.TERMINATE[length % 8]
    assert len(blocks) == 1 + length // 8 + 1


def test_deficit_idle_count_keeps_mean_gap():
    frames = [bytes(64 + (index % 8)) for index in range(400)]
    _, gaps = pcs.encode_frames(frames)
    gaps = gaps[1:]
    assert all(5 <= gap <= 20 for gap in gaps)
    assert abs(sum(gaps) / len(gaps) - 12) < 0.05


def test_back_to_back_64_byte_frames_take_10_5_blocks():
    blocks, _ = pcs.encode_frames([bytes(64)] * 200, idle_after=0)
    assert abs(len(blocks) / 200 - 10.5) < 0.02


def test_markers_every_interval():
    lanes = pcs.deal([pcs.control_block(pcs.TYPE_IDLE)] * 400, am_interval=32)
    for lane, blocks in enumerate(lanes):
        positions = [index for index, block in enumerate(blocks) if pcs.marker_lane(block) is not None]
        assert positions[:3] == [0, 32, 64]
        assert all(pcs.marker_lane(blocks[index]) == lane for index in positions)


def test_marker_values():
    payload = pcs.block_bytes(pcs.marker_block(2, bip=0x3C))
    assert payload == bytes([0xC5, 0x65, 0x9B, 0x3C, 0x3A, 0x9A, 0x64, 0xC3])


# ----------------------------------------------------------------------------
# Round trips
# ----------------------------------------------------------------------------

def random_frames(rng, count, shortest=1, longest=300):
    return [bytes(rng.getrandbits(8) for _ in range(rng.randint(shortest, longest))) for _ in range(count)]


def test_round_trip_plain():
    frames = random_frames(random.Random(2), 30, 64, 200)
    words, _ = pcs.transmit(frames, am_interval=16, lead_idles=80)
    decoded, lane_map = pcs.decode_lanes(words)
    assert [item.data for item in decoded] == frames
    assert not any(item.error for item in decoded)
    assert lane_map == [0, 1, 2, 3]


@pytest.mark.parametrize("seed", range(4))
def test_round_trip_offsets_skew_order(seed):
    rng = random.Random(seed)
    frames = random_frames(rng, 25, 1, 1600)
    order = [0, 1, 2, 3]
    rng.shuffle(order)
    offsets = tuple(rng.randrange(66) for _ in range(4))
    skews = tuple(rng.randrange(5) for _ in range(4))
    words, _ = pcs.transmit(frames, am_interval=64, bit_offsets=offsets, skews=skews,
                            pcs_on_lane=tuple(order), lead_idles=80)
    decoded, lane_map = pcs.decode_lanes(words)
    assert [item.data for item in decoded] == frames
    assert lane_map == order


def test_decoder_ends_frame_on_control_block():
    decoder = pcs.Decoder()
    decoder.block(pcs.control_block(pcs.TYPE_START, pcs.PREAMBLE))
    decoder.block(pcs.data_block(bytes(8)))
    decoder.block(pcs.control_block(pcs.TYPE_IDLE))
    decoder.block(pcs.data_block(bytes(8)))
    decoder.block(pcs.control_block(pcs.TERMINATE[0]))
    assert [(len(item.data), item.error) for item in decoder.frames] == [(8, True)]


def test_decoder_ends_frame_on_bad_header_and_new_start():
    decoder = pcs.Decoder()
    decoder.block(pcs.control_block(pcs.TYPE_START, pcs.PREAMBLE))
    decoder.block(pcs.data_block(bytes(8)) & ~0b11)
    decoder.block(pcs.control_block(pcs.TYPE_START, pcs.PREAMBLE))
    decoder.block(pcs.control_block(pcs.TYPE_START, pcs.PREAMBLE))
    decoder.block(pcs.control_block(pcs.TERMINATE[3], bytes([1, 2, 3, 0, 0, 0, 0])))
    assert [(item.data, item.error) for item in decoder.frames] == [(b"", True), (b"", True), (bytes([1, 2, 3]), False)]
