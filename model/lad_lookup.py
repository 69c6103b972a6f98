# ---------------------------------------------------------------------------
# lad_lookup.py : reference model of the flowlet lookup decision
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

TABLE_ENTRIES = 4096
GROUPS = 128
MEMBERS = 8
TIME_MASK = 0xFFFF

# Decision bits
DEC_SPILL = 1 << 10
DEC_DROP = 1 << 11
DEC_REPICK = 1 << 12
DEC_NONE = 1 << 13
DEC_PARITY = 1 << 14
DEC_WAITED = 1 << 15

# Register reset values
TIMER_TICK_RESET = 63
GAP_RESET = 16
GAP_LONG_RESET = 256


# ---------------------------------------------------------------------------
# Member map word
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Member:
    port: int
    rate: int
    live: bool

    @property
    def slow(self):
        return self.rate < 2

    def encode(self):
        return (self.port & 0x1F) | ((self.rate & 3) << 5) | (int(self.live) << 7)


def member_byte(word, index):
    byte = (word >> (8 * index)) & 0xFF
    return Member(port=byte & 0x1F, rate=(byte >> 5) & 3, live=bool(byte >> 7))


def map_word(members):
    word = 0
    for index, member in enumerate(members):
        word |= member.encode() << (8 * index)
    return word


def live_mask(word):
    mask = 0
    for index in range(MEMBERS):
        if member_byte(word, index).live:
            mask |= 1 << index
    return mask


# ---------------------------------------------------------------------------
# Pick
# ---------------------------------------------------------------------------

def pick(live, member_hash):
    """Member index for an 8-bit live mask and a 16-bit hash, None if no member is live."""
    ones = [index for index in range(MEMBERS) if (live >> index) & 1]
    if not ones:
        return None
    rank = ((member_hash & 0xFFFF) * len(ones)) >> 16
    return ones[rank]


# ---------------------------------------------------------------------------
# Flowlet entry
# ---------------------------------------------------------------------------

def parity_of(value):
    return bin(value).count("1") & 1


@dataclass
class Entry:
    member: int = 0
    time: int = 0
    group: int = 0
    valid: bool = False
    spill: bool = False

    def encode(self):
        body = ((self.member & 7)
                | ((self.time & TIME_MASK) << 3)
                | ((self.group & 0x7F) << 19)
                | (int(self.valid) << 26)
                | (int(self.spill) << 27))
        return body | (parity_of(body) << 28)


def decode_entry(word):
    """Entry fields and whether bits 28 to 0 hold even parity."""
    entry = Entry(member=word & 7,
                  time=(word >> 3) & TIME_MASK,
                  group=(word >> 19) & 0x7F,
                  valid=bool((word >> 26) & 1),
                  spill=bool((word >> 27) & 1))
    return entry, parity_of(word & 0x1FFFFFFF) == 0


def flowlet_location(flow_index):
    """Bank, word and entry half of a 12-bit flow index."""
    return flow_index & 7, (flow_index >> 3) & 0xFF, (flow_index >> 11) & 1


def age(now, time):
    return (now - time) & TIME_MASK


def expired(entry, now, gap, gap_long):
    limit = gap_long if entry.spill else gap
    return age(now, entry.time) > limit


# ---------------------------------------------------------------------------
# One lookup
# ---------------------------------------------------------------------------

OUTCOME_KEEP = "keep"
OUTCOME_MEMBER_DOWN = "member_down"
OUTCOME_EXPIRED = "expired"
OUTCOME_FOREIGN = "foreign"
OUTCOME_NEW = "new"
OUTCOME_NONE = "none"


@dataclass
class Result:
    decision: int
    entry_word: int
    outcome: str
    parity_error: bool

    @property
    def member(self):
        return (self.decision >> 5) & 7


def decision_word(member_index, member, spill, repick, parity_error):
    word = (member.port & 0x1F) | (member_index << 5) | ((member.rate & 3) << 8)
    if spill:
        word |= DEC_SPILL
    if repick:
        word |= DEC_REPICK
    if parity_error:
        word |= DEC_PARITY
    return word


def lookup(entry_word, group, member_hash, group_map, now, gap=GAP_RESET, gap_long=GAP_LONG_RESET):
    """Decision (drop and waited bits 0) and the entry written back."""
    entry, parity_ok = decode_entry(entry_word)
    valid = entry.valid and parity_ok
    live = live_mask(group_map)
    stale = valid and expired(entry, now, gap, gap_long)

    if valid and entry.group == group and not stale and (live >> entry.member) & 1:
        kept = Entry(entry.member, now, group, True, entry.spill)
        member = member_byte(group_map, entry.member)
        decision = decision_word(entry.member, member, entry.spill, False, False)
        return Result(decision, kept.encode(), OUTCOME_KEEP, False)

    chosen = pick(live, member_hash)
    if chosen is None:
        decision = DEC_NONE | (0 if parity_ok else DEC_PARITY)
        return Result(decision, entry_word, OUTCOME_NONE, not parity_ok)

    member = member_byte(group_map, chosen)
    parity_error = not parity_ok

    if valid and entry.group == group and not stale:
        spill = entry.spill or member.slow
        outcome = OUTCOME_MEMBER_DOWN
        written = Entry(chosen, now, group, True, spill).encode()
    elif valid and entry.group == group:
        spill = member.slow
        outcome = OUTCOME_EXPIRED
        written = Entry(chosen, now, group, True, spill).encode()
    elif valid and not stale:
        spill = member.slow
        outcome = OUTCOME_FOREIGN
        written = entry_word
    else:
        spill = member.slow
        outcome = OUTCOME_NEW
        written = Entry(chosen, now, group, True, spill).encode()

    decision = decision_word(chosen, member, spill, True, parity_error)
    return Result(decision, written, outcome, parity_error)


# ---------------------------------------------------------------------------
# Sequential model in decision order
# ---------------------------------------------------------------------------

@dataclass
class Counters:
    lookups: int = 0
    repicks: int = 0
    parity_errors: int = 0


@dataclass
class LookupModel:
    gap: int = GAP_RESET
    gap_long: int = GAP_LONG_RESET
    table: list = field(default_factory=lambda: [0] * TABLE_ENTRIES)
    member_map: list = field(default_factory=lambda: [0] * GROUPS)
    counters: Counters = field(default_factory=Counters)

    def write_map(self, group, word):
        self.member_map[group & 0x7F] = word & 0xFFFFFFFFFFFFFFFF

    def scrub(self, flow_index, now):
        """Background scrub of one entry: an expired entry is made not valid."""
        entry, parity_ok = decode_entry(self.table[flow_index])
        if entry.valid and parity_ok and expired(entry, now, self.gap, self.gap_long):
            entry.valid = False
            self.table[flow_index] = entry.encode()

    def lookup(self, flow_index, group, member_hash, now, waited=False):
        result = lookup(self.table[flow_index], group, member_hash, self.member_map[group & 0x7F],
                        now & TIME_MASK, self.gap, self.gap_long)
        self.table[flow_index] = result.entry_word
        self.counters.lookups += 1
        if result.decision & DEC_REPICK:
            self.counters.repicks += 1
        if result.parity_error:
            self.counters.parity_errors += 1
        if waited:
            result.decision |= DEC_WAITED
        return result

    def run(self, requests):
        """Decisions for (flow_index, group, member_hash, now) tuples in decision order."""
        return [self.lookup(*request).decision for request in requests]


# ---------------------------------------------------------------------------
# Grant rules and forwarding
# ---------------------------------------------------------------------------

def word_of(flow_index):
    """Bank and word of a flow index (bits 10 to 0), the unit of a table read."""
    return flow_index & 0x7FF


def lookup_waits(flow_index, scrubs_before):
    """Whether a lookup waits on the words given to the scrub one or two cycles before.

    Lookups never wait on each other, because each one forwards the nearest
    earlier write-back of its word (source_word).
    """
    return word_of(flow_index) in set(scrubs_before)


def scrub_waits(word, lookups_before, scrubs_before):
    """Whether the scrub waits: it reads and writes both entries of its word."""
    return word in {word_of(index) for index in lookups_before} or word in set(scrubs_before)


def source_word(read_word, one_before=None, two_before=None):
    """Word a lookup decides on and writes back from.

    one_before and two_before are the write-backs of the grants on the same
    word one and two cycles earlier, which the read missed. The nearest one
    holds every earlier grant of the word in both entries.
    """
    if one_before is not None:
        return one_before
    if two_before is not None:
        return two_before
    return read_word


def entry_of(word, flow_index):
    """The 32-bit half of a table word that holds the entry of flow_index."""
    return (word >> (32 * ((flow_index >> 11) & 1))) & 0xFFFFFFFF


def write_back(word, flow_index, entry_word):
    """64-bit word written back: the new entry and the other entry of word."""
    half = (flow_index >> 11) & 1
    other = (word >> (32 * (1 - half))) & 0x1FFFFFFF
    return (entry_word << (32 * half)) | (other << (32 * (1 - half)))


class FlowletPipeline:
    """Flowlet table as the lookup lanes see it, one grant cycle a step.

    A read sees the write-backs of grants three or more cycles before (bank,
    queue and bypass). The write-backs of the two cycles before come from the
    engines' forwarding.
    """

    def __init__(self, gap=GAP_RESET, gap_long=GAP_LONG_RESET):
        self.gap = gap
        self.gap_long = gap_long
        self.words = {}
        self.recent = [{}, {}]
        self.member_map = [0] * GROUPS

    def write_map(self, group, word):
        self.member_map[group & 0x7F] = word & 0xFFFFFFFFFFFFFFFF

    def step(self, grants, now):
        """Results of one cycle's grants, (flow_index, group, member_hash) in lane order."""
        banks = [flow_index & 7 for flow_index, _, _ in grants]
        assert len(banks) == len(set(banks)), "two grants in one cycle on one bank"

        results = []
        written = {}
        for flow_index, group, member_hash in grants:
            word = word_of(flow_index)
            source = source_word(self.words.get(word, 0), self.recent[0].get(word),
                                 self.recent[1].get(word))
            result = lookup(entry_of(source, flow_index), group, member_hash,
                            self.member_map[group & 0x7F], now & TIME_MASK, self.gap, self.gap_long)
            written[word] = write_back(source, flow_index, result.entry_word)
            results.append(result)

        self.words.update(self.recent[1])
        self.recent = [written, self.recent[0]]
        return results

    def table_entry(self, flow_index):
        """Entry as the table holds it once every write-back has been written."""
        word = word_of(flow_index)
        for written in (self.recent[0], self.recent[1], self.words):
            if word in written:
                return entry_of(written[word], flow_index)
        return 0


# ---------------------------------------------------------------------------
# Slot schedule and port slices
# ---------------------------------------------------------------------------

SLICE_DEPTH = 2
QUEUE_DEPTH = 4
WRITE_BACK_DELAY = 4


def slot_ports(cycle):
    """Ports served by lanes 0 and 1 in the slot of a core cycle."""
    slot, frame = cycle % 4, (cycle // 4) % 4
    return 2 * slot, 2 * ((slot - frame) % 4) + 1


@dataclass
class Request:
    flow_index: int
    arrival: int
    frame: int = 0
    waited: bool = False
    shown: bool = False


@dataclass
class Grant:
    port: int
    request: Request
    cycle: int


class Crossbar:
    """Grants of the two lanes, one core cycle a step.

    A request transferred in its port's slot is in the slice at the turn one
    cycle later and is granted or made to wait in the cycle after the turn,
    and the slice learns the answer one cycle after that. A grant's write-back
    enters its bank's queue four cycles after the grant, and the queue writes
    one word in a cycle without a read of its bank. The scrub and member-map
    writes are left out.
    """

    def __init__(self):
        self.cycle = 0
        self.pending = [[] for _ in range(8)]
        self.slices = [[] for _ in range(8)]
        self.shown = [None, None]
        self.shown_port = [None, None]
        self.behind = [False, False]
        self.answers = []
        self.last_refused = [False] * 8
        self.queued = [0] * 8
        self.in_flight = []
        self.conflicts = 0
        self.granted = []

    def arrive(self, port, flow_index, frame=0):
        self.pending[port].append(Request(flow_index, self.cycle, frame))

    def backlog(self, port):
        return len(self.pending[port]) + len(self.slices[port])

    def reserved(self, bank):
        return self.queued[bank] + sum(1 for _, flight_bank in self.in_flight if flight_bank == bank)

    def step(self):
        cycle = self.cycle

        # Answers of the cycle before
        for port, request, taken in self.answers:
            request.shown = False
            if taken:
                self.slices[port].remove(request)
            else:
                request.waited = True
        self.answers = []

        # Write-backs entering the bank queues
        for entering in [flight for flight in self.in_flight if flight[0] == cycle]:
            self.in_flight.remove(entering)
            self.queued[entering[1]] += 1

        # Requests shown at the turns of the cycle before
        banks = [None, None]
        eligible = [False, False]
        waits_behind = [False, False]
        for lane, request in enumerate(self.shown):
            if request is None:
                continue
            banks[lane] = request.flow_index & 7
            waits_behind[lane] = lane == 1 and self.behind[1] and self.last_refused[self.shown_port[1]]
            eligible[lane] = not waits_behind[lane] and self.reserved(banks[lane]) < QUEUE_DEPTH

        # Both lanes on one bank: a request that has waited goes ahead of one
        # that has not, and lane 0 goes first otherwise. An even port's slot
        # partner changes from frame to frame, so with lane 0 always first an
        # odd port can be refused in slot after slot.
        if eligible[0] and eligible[1] and banks[0] == banks[1]:
            first = 1 if self.shown[1].waited and not self.shown[0].waited else 0
            eligible[1 - first] = False

        # Grants and waits
        given = []
        for lane, request in enumerate(self.shown):
            if request is None:
                continue
            port = self.shown_port[lane]
            grant = eligible[lane]
            if not grant and not waits_behind[lane]:
                self.conflicts += 1
            self.last_refused[port] = not grant
            self.answers.append((port, request, grant))
            if grant:
                given.append(Grant(port, request, cycle))
                self.in_flight.append((cycle + WRITE_BACK_DELAY, banks[lane]))
        self.granted += given

        # Queue writes in banks without a read
        read = {grant.request.flow_index & 7 for grant in given}
        for bank in range(8):
            if self.queued[bank] and bank not in read:
                self.queued[bank] -= 1

        # Turns of the ports whose slot was the cycle before. A request left
        # behind the one shown has missed a turn, so it counts as waited.
        for lane, port in enumerate(slot_ports(cycle - 1)):
            waiting = [request for request in self.slices[port] if not request.shown]
            self.shown[lane] = waiting[0] if waiting else None
            self.shown_port[lane] = port
            self.behind[lane] = bool(waiting) and waiting[0] is not self.slices[port][0]
            if waiting:
                waiting[0].shown = True
            for request in waiting[1:]:
                request.waited = True

        # Transfers in this cycle's slots
        for port in slot_ports(cycle):
            if self.pending[port] and len(self.slices[port]) < SLICE_DEPTH:
                self.slices[port].append(self.pending[port].pop(0))

        self.cycle += 1


# ---------------------------------------------------------------------------
# Hold pipelines at line rate
# ---------------------------------------------------------------------------

LINE_RATE_GAP = 7.875
BEAT_OFFSETS = (0, 2, 3, 5)
REQUEST_DELAY = 10
DECISION_DELAY = 6
HOLD_BEATS = 32
HOLD_FRAMES = 8
HOLD_REQUESTS = 4


@dataclass
class HeldFrame:
    number: int
    first: int
    kept: int = 0
    sent: int = 0
    cut: bool = False
    decided: bool = False


@dataclass
class PortResult:
    frames: int = 0
    decided: int = 0
    not_admitted: int = 0
    cut: int = 0
    worst_backlog: int = 0

    @property
    def lost(self):
        return self.not_admitted + self.cut


def line_rate_run(flows, frames, phases=None, tail=400):
    """Back-to-back 64-byte frames on each port of flows.

    flows maps a port to its flow index, or to a list with a flow index for
    each frame. Each frame enters its port's hold pipeline, which admits it
    only while fewer than 8 frames are held and fewer than 4 requests wait,
    and cuts it when a beat finds the 32-beat store full. Frames leave one
    beat a cycle once decided. Returns the crossbar and a PortResult for each
    port.
    """
    phases = phases or {}
    ports = sorted(flows)
    crossbar = Crossbar()
    starts = {port: [int(number * LINE_RATE_GAP) + 20 + phases.get(port, 0) for number in range(frames)]
              for port in ports}
    held = {port: [] for port in ports}
    requested = {port: [] for port in ports}
    decisions = {port: [] for port in ports}
    results = {port: PortResult() for port in ports}
    granted_seen = 0
    last = max(start[-1] for start in starts.values()) + tail

    for cycle in range(last):
        for grant in crossbar.granted[granted_seen:]:
            decisions[grant.port].append((grant.cycle + DECISION_DELAY, grant.request.frame))
        granted_seen = len(crossbar.granted)

        for port in ports:
            store = held[port]
            result = results[port]

            # Decisions reaching the egress
            while decisions[port] and decisions[port][0][0] == cycle:
                _, number = decisions[port].pop(0)
                frame = requested[port].pop(0)
                assert frame.number == number, "decision out of order"
                frame.decided = True
                result.decided += 1

            # Admission at the first beat
            number = result.frames
            if number < frames and starts[port][number] == cycle:
                result.frames += 1
                waiting = len(requested[port])
                if len(store) < HOLD_FRAMES and waiting < HOLD_REQUESTS:
                    store.append(HeldFrame(number, cycle))
                else:
                    result.not_admitted += 1

            # Beats into the store
            for frame in store:
                if cycle - frame.first in BEAT_OFFSETS and not frame.cut:
                    if sum(item.kept - item.sent for item in store) >= HOLD_BEATS:
                        frame.cut = True
                        result.cut += 1
                    else:
                        frame.kept += 1
                if cycle - frame.first == REQUEST_DELAY:
                    flow = flows[port] if isinstance(flows[port], int) else flows[port][frame.number]
                    crossbar.arrive(port, flow, frame.number)
                    requested[port].append(frame)

            # Egress, one beat a cycle
            if store and store[0].decided:
                head = store[0]
                if head.sent < head.kept:
                    head.sent += 1
                if head.sent == head.kept and (head.cut or cycle - head.first >= BEAT_OFFSETS[-1]):
                    store.pop(0)

        crossbar.step()
        for port in ports:
            results[port].worst_backlog = max(results[port].worst_backlog, crossbar.backlog(port))

    return crossbar, results


def egress_decision(decision, credit_available):
    """Decision as it leaves the port: a spilled frame without credit gets the drop bit."""
    if decision & DEC_SPILL and not credit_available:
        return decision | DEC_DROP
    return decision
