import cmath
import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cpr_model as cm  # noqa: E402
from cpr_model import QAM16, QAM64, QPSK, Config, CycleIn, Decision, Slot  # noqa: E402
import run_model  # noqa: E402


# SCENARIO HELPERS

RESET_EDGES = 10
START = 80
LEVELS = {QPSK: (-192, 192), QAM16: (-192, -64, 64, 192), QAM64: tuple(range(-224, 225, 64))}
PILOT_POINTS = ((192, 192), (-192, 192), (-192, -192), (192, -192))
IDLE = CycleIn(1, 0, 0, 1, 0)

MIXED = [Slot(QPSK, True, 2), Slot(QAM16), Slot(QAM64), Slot(QPSK), Slot(QAM16), Slot(QAM64), Slot(QPSK),
         Slot(QAM16)]


def degrees(value):
    return math.radians(value)


def received(point, angle, noise, rng):
    z = complex(*point) * cmath.exp(1j * angle)
    if noise:
        z += complex(rng.normal(0, noise), rng.normal(0, noise))
    return max(-512, min(511, round(z.real))), max(-512, min(511, round(z.imag)))


def make_case(config, row_count, angle, noise=0.0, seed=1, gaps=(), syncs=(), cfg_edge=20):
    rng = np.random.default_rng(seed)
    cycles = [CycleIn(0, 0, 0, 1, 0)] * RESET_EDGES + [IDLE] * (START - RESET_EDGES)
    cfg_in = [(cfg_edge, word) for word in cm.config_packets(config)]
    sent = {}
    base = 0
    for offset in range(row_count):
        row = START + offset
        if offset in gaps:
            cycles.append(IDLE)
            continue
        sync = offset == 0 or offset in syncs
        if sync:
            base = 0
        points = []
        for lane in range(cm.LANES):
            slot = config.slots[(base + lane) % config.pattern_length]
            if slot.pilot:
                points.append(PILOT_POINTS[slot.symbol])
            else:
                levels = LEVELS[slot.slot_class]
                points.append((int(rng.choice(levels)), int(rng.choice(levels))))
        base = (base + cm.LANES) % config.pattern_length
        lanes = [received(point, angle(row), noise, rng) for point in points]
        cycles.append(CycleIn(1, 1, int(sync), 1, cm.pack_lanes(lanes)))
        sent[row] = points
    cycles += [IDLE] * (config.latency + 10)
    return cycles, cfg_in, sent


def wrong_lanes(result, sent, latency, tolerance=24):
    wrong = []
    for row, points in sent.items():
        out = result.outputs[row + latency]
        assert out.check and out.dm_valid, row
        for lane, (got, want) in enumerate(zip(cm.unpack_lanes(out.dm_data), points)):
            if abs(got[0] - want[0]) > tolerance or abs(got[1] - want[1]) > tolerance:
                wrong.append((row, lane))
    return wrong


def circular(a, b, modulus):
    return min((a - b) % modulus, (b - a) % modulus)


# ANCHOR ESTIMATOR

@pytest.mark.parametrize("noise", [0.0, 12.0])
@pytest.mark.parametrize("carrier", [0, 30, 80])
def test_anchor_at_fixed_phase(carrier, noise):
    config = Config(pattern_length=1, anchor_half_width=8, search_half_width=4, slip_depth=16)
    cycles, cfg_in, sent = make_case(config, 300, lambda row: degrees(carrier), noise, seed=carrier + 7)
    result = cm.CprModel().run(cycles, cfg_in)
    epoch = result.epoch_at(START)
    assert epoch.restart and epoch.config.anchor_half_width == 8

    expected = round(carrier * 4096 / 360) % 1024
    tolerance = 2 if noise == 0 else 16
    for row in range(START + 20, START + 280):
        anchor = epoch.trace(row)["anchor"]
        assert circular(anchor % 1024, expected, 1024) <= tolerance, (row, anchor, expected)

    # QPSK points at 45 degrees read 0 at zero carrier phase, not 512
    if carrier == 0 and noise == 0:
        assert epoch.trace(START + 100)["anchor"] == 0
        sum_re = sum_im = 0
        for point in PILOT_POINTS:
            p, r = cm.fourth_power(*point)
            sum_re += p
            sum_im += r
        assert sum_re < 0 and sum_im == 0
        assert cm.raw_anchor(sum_re, sum_im) == 0


# SLIPS AND QUADRANT FEEDBACK

def slip_case(quarters, jump=150, config=None, gaps=(), rows=400):
    config = config or Config(pattern_length=8, anchor_half_width=4, search_half_width=8, slip_depth=16,
                              slots=MIXED)

    def angle(row):
        return degrees(10 + (90 * quarters if row >= START + jump else 0))

    cycles, cfg_in, sent = make_case(config, rows, angle, noise=2.0, seed=quarters, gaps=gaps)
    result = cm.CprModel().run(cycles, cfg_in)
    return config, result, sent


@pytest.mark.parametrize("quarters", [1, 2, 3])
def test_slip_corrected_once(quarters):
    config, result, sent = slip_case(quarters)
    assert wrong_lanes(result, sent, config.latency) == []

    epoch = result.epoch_at(START)
    slips = [decision.slip for decision in epoch.decisions]
    assert set(slips[:140]) == {0}
    assert set(slips[160:]) == {(-quarters) % 4}
    late = START + 150 + config.search_depth + cm.FEEDBACK_ROWS + 10
    assert epoch.trace(late)["tag"] == quarters % 4
    assert epoch.trace(late)["slip"] == (-quarters) % 4


def test_tag_added_to_every_lane():
    config, result, sent = slip_case(1)
    epoch = result.epoch_at(START)
    changes = [row for row in range(START, START + 399) if epoch.trace(row)["tag"] != epoch.trace(row + 1)["tag"]]
    assert changes
    for row in changes:
        trace = epoch.trace(row)
        for lane in range(cm.LANES):
            phase = cm.lane_phase(trace["previous_anchor"], trace["anchor"], trace["following_anchor"], trace["tag"],
                                  lane, trace["previous_anchored"])
            assert trace["phase"][lane] == phase
        j = epoch.local(row)
        offsets = (epoch.phase[j] - epoch.phase_base[j]) % 4096
        assert offsets.tolist() == [1024 * trace["tag"]] * cm.LANES


def test_first_anchor_not_interpolated_from_reset():
    config = Config(pattern_length=1, anchor_half_width=0, search_half_width=0, slip_depth=8)
    cycles, cfg_in, sent = make_case(config, 50, lambda row: degrees(30))
    result = cm.CprModel().run(cycles, cfg_in)
    epoch = result.epoch_at(START)
    first = epoch.trace(START)
    assert not first["previous_anchored"] and first["previous_anchor"] == 0
    assert first["anchor"] == 341
    assert first["phase"][:4] == [341] * 4
    assert wrong_lanes(result, sent, config.latency) == []


# DECISION QUEUE

def test_decision_visibility():
    decisions = [Decision(20, 0, 1)]
    leaving = [(row, 0, row == 20) for row in range(10, 21)]
    slips = cm.slips_on_leaving(leaving, decisions, slip_depth=8)
    assert slips == [0] * 6 + [1] * 5

    slips = cm.slips_on_leaving(leaving, decisions, slip_depth=12)
    assert slips == [0] * 2 + [1] * 9


def test_no_decision_from_a_later_segment():
    decisions = [Decision(2, 0, 1), Decision(8, 1, 3)]
    leaving = [(row, 0, row == 2) for row in range(0, 6)] + [(row, 1, row == 8) for row in range(7, 12)]
    assert cm.slips_on_leaving(leaving, decisions, slip_depth=16) == [1, 1, 1, 1, 1, 1, 3, 3, 3, 3, 3]

    # two segment starts between a row and the next pilot, where a parity bit would alias
    decisions = [Decision(0, 0, 1), Decision(5, 2, 2)]
    leaving = [(0, 0, True), (1, 0, False), (3, 1, False), (5, 2, True)]
    assert cm.slips_on_leaving(leaving, decisions, slip_depth=16) == [1, 1, 1, 2]


def test_segment_end_keeps_own_slip():
    # one pilot in 16 slots, so pilot rows alternate with rows without a pilot
    slots = [Slot(QPSK, True, 1)] + [Slot(QAM16), Slot(QPSK), Slot(QAM64)] * 5
    config = Config(pattern_length=16, anchor_half_width=6, search_half_width=5, slip_depth=12, slots=slots)
    gaps = (200, 201, 202)
    config, result, sent = slip_case(1, jump=203, config=config, gaps=gaps)
    assert wrong_lanes(result, sent, config.latency) == []
    epoch = result.epoch_at(START)
    assert epoch.trace(START + 199)["segment"] == 0
    assert epoch.trace(START + 203)["segment"] == 1
    assert epoch.trace(START + 203)["slip"] == 3


# LATENCY, RESET AND RESTART

def single_row_case(row_edge, reset_high=RESET_EDGES, extra=()):
    cycles = [CycleIn(0, 0, 0, 1, 0)] * reset_high + [IDLE] * 200
    data = cm.pack_lanes([(181, 181)] * 8)
    cycles[row_edge] = CycleIn(1, 1, 0, 1, data)
    for edge in extra:
        cycles[edge] = CycleIn(1, 1, 0, 1, data)
    return cycles


def test_latency_and_reset_timing():
    latency = Config().latency
    assert latency == 62

    result = cm.CprModel().run(single_row_case(RESET_EDGES + 3))
    valid = [edge for edge, out in enumerate(result.outputs) if out.dm_valid]
    assert valid == [RESET_EDGES + 3 + latency]
    assert [out.check for out in result.outputs[:5]] == [0, 0, 0, 0, 1]

    # the row sampled two edges after the first high edge is ignored
    result = cm.CprModel().run(single_row_case(RESET_EDGES + 2))
    assert not any(out.dm_valid for out in result.outputs)

    # a reset in mid-traffic blanks four edges, then holds the outputs low
    cycles = single_row_case(RESET_EDGES + 3, extra=range(RESET_EDGES + 4, RESET_EDGES + 100))
    cycles[120:130] = [CycleIn(0, 1, 0, 1, cycles[100].eq_data)] * 10
    result = cm.CprModel().run(cycles)
    checks = [out.check for out in result.outputs[118:126]]
    assert checks == [1, 1, 0, 0, 0, 0, 1, 1]
    assert result.outputs[119].dm_valid and not result.outputs[124].dm_valid

    with pytest.raises(ValueError):
        cm.CprModel().run([CycleIn(0, 0, 0, 1, 0)] * 7 + [IDLE] * 20)


def test_restart_drops_older_rows():
    new = Config(pattern_length=1, anchor_half_width=10, search_half_width=20, slip_depth=30)
    data = cm.pack_lanes([(181, 181)] * 8)
    cycles = [CycleIn(0, 0, 0, 1, 0)] * RESET_EDGES + [CycleIn(1, 1, 0, 1, data)] * 400
    cycles[200] = CycleIn(1, 1, 1, 1, data)
    cfg_in = [(20, word) for word in cm.config_packets(new)]
    result = cm.CprModel().run(cycles, cfg_in)
    assert [epoch.start for epoch in result.epochs] == [RESET_EDGES + 3, 200]

    valid = [bool(out.dm_valid) for out in result.outputs]
    assert valid[200 + 1] and not valid[200 + 2]
    assert not any(valid[202:200 + new.latency])
    assert valid[200 + new.latency]
    assert result.outputs[200 + new.latency].dm_sync == 1
    assert result.outputs[200 + new.latency + 1].dm_sync == 0


# CONFIGURATION DECODER

def feed(decoder, words, edge=0):
    out = []
    for word in words:
        out += decoder.take(word, edge)
    return out


def test_forwarding_table():
    write = cm.write_packet(cm.ADDRESS_WINDOWS, [5 | 7 << 8], hop=3, tag=9)
    decoder = cm.ConfigDecoder()
    out = feed(decoder, write)
    assert out == [write[0] - (1 << 25), write[1]]
    assert decoder.shadow[cm.ADDRESS_WINDOWS] == 4 | 4 << 8

    broadcast = cm.write_packet(cm.ADDRESS_WINDOWS, [5 | 7 << 8], hop=3, broadcast=True)
    assert feed(decoder, broadcast) == broadcast
    assert decoder.shadow[cm.ADDRESS_WINDOWS] == 5 | 7 << 8

    local = cm.write_packet(cm.ADDRESS_SLIP, [40])
    assert feed(decoder, local) == []
    assert decoder.shadow[cm.ADDRESS_SLIP] == 40

    status = [cm.header(cm.OP_STATUS, hop=2, length=1, tag=4), cm.payload(0x21)]
    assert feed(decoder, status) == status

    request = cm.status_request(hop=0, tag=0x5A, extra=[1, 2])
    feed(decoder, [cm.payload(3)])
    reply = feed(decoder, request)
    assert reply == [cm.header(cm.OP_STATUS, 0, False, 0, 1, 0x5A), cm.payload(cm.STATUS_STRAY_PAYLOAD)]
    assert feed(decoder, cm.status_request())[1] == 0

    assert feed(decoder, cm.status_request(broadcast=True, tag=1)) == cm.status_request(broadcast=True, tag=1)
    assert feed(decoder, cm.status_request(hop=1, tag=1)) == cm.status_request(hop=0, tag=1)

    reserved = [cm.header(7, broadcast=True, length=1), cm.payload(9)]
    assert feed(decoder, reserved) == reserved
    assert feed(decoder, cm.status_request())[1] == 0
    reserved = [cm.header(5, hop=0, length=1), cm.payload(9)]
    assert feed(decoder, reserved) == []
    forwarded = [cm.header(6, hop=4, length=1), cm.payload(9)]
    assert feed(decoder, forwarded) == [cm.header(6, hop=3, length=1), cm.payload(9)]
    assert feed(decoder, cm.status_request())[1] == cm.STATUS_RESERVED_OPCODE

    feed(decoder, cm.write_packet(0x05, [1, 2]))
    assert feed(decoder, cm.status_request())[1] == cm.STATUS_UNMAPPED_WRITE

    feed(decoder, cm.write_packet(0x3F, [6, 3]))
    assert decoder.shadow[0x3F] == 6 and decoder.shadow[0x00] == 3


def test_apply_and_pending_sets():
    decoder = cm.ConfigDecoder()
    feed(decoder, cm.write_packet(cm.ADDRESS_WINDOWS, [10 | 3 << 8]) + cm.apply_packet(), edge=5)
    feed(decoder, cm.write_packet(cm.ADDRESS_WINDOWS, [20 | 3 << 8]))
    assert decoder.pending.anchor_half_width == 10
    assert decoder.pending_edge == 5
    assert feed(decoder, cm.status_request())[1] == cm.STATUS_PENDING

    feed(decoder, cm.write_packet(cm.ADDRESS_SLIP, [7]) + cm.apply_packet())
    assert decoder.pending.anchor_half_width == 10
    assert feed(decoder, cm.status_request())[1] == cm.STATUS_PENDING | cm.STATUS_APPLY_REJECTED

    # writes after the apply stay in the shadow set, two applies keep the later one
    data = cm.pack_lanes([(181, 181)] * 8)
    cycles = [CycleIn(0, 0, 0, 1, 0)] * RESET_EDGES + [CycleIn(1, 1, 0, 1, data)] * 600
    for edge in (100, 200, 300, 400):
        cycles[edge] = CycleIn(1, 1, 1, 1, data)
    words = [(20, w) for w in cm.write_packet(cm.ADDRESS_WINDOWS, [10 | 3 << 8]) + cm.apply_packet()]
    words += [(40, w) for w in cm.write_packet(cm.ADDRESS_WINDOWS, [20 | 3 << 8])]
    words += [(150, w) for w in cm.apply_packet()]
    words += [(160, w) for w in cm.write_packet(cm.ADDRESS_WINDOWS, [30 | 3 << 8]) + cm.apply_packet()]
    result = cm.CprModel().run(cycles, words)
    assert [epoch.start for epoch in result.epochs] == [RESET_EDGES + 3, 100, 200]
    assert [epoch.config.anchor_half_width for epoch in result.epochs] == [4, 10, 30]
    assert result.warnings == []


def test_resync_after_stray_payload():
    decoder = cm.ConfigDecoder()
    packet = cm.write_packet(cm.ADDRESS_PATTERN, [8, 2 | 5 << 8, 24], hop=1)
    out = feed(decoder, [cm.payload(0x11), cm.payload(0x22)] + packet)
    assert out == [packet[0] - (1 << 25)] + packet[1:]
    assert decoder.status == cm.STATUS_STRAY_PAYLOAD

    # a header inside a packet ends it, and the words already written stay
    cut = cm.write_packet(cm.ADDRESS_PATTERN, [8, 2 | 5 << 8, 24])
    out = feed(decoder, cut[:2] + cm.write_packet(cm.ADDRESS_SLIP, [33]) + [cm.payload(0x44)])
    assert out == []
    assert decoder.shadow[cm.ADDRESS_PATTERN] == 8
    assert decoder.shadow[cm.ADDRESS_WINDOWS] == 4 | 4 << 8
    assert decoder.shadow[cm.ADDRESS_SLIP] == 33
    assert decoder.status == cm.STATUS_STRAY_PAYLOAD | cm.STATUS_CUT_SHORT

    # a reset in mid-packet drops the rest of it, and the next header is taken
    cycles = [CycleIn(0, 0, 0, 1, 0)] * RESET_EDGES + [IDLE] * 40 + [CycleIn(0, 0, 0, 1, 0)] * 10 + [IDLE] * 100
    forwarded = cm.write_packet(cm.ADDRESS_SLOT, list(range(10)), hop=2)
    words = [(20, w) for w in forwarded[:5]] + [(50, w) for w in forwarded[5:]]
    words += [(80, w) for w in cm.status_request(hop=1, tag=3)]
    result = cm.CprModel().run(cycles, words)
    assert result.cfg_out == [forwarded[0] - (1 << 25)] + forwarded[1:5] + cm.status_request(hop=0, tag=3)


# BIT-EXACT CROSS-CHECK

def scalar_epoch(config, valid, sync, lanes, test_phases):
    """Row outputs of one epoch computed one symbol at a time from the unit functions."""
    count = len(valid)
    half_width = config.anchor_half_width
    search = config.search_half_width
    reach = config.search_reach
    length = config.pattern_length

    classes, pilots, symbols, segments = [], [], [], []
    base, segment, previous = 0, -1, False
    for row in range(count):
        if valid[row]:
            if sync[row]:
                base = 0
            if sync[row] or not previous:
                segment += 1
        slots = [config.slots[(base + lane) % length] for lane in range(cm.LANES)]
        classes.append([slot.slot_class if valid[row] else 0 for slot in slots])
        pilots.append([slot.pilot and valid[row] for slot in slots])
        symbols.append([slot.symbol for slot in slots])
        segments.append(segment)
        if valid[row]:
            base = (base + cm.LANES) % length
        previous = valid[row]

    def row_sum(row):
        if not 0 <= row < count or not valid[row]:
            return 0, 0, 0
        total_re = total_im = flag = 0
        for lane in range(cm.LANES):
            if classes[row][lane] == QPSK:
                p, r = cm.fourth_power(*lanes[row][lane])
                total_re += p
                total_im += r
                flag = 1
        return total_re, total_im, flag

    anchors, anchored = {}, {}
    unwrapped, seen = 0, False
    for row in range(-half_width - 2, count + 2):
        sums = [row_sum(k) for k in range(row - half_width, row + half_width + 1)]
        if sum(s[2] for s in sums):
            unwrapped = cm.unwrap(unwrapped, cm.raw_anchor(sum(s[0] for s in sums), sum(s[1] for s in sums)))
            seen = True
        anchors[row] = unwrapped
        anchored[row] = seen

    tags, coarse, distances, derotated, decisions = {}, {}, {}, {}, []
    feedback = config.search_depth + cm.FEEDBACK_ROWS
    for row in range(count + reach):
        if row < count:
            earlier = [d for d in decisions if d.row <= row - feedback]
            tags[row] = (-earlier[-1].slip) % 4 if earlier else 0
            coarse[row] = []
            for lane in range(cm.LANES):
                phase = cm.lane_phase(anchors[row - 1], anchors[row], anchors[row + 1], tags[row], lane,
                                      anchored[row - 1])
                coarse[row].append(cm.coarse_rotate(*lanes[row][lane], phase))
                kind = classes[row][lane] if valid[row] else QPSK
                distances[cm.LANES * row + lane] = cm.test_distances(*coarse[row][-1], kind, test_phases)
        done = row - reach
        if done < 0:
            continue
        derotated[done] = []
        for lane in range(cm.LANES):
            n = cm.LANES * done + lane
            sums = [0] * test_phases
            for j in range(n - search, n + search + 1):
                for k, value in enumerate(distances.get(j, [0] * test_phases)):
                    sums[k] += value
            choice = cm.choose_phase(sums)
            kind = classes[done][lane] if valid[done] else QPSK
            derotated[done].append(cm.derotate(*coarse[done][lane], kind, choice, test_phases))
        if any(pilots[done]):
            lane = pilots[done].index(True)
            _, slip = cm.pilot_slip(*derotated[done][lane], symbols[done][lane], tags[done])
            decisions.append(Decision(done, segments[done], slip))

    outputs = []
    for row in range(count):
        if not valid[row]:
            outputs.append(None)
            continue
        following = [d for d in decisions if d.row >= row]
        earlier = [d for d in decisions if d.row < row]
        slip = earlier[-1].slip if earlier else 0
        if following and following[0].row <= row + config.slip_depth - cm.DECISION_MARGIN:
            if following[0].segment == segments[row]:
                slip = following[0].slip
        turns = (slip + tags[row]) % 4
        outputs.append([cm.quarter_turns(i, q, turns) for i, q in derotated[row]])
    return outputs


@pytest.mark.parametrize("test_phases", [8, 5])
def test_arrays_match_unit_functions(test_phases):
    classes = [QAM64, QAM16, QAM64, QPSK, QAM16, QAM64, QAM16, QPSK, QAM64, QPSK, QAM16, QAM64, QPSK, QAM16, QAM64,
               QAM16, QPSK, QAM64, QAM16]
    slots = [Slot(QPSK, True, 3)] + [Slot(kind) for kind in classes]
    config = Config(pattern_length=20, anchor_half_width=5, search_half_width=11, slip_depth=8, slots=slots)

    def angle(row):
        return degrees(0.9 * row + (90 if row > START + 120 else 0) + (180 if row > START + 210 else 0))

    gaps = (40, 41, 97, 150, 151, 152, 153)
    cycles, cfg_in, sent = make_case(config, 260, angle, noise=25.0, seed=test_phases, gaps=gaps, syncs=(70, 180))
    result = cm.CprModel(test_phases=test_phases).run(cycles, cfg_in)
    epoch = result.epoch_at(START)
    rows = list(epoch.rows())
    valid = [bool(cycles[row].eq_valid) for row in rows]
    sync = [bool(cycles[row].eq_sync) for row in rows]
    lanes = [cm.unpack_lanes(cycles[row].eq_data) for row in rows]
    expected = scalar_epoch(epoch.config, valid, sync, lanes, test_phases)

    compared = 0
    for row, words in zip(rows, expected):
        if row + config.latency >= len(result.outputs):
            break
        out = result.outputs[row + config.latency]
        if words is None:
            assert out.dm_valid == 0
            continue
        assert cm.unpack_lanes(out.dm_data) == words, row
        compared += 1
    assert compared == 260 - len(gaps)
    assert len({d.slip for d in epoch.decisions}) > 1


def test_unit_constants():
    angles = tuple(round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(12))
    assert angles == cm.CORDIC_ANGLES
    assert cm.SINE_TABLE[0] == 0 and cm.SINE_TABLE[256] == 512 and cm.SINE_TABLE[128] == 362
    assert cm.test_offsets(8) == [-56, -40, -24, -8, 8, 24, 40, 56]
    assert cm.test_coefficients(8)[0] == (510, -44)
    assert cm.rhaz(3, 1) == 2 and cm.rhaz(-3, 1) == -2 and cm.rhaz(-5, 2) == -1
    assert cm.quarter_turns(-512, 7, 2) == (511, -7)
    assert cm.quarter_turns(3, -512, 1) == (511, 3)
    assert cm.distance(100, -60, QAM16) == (36 * 36 + 4 * 4) >> 5
    assert cm.distance(-250, 255, QAM64) == (26 * 26 + 31 * 31) >> 3
    assert cm.distance(192 + 91, 64, QAM16) == 255 and cm.distance(192 + 90, 64, QAM16) < 255
    assert cm.distance(-224 - 46, 32, QAM64) == 255 and cm.distance(-224 - 45, 32, QAM64) < 255
    assert cm.pilot_slip(-100, 100, 0, 1) == (3, 2)


# CASE FILES

def test_case_files(tmp_path):
    config = Config(pattern_length=8, anchor_half_width=2, search_half_width=3, slip_depth=8, slots=MIXED)
    cycles, cfg_in, _ = make_case(config, 50, lambda row: degrees(20))
    with open(tmp_path / "stim.txt", "w") as stim:
        for cycle in cycles:
            stim.write(f"{cycle.rst_n:x} {cycle.eq_valid:x} {cycle.eq_sync:x} {cycle.cfg_out_ready:x} "
                       f"{cycle.eq_data:040x}\n")
    with open(tmp_path / "cfg_in.txt", "w") as words:
        words.write("".join(f"{edge:08x} {word:08x}\n" for edge, word in cfg_in))
    (tmp_path / "meta.txt").write_text("load_start 90\ncycles 1\n")

    run_model.run_case(tmp_path)
    lines = (tmp_path / "expect.txt").read_text().splitlines()
    assert len(lines) == len(cycles)
    assert all(len(line.split()) == 6 for line in lines)
    first = START + config.latency
    assert lines[first].split()[:5] == ["1", "1", "1", "4924", "01"]
    assert lines[first - 1] == "1 0 0 0000 00 " + "0" * 40
    assert lines[0].startswith("0 ")
    assert (tmp_path / "cfg_out.txt").read_text() == ""
    meta = (tmp_path / "meta.txt").read_text().split("\n")
    assert meta[:3] == [f"cycles {len(cycles)}", f"latency {config.latency}", "load_start 90"]
