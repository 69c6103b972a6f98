# ---------------------------------------------------------------------------
# test_lookup.py : tests of the lookup reference model
# ---------------------------------------------------------------------------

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
# Grant rules and write-back
# ---------------------------------------------------------------------------

def test_lookup_waits_on_its_entry_only():
    assert lk.lookup_waits(0x123, [0x123], [])
    assert not lk.lookup_waits(0x123, [0x923], [])
    assert not lk.lookup_waits(0x123, [0x124, 0x12B], [])
    assert not lk.lookup_waits(0x123, [], [])


def test_lookup_waits_on_scrub_of_its_word():
    assert lk.lookup_waits(0x923, [], [0x123])
    assert lk.lookup_waits(0x123, [], [0x123])
    assert not lk.lookup_waits(0x923, [], [0x124])


def test_scrub_waits_on_either_entry():
    assert lk.scrub_waits(0x123, [0x923], [])
    assert lk.scrub_waits(0x123, [0x123], [])
    assert lk.scrub_waits(0x123, [], [0x123])
    assert not lk.scrub_waits(0x123, [0x124], [0x122])


def test_write_back_keeps_read_entry_without_earlier_grant():
    low, high = entry(member=1), entry(member=6)
    word = lk.write_back((high << 32) | low, 0x923, entry(member=3, time=NOW))
    assert word == (entry(member=3, time=NOW) << 32) | low


def test_write_back_takes_other_entry_from_earlier_grant():
    old_low, old_high = entry(member=1, time=NOW - 8), entry(member=6, time=NOW - 8)
    read = (old_high << 32) | old_low
    first = lk.write_back(read, 0x123, entry(member=2, time=NOW))
    second = lk.write_back(read, 0x923, entry(member=5, time=NOW + 1), earlier=first)
    assert second == (entry(member=5, time=NOW + 1) << 32) | entry(member=2, time=NOW)
    assert lk.write_back(read, 0x923, entry(member=5, time=NOW + 1)) & 0xFFFFFFFF == old_low


# ---------------------------------------------------------------------------
# Slot schedule at line rate
# ---------------------------------------------------------------------------

LINE_RATE_GAP = 7.875
PAIR_FRAMES = 1500


def run_pair(ports, flows, phase):
    """Worst backlog of either port and decisions, one request every 7.875 cycles."""
    crossbar = lk.Crossbar()
    arrivals = [[int(number * LINE_RATE_GAP) + 20 + (phase if side else 0) for number in range(PAIR_FRAMES)]
                for side in range(2)]
    sent = [0, 0]
    worst = 0
    for cycle in range(int(PAIR_FRAMES * LINE_RATE_GAP) + 400):
        for side in range(2):
            if sent[side] < PAIR_FRAMES and arrivals[side][sent[side]] == cycle:
                crossbar.arrive(ports[side], flows[side])
                sent[side] += 1
        crossbar.step()
        worst = max(worst, crossbar.backlog(ports[0]), crossbar.backlog(ports[1]))
    return worst, len(crossbar.granted)


def test_slot_ports_cover_every_port_each_frame():
    for frame in range(4):
        served = [port for slot in range(4) for port in lk.slot_ports(4 * frame + slot)]
        assert sorted(served) == list(range(8))
    assert [lk.slot_ports(cycle)[1] for cycle in (3, 4)] == [7, 7]


@pytest.mark.parametrize("ports", [(0, 2), (4, 6), (2, 3), (5, 7), (6, 5), (0, 1), (1, 3)])
def test_two_ports_on_one_word_at_line_rate(ports):
    for phase in range(8):
        worst, decided = run_pair(ports, (0x123, 0x923), phase)
        assert decided == 2 * PAIR_FRAMES
        assert worst <= 3


@pytest.mark.parametrize("ports", [(0, 2), (2, 3)])
def test_two_ports_on_one_entry_at_line_rate_fall_behind(ports):
    worst, _ = run_pair(ports, (0x123, 0x123), 0)
    assert worst > 20
