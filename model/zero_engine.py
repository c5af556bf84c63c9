# ----------------------------------------------------------------------------
# zero_engine.py : cycle model of a slice's zero engine and banks
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field

BANKS = 4
TRIBUTARIES = 10
ENTRIES = 8
LEADS = 6
DEPTH = 2
QUEUE_CELLS = 4
GAP_FILL_LIMIT = 8
SEQ_MODULO = 128
BURST_EXCESS = 9

# The model counts cycles from the cell's push into the slice's queue.
INGEST_DELAY = 2


def bank_of(address, tributary):
    return (address + tributary) % BANKS


def gap_words(gap, residue):
    """Skipped words, lead word and four-word cell write of a gap."""
    eighths = int(residue) + 7 * gap
    skip = eighths >> 1
    lead = gap > 0 and residue
    four = bool(eighths & 1) if gap else residue
    return skip, lead, four


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

@dataclass
class Pattern:
    sends: list
    lost_before: dict = field(default_factory=dict)
    start: dict = field(default_factory=dict)
    name: str = ""

    @property
    def tributaries(self):
        found = {t for _, t, _ in self.sends} | set(self.lost_before) | set(self.start)
        return sorted(found)


def excess(sends):
    """Largest 2 n - W over every window of the sends, lost cells included."""
    cycles = {cycle for cycle, _, _ in sends}
    if len(cycles) != len(sends):
        raise ValueError("two cells sent to the slice in one cycle")
    worst = 0
    run = 0
    for cycle in range(min(cycles), max(cycles) + 1):
        run = max(run, 0) + (1 if cycle in cycles else -1)
        worst = max(worst, run)
    return worst


def worst_pattern(tributary=0, residue=False, address=0, tail=50, others=()):
    """Gap of 8 lost before a pause, nine back-to-back cells with every other
    one lost, then every other cell lost at the bound. Each tributary in
    others reveals a gap of 8 of its own at link rate just ahead."""
    sends = []
    lost_before = {tributary: GAP_FILL_LIMIT}
    start = {tributary: (residue, address)}
    for index, other in enumerate(others):
        sends.append((2 * (index - len(others)), other, False))
        lost_before[other] = GAP_FILL_LIMIT
        start[other] = (False, 0)
    for k in range(9):
        sends.append((k, tributary, k % 2 == 1))
    for k in range(2 * tail):
        sends.append((10 + 2 * k, tributary, k % 2 == 0))
    name = f"worst on {tributary}, residue {int(residue)}, address {address}"
    if others:
        name += f", gaps of 8 ahead on {list(others)}"
    return Pattern(sends, lost_before, start, name)


def lead_pattern(tributaries=9, bank=0, tail=10):
    """Each tributary has a residue and a gap of 1 lost before a pause, with
    its lead word in one bank. Their cells come back to back, then the
    first tributary's cells follow in order at the bound."""
    sends = [(k, t, False) for k, t in enumerate(range(tributaries))]
    sends += [(tributaries + 1 + 2 * k, 0, False) for k in range(tail)]
    lost_before = dict.fromkeys(range(tributaries), 1)
    start = {t: (True, (bank - t) % BANKS) for t in range(tributaries)}
    return Pattern(sends, lost_before, start, f"lead words of {tributaries} gaps in bank {bank}")


def lead_bursts(rng):
    """Five to nine tributaries with residues reveal gaps of 1 to 3, lost
    before a pause, back to back, mostly with their lead words in one bank,
    then random cells at one per two cycles, some of them lost."""
    count = rng.randint(5, BURST_EXCESS)
    revealing = rng.sample(range(TRIBUTARIES), count)
    bank = rng.randrange(BANKS)
    together = rng.random() < 0.7
    lost_before = {t: rng.choice((1, 1, 2, 3)) for t in revealing}
    start = {}
    for t in range(TRIBUTARIES):
        lead_bank = bank if together and t in revealing else rng.randrange(BANKS)
        start[t] = (t in revealing or rng.random() < 0.5, (lead_bank - t) % BANKS)
    sends = [(k, t, False) for k, t in enumerate(revealing)]
    loss = rng.choice((0.0, 0.0, 0.2))
    for k in range(rng.randint(5, 30)):
        sends.append((count + 1 + 2 * k, rng.randrange(TRIBUTARIES), rng.random() < loss))
    return Pattern(sends, lost_before, start, f"lead bursts of {count}, bank {bank if together else 'any'}")


def random_pattern(rng, tributaries, cycles=600):
    """Cells at the bound in random bursts, each tributary revealing a gap of
    8 with its first cell. A tributary never loses more than 8 in a row, so
    no gap recentres."""
    numbers = list(range(tributaries))
    send_chance = rng.uniform(0.5, 1.0)
    loss_chance = rng.uniform(0.2, 0.8)
    reveal = numbers[:]
    rng.shuffle(reveal)
    lost_run = dict.fromkeys(numbers, 0)
    start = {t: (rng.random() < 0.5, rng.randrange(BANKS)) for t in numbers}
    sends = []
    run = 0
    for cycle in range(cycles):
        allowed = max(run, 0) + 1 <= BURST_EXCESS
        if allowed and (reveal or rng.random() < send_chance):
            if reveal:
                tributary, lost = reveal.pop(), False
            else:
                tributary = rng.choice(numbers)
                lost = rng.random() < loss_chance and lost_run[tributary] < GAP_FILL_LIMIT
            lost_run[tributary] = lost_run[tributary] + 1 if lost else 0
            sends.append((cycle, tributary, lost))
            run = max(run, 0) + 1
        else:
            run = max(run, 0) - 1
    lost_before = dict.fromkeys(numbers, GAP_FILL_LIMIT)
    return Pattern(sends, lost_before, start, f"random over {tributaries}")


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

@dataclass
class Cell:
    tributary: int
    seq: int


@dataclass
class Tributary:
    expected: int = 0
    residue: bool = False
    address: int = 0
    work: list = None
    waits: deque = field(default_factory=deque)

    @property
    def entries(self):
        return (self.work is not None) + len(self.waits)


@dataclass
class Result:
    peak: list
    trace: list
    queue_drops: int
    blocked_cycles: int
    slot_waits: int
    lost_writes: int
    cells: int
    gap_cells: int
    recentres: int
    read_wait: int
    cycles: int
    queue_peak: int
    lead_peak: int
    holds: list
    beats: list

    @property
    def lost(self):
        return self.queue_drops + self.lost_writes

    @property
    def waits(self):
        """Runs of feed_ready low as (first cycle, cycles, cause)."""
        runs = []
        for cycle, cause in enumerate(self.holds):
            if cause is None:
                continue
            if runs and runs[-1][0] + runs[-1][1] == cycle + 1:
                runs[-1][1] += 1
            else:
                runs.append([cycle + 1, 1, cause])
        return [tuple(run) for run in runs]


def always_reading(cycle, bank):
    return True, True


class Slice:
    """One slice from its queue to the banks. reads(cycle, bank) gives
    whether a read asks in the bank and whether one may be granted."""

    def __init__(self, entries=ENTRIES, leads=LEADS, depth=DEPTH,
                 queue_cells=QUEUE_CELLS, reads=always_reading):
        self.entry_limit = entries
        self.lead_count = leads
        self.depth = depth
        self.queue_cells = queue_cells
        self.reads = reads

    def run(self, pattern, drain=400):
        tribs = [Tributary() for _ in range(TRIBUTARIES)]
        for t, (residue, address) in pattern.start.items():
            tribs[t].residue = residue
            tribs[t].address = address
        sequence = [0] * TRIBUTARIES
        for t, lost in pattern.lost_before.items():
            sequence[t] += lost

        # fabric to queue
        pushes = {}
        origin = min(cycle for cycle, _, _ in pattern.sends)
        for cycle, t, lost in sorted(pattern.sends):
            if not lost:
                pushes[cycle - origin + INGEST_DELAY] = Cell(t, sequence[t] % SEQ_MODULO)
            sequence[t] += 1

        # ingest queue and link
        queue = deque()
        link_valid = link_last = False
        link_cell = None

        # feed
        ready = True
        cell_valid = False
        cell = None
        writing = False
        write = {}
        checked = {}

        # banks and engine
        slot_valid = [False] * BANKS
        slot_aged = [False] * BANKS
        force = [False] * BANKS
        issued = [deque() for _ in range(BANKS)]
        leads = [None] * self.lead_count
        lead_in = 0
        pick_valid = False
        pick = 0
        engine_trib = 0

        peak = [0] * TRIBUTARIES
        trace = []
        counts = dict(queue_drops=0, blocked_cycles=0, slot_waits=0, lost_writes=0,
                      cells=0, gap_cells=0, recentres=0)
        idle_run = [0] * BANKS
        read_wait = 0
        queue_peak = 0
        lead_peak = 0
        holds = []
        beats = []
        last_push = max(pushes) if pushes else 0
        cycle = 0

        def busy():
            return (queue or link_valid or cell_valid or writing
                    or any(tr.entries for tr in tribs) or any(issued)
                    or any(lead is not None for lead in leads) or any(slot_valid))

        while cycle <= last_push or busy():
            if cycle > last_push + drain:
                raise RuntimeError(f"{pattern.name}: no drain after {drain} cycles")

            # queue and link
            push = pushes.get(cycle)
            take = link_valid and ready
            take_last = take and link_last
            arrived = link_cell if take_last else None
            link_free = not link_valid or take_last
            load = link_free and (bool(queue) or push is not None)
            pop = link_free and bool(queue)
            enqueue_request = push is not None and not (link_free and not queue)
            room = len(queue) < self.queue_cells or pop
            if enqueue_request and not room:
                counts["queue_drops"] += 1
            if load:
                next_link = queue[0] if queue else push
            if pop:
                queue.popleft()
            if enqueue_request and room:
                queue.append(push)
            if load:
                link_valid, link_last, link_cell = True, False, next_link
            elif take and not link_last:
                link_last = True
            elif take:
                link_valid, link_last, link_cell = False, False, None

            # gap words per bank, the oldest lead word first
            lead_first = [None] * BANKS
            want = [False] * BANKS
            steal = [False] * BANKS
            for k in range(self.lead_count):
                i = (lead_in + k) % self.lead_count
                if leads[i] is not None:
                    lead_first[leads[i][0]] = i
                    break
            for b in range(BANKS):
                want[b] = lead_first[b] is not None or bool(issued[b])
                steal[b] = force[b] and want[b] and not (slot_valid[b] and slot_aged[b])

            # cell check; a steal frees the next lead register for the write
            blocked = False
            hold = None
            check = None
            lead_busy = leads[lead_in] is not None and not steal[leads[lead_in][0]]
            if cell_valid:
                t = cell.tributary
                tr = tribs[t]
                gap = (cell.seq - tr.expected) % SEQ_MODULO
                recentre = gap > GAP_FILL_LIMIT
                skip, lead, four = gap_words(0 if recentre else gap, tr.residue)
                if 0 < gap <= GAP_FILL_LIMIT:
                    if tr.entries >= self.entry_limit:
                        hold = "entries"
                    elif lead and lead_busy:
                        hold = "lead"
                blocked = hold is not None
                if not blocked:
                    check = dict(trib=t, gap=0 if recentre else gap, recentre=recentre,
                                 skip=skip, lead=lead, four=four, seq=cell.seq,
                                 address=tr.address)
            if blocked:
                counts["blocked_cycles"] += 1

            # write request into the slots
            enqueue = False
            flush = write["trib"] if writing and write["recentre"] else None
            place = [False] * BANKS
            if writing:
                t = write["trib"]
                count = 4 if write["four"] else 3
                first = bank_of(write["start"], t)
                for b in range(BANKS):
                    place[b] = (b - first) % BANKS < count
            read_ask = [self.reads(cycle, b) for b in range(BANKS)]

            slot_free = [not slot_valid[b] or slot_aged[b] or (not read_ask[b][0] and not steal[b])
                         for b in range(BANKS)]
            if writing:
                enqueue = all(slot_free[b] for b in range(BANKS) if place[b])
                if not enqueue:
                    counts["slot_waits"] += 1

            # bank ports
            bank_read = [False] * BANKS
            direct_write = [False] * BANKS
            slot_put = [False] * BANKS
            for b in range(BANKS):
                held = (slot_valid[b] and slot_aged[b]) or steal[b]
                bank_read[b] = not held and read_ask[b][1]
                direct_write[b] = want[b] and not bank_read[b] and (steal[b] or not slot_valid[b])
                slot_put[b] = slot_valid[b] and not bank_read[b] and not steal[b]
                if read_ask[b][1] and not bank_read[b]:
                    idle_run[b] += 1
                    read_wait = max(read_wait, idle_run[b])
                else:
                    idle_run[b] = 0

            # group pick, registered
            room = all(len(issued[b]) < self.depth for b in range(BANKS))
            work = tribs[pick].work
            issue = pick_valid and work is not None and room
            group = []
            issue_last = False
            if issue:
                group_count = min(work[1], 4)
                group = [bank_of(work[0] + k, pick) for k in range(group_count)]
                issue_last = work[1] <= 4 and not tribs[pick].waits
            waiting = [tribs[t].work is not None and t != flush and not (issue_last and pick == t)
                       for t in range(TRIBUTARIES)]
            pick_any = any(waiting)
            most = max((tribs[t].entries for t in range(TRIBUTARIES) if waiting[t]), default=0)
            first = (engine_trib + 1) % TRIBUTARIES
            pick_next = first
            for step in range(TRIBUTARIES):
                t = (first + step) % TRIBUTARIES
                if waiting[t] and tribs[t].entries == most:
                    pick_next = t
                    break

            # ---- registers ----
            for b in range(BANKS):
                force[b] = want[b] and (bank_read[b] or (force[b] and not direct_write[b]))
                if direct_write[b]:
                    if lead_first[b] is not None:
                        leads[lead_first[b]] = None
                    else:
                        issued[b].popleft()
            if issue:
                engine_trib = pick
                for b in group:
                    if pick != flush:
                        issued[b].append(pick)
                tr = tribs[pick]
                tr.work = [tr.work[0] + len(group), tr.work[1] - len(group)]
                if tr.work[1] == 0:
                    tr.work = tr.waits.popleft() if tr.waits else None
            pick_valid, pick = pick_any, pick_next

            if flush is not None:
                tribs[flush].work = None
                tribs[flush].waits.clear()
                for b in range(BANKS):
                    issued[b] = deque(t for t in issued[b] if t != flush)
                leads = [None if lead is not None and lead[1] == flush else lead for lead in leads]

            for b in range(BANKS):
                if enqueue and place[b]:
                    slot_valid[b], slot_aged[b] = True, False
                elif slot_put[b]:
                    slot_valid[b], slot_aged[b] = False, False
                elif slot_valid[b]:
                    slot_aged[b] = True

            if enqueue:
                t = write["trib"]
                tr = tribs[t]
                zero_count = write["skip"] - int(write["lead"])
                if zero_count:
                    gap = [write["address"] + int(write["lead"]), zero_count]
                    if tr.work is None:
                        tr.work = gap
                    else:
                        tr.waits.append(gap)
                if write["lead"]:
                    leads[lead_in] = (bank_of(write["address"], t), t)
                    lead_in = (lead_in + 1) % self.lead_count
                tr.residue = not write["four"]
                tr.address = write["start"] + (4 if write["four"] else 3)

            if check is not None:
                t = check["trib"]
                tribs[t].expected = (check["seq"] + 1) % SEQ_MODULO
                counts["cells"] += 1
                counts["gap_cells"] += check["gap"]
                counts["recentres"] += check["recentre"]
                if writing:
                    counts["lost_writes"] += 1
                else:
                    write = dict(check, start=check["address"] + check["skip"])
            writing = (writing and not enqueue) or (check is not None and not writing)

            cell_valid = arrived is not None or blocked
            if arrived is not None:
                cell = arrived
            ready = not blocked

            # queue and link in beats, two a cell
            holds.append(hold)
            beats.append(2 * len(queue) + (2 - link_last if link_valid else 0))
            queue_peak = max(queue_peak, len(queue))
            lead_peak = max(lead_peak, sum(lead is not None for lead in leads))
            entries = [tr.entries for tr in tribs]
            trace.append(entries)
            peak = [max(p, e) for p, e in zip(peak, entries)]
            cycle += 1

        return Result(peak=peak, trace=trace, read_wait=read_wait, cycles=cycle,
                      queue_peak=queue_peak, lead_peak=lead_peak, holds=holds, beats=beats,
                      **counts)


# ----------------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------------

def worst_variants(tributaries):
    """The worst pattern on each tributary of the set, at every residue and
    bank alignment, the others revealing gaps of 8 ahead of it."""
    for tributary in range(tributaries):
        others = [t for t in range(tributaries) if t != tributary]
        for residue in (False, True):
            for address in range(BANKS):
                yield worst_pattern(tributary, residue, address, others=others)


def random_patterns(tributaries, patterns, seed):
    rng = random.Random(seed)
    return [random_pattern(rng, tributaries) for _ in range(patterns)]


def peak_entries(patterns, entries=64):
    """Largest entries of one tributary over the patterns, and its pattern."""
    model = Slice(entries=entries)
    best = (0, None)
    for pattern in patterns:
        peak = max(model.run(pattern).peak)
        if peak > best[0]:
            best = (peak, pattern)
    return best


@dataclass
class QueueFigures:
    need: int = 0
    drops: int = 0
    longest: dict = field(default_factory=dict)
    recurrence: dict = field(default_factory=dict)

    def add(self, other):
        self.need = max(self.need, other.need)
        self.drops += other.drops
        for cause, cycles in other.longest.items():
            self.longest[cause] = max(self.longest.get(cause, 0), cycles)
        for cause, cycles in other.recurrence.items():
            self.recurrence[cause] = min(self.recurrence.get(cause, cycles), cycles)


def queue_figures(patterns, queue_cells=QUEUE_CELLS):
    """Queue need with the RTL's entries and lead registers, the waits of
    feed_ready low by cause, and the cells dropped at the RTL's depth."""
    unbounded = Slice(queue_cells=64)
    sized = Slice(queue_cells=queue_cells)
    figures = QueueFigures()
    for pattern in patterns:
        result = unbounded.run(pattern)
        part = QueueFigures(need=result.queue_peak)
        waits = result.waits
        for _, cycles, cause in waits:
            part.add(QueueFigures(longest={cause: cycles}))
        for (first, _, cause), (later, _, next_cause) in zip(waits, waits[1:]):
            if cause == next_cause:
                part.add(QueueFigures(recurrence={cause: later - first}))
        if result.queue_peak > queue_cells:
            part.drops = sized.run(pattern).queue_drops
        figures.add(part)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Peak gap entries and queue occupancy per tributary count.")
    parser.add_argument("--patterns", type=int, default=600, help="random patterns per count")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--entries", type=int, default=64, help="entries per tributary for the entry sweep")
    args = parser.parse_args()

    # entries needed, then the queue with the RTL's entries and lead registers
    print(f"{'':11}  {'entries':>14}  {'queue':>19}")
    print(f"{'tributaries':>11}  {'worst':>5}  {'random':>6}  {'worst':>5}  {'random':>6}  {'leads':>5}"
          f"  {'wait':>4}  {'again':>5}  {'drops':>5}  worst variant for entries")
    entries_peak = 0
    total = QueueFigures()
    for count in range(1, TRIBUTARIES + 1):
        worst = list(worst_variants(count))
        randoms = random_patterns(count, args.patterns, args.seed + count)
        leads = [lead_pattern(count)] if count <= BURST_EXCESS else []
        worst_entries, variant = peak_entries(worst, args.entries)
        random_entries, _ = peak_entries(randoms, args.entries)
        entries_peak = max(entries_peak, worst_entries, random_entries)

        figures = [queue_figures(group) for group in (worst, randoms, leads)]
        row = QueueFigures()
        for part in figures:
            row.add(part)
        total.add(row)
        lead_need = figures[2].need if leads else "-"
        longest = max(row.longest.values(), default=0)
        again = min(row.recurrence.values(), default="-")
        print(f"{count:>11}  {worst_entries:>5}  {random_entries:>6}  {figures[0].need:>5}  "
              f"{figures[1].need:>6}  {lead_need:>5}  {longest:>4}  {again:>5}  {row.drops:>5}  {variant.name}")

    print(f"peak entries of one tributary: {entries_peak} of {ENTRIES}")
    print(f"peak queue occupancy: {total.need} of {QUEUE_CELLS}, {total.drops} cells dropped at {QUEUE_CELLS}")
    for cause in sorted(total.longest):
        print(f"waits for {cause}: longest {total.longest[cause]} cycles, "
              f"the next one {total.recurrence.get(cause, '-')} cycles after the start at the soonest")
    return 0 if entries_peak <= ENTRIES and total.drops == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
