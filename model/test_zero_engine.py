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
