# ----------------------------------------------------------------------------
# test_zero_engine.py : tests of the zero engine cycle model
# ----------------------------------------------------------------------------

import random

import pytest

import emux_model
import zero_engine as z


def within_bound(pattern):
    cycles = [cycle for cycle, _, _ in pattern.sends]
    return emux_model.burst_excess(cycles) <= emux_model.BURST_EXCESS


def gaps_revealed(pattern):
    pending = dict(pattern.lost_before)
    revealed = 0
    for _, tributary, lost in sorted(pattern.sends):
        if lost:
            pending[tributary] = pending.get(tributary, 0) + 1
        else:
            revealed += pending.pop(tributary, 0)
    return revealed


# ----------------------------------------------------------------------------
# Words of a gap
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("gap", range(1, 9))
def test_gap_words_cover_the_gap_bytes(gap):
    for residue in (False, True):
        skip, lead, four = z.gap_words(gap, residue)
        assert 16 * skip + 8 * four == 8 * residue + 56 * gap
        assert lead == residue


def test_cell_without_gap_takes_the_residue():
    assert z.gap_words(0, False) == (0, False, False)
    assert z.gap_words(0, True) == (0, False, True)


# ----------------------------------------------------------------------------
# Worst pattern of one tributary
# ----------------------------------------------------------------------------

def test_worst_pattern_is_at_the_bound():
    pattern = z.worst_pattern()
    assert within_bound(pattern)
    assert z.excess(pattern.sends) == z.BURST_EXCESS
    assert gaps_revealed(pattern) == 62


@pytest.mark.parametrize("address", range(4))
def test_worst_pattern_fills_eight_entries(address):
    result = z.Slice().run(z.worst_pattern(address=address))
    assert max(result.peak) == 8
    assert result.peak[0] == 8
    assert (result.cells, result.gap_cells) == (55, 62)
    assert result.lost == 0
    assert result.blocked_cycles == 0
    assert result.slot_waits == 0
    assert result.read_wait <= 3


def test_worst_pattern_after_odd_cells_fills_seven():
    for address in range(4):
        result = z.Slice().run(z.worst_pattern(residue=True, address=address))
        assert max(result.peak) == 7


def test_seven_entries_hold_the_link_within_the_bound():
    pattern = z.worst_pattern()
    result = z.Slice(entries=7).run(pattern)
    assert result.blocked_cycles == 5
    assert result.gap_cells == 62
    assert result.queue_drops == 0


def test_entries_far_too_few_lose_cells_at_the_bound():
    rng = random.Random(11)
    lost = 0
    for _ in range(60):
        pattern = z.random_pattern(rng, rng.randint(1, 4), cycles=300)
        assert within_bound(pattern)
        lost += z.Slice(entries=3).run(pattern).queue_drops
    assert lost > 0


# ----------------------------------------------------------------------------
# Gaps of 8 of other tributaries ahead of the worst pattern
# ----------------------------------------------------------------------------

def test_gap_of_eight_ahead_needs_nine_entries():
    pattern = z.worst_pattern(0, others=[1])
    assert within_bound(pattern)
    assert z.Slice(entries=64).run(pattern).peak[:2] == [9, 1]
    result = z.Slice().run(pattern)
    assert result.blocked_cycles == 5
    assert result.queue_drops == 0


def test_five_gaps_of_eight_ahead_need_ten_entries():
    pattern = z.worst_pattern(2, others=[0, 1, 3, 4, 5])
    assert within_bound(pattern)
    assert max(z.Slice(entries=64).run(pattern).peak) == 10


@pytest.mark.xfail(strict=True, reason="gaps of 8 of other tributaries ahead need 9 and 10 entries")
def test_eight_entries_hold_every_worst_variant():
    model = z.Slice(entries=64)
    for count in (2, 6):
        for pattern in z.worst_variants(count):
            assert max(model.run(pattern).peak) <= z.ENTRIES, pattern.name


# ----------------------------------------------------------------------------
# Random patterns at the bound
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("count", range(1, 11))
def test_random_patterns_at_the_bound(count):
    rng = random.Random(100 + count)
    model = z.Slice()
    for _ in range(4):
        pattern = z.random_pattern(rng, count)
        assert within_bound(pattern)
        assert all(pattern.lost_before[t] == 8 for t in range(count))
        result = model.run(pattern)
        assert max(result.peak) <= z.ENTRIES
        assert result.lost == 0
        assert result.blocked_cycles == 0
        assert result.slot_waits == 0
        assert result.recentres == 0
        assert result.gap_cells == gaps_revealed(pattern)
        assert result.read_wait <= 3


# ----------------------------------------------------------------------------
# Ingest queue
# ----------------------------------------------------------------------------

def count_margin(pattern, result):
    """Largest excess of the queue and link beats over the count
    1 + E - E0 + S - 2 L, with E the fabric's 2 n - W, E0 its value when the
    link was last idle, S the cycles of feed_ready low and L the cells lost
    in the fabric since then."""
    origin = min(cycle for cycle, _, _ in pattern.sends)
    sent = {cycle - origin + z.INGEST_DELAY: lost for cycle, _, lost in pattern.sends}
    excess = idle_excess = low = lost = 0
    worst = None
    for cycle, beats in enumerate(result.beats):
        if cycle == 0 or result.beats[cycle - 1] == 0:
            idle_excess = excess
            low = lost = 0
        if cycle in sent:
            excess += 1
            lost += sent[cycle]
        else:
            excess = max(excess - 1, 0)
        if cycle > 0 and result.holds[cycle - 1] is not None:
            low += 1
        margin = beats - (1 + excess - idle_excess + low - 2 * lost)
        worst = margin if worst is None else max(worst, margin)
    return worst


def count_patterns():
    rng = random.Random(31)
    yield from z.worst_variants(2)
    yield from (z.lead_pattern(count) for count in range(1, 10))
    yield from (z.random_pattern(rng, rng.randint(1, 10), cycles=300) for _ in range(20))


def burst_at_the_bound(tail=20):
    sends = [(k, 0, False) for k in range(9)]
    sends += [(10 + 2 * k, 0, False) for k in range(tail)]
    return z.Pattern(sends, name="nine back-to-back cells, then one per two cycles")


def test_backlog_within_the_count():
    model = z.Slice(queue_cells=64)
    for pattern in count_patterns():
        assert within_bound(pattern)
        assert count_margin(pattern, model.run(pattern)) == 0, pattern.name


def test_count_check_fails_on_an_extra_beat():
    pattern = z.lead_pattern(4)
    result = z.Slice().run(pattern)
    result.beats[len(result.beats) // 4] += 1
    assert count_margin(pattern, result) == 1


def test_queue_is_full_at_the_bound_without_waits():
    pattern = burst_at_the_bound()
    assert z.excess(pattern.sends) == z.BURST_EXCESS
    assert z.Slice(queue_cells=64).run(pattern).queue_peak == 4
    result = z.Slice().run(pattern)
    assert result.waits == []
    assert result.queue_drops == 0


@pytest.mark.parametrize("count", range(1, 11))
def test_queue_holds_random_patterns_without_waits(count):
    model = z.Slice()
    checked = 0
    for pattern in z.random_patterns(count, 6, 200 + count):
        result = model.run(pattern)
        if not result.waits:
            checked += 1
            assert result.queue_drops == 0
            assert result.queue_peak <= z.QUEUE_CELLS
    assert checked > 0


def test_entry_waits_are_short_and_far_apart():
    model = z.Slice()
    for count in (2, 6):
        for pattern in z.worst_variants(count):
            result = model.run(pattern)
            waits = result.waits
            assert all(cause == "entries" for _, _, cause in waits)
            assert all(cycles <= 6 for _, cycles, _ in waits), pattern.name
            assert all(later - first >= 12 for (first, _, _), (later, _, _) in zip(waits, waits[1:]))
            assert result.queue_peak <= 1
            assert result.queue_drops == 0


def test_lead_words_in_one_bank_leave_no_wait():
    pattern = z.lead_pattern(9)
    assert within_bound(pattern)
    result = z.Slice(queue_cells=64).run(pattern)
    assert result.waits == []
    assert result.queue_peak == 4
    assert result.lead_peak == 5
    assert max(result.peak) == 1
    assert result.read_wait <= 3


@pytest.mark.parametrize("count, drops", [(7, 0), (8, 1), (9, 1)])
def test_four_lead_registers_drop_cells_at_the_bound(count, drops):
    pattern = z.lead_pattern(count)
    assert within_bound(pattern)
    result = z.Slice(leads=4).run(pattern)
    assert result.queue_drops == drops
    assert result.lead_peak == 4


def test_queue_of_four_holds_every_pattern_within_the_bound():
    model = z.Slice()
    for count in range(1, 10):
        for bank in range(z.BANKS):
            result = model.run(z.lead_pattern(count, bank))
            assert result.queue_drops == 0, (count, bank)
            assert result.waits == [], (count, bank)


def test_lead_bursts_drop_no_cell():
    rng = random.Random(41)
    model = z.Slice()
    leads = 0
    for _ in range(200):
        pattern = z.lead_bursts(rng)
        assert within_bound(pattern)
        result = model.run(pattern)
        assert result.queue_drops == 0, pattern.name
        assert all(cause != "lead" for _, _, cause in result.waits), pattern.name
        assert result.read_wait <= 3
        leads = max(leads, result.lead_peak)
    assert leads >= 5


def test_lead_bursts_drop_cells_with_four_lead_registers():
    rng = random.Random(41)
    model = z.Slice(leads=4)
    drops = sum(model.run(z.lead_bursts(rng)).queue_drops for _ in range(200))
    assert drops > 0
