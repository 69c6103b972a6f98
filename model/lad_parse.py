# ============================================================================
# lad_parse.py : early-header parser and flow hashes
# ============================================================================
"""Flow key, LAG group and the two flow hashes of one frame."""

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PARSE_BYTES = 64
KEY_BYTES = 40
VLAN_TPIDS = (0x8100, 0x88A8, 0x9100)
MAX_TAGS = 2

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
PROTOCOL_TCP = 6
PROTOCOL_UDP = 17

# Key offsets
KEY_SOURCE_PORT = 34
KEY_DESTINATION_PORT = 36


# ----------------------------------------------------------------------------
# CRCs, most significant bit first, no reflection, no final inversion
# ----------------------------------------------------------------------------

def crc(data, width, polynomial, initial):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    value = initial
    for byte in data:
        value ^= byte << (width - 8)
        for _ in range(8):
            value = ((value << 1) ^ polynomial) if value & top else (value << 1)
            value &= mask
    return value


def crc32(data):
    return crc(data, 32, 0x04C11DB7, 0xFFFFFFFF)


def crc16(data):
    return crc(data, 16, 0x1021, 0xFFFF)


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------

@dataclass
class Parsed:
    key: bytes
    tagged: bool
    group: int
    flow_crc: int
    member_hash: int

    @property
    def flow_index(self):
        return self.flow_crc & 0xFFF


def flow_key(frame):
    """The 40-byte key and the outer VLAN ID (None when untagged)."""
    head = bytes(frame[:PARSE_BYTES]).ljust(PARSE_BYTES, b"\0")
    key = bytearray(KEY_BYTES)

    # VLAN tags
    offset = 12
    vlan = None
    for _ in range(MAX_TAGS):
        tpid = int.from_bytes(head[offset:offset + 2], "big")
        if tpid not in VLAN_TPIDS:
            break
        if vlan is None:
            vlan = int.from_bytes(head[offset + 2:offset + 4], "big") & 0xFFF
        offset += 4
    ethertype = int.from_bytes(head[offset:offset + 2], "big")
    layer3 = offset + 2

    if ethertype == ETHERTYPE_IPV4:
        key[0] = 4
        protocol = head[layer3 + 9]
        key[1] = protocol
        key[14:18] = head[layer3 + 12:layer3 + 16]
        key[30:34] = head[layer3 + 16:layer3 + 20]
        header_length = 4 * (head[layer3] & 0x0F)
        flags_offset = int.from_bytes(head[layer3 + 6:layer3 + 8], "big")
        fragment = bool(flags_offset & 0x2000) or (flags_offset & 0x1FFF) != 0
        layer4 = layer3 + header_length
        if not fragment:
            set_ports(key, head, protocol, layer4)
    elif ethertype == ETHERTYPE_IPV6:
        key[0] = 6
        protocol = head[layer3 + 6]
        key[1] = protocol
        key[2:18] = head[layer3 + 8:layer3 + 24]
        key[18:34] = head[layer3 + 24:layer3 + 40]
        set_ports(key, head, protocol, layer3 + 40)
    else:
        key[2:8] = head[0:6]
        key[8:14] = head[6:12]
        key[14:16] = head[offset:offset + 2]
    return bytes(key), vlan


def set_ports(key, head, protocol, layer4):
    if protocol not in (PROTOCOL_TCP, PROTOCOL_UDP):
        return
    if layer4 + 4 > PARSE_BYTES:
        return
    key[KEY_SOURCE_PORT:KEY_SOURCE_PORT + 2] = head[layer4:layer4 + 2]
    key[KEY_DESTINATION_PORT:KEY_DESTINATION_PORT + 2] = head[layer4 + 2:layer4 + 4]


def parse(frame, default_group=0):
    key, vlan = flow_key(frame)
    group = (vlan & 0x7F) if vlan is not None else (default_group & 0x7F)
    return Parsed(key, vlan is not None, group, crc32(key), crc16(key))
