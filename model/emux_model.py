# ----------------------------------------------------------------------------
# emux_model.py : reference model of cells, ingest, slice and lanes
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

CELL_BYTES = 64
PAYLOAD_BYTES = 56
SEQ_MODULO = 128
GAP_FILL_LIMIT = 8

SLOTS = 80
GROUP_BYTES = 80
GROUPS_PER_FRAME = 190
GROUPS_PER_MULTIFRAME = 15200
FRAMES_PER_MULTIFRAME = 80
ROWS = 4
ROW_WORDS = 239
FRAME_WORDS = ROWS * ROW_WORDS
ROW_SLOT_BYTES = 3800
WORD_BYTES = 16
CM_MAX = 15200

QUEUE_CELLS = 4
BURST_EXCESS = 9


# ----------------------------------------------------------------------------
# CRCs
# ----------------------------------------------------------------------------

def crc_serial(data, poly, width, init):
    crc = init
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = bool(crc & top) ^ bool((byte >> bit) & 1)
            crc = (crc << 1) & mask
            if feedback:
                crc ^= poly
    return crc


def header_crc(header):
    return crc_serial(header[:5], 0x07, 8, 0x00)


def payload_crc(payload):
    return crc_serial(payload, 0x1021, 16, 0xFFFF)


def jc_crc(jc1, jc2):
    return crc_serial([jc1, jc2], 0x0D, 8, 0x00)


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

@dataclass
class Cell:
    flow: int
    seq: int
    rate: int
    payload: bytes
    header_ok: bool = True
    payload_ok: bool = True


def build_cell(flow, seq, rate, payload, bad_header=False, bad_payload=False):
    assert len(payload) == PAYLOAD_BYTES
    word = (flow & 0x1FF) | ((seq % SEQ_MODULO) << 9) | ((rate & 0xFFFFFF) << 16)
    head = bytearray(word.to_bytes(5, "little"))
    head.append(header_crc(head) ^ (0x01 if bad_header else 0x00))
    check = payload_crc(payload) ^ (0x0100 if bad_payload else 0x0000)
    head += check.to_bytes(2, "little")
    return bytes(head) + bytes(payload)


def parse_cell(data):
    assert len(data) == CELL_BYTES
    header = int.from_bytes(data[:8], "little")
    payload = bytes(data[8:])
    return Cell(
        flow=header & 0x1FF,
        seq=(header >> 9) & 0x7F,
        rate=(header >> 16) & 0xFFFFFF,
        payload=payload,
        header_ok=header_crc(data) == data[5],
        payload_ok=payload_crc(payload) == (header >> 48),
    )


def cell_to_bus(data):
    return int.from_bytes(data, "little")


# ----------------------------------------------------------------------------
# Ingest
# ----------------------------------------------------------------------------

@dataclass
class FlowEntry:
    valid: bool = False
    primed: bool = False
    slice: int = 0
    tributary: int = 0
    expected: int = 0
    rate: int = 0


@dataclass
class Forward:
    slice: int
    tributary: int
    seq: int
    rate: int
    fill: bool
    payload: bytes


INGEST_COUNTERS = ("CELLS_IN", "HDR_CRC_ERRS", "NO_FLOW_DROPS",
                   "PAYLOAD_CRC_ERRS", "SEQ_GAPS")


class Ingest:
    def __init__(self):
        self.flows = [FlowEntry() for _ in range(512)]
        self.counters = dict.fromkeys(INGEST_COUNTERS, 0)
        self.queue_drops = [0, 0, 0, 0]

    def write_flow(self, flow, slice, tributary, valid):
        entry = self.flows[flow]
        entry.slice = slice
        entry.tributary = tributary
        entry.valid = valid
        entry.primed = False

    def receive(self, data):
        """Decision for one cell; the queue is modelled separately."""
        cell = parse_cell(data)
        self.counters["CELLS_IN"] += 1
        if not cell.header_ok:
            self.counters["HDR_CRC_ERRS"] += 1
            return None
        entry = self.flows[cell.flow]
        if not entry.valid:
            self.counters["NO_FLOW_DROPS"] += 1
            return None
        if entry.primed and cell.seq != entry.expected:
            self.counters["SEQ_GAPS"] += 1
        entry.primed = True
        entry.expected = (cell.seq + 1) % SEQ_MODULO
        entry.rate = cell.rate
        if not cell.payload_ok:
            self.counters["PAYLOAD_CRC_ERRS"] += 1
        return Forward(entry.slice, entry.tributary, cell.seq, cell.rate,
                       not cell.payload_ok, cell.payload)


def burst_excess(arrivals):
    """Largest 2*cells - window over any window of the cycle list.

    The burst bound (ceil(W/2) + 4 cells in any W cycles) holds exactly when
    this never exceeds BURST_EXCESS.
    """
    worst = None
    run = 0
    cycles = sorted(arrivals)
    if not cycles:
        return 0
    present = set(cycles)
    for cycle in range(cycles[0], cycles[-1] + 1):
        run = max(run, 0) + (1 if cycle in present else -1)
        worst = run if worst is None else max(worst, run)
    return worst


def queue_drops(arrivals, queue_cells=QUEUE_CELLS):
    """Indices of cells lost at one slice's queue, link always ready.

    A cell on the link takes two cycles (two beats). The head of the queue
    enters the link in the first cycle the link is free, before that cycle's
    arrival is queued.
    """
    cycles = list(arrivals)
    dropped = []
    queue = []
    link_free = None
    index = 0
    cycle = cycles[0] if cycles else 0
    while index < len(cycles) or queue:
        if (link_free is None or link_free <= cycle) and queue:
            queue.pop(0)
            link_free = cycle + 2
        while index < len(cycles) and cycles[index] == cycle:
            link_idle = link_free is None or link_free <= cycle
            if link_idle and not queue:
                link_free = cycle + 2
            elif len(queue) < queue_cells:
                queue.append(index)
            else:
                dropped.append(index)
            index += 1
        cycle += 1
    return dropped


# ----------------------------------------------------------------------------
# Slice feed and client streams
# ----------------------------------------------------------------------------

SLICE_COUNTERS = ("DROP_INACTIVE", "DROP_FULL", "GAP_CELLS", "RECENTRES",
                  "UNDERRUNS", "SLIPS", "CELLS")


@dataclass
class TributaryState:
    region_words: int
    prefetch_words: int = 0
    active: bool = True
    primed: bool = False
    expected: int = 0
    rate: int = 0
    written_bytes: int = 0
    read_words: int = 0
    stream: bytearray = field(default_factory=bytearray)
    recentred: bool = False

    # Words in the prefetch buffers have left the banks, so they count as read.
    @property
    def fill_words(self):
        written = self.written_bytes // WORD_BYTES
        return written - max(self.read_words, min(self.prefetch_words, written))

    def needs_words(self, new_bytes):
        return (self.written_bytes % WORD_BYTES + new_bytes) // WORD_BYTES


class SliceFeed:
    def __init__(self, prefetch_words=0):
        self.prefetch_words = prefetch_words
        self.tributaries = {}
        self.counters = dict.fromkeys(SLICE_COUNTERS, 0)

    def activate(self, number, size_units, cm):
        words = 4 * (size_units or 256)
        self.tributaries[number] = TributaryState(region_words=words,
                                                  prefetch_words=self.prefetch_words,
                                                  rate=cm << 10)

    def deactivate(self, number):
        self.tributaries.pop(number, None)

    def receive(self, forward):
        state = self.tributaries.get(forward.tributary)
        if state is None or not state.active or forward.tributary > 9:
            self.counters["DROP_INACTIVE"] += 1
            return
        gap = 0
        if state.primed:
            gap = (forward.seq - state.expected) % SEQ_MODULO
        state.expected = (forward.seq + 1) % SEQ_MODULO
        state.rate = forward.rate
        if gap > GAP_FILL_LIMIT:
            state.read_words = 0
            state.written_bytes = state.region_words // 2 * WORD_BYTES
            state.recentred = True
            self.counters["RECENTRES"] += 1
            gap = 0
        new_bytes = PAYLOAD_BYTES * (gap + 1)
        free = state.region_words - state.fill_words
        if state.needs_words(new_bytes) > free:
            self.counters["DROP_FULL"] += 1
            return
        state.primed = True
        self.counters["GAP_CELLS"] += gap
        self.counters["CELLS"] += 1
        state.stream += bytes(PAYLOAD_BYTES * gap)
        state.stream += bytes(PAYLOAD_BYTES) if forward.fill else forward.payload
        state.written_bytes += new_bytes


# ----------------------------------------------------------------------------
# GMP decisions and justification control
# ----------------------------------------------------------------------------

class SigmaDelta:
    def __init__(self, cm):
        self.cm = cm
        self.acc = 0

    def step(self):
        if self.acc + self.cm >= GROUPS_PER_MULTIFRAME:
            self.acc += self.cm - GROUPS_PER_MULTIFRAME
            return True
        self.acc += self.cm
        return False


def data_groups(cm):
    return [(j * cm) % GROUPS_PER_MULTIFRAME < cm
            for j in range(1, GROUPS_PER_MULTIFRAME + 1)]


def jc_encode(cm):
    jc1 = (cm >> 6) & 0xFF
    jc2 = (cm & 0x3F) << 2
    return jc1, jc2, jc_crc(jc1, jc2)


def jc_decode(jc1, jc2, jc3):
    if jc_crc(jc1, jc2) != jc3:
        raise ValueError("JC CRC mismatch")
    if jc2 & 0x03:
        raise ValueError("II or DI set")
    return (jc1 << 6) | (jc2 >> 2)


def psi_bytes(ports):
    """ports: TS number (1..80) -> port of its active tributary."""
    psi = bytearray(256)
    psi[0] = 0x21
    for slot, port in ports.items():
        psi[1 + slot] = 0x80 | (port & 0x7F)
    return bytes(psi)


# ----------------------------------------------------------------------------
# Lane mapper and demapper
# ----------------------------------------------------------------------------

@dataclass
class Tributary:
    number: int
    slots: list
    port: int
    cm: dict
    stream: bytes = b""

    @property
    def last_slot(self):
        return max(self.slots)


def slot_owner(tributaries):
    owner = {}
    for tributary in tributaries:
        for slot in tributary.slots:
            owner[slot] = tributary
    return owner


def frame_words(mfas, omfi, slot_bytes, jc, psi):
    words = []
    for row in range(ROWS):
        overhead = bytearray(WORD_BYTES)
        if row == 0:
            overhead[6] = mfas
        if row < 3:
            overhead[14] = 0
            overhead[15] = jc[row]
        else:
            overhead[14] = psi[mfas]
            overhead[15] = omfi
        words.append(bytes(overhead))
        base = row * ROW_SLOT_BYTES
        for column in range(1, ROW_WORDS - 1):
            start = base + (column - 1) * WORD_BYTES
            words.append(bytes(slot_bytes[start:start + WORD_BYTES]))
        start = base + ROW_SLOT_BYTES - 8
        words.append(bytes(slot_bytes[start:start + 8]) + bytes(8))
    return words


def ais_frame(words):
    """ODU4-AIS: every byte 0xFF but bytes 0 to 13 of word (0, 0)."""
    ones = bytes([0xFF]) * WORD_BYTES
    return [words[0][:14] + ones[14:]] + [ones] * (len(words) - 1)


class LaneMapper:
    """One slice's lane, built a multiframe at a time from its active tributaries.

    force_ais maps an OMFI to the FORCE_AIS value sampled at that frame's
    start; the frame is then sent as AIS, while the tributaries' bytes and Cm
    advance underneath as for a normal frame.
    """

    def __init__(self):
        self.position = {}
        self.underruns = 0

    def multiframe(self, index, tributaries, mfas_start=None, force_ais=None):
        owner = slot_owner(tributaries)
        ports = {slot: owner[slot].port for slot in owner}
        psi = psi_bytes(ports)
        sigma = {t.number: SigmaDelta(t.cm.get(index, 0)) for t in tributaries}
        if mfas_start is None:
            mfas_start = (index * FRAMES_PER_MULTIFRAME) % 256
        frames = []
        for omfi in range(FRAMES_PER_MULTIFRAME):
            slot_bytes = bytearray(GROUPS_PER_FRAME * GROUP_BYTES)
            for group in range(GROUPS_PER_FRAME):
                for tributary in tributaries:
                    if not sigma[tributary.number].step():
                        continue
                    for slot in sorted(tributary.slots):
                        slot_bytes[group * GROUP_BYTES + slot - 1] = self._next(tributary)
            jc = (0, 0, 0)
            for tributary in tributaries:
                if tributary.last_slot == omfi + 1:
                    jc = jc_encode(tributary.cm.get(index + 1, 0))
            mfas = (mfas_start + omfi) % 256
            words = frame_words(mfas, omfi, slot_bytes, jc, psi)
            if force_ais and force_ais.get(omfi, False):
                words = ais_frame(words)
            frames.append((mfas, omfi, words))
        return frames

    def _next(self, tributary):
        position = self.position.get(tributary.number, 0)
        if position >= len(tributary.stream):
            self.underruns += 1
            return 0
        self.position[tributary.number] = position + 1
        return tributary.stream[position]


class LaneDemapper:
    """Checks frame layout and recovers client bytes, taking Cm from JC."""

    def __init__(self):
        self.announced = {}
        self.received = {}
        self.active = set()

    def multiframe(self, frames, tributaries):
        owner = slot_owner(tributaries)
        ports = {slot: owner[slot].port for slot in owner}
        psi = psi_bytes(ports)
        cm = {}
        for tributary in tributaries:
            if tributary.number in self.active:
                cm[tributary.number] = self.announced.get(tributary.number, 0)
            else:
                cm[tributary.number] = 0
        sigma = {number: SigmaDelta(value) for number, value in cm.items()}
        self.active = {t.number for t in tributaries}
        announced = {}
        for mfas, omfi, words in frames:
            assert len(words) == FRAME_WORDS
            slot_bytes = bytearray()
            jc = []
            for row in range(ROWS):
                overhead = words[row * ROW_WORDS]
                expect = bytearray(WORD_BYTES)
                if row == 0:
                    expect[6] = mfas
                if row < 3:
                    jc.append(overhead[15])
                    expect[15] = overhead[15]
                else:
                    expect[14] = psi[mfas]
                    expect[15] = omfi
                if overhead != bytes(expect):
                    raise ValueError(f"overhead of row {row} in frame {omfi}")
                for column in range(1, ROW_WORDS):
                    word = words[row * ROW_WORDS + column]
                    if column == ROW_WORDS - 1:
                        if word[8:] != bytes(8):
                            raise ValueError("fixed stuff not zero")
                        word = word[:8]
                    slot_bytes += word
            jc_owner = [t for t in tributaries if t.last_slot == omfi + 1]
            if jc_owner:
                announced[jc_owner[0].number] = jc_decode(*jc)
            elif any(jc):
                raise ValueError(f"JC bytes without a tributary in frame {omfi}")
            for group in range(GROUPS_PER_FRAME):
                decisions = {n: s.step() for n, s in sigma.items()}
                for index in range(GROUP_BYTES):
                    byte = slot_bytes[group * GROUP_BYTES + index]
                    tributary = owner.get(index + 1)
                    if tributary is not None and decisions[tributary.number]:
                        self.received.setdefault(tributary.number, bytearray()).append(byte)
                    elif byte != 0:
                        raise ValueError(f"stuff or unused slot {index + 1} not zero")
        self.announced = announced
        return cm


# ----------------------------------------------------------------------------
# Frame timing
# ----------------------------------------------------------------------------

class Flywheel:
    """Frame starts from pulse cycles, with FRAME_PERIOD in 1/256 cycle."""

    def __init__(self, period=298929, window=8):
        self.period = period
        self.window = window
        self.started = False
        self.expected = 0
        self.frame_started = False
        self.stray_run = 0
        self.counters = {"PULSES_MISSING": 0, "PULSES_STRAY": 0, "RESYNCS": 0}

    def step(self, cycle, pulse):
        """Returns None, 'start', or 'restart' (MFAS and OMFI back to 0)."""
        now = cycle * 256
        if not self.started:
            if pulse:
                self.started = True
                self._anchor(now)
                return "restart"
            return None

        # An accepted pulse moves the window a whole period away, so a second
        # pulse in the same frame always falls outside it.
        early = self.expected - 256 * self.window
        late = self.expected + 256 * self.window
        if pulse and early <= now <= late:
            event = None if self.frame_started else "start"
            self._anchor(now)
            return event
        if pulse:
            self.counters["PULSES_STRAY"] += 1
            self.stray_run += 1
            if self.stray_run == 3:
                self.counters["RESYNCS"] += 1
                self._anchor(now)
                return "restart"

        event = None
        if not self.frame_started and now >= self.expected:
            self.frame_started = True
            event = "start"
        if now > late:
            self.counters["PULSES_MISSING"] += 1
            self.expected += self.period
            self.frame_started = False
        return event

    def _anchor(self, now):
        self.expected = now + self.period
        self.frame_started = False
        self.stray_run = 0


# ----------------------------------------------------------------------------
# Reset release
# ----------------------------------------------------------------------------

APB_SETTLE = 48


def core_release_edge(rst_n_high_edge, apb_rst_n_high_edge=None):
    """Edge after which the internal core reset falls, in clk edges.

    rst_n_high_edge is the first clk edge that samples rst_n high, and
    apb_rst_n_high_edge the first that samples apb_rst_n high after an APB
    reset that overlapped the core reset (None for a core reset alone). The
    two-flop synchronizers and the reset register take 2 edges, and the hold
    counts APB_SETTLE cycles once the APB reset is seen released.
    """
    own = rst_n_high_edge + 2
    if apb_rst_n_high_edge is None:
        return own
    return max(own, apb_rst_n_high_edge + APB_SETTLE + 2)
