# ---------------------------------------------------------------------------
# test_lookup.py : tests of the lookup reference model
# ---------------------------------------------------------------------------

import itertools
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import lad_lookup as lk  # noqa: E402

GROUP = 5
OTHER = 9
HASH = 0x9000
NOW = 1000

FAST = [lk.Member(port=16 + index, rate=2 + (index & 1), live=True) for index in range(8)]


def group_map(live=0xFF, slow=0):
    members = []
    for index, member in enumerate(FAST):
        rate = index & 1 if (slow >> index) & 1 else member.rate
        members.append(lk.Member(member.port, rate, bool((live >> index) & 1)))
    return lk.map_word(members)


def entry(member=2, time=NOW - 4, group=GROUP, valid=True, spill=False):
    return lk.Entry(member, time & 0xFFFF, group, valid, spill).encode()


def fields(decision):
    return {
        "port": decision & 0x1F,
        "member": (decision >> 5) & 7,
        "rate": (decision >> 8) & 3,
        "spill": (decision >> 10) & 1,
        "drop": (decision >> 11) & 1,
        "repick": (decision >> 12) & 1,
        "none": (decision >> 13) & 1,
        "parity": (decision >> 14) & 1,
    }


# ---------------------------------------------------------------------------
# Pick
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("live,member_hash,member", [
    (0xFF, 0x0000, 0),
    (0xFF, 0xFFFF, 7),
    (0xFF, 0x2000, 1),
    (0xFF, 0x1FFF, 0),
    (0b10100100, 0x0000, 2),
    (0b10100100, 0x5555, 2),
    (0b10100100, 0x5556, 5),
    (0b10100100, 0xAAAB, 7),
    (0b00001000, 0xFFFF, 3),
])
def test_pick_kth_live_member(live, member_hash, member):
    assert lk.pick(live, member_hash) == member


def test_pick_without_live_member():
    assert lk.pick(0, 0x1234) is None


def test_pick_covers_members_evenly():
    counts = [0] * 8
    for member_hash in range(0, 0x10000, 7):
        counts[lk.pick(0b01110110, member_hash)] += 1
    used = [count for count in counts if count]
    assert len(used) == 5
    assert max(used) - min(used) <= 2


# ---------------------------------------------------------------------------
# Formats
# ---------------------------------------------------------------------------

def test_member_byte_fields():
    word = lk.map_word([lk.Member(port=3, rate=1, live=True)] + [lk.Member(0, 0, False)] * 6
                       + [lk.Member(port=31, rate=3, live=False)])
    assert word & 0xFF == 0x80 | (1 << 5) | 3
    assert word >> 56 == (3 << 5) | 31
    assert lk.member_byte(word, 7) == lk.Member(31, 3, False)
    assert lk.live_mask(word) == 0x01


def test_entry_layout_and_parity():
    word = lk.Entry(member=5, time=0xABCD, group=0x55, valid=True, spill=True).encode()
    assert word & 7 == 5
    assert (word >> 3) & 0xFFFF == 0xABCD
    assert (word >> 19) & 0x7F == 0x55
    assert (word >> 26) & 3 == 3
    assert word >> 29 == 0
    assert bin(word & 0x1FFFFFFF).count("1") % 2 == 0
    decoded, parity_ok = lk.decode_entry(word)
    assert parity_ok and decoded.time == 0xABCD
    assert not lk.decode_entry(word ^ (1 << 10))[1]


def test_flowlet_location():
    assert lk.flowlet_location(0x000) == (0, 0, 0)
    assert lk.flowlet_location(0x7FF) == (7, 255, 0)
    assert lk.flowlet_location(0x80B) == (3, 1, 1)


# ---------------------------------------------------------------------------
# Outcome table
# ---------------------------------------------------------------------------

def test_own_fresh_live_member_is_kept():
    result = lk.lookup(entry(member=6, spill=True), GROUP, HASH, group_map(), NOW)
    assert result.outcome == lk.OUTCOME_KEEP
    assert fields(result.decision) == {"port": 22, "member": 6, "rate": 2, "spill": 1, "drop": 0,
                                       "repick": 0, "none": 0, "parity": 0}
    assert result.entry_word == entry(member=6, time=NOW, spill=True)


def test_own_fresh_dead_member_repicks_and_keeps_spill():
    live = 0xFF & ~(1 << 2)
    result = lk.lookup(entry(member=2, spill=True), GROUP, 0, group_map(live=live), NOW)
    assert result.outcome == lk.OUTCOME_MEMBER_DOWN
    decision = fields(result.decision)
    assert decision["member"] == 0 and decision["repick"] == 1
    assert decision["spill"] == 1
    assert result.entry_word == entry(member=0, time=NOW, spill=True)


def test_own_fresh_dead_member_spills_on_slow_member():
    live = 0xFF & ~(1 << 2)
    result = lk.lookup(entry(member=2), GROUP, 0, group_map(live=live, slow=0x01), NOW)
    assert fields(result.decision)["spill"] == 1
    assert result.entry_word == entry(member=0, time=NOW, spill=True)


def test_own_expired_repicks_with_new_spill():
    result = lk.lookup(entry(member=2, time=NOW - 17, spill=False), GROUP, 0xFFFF,
                       group_map(slow=0x80), NOW, gap=16)
    assert result.outcome == lk.OUTCOME_EXPIRED
    decision = fields(result.decision)
    assert decision["member"] == 7 and decision["spill"] == 1 and decision["repick"] == 1
    assert result.entry_word == entry(member=7, time=NOW, spill=True)


def test_expired_spilled_entry_loses_spill_on_fast_member():
    result = lk.lookup(entry(member=2, time=NOW - 300, spill=True), GROUP, 0, group_map(), NOW,
                       gap=16, gap_long=256)
    assert result.outcome == lk.OUTCOME_EXPIRED
    assert fields(result.decision)["spill"] == 0
    assert result.entry_word == entry(member=0, time=NOW, spill=False)


def test_foreign_fresh_entry_is_left_unchanged():
    old = entry(member=4, group=OTHER, spill=True)
    result = lk.lookup(old, GROUP, 0xFFFF, group_map(slow=0x80), NOW)
    assert result.outcome == lk.OUTCOME_FOREIGN
    decision = fields(result.decision)
    assert decision["member"] == 7 and decision["repick"] == 1 and decision["spill"] == 1
    assert result.entry_word == old


def test_invalid_entry_is_taken():
    result = lk.lookup(entry(valid=False, group=OTHER), GROUP, 0x2000, group_map(), NOW)
    assert result.outcome == lk.OUTCOME_NEW
    assert fields(result.decision)["member"] == 1
    assert result.entry_word == entry(member=1, time=NOW)


def test_foreign_expired_entry_is_taken():
    result = lk.lookup(entry(group=OTHER, time=NOW - 40), GROUP, 0x2000, group_map(), NOW, gap=16)
    assert result.outcome == lk.OUTCOME_NEW
    assert result.entry_word == entry(member=1, time=NOW)


def test_no_live_member_gives_none_and_leaves_entry():
    old = entry(member=3, time=NOW - 100)
    result = lk.lookup(old, GROUP, HASH, group_map(live=0), NOW)
    assert result.decision == lk.DEC_NONE
    assert result.entry_word == old


# ---------------------------------------------------------------------------
# Expiry limits and parity
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("spill,elapsed,outcome", [
    (False, 16, lk.OUTCOME_KEEP),
    (False, 17, lk.OUTCOME_EXPIRED),
    (True, 17, lk.OUTCOME_KEEP),
    (True, 256, lk.OUTCOME_KEEP),
    (True, 257, lk.OUTCOME_EXPIRED),
])
def test_gap_limits(spill, elapsed, outcome):
    result = lk.lookup(entry(time=NOW - elapsed, spill=spill), GROUP, HASH, group_map(), NOW,
                       gap=16, gap_long=256)
    assert result.outcome == outcome


def test_age_wraps_with_the_timer():
    result = lk.lookup(entry(time=0xFFF8), GROUP, HASH, group_map(), 0x0004, gap=16)
    assert result.outcome == lk.OUTCOME_KEEP
    assert lk.decode_entry(result.entry_word)[0].time == 4


def test_parity_error_is_an_invalid_entry():
    bad = entry(member=6) ^ (1 << 5)
    result = lk.lookup(bad, GROUP, 0, group_map(), NOW)
    assert result.outcome == lk.OUTCOME_NEW and result.parity_error
    decision = fields(result.decision)
    assert decision["parity"] == 1 and decision["member"] == 0
    assert result.entry_word == entry(member=0, time=NOW)


def test_parity_error_with_no_live_member():
    bad = entry(member=6) ^ (1 << 5)
    result = lk.lookup(bad, GROUP, 0, group_map(live=0), NOW)
    assert result.decision == lk.DEC_NONE | lk.DEC_PARITY
    assert result.entry_word == bad


# ---------------------------------------------------------------------------
# Sequential model
# ---------------------------------------------------------------------------

def test_rate_change_applies_from_next_pick():
    model = lk.LookupModel(gap=16, gap_long=256)
    model.write_map(GROUP, group_map())
    first = model.lookup(0x123, GROUP, 0, now=10).decision
    model.write_map(GROUP, group_map(slow=0x01))
    kept = model.lookup(0x123, GROUP, 0, now=20).decision
    repicked = model.lookup(0x123, GROUP, 0, now=40).decision
    assert fields(first)["spill"] == 0
    assert fields(kept)["spill"] == 0 and fields(kept)["repick"] == 0
    assert fields(repicked)["spill"] == 1 and fields(repicked)["repick"] == 1


def test_spilled_flow_keeps_spill_across_member_failure_until_gap_long():
    model = lk.LookupModel(gap=16, gap_long=256)
    model.write_map(GROUP, group_map(live=0x03, slow=0x01))
    spilled = model.lookup(0x044, GROUP, 0, now=100).decision
    assert fields(spilled)["member"] == 0 and fields(spilled)["spill"] == 1

    model.write_map(GROUP, group_map(live=0x02))
    moved = model.lookup(0x044, GROUP, 0, now=110).decision
    assert fields(moved)["member"] == 1 and fields(moved)["spill"] == 1 and fields(moved)["repick"]

    held = model.lookup(0x044, GROUP, 0, now=110 + 200).decision
    assert fields(held)["spill"] == 1 and not fields(held)["repick"]

    released = model.lookup(0x044, GROUP, 0, now=310 + 257).decision
    assert fields(released)["spill"] == 0 and fields(released)["repick"]


def test_two_groups_on_one_index():
    model = lk.LookupModel()
    model.write_map(GROUP, group_map())
    model.write_map(OTHER, group_map(live=0x0F))
    owner = model.lookup(0x555, GROUP, 0xFFFF, now=5).decision
    guest = model.lookup(0x555, OTHER, 0xFFFF, now=6).decision
    again = model.lookup(0x555, GROUP, 0x0000, now=7).decision
    assert fields(owner)["member"] == 7
    assert fields(guest)["member"] == 3 and fields(guest)["repick"]
    assert fields(again)["member"] == 7 and not fields(again)["repick"]
    assert model.counters.lookups == 3 and model.counters.repicks == 2


def test_scrub_clears_only_expired_entries():
    model = lk.LookupModel(gap=16, gap_long=256)
    model.write_map(GROUP, group_map())
    model.lookup(1, GROUP, 0, now=0)
    model.lookup(2, GROUP, 0, now=50)
    model.scrub(1, now=60)
    model.scrub(2, now=60)
    assert not lk.decode_entry(model.table[1])[0].valid
    assert lk.decode_entry(model.table[2])[0].valid


def test_drop_needs_spill_and_no_credit():
    assert lk.egress_decision(lk.DEC_SPILL, False) == lk.DEC_SPILL | lk.DEC_DROP
    assert lk.egress_decision(lk.DEC_SPILL, True) == lk.DEC_SPILL
    assert lk.egress_decision(0, False) == 0


def test_run_returns_decisions_in_order():
    model = lk.LookupModel()
    model.write_map(GROUP, group_map())
    decisions = model.run([(7, GROUP, 0xFFFF, 1), (7, GROUP, 0, 2)])
    assert [fields(decision)["member"] for decision in decisions] == [7, 7]


# ---------------------------------------------------------------------------
# Grant rules and forwarding
# ---------------------------------------------------------------------------

def test_lookup_waits_only_on_scrub_of_its_word():
    assert lk.lookup_waits(0x923, [0x123])
    assert lk.lookup_waits(0x123, [0x123])
    assert not lk.lookup_waits(0x923, [0x124])
    assert not lk.lookup_waits(0x123, [])


def test_scrub_waits_on_either_entry():
    assert lk.scrub_waits(0x123, [0x923], [])
    assert lk.scrub_waits(0x123, [0x123], [])
    assert lk.scrub_waits(0x123, [], [0x123])
    assert not lk.scrub_waits(0x123, [0x124], [0x122])


def test_write_back_keeps_read_entry_without_earlier_grant():
    low, high = entry(member=1), entry(member=6)
    word = lk.write_back((high << 32) | low, 0x923, entry(member=3, time=NOW))
    assert word == (entry(member=3, time=NOW) << 32) | low


def test_source_word_takes_nearest_earlier_write_back():
    read, near, far = 0x11, 0x22, 0x33
    assert lk.source_word(read) == read
    assert lk.source_word(read, two_before=far) == far
    assert lk.source_word(read, one_before=near) == near
    assert lk.source_word(read, one_before=near, two_before=far) == near


def test_write_back_takes_other_entry_from_earlier_grant():
    old_low, old_high = entry(member=1, time=NOW - 8), entry(member=6, time=NOW - 8)
    read = (old_high << 32) | old_low
    first = lk.write_back(read, 0x123, entry(member=2, time=NOW))
    source = lk.source_word(read, one_before=first)
    second = lk.write_back(source, 0x923, entry(member=5, time=NOW + 1))
    assert second == (entry(member=5, time=NOW + 1) << 32) | entry(member=2, time=NOW)


def test_entry_given_one_cycle_before_is_forwarded():
    pipeline = lk.FlowletPipeline(gap=16, gap_long=256)
    pipeline.write_map(GROUP, group_map())
    first = pipeline.step([(0x123, GROUP, 0xFFFF)], now=10)[0]
    second = pipeline.step([(0x123, GROUP, 0x0000)], now=10)[0]
    assert first.outcome == lk.OUTCOME_NEW and first.member == 7
    assert second.outcome == lk.OUTCOME_KEEP and second.member == 7


def test_entry_given_two_cycles_before_is_forwarded():
    pipeline = lk.FlowletPipeline(gap=16, gap_long=256)
    pipeline.write_map(GROUP, group_map())
    first = pipeline.step([(0x123, GROUP, 0xFFFF)], now=10)[0]
    pipeline.step([], now=10)
    second = pipeline.step([(0x123, GROUP, 0x0000)], now=10)[0]
    assert first.member == 7
    assert second.outcome == lk.OUTCOME_KEEP and second.member == 7


def test_nearest_grant_carries_both_entries():
    pipeline = lk.FlowletPipeline(gap=16, gap_long=256)
    pipeline.write_map(GROUP, group_map())
    pipeline.step([(0x123, GROUP, 0xFFFF)], now=10)
    pipeline.step([(0x923, GROUP, 0x0000)], now=10)
    third = pipeline.step([(0x123, GROUP, 0x0000)], now=10)[0]
    pipeline.step([], now=10)
    pipeline.step([], now=10)
    assert third.outcome == lk.OUTCOME_KEEP and third.member == 7
    assert lk.decode_entry(pipeline.table_entry(0x123))[0].member == 7
    assert lk.decode_entry(pipeline.table_entry(0x923))[0].member == 0


def sequential_check(schedule, gap=2, gap_long=6, map_writes=None):
    """Run (cycle, grants) through the pipeline and the sequential model, compare every result."""
    map_writes = map_writes or {}
    pipeline = lk.FlowletPipeline(gap=gap, gap_long=gap_long)
    model = lk.LookupModel(gap=gap, gap_long=gap_long)
    for group in (GROUP, OTHER):
        pipeline.write_map(group, group_map())
        model.write_map(group, group_map())

    indices = set()
    compared = 0
    for cycle, grants in schedule:
        if cycle in map_writes:
            pipeline.write_map(*map_writes[cycle])
            model.write_map(*map_writes[cycle])
        now = cycle // 4
        results = pipeline.step(grants, now)
        for (flow_index, group, member_hash), result in zip(grants, results):
            expected = model.lookup(flow_index, group, member_hash, now)
            assert (result.decision, result.entry_word) == (expected.decision, expected.entry_word), \
                f"cycle {cycle}: flow {flow_index:#05x} differs from the sequential table"
            indices.add(flow_index)
            compared += 1
    for _ in range(2):
        pipeline.step([], 0)
    for flow_index in indices:
        assert pipeline.table_entry(flow_index) == model.table[flow_index]
    return compared


def test_pipeline_matches_sequential_table_on_random_grants():
    generator = random.Random(7)
    flows = [0x02B, 0x82B, 0x033, 0x833, 0x02C]
    schedule = []
    for cycle in range(4000):
        grants = []
        for _ in range(generator.choice((0, 1, 1, 2))):
            flow_index = generator.choice(flows)
            if all((flow_index & 7) != (other & 7) for other, _, _ in grants):
                grants.append((flow_index, generator.choice((GROUP, GROUP, OTHER)),
                               generator.randrange(0x10000)))
        schedule.append((cycle, grants))
    map_writes = {cycle: (GROUP, group_map(live=generator.randrange(256), slow=0x0F))
                  for cycle in range(100, 4000, 333)}
    assert sequential_check(schedule, map_writes=map_writes) > 3000


# ---------------------------------------------------------------------------
# Slot schedule at line rate
# ---------------------------------------------------------------------------

PAIR_FRAMES = 1500
PORT_PAIRS = [(first, second) for first in range(8) for second in range(first + 1, 8)]


def run_pair(ports, flows, phase):
    return lk.line_rate_run(dict(zip(ports, flows)), PAIR_FRAMES, {ports[1]: phase})


def test_slot_ports_cover_every_port_each_frame():
    for frame in range(4):
        served = [port for slot in range(4) for port in lk.slot_ports(4 * frame + slot)]
        assert sorted(served) == list(range(8))
    assert [lk.slot_ports(cycle)[1] for cycle in (3, 4)] == [7, 7]


@pytest.mark.parametrize("ports", PORT_PAIRS)
def test_two_ports_on_one_word_at_line_rate(ports):
    for phase in range(8):
        _, results = run_pair(ports, (0x123, 0x923), phase)
        for port in ports:
            assert results[port].lost == 0
            assert results[port].decided == PAIR_FRAMES
            assert results[port].worst_backlog <= 3


@pytest.mark.parametrize("ports", PORT_PAIRS)
def test_two_ports_on_one_entry_at_line_rate(ports):
    for phase in range(8):
        _, results = run_pair(ports, (0x123, 0x123), phase)
        lost = {port: results[port].lost for port in ports}
        assert lost == {port: 0 for port in ports}, f"phase {phase}"
        assert all(results[port].decided == PAIR_FRAMES for port in ports)


TRIPLE_FRAMES = 600
PORT_TRIPLES = list(itertools.combinations(range(8), 3))
BANK_FLOWS = {
    "three words": (0x008, 0x010, 0x018),
    "one word": (0x04A, 0x84A, 0x04A),
    "one entry": (0xA4F, 0xA4F, 0xA4F),
}


@pytest.mark.parametrize("ports", PORT_TRIPLES, ids=lambda ports: "-".join(map(str, ports)))
def test_three_ports_on_one_bank_at_line_rate(ports):
    for sharing, flows in BANK_FLOWS.items():
        for phase in range(3):
            phases = {ports[1]: phase, ports[2]: 2 * phase}
            _, results = lk.line_rate_run(dict(zip(ports, flows)), TRIPLE_FRAMES, phases)
            lost = {port: results[port].lost for port in ports}
            assert lost == dict.fromkeys(ports, 0), f"{sharing}, phase {phase}"
            assert all(results[port].decided == TRIPLE_FRAMES for port in ports)


POOL_FRAMES = 1500
POOL_FLOWS = 64


@pytest.mark.parametrize("seed", range(8))
def test_eight_ports_on_flow_pools_at_line_rate(seed):
    generator = random.Random(seed)
    flows = {}
    for port in range(8):
        pool = [generator.randrange(lk.TABLE_ENTRIES) for _ in range(POOL_FLOWS)]
        flows[port] = [generator.choice(pool) for _ in range(POOL_FRAMES)]
    phases = {port: generator.randrange(8) for port in range(8)}
    _, results = lk.line_rate_run(flows, POOL_FRAMES, phases)
    lost = {port: results[port].lost for port in range(8)}
    assert lost == dict.fromkeys(range(8), 0)
    assert all(result.decided == POOL_FRAMES for result in results.values())


def test_grants_on_one_entry_come_one_and_two_cycles_apart():
    crossbar, _ = run_pair((0, 2), (0x123, 0x123), 0)
    cycles = [grant.cycle for grant in crossbar.granted]
    gaps = {later - earlier for earlier, later in zip(cycles, cycles[1:])}
    assert 1 in gaps and 0 not in gaps
    crossbar, _ = run_pair((1, 3), (0x123, 0x123), 0)
    cycles = [grant.cycle for grant in crossbar.granted]
    assert 2 in {later - earlier for earlier, later in zip(cycles, cycles[1:])}


@pytest.mark.parametrize("ports,flows", [
    ((0, 2), (0x123, 0x123)),
    ((1, 3), (0x123, 0x123)),
    ((6, 7), (0x123, 0x923)),
    ((2, 5), (0x123, 0x123)),
])
def test_line_rate_grants_match_sequential_table(ports, flows):
    crossbar, _ = run_pair(ports, flows, 3)
    by_cycle = {}
    for grant in crossbar.granted:
        member_hash = (grant.request.frame * 0x9E37 + grant.port) & 0xFFFF
        by_cycle.setdefault(grant.cycle, []).append(
            (grant.port & 1, (grant.request.flow_index, GROUP, member_hash)))
    schedule = [(cycle, [item for _, item in sorted(by_cycle.get(cycle, []))])
                for cycle in range(max(by_cycle) + 1)]
    map_writes = {cycle: (GROUP, group_map(live=0xFF & ~(1 << (cycle // 400) % 8), slow=0x55))
                  for cycle in range(0, len(schedule), 400)}
    assert sequential_check(schedule, gap=1, gap_long=3, map_writes=map_writes) == 2 * PAIR_FRAMES


def test_bank_queue_is_never_reserved_beyond_its_depth():
    crossbar = lk.Crossbar()
    worst = 0
    for cycle in range(2000):
        for port in range(8):
            if crossbar.backlog(port) < 2:
                crossbar.arrive(port, 0x005 + 8 * port)
        crossbar.step()
        worst = max(worst, crossbar.reserved(5))
    assert worst == lk.QUEUE_DEPTH
    assert crossbar.conflicts > 0
    assert all(crossbar.granted[index].cycle != crossbar.granted[index + 1].cycle
               for index in range(len(crossbar.granted) - 1))
