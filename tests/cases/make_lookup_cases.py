#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_lookup_cases.py : flow table for the block testbench
# ---------------------------------------------------------------------------
"""Writes lookup_flows.hex, one flow a line, which oyapock_lad_tb reads with $readmemh.

Line layout, most significant first: group (8 bits), member hash (16), flow
index (16), then the 64-byte header template with byte k in bits 8k+7 to 8k.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import lad_parse  # noqa: E402

OUTPUT = Path(__file__).resolve().parent / "lookup_flows.hex"
STAMP = 48
FRAME_BYTES = 64

# Flow numbers of each set, as the bench names them
WORKLOAD = 0          # 8 ports x 32
PHASE = 256           # one a port, bank = port
SAME_BANK = 264       # one a port, all in bank 0
WORD_PAIRS = 272      # 8 pairs, each pair on the two entries of one word
GROUP_PAIRS = 288     # 2 pairs, groups 5 and 6 on one flow index
SPILL = 292           # 8 flows of group 7
MEMBER = 300          # 8 ports x 8, groups 8 and 9
ENTRY_PAIRS = 364     # 8 pairs, each pair on one flow index of group 1
FLOWS = 380

DEFAULT_GROUP_BASE = 16
WORKLOAD_GROUPS = (1, 2, 3, 4)


def header(rng, vlan, ethertype=0x0800):
    """One 64-byte template: MACs, optional tag, IPv4 and UDP, zeros after."""
    frame = bytearray(FRAME_BYTES)
    frame[0:6] = bytes([0x02, 0x00, 0x5E]) + rng.randbytes(3)
    frame[6:12] = bytes([0x02, 0x11, 0x22]) + rng.randbytes(3)
    offset = 12
    if vlan is not None:
        frame[offset:offset + 4] = bytes([0x81, 0x00, (vlan >> 8) & 0x0F, vlan & 0xFF])
        offset += 4
    frame[offset:offset + 2] = ethertype.to_bytes(2, "big")
    offset += 2
    if ethertype == 0x0800:
        ip = bytearray(20)
        ip[0] = 0x45
        ip[2:4] = (FRAME_BYTES - offset - 4).to_bytes(2, "big")
        ip[8] = 64
        ip[9] = 17
        ip[12:16] = bytes([10]) + rng.randbytes(3)
        ip[16:20] = bytes([10]) + rng.randbytes(3)
        frame[offset:offset + 20] = ip
        offset += 20
        frame[offset:offset + 4] = rng.randbytes(4)
        frame[offset + 4:offset + 6] = (FRAME_BYTES - offset - 4).to_bytes(2, "big")
        offset += 8
    assert offset <= STAMP
    return bytes(frame)


def describe(template, default_group):
    parsed = lad_parse.parse(template, default_group)

    # The stamp and payload after the headers must not move the hashes
    probe = bytearray(template)
    probe[STAMP:] = bytes(range(0x80, 0x80 + FRAME_BYTES - STAMP))
    again = lad_parse.parse(bytes(probe), default_group)
    assert (again.flow_index, again.member_hash, again.group) == \
        (parsed.flow_index, parsed.member_hash, parsed.group)
    return parsed.group, parsed.member_hash, parsed.flow_index


def flow_where(rng, used, vlan, default_group, accept, ethertype=0x0800):
    while True:
        template = header(rng, vlan, ethertype)
        group, member_hash, index = describe(template, default_group)
        if index not in used and accept(index):
            used.add(index)
            return template, group, member_hash, index


def main():
    rng = random.Random(20260213)
    used = set()
    flows = []

    # Workload: 24 tagged and 8 untagged flows a port, four of them not IP
    for port in range(8):
        for number in range(32):
            if number < 24:
                vlan = 0x100 + WORKLOAD_GROUPS[number % 4]
                default = 0
            else:
                vlan = None
                default = DEFAULT_GROUP_BASE + port
            ethertype = 0x88B5 if number % 8 == 7 else 0x0800
            flows.append(flow_where(rng, used, vlan, default, lambda index: True, ethertype))

    # In phase: port p on bank p
    for port in range(8):
        flows.append(flow_where(rng, used, 1, 0, lambda index, bank=port: index & 7 == bank))

    # One bank for all ports
    for port in range(8):
        flows.append(flow_where(rng, used, 1, 0, lambda index: index & 7 == 0))

    # Word pairs: same bank and word, the other entry
    for _ in range(8):
        first = flow_where(rng, used, 1, 0, lambda index: index ^ 0x800 not in used)
        partner = first[3] ^ 0x800
        second = flow_where(rng, used, 1, 0, lambda index, want=partner: index == want)
        flows += [first, second]

    # Group pairs: one index, groups 5 and 6
    for _ in range(2):
        first = flow_where(rng, used, 5, 0, lambda index: True)
        used.discard(first[3])
        second = flow_where(rng, used, 6, 0, lambda index, want=first[3]: index == want)
        flows += [first, second]

    # Spill group
    for _ in range(8):
        flows.append(flow_where(rng, used, 7, 0, lambda index: True))

    # Member failure groups
    for port in range(8):
        for number in range(8):
            flows.append(flow_where(rng, used, 8 + (number & 1), 0, lambda index: True))

    # Entry pairs: two headers of one group on one index
    for _ in range(8):
        first = flow_where(rng, used, 1, 0, lambda index: True)
        used.discard(first[3])
        second = flow_where(rng, used, 1, 0, lambda index, want=first[3]: index == want)
        flows += [first, second]

    assert len(flows) == FLOWS
    lines = ["// Generated by tests/cases/make_lookup_cases.py, do not edit"]
    for template, group, member_hash, index in flows:
        value = (group << 544) | (member_hash << 528) | (index << 512)
        value |= int.from_bytes(template, "little")
        lines.append(f"{value:0138x}")
    OUTPUT.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
