# ----------------------------------------------------------------------------
# test_emux_model.py : tests of the reference model
# ----------------------------------------------------------------------------

import random

import pytest

import emux_model as m


def crc_table_driven(data, poly, width, init):
    mask = (1 << width) - 1
    table = []
    for index in range(256):
        value = index << (width - 8)
        for _ in range(8):
            value = ((value << 1) ^ poly) if value & (1 << (width - 1)) else value << 1
        table.append(value & mask)
    crc = init
    for byte in data:
        crc = ((crc << 8) & mask) ^ table[((crc >> (width - 8)) ^ byte) & 0xFF]
    return crc


def payload_of(seed):
    rng = random.Random(seed)
    return bytes(rng.randrange(256) for _ in range(m.PAYLOAD_BYTES))


# ----------------------------------------------------------------------------
# CRCs
# ----------------------------------------------------------------------------

def test_crc_catalogue_check_values():
    text = b"123456789"
    assert m.crc_serial(text, 0x07, 8, 0x00) == 0xF4
    assert m.crc_serial(text, 0x1021, 16, 0xFFFF) == 0x29B1


def test_crc_serial_matches_table_driven():
    rng = random.Random(7)
    for _ in range(200):
        data = bytes(rng.randrange(256) for _ in range(rng.randrange(1, 60)))
        assert m.crc_serial(data, 0x07, 8, 0) == crc_table_driven(data, 0x07, 8, 0)
        assert m.crc_serial(data, 0x0D, 8, 0) == crc_table_driven(data, 0x0D, 8, 0)
        assert (m.crc_serial(data, 0x1021, 16, 0xFFFF)
                == crc_table_driven(data, 0x1021, 16, 0xFFFF))


def test_crc_appended_gives_zero_remainder():
    data = payload_of(3)
    check = m.payload_crc(data)
    assert m.crc_serial(data + check.to_bytes(2, "big"), 0x1021, 16, 0xFFFF) == 0
    jc1, jc2, jc3 = m.jc_encode(14651)
    assert m.crc_serial([jc1, jc2, jc3], 0x0D, 8, 0) == 0


def test_check_vectors():
    payload = bytes(range(8, 64))
    cell = m.build_cell(flow=0x0A5, seq=0x12, rate=14651 << 10, payload=payload)
    assert cell[:5].hex() == "a52400ece4"
    assert m.header_crc(cell) == 0x85
    assert m.payload_crc(payload) == 0xCD9B
    assert cell[5:8].hex() == "859bcd"
    assert m.jc_encode(14651) == (0xE4, 0xEC, 0xF2)
    assert m.jc_encode(0) == (0x00, 0x00, 0x00)


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

def test_cell_fields_and_crc_placement():
    payload = payload_of(1)
    cell = m.build_cell(0x1FF, 131, 0xABCDEF, payload)
    header = int.from_bytes(cell[:8], "little")
    assert header & 0x1FF == 0x1FF
    assert (header >> 9) & 0x7F == 3
    assert (header >> 16) & 0xFFFFFF == 0xABCDEF
    assert (header >> 40) & 0xFF == m.header_crc(cell)
    assert header >> 48 == m.payload_crc(payload)
    assert cell[6] == m.payload_crc(payload) & 0xFF
    assert cell[8:] == payload
    parsed = m.parse_cell(cell)
    assert parsed.header_ok and parsed.payload_ok
    assert not m.parse_cell(m.build_cell(1, 2, 3, payload, bad_header=True)).header_ok
    assert not m.parse_cell(m.build_cell(1, 2, 3, payload, bad_payload=True)).payload_ok
    assert m.cell_to_bus(cell) & 0xFF == cell[0]


# ----------------------------------------------------------------------------
# Ingest and queues
# ----------------------------------------------------------------------------

def test_ingest_decisions_and_counters():
    ingest = m.Ingest()
    ingest.write_flow(5, slice=2, tributary=7, valid=True)
    payload = payload_of(2)
    sent = [
        m.build_cell(5, 126, 100, payload),
        m.build_cell(5, 127, 100, payload, bad_payload=True),
        m.build_cell(5, 0, 100, payload, bad_header=True),
        m.build_cell(5, 1, 101, payload),
        m.build_cell(6, 0, 100, payload),
        m.build_cell(5, 4, 102, payload),
    ]
    forwards = [ingest.receive(cell) for cell in sent]
    assert forwards[0].slice == 2 and forwards[0].tributary == 7
    assert forwards[1].fill and not forwards[0].fill
    assert forwards[2] is None and forwards[4] is None
    assert [f.seq for f in forwards if f] == [126, 127, 1, 4]
    assert ingest.counters == {"CELLS_IN": 6, "HDR_CRC_ERRS": 1, "NO_FLOW_DROPS": 1,
                               "PAYLOAD_CRC_ERRS": 1, "SEQ_GAPS": 2}
    assert ingest.flows[5].expected == 5 and ingest.flows[5].rate == 102
    ingest.write_flow(5, slice=2, tributary=7, valid=True)
    ingest.receive(m.build_cell(5, 90, 100, payload))
    assert ingest.counters["SEQ_GAPS"] == 2


def within_bound_brute(cycles):
    present = set(cycles)
    first, last = min(cycles), max(cycles)
    for start in range(first, last + 1):
        count = 0
        for end in range(start, last + 1):
            count += end in present
            if count > -(-(end - start + 1) // 2) + 4:
                return False
    return True


def test_burst_excess_matches_window_definition():
    rng = random.Random(11)
    for _ in range(300):
        cycles = sorted(rng.sample(range(60), rng.randrange(1, 40)))
        assert (m.burst_excess(cycles) <= m.BURST_EXCESS) == within_bound_brute(cycles)


def test_queue_keeps_every_cell_within_bound():
    assert m.queue_drops(range(9)) == []
    assert m.queue_drops(range(10)) == [9]
    assert m.queue_drops(range(14)) == [9, 11, 13]
    rng = random.Random(5)
    for _ in range(300):
        cycles, cycle, run = [], 0, 0
        while len(cycles) < 60:
            if rng.random() < 0.7 and max(run, 0) + 1 <= m.BURST_EXCESS:
                cycles.append(cycle)
                run = max(run, 0) + 1
            else:
                run = max(run, 0) - 1
            cycle += 1
        assert m.queue_drops(cycles) == []


# ----------------------------------------------------------------------------
# Slice feed
# ----------------------------------------------------------------------------

def forward(trib, seq, payload, fill=False, rate=5 << 10):
    return m.Forward(0, trib, seq, rate, fill, payload)


def test_slice_gap_fill_fill_cells_and_drops():
    feed = m.SliceFeed()
    feed.activate(3, size_units=24, cm=14000)
    cells = [payload_of(n) for n in range(12)]
    feed.receive(forward(3, 120, cells[0]))
    feed.receive(forward(3, 121, cells[1], fill=True))
    feed.receive(forward(3, 124, cells[2]))
    feed.receive(forward(4, 0, cells[3]))
    stream = feed.tributaries[3].stream
    assert stream == cells[0] + bytes(56) + bytes(112) + cells[2]
    assert feed.counters["GAP_CELLS"] == 2
    assert feed.counters["DROP_INACTIVE"] == 1
    assert feed.counters["CELLS"] == 3
    assert feed.tributaries[3].fill_words == 5 * 56 // 16
    assert feed.tributaries[3].rate == 5 << 10
    feed.receive(forward(3, (125 + 9) % 128, cells[4]))
    assert feed.counters["RECENTRES"] == 1 and feed.tributaries[3].recentred


def test_slice_drop_full_with_prefetch():
    feed = m.SliceFeed(prefetch_words=4)
    feed.activate(7, size_units=4, cm=14651)
    for n in range(8):
        feed.receive(forward(7, n, payload_of(n)))
    assert feed.counters["CELLS"] == 5 and feed.counters["DROP_FULL"] == 3
    assert feed.tributaries[7].fill_words == 13


def test_slice_drop_full_keeps_sequence():
    feed = m.SliceFeed()
    feed.activate(0, size_units=4, cm=14000)
    for n in range(6):
        feed.receive(forward(0, n, payload_of(n)))
    assert feed.counters["CELLS"] == 4 and feed.counters["DROP_FULL"] == 2
    assert feed.tributaries[0].fill_words == 14
    feed.tributaries[0].read_words = 8
    feed.receive(forward(0, 6, payload_of(6)))
    assert feed.counters["GAP_CELLS"] == 0 and feed.counters["CELLS"] == 5


# ----------------------------------------------------------------------------
# GMP
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("cm", [0, 1, 7, 8000, 14651, 15179, 15199, 15200])
def test_sigma_delta_counts_equal_cm(cm):
    sigma = m.SigmaDelta(cm)
    decisions = [sigma.step() for _ in range(m.GROUPS_PER_MULTIFRAME)]
    assert sum(decisions) == cm
    assert decisions == m.data_groups(cm)


def test_jc_round_trip_and_crc():
    for cm in range(0, m.CM_MAX + 1):
        assert m.jc_decode(*m.jc_encode(cm)) == cm
    jc1, jc2, jc3 = m.jc_encode(14651)
    with pytest.raises(ValueError):
        m.jc_decode(jc1 ^ 0x10, jc2, jc3)
    with pytest.raises(ValueError):
        m.jc_decode(jc1, jc2 | 1, m.jc_crc(jc1, jc2 | 1))


def test_psi_layout():
    psi = m.psi_bytes({1: 5, 80: 0x7F})
    assert psi[0] == 0x21 and psi[1] == 0
    assert psi[2] == 0x85 and psi[81] == 0xFF
    assert sum(psi[3:81]) == 0 and sum(psi[82:]) == 0


def test_mapper_demapper_round_trip():
    rng = random.Random(9)
    stream_a = bytes(rng.randrange(1, 256) for _ in range(300000))
    stream_b = bytes(rng.randrange(1, 256) for _ in range(300000))
    stream_c = bytes(rng.randrange(1, 256) for _ in range(300000))
    slots_a = list(range(1, 9))
    slots_b = list(range(10, 80, 8)) + [80]
    slots_c = list(range(11, 18)) + [19, 20, 21]
    a = m.Tributary(0, slots_a, 17, {0: 0, 1: 14651, 2: 14600}, stream_a)
    b = m.Tributary(4, slots_b, 99, {0: 0, 1: 12000, 2: 12001}, stream_b)
    c = m.Tributary(9, slots_c, 3, {1: 0, 2: 15200}, stream_c)
    plan = [[a, b], [a, b, c], [b, c]]
    mapper = m.LaneMapper()
    demapper = m.LaneDemapper()
    for index, active in enumerate(plan):
        frames = mapper.multiframe(index, active)
        cm = demapper.multiframe(frames, active)
        for tributary in active:
            assert cm[tributary.number] == tributary.cm[index]
    assert mapper.underruns == 0
    got = demapper.received
    assert bytes(got[0]) == stream_a[:(14651) * 8]
    assert bytes(got[4]) == stream_b[:(12000 + 12001) * len(slots_b)]
    assert bytes(got[9]) == stream_c[:15200 * 10]


def test_demapper_rejects_bad_overhead_and_stuff():
    a = m.Tributary(0, list(range(1, 9)), 1, {0: 0, 1: 15000}, bytes(range(1, 256)) * 4000)
    frames = m.LaneMapper().multiframe(0, [a])
    mfas, omfi, words = frames[7]
    broken = list(words)
    broken[0] = bytes([0] * 6 + [mfas ^ 1] + [0] * 9)
    frames[7] = (mfas, omfi, broken)
    with pytest.raises(ValueError):
        m.LaneDemapper().multiframe(frames, [a])
    frames = m.LaneMapper().multiframe(0, [a])
    mfas, omfi, words = frames[2]
    broken = list(words)
    broken[5] = bytes([1]) + words[5][1:]
    frames[2] = (mfas, omfi, broken)
    with pytest.raises(ValueError):
        m.LaneDemapper().multiframe(frames, [a])


# ----------------------------------------------------------------------------
# Frame timing
# ----------------------------------------------------------------------------

def run_flywheel(pulses, cycles, **settings):
    flywheel = m.Flywheel(**settings)
    events = {}
    for cycle in range(cycles):
        event = flywheel.step(cycle, cycle in pulses)
        if event:
            events[cycle] = event
    return events, flywheel.counters


def test_flywheel_nominal_early_late_missing():
    period = 298929 / 256
    pulses = {100 + int(k * period) for k in range(6)}
    events, counters = run_flywheel(pulses, max(pulses) + 20)
    assert sorted(events) == sorted(pulses)
    assert counters == {"PULSES_MISSING": 0, "PULSES_STRAY": 0, "RESYNCS": 0}

    pulses = {100, 100 + 1168 - 5, 100 + 2 * 1168 - 5 + 4}
    events, counters = run_flywheel(pulses, 3000)
    assert sorted(events) == [100, 1263, 2431]
    assert counters["PULSES_MISSING"] == 0

    events, counters = run_flywheel({100}, 3600)
    assert sorted(events) == [100, 1268, 2436]
    assert counters["PULSES_MISSING"] == 2


def test_flywheel_doubled_pulses_and_resync():
    events, counters = run_flywheel({100, 1268, 1269}, 2000)
    assert counters == {"PULSES_MISSING": 0, "PULSES_STRAY": 1, "RESYNCS": 0}
    events, counters = run_flywheel({100, 300, 500, 700}, 1800)
    assert events[700] == "restart"
    assert counters == {"PULSES_MISSING": 0, "PULSES_STRAY": 3, "RESYNCS": 1}


def test_flywheel_slow_line_keeps_pulse_starts():
    period = 298929 / 256 * (1 + 20e-6)
    pulses = {100 + int(k * period) for k in range(120)}
    events, counters = run_flywheel(pulses, 100 + int(119 * period) + 10)
    assert sorted(events) == sorted(pulses)
    assert counters["PULSES_MISSING"] == 0 and counters["PULSES_STRAY"] == 0


# ----------------------------------------------------------------------------
# Reset release
# ----------------------------------------------------------------------------

def test_core_release_alone_and_held_by_apb_reset():
    assert m.core_release_edge(100) == 102
    # one source: both released at once, the APB side sets the release
    assert m.core_release_edge(100, 100) == 150
    # APB reset released long before the core's own release
    assert m.core_release_edge(500, 100) == 502
    # minimum pulses from one source, apb_rst_n released 27 clk cycles later
    assert m.core_release_edge(3, 30) == 80


def test_ais_frames_whole_and_payload_underneath():
    a = m.Tributary(0, list(range(1, 9)), 7, {0: 15000, 1: 15000}, bytes(range(1, 256)) * 4000)
    normal = m.LaneMapper().multiframe(0, [a])
    forced = m.LaneMapper().multiframe(0, [a], force_ais={1: True, 2: True})
    for omfi in (1, 2):
        words = forced[omfi][2]
        assert words[0][:14] == normal[omfi][2][0][:14]
        assert words[0][6] == normal[omfi][0]
        assert words[0][14:] == b"\xff\xff"
        assert all(word == b"\xff" * 16 for word in words[1:])
    assert forced[0] == normal[0]
    assert forced[3] == normal[3]
    assert forced[79] == normal[79]
