# ============================================================================
# lad_pcs.py : 64b/66b four-lane PCS reference model
# ============================================================================
"""Encoder and decoder of one port's four 64b/66b lanes.

Blocks are integers of 66 bits with the sync header in bits 1:0 and payload
byte k in bits 8k+9:8k+2. Lane words are 66-bit integers with bit 0 first on
the wire.
"""

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Block formats
# ----------------------------------------------------------------------------

HEADER_DATA = 0b10
HEADER_CONTROL = 0b01

TYPE_IDLE = 0x1E
TYPE_START = 0x78
PREAMBLE = bytes([0x55] * 6 + [0xD5])

# Terminate type by the number of data bytes it carries
TERMINATE = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
TERMINATE_BYTES = {block_type: count for count, block_type in enumerate(TERMINATE)}

# M0, M1, M2 of each PCS lane
MARKERS = (
    (0x90, 0x76, 0x47),
    (0xF0, 0xC4, 0xE6),
    (0xC5, 0x65, 0x9B),
    (0xA2, 0x79, 0x3D),
)

LANES = 4
MASK64 = (1 << 64) - 1
MASK58 = (1 << 58) - 1


def make_block(header, payload_bytes):
    payload = int.from_bytes(bytes(payload_bytes), "little")
    return (payload << 2) | header


def block_header(block):
    return block & 0b11


def block_payload(block):
    return (block >> 2) & MASK64


def block_bytes(block):
    return block_payload(block).to_bytes(8, "little")


def control_block(block_type, rest=bytes(7)):
    return make_block(HEADER_CONTROL, bytes([block_type]) + bytes(rest))


def data_block(data):
    return make_block(HEADER_DATA, data)


def marker_block(pcs_lane, bip=0x00):
    m0, m1, m2 = MARKERS[pcs_lane]
    payload = [m0, m1, m2, bip, m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF, bip ^ 0xFF]
    return make_block(HEADER_CONTROL, payload)


def marker_lane(block):
    """PCS lane number of a marker block, or None."""
    if block_header(block) != HEADER_CONTROL:
        return None
    payload = block_bytes(block)
    for lane, (m0, m1, m2) in enumerate(MARKERS):
        if payload[0:3] == bytes((m0, m1, m2)) and payload[4:7] == bytes((m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF)):
            return lane
    return None


# ----------------------------------------------------------------------------
# Frame encoding with deficit idle count
# ----------------------------------------------------------------------------

class Encoder:
    """Aggregate stream of unscrambled blocks from a queue of frames.

    Every start is at a block boundary. The gap before a frame, in bytes from
    the end of the previous frame, is the one value that fits the boundary
    within -3 to +4 bytes of the target less the deficit, so the mean gap is
    the target over a long run.
    """

    def __init__(self, target_gap=12):
        self.target_gap = target_gap
        self.frames = []
        self.current = None
        self.gap_have = 1000
        self.gap_need = target_gap
        self.deficit = 0
        self.gaps = []

    def queue(self, frame):
        self.frames.append(bytes(frame))

    def next_block(self):
        if self.current is None:
            if self.frames and self.gap_have >= self.gap_need:
                self.gaps.append(self.gap_have)
                self.deficit = max(-3, min(4, self.deficit + self.gap_have - self.target_gap))
                self.current = bytearray(self.frames.pop(0))
                return control_block(TYPE_START, PREAMBLE)
            self.gap_have += 8
            return control_block(TYPE_IDLE)

        if len(self.current) >= 8:
            data = self.current[:8]
            del self.current[:8]
            return data_block(data)

        kept = len(self.current)
        block = control_block(TERMINATE[kept], bytes(self.current) + bytes(7 - kept))
        self.current = None
        self.gap_have = 8 - kept
        self.gap_need = self.gap_have
        while self.gap_need < self.target_gap - self.deficit - 3:
            self.gap_need += 8
        return block

    def busy(self):
        return self.current is not None or bool(self.frames)


def encode_frames(frames, target_gap=12, idle_after=2):
    """Blocks of frames sent back to back, then idle blocks."""
    encoder = Encoder(target_gap)
    for frame in frames:
        encoder.queue(frame)
    blocks = []
    while encoder.busy():
        blocks.append(encoder.next_block())
    blocks += [encoder.next_block() for _ in range(idle_after)]
    return blocks, encoder.gaps


# ----------------------------------------------------------------------------
# Scrambler 1 + x^39 + x^58
# ----------------------------------------------------------------------------

class Scrambler:
    """Self-synchronizing scrambler; bit 0 of the state is the newest bit."""

    def __init__(self, state=MASK58):
        self.state = state & MASK58

    def scramble(self, payload):
        result = 0
        for index in range(64):
            bit = ((payload >> index) & 1) ^ ((self.state >> 38) & 1) ^ ((self.state >> 57) & 1)
            result |= bit << index
            self.state = ((self.state << 1) | bit) & MASK58
        return result

    def descramble(self, payload):
        result = 0
        for index in range(64):
            bit = (payload >> index) & 1
            result |= (bit ^ ((self.state >> 38) & 1) ^ ((self.state >> 57) & 1)) << index
            self.state = ((self.state << 1) | bit) & MASK58
        return result


def scramble_block(scrambler, block):
    return (scrambler.scramble(block_payload(block)) << 2) | block_header(block)


def descramble_block(descrambler, block):
    return (descrambler.descramble(block_payload(block)) << 2) | block_header(block)


# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

def deal(blocks, am_interval, scrambler=None):
    """Scramble the aggregate stream and deal it to four PCS lanes.

    A marker round opens the stream and then comes every am_interval blocks
    of a lane, the marker included. The stream is padded with idles to whole
    rounds.
    """
    scrambler = scrambler or Scrambler()
    blocks = list(blocks)
    while len(blocks) % LANES:
        blocks.append(control_block(TYPE_IDLE))
    lanes = [[] for _ in range(LANES)]
    position = 0
    rounds_to_marker = 0
    while position < len(blocks):
        if rounds_to_marker == 0:
            for lane in range(LANES):
                lanes[lane].append(marker_block(lane))
            rounds_to_marker = am_interval - 1
            continue
        for lane in range(LANES):
            lanes[lane].append(scramble_block(scrambler, blocks[position + lane]))
        position += LANES
        rounds_to_marker -= 1
    return lanes


def to_words(blocks, bit_offset, fill=0):
    """Physical lane words from blocks, the boundary bit_offset bits into each word."""
    fill_bits = format(fill, "066b")[::-1]
    bits = fill_bits[66 - bit_offset:] if bit_offset else ""
    bits += "".join(format(block, "066b")[::-1] for block in blocks)
    words = []
    for start in range(0, len(bits) - 65, 66):
        words.append(int(bits[start:start + 66][::-1], 2))
    return words


def block_lock(words, needed=64):
    """Bit offset of the block boundary and the blocks from it, or (None, [])."""
    bits = "".join(format(word, "066b")[::-1] for word in words)
    for offset in range(66):
        good = 0
        for start in range(offset, len(bits) - 65, 66):
            if bits[start] != bits[start + 1]:
                good += 1
                if good >= needed:
                    break
            else:
                good = 0
        if good >= needed:
            blocks = [int(bits[start:start + 66][::-1], 2) for start in range(offset, len(bits) - 65, 66)]
            return offset, blocks
    return None, []


def deskew(lanes):
    """Aggregate stream of scrambled blocks from four physical lanes of blocks.

    Each lane is cut at its first marker and the lanes are reordered by the
    lane number of the markers. Marker rounds are removed. Returns the stream
    and the PCS lane found on each physical lane.
    """
    starts = []
    pcs_of = []
    for blocks in lanes:
        for index, block in enumerate(blocks):
            number = marker_lane(block)
            if number is not None:
                starts.append(index)
                pcs_of.append(number)
                break
        else:
            raise ValueError("lane without marker")
    if sorted(pcs_of) != list(range(LANES)):
        raise ValueError(f"lane numbers {pcs_of} are not a permutation")
    physical_of = {pcs: physical for physical, pcs in enumerate(pcs_of)}
    ordered = [lanes[physical_of[pcs]][starts[physical_of[pcs]]:] for pcs in range(LANES)]
    rounds = min(len(blocks) for blocks in ordered)
    stream = []
    for index in range(rounds):
        round_blocks = [ordered[pcs][index] for pcs in range(LANES)]
        numbers = [marker_lane(block) for block in round_blocks]
        if numbers == list(range(LANES)):
            continue
        if any(number is not None for number in numbers):
            raise ValueError(f"partial marker round at {index}")
        stream += round_blocks
    return stream, pcs_of


@dataclass
class Frame:
    data: bytes
    error: bool = False


@dataclass
class Decoder:
    """Decoder of the aggregate stream into frames."""

    frames: list = field(default_factory=list)
    current: bytearray = None

    def cut(self):
        if self.current is not None:
            self.frames.append(Frame(bytes(self.current), True))
            self.current = None

    def block(self, block):
        header = block_header(block)
        payload = block_bytes(block)
        if header == HEADER_DATA:
            if self.current is not None:
                self.current += payload
            return
        if header != HEADER_CONTROL:
            self.cut()
            return
        block_type = payload[0]
        if block_type == TYPE_START:
            self.cut()
            self.current = bytearray()
        elif block_type in TERMINATE_BYTES:
            if self.current is not None:
                self.current += payload[1:1 + TERMINATE_BYTES[block_type]]
                self.frames.append(Frame(bytes(self.current)))
                self.current = None
        else:
            self.cut()


def decode_stream(stream, descrambler=None):
    """Frames of an aggregate stream of scrambled blocks."""
    descrambler = descrambler or Scrambler(0)
    decoder = Decoder()
    for block in stream:
        decoder.block(descramble_block(descrambler, block))
    return decoder.frames


def decode_lanes(lane_words):
    """Frames from four physical lanes of words, as the receiver sees them."""
    lanes = []
    for words in lane_words:
        offset, blocks = block_lock(words)
        if offset is None:
            raise ValueError("no block lock")
        lanes.append(blocks)
    stream, pcs_of = deskew(lanes)
    return decode_stream(stream), pcs_of


# ----------------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------------

def transmit(frames, am_interval=64, target_gap=12, bit_offsets=(0, 0, 0, 0), skews=(0, 0, 0, 0),
             pcs_on_lane=(0, 1, 2, 3), lead_idles=0, tail_idles=8):
    """Physical lane words for frames, with bit offsets, skew and lane order."""
    blocks = [control_block(TYPE_IDLE)] * lead_idles
    encoded, gaps = encode_frames(frames, target_gap, tail_idles)
    pcs_lanes = deal(blocks + encoded, am_interval)
    words = []
    for physical in range(LANES):
        lane_blocks = [data_block(bytes([0xA5] * 8))] * skews[physical] + pcs_lanes[pcs_on_lane[physical]]
        words.append(to_words(lane_blocks, bit_offsets[physical]))
    return words, gaps
