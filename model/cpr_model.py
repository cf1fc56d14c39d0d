import math
from bisect import bisect_right
from collections import deque
from dataclasses import dataclass, field, replace
from typing import NamedTuple

import numpy as np


# CONSTANTS

LANES = 8
MAX_SLOTS = 32

QPSK = 0
QAM16 = 1
QAM64 = 2

OP_WRITE = 0
OP_APPLY = 1
OP_STATUS_REQUEST = 2
OP_STATUS = 3

ADDRESS_PATTERN = 0x00
ADDRESS_WINDOWS = 0x01
ADDRESS_SLIP = 0x02
ADDRESS_SLOT = 0x20

STATUS_APPLY_REJECTED = 1 << 0
STATUS_UNMAPPED_WRITE = 1 << 1
STATUS_CUT_SHORT = 1 << 2
STATUS_STRAY_PAYLOAD = 1 << 3
STATUS_RESERVED_OPCODE = 1 << 4
STATUS_PENDING = 1 << 5
STICKY_BITS = 0x1F

ANCHOR_LINE_EXTRA = 16      # D_a - M
SEARCH_LINE_EXTRA = 12      # D_s - ceil(K/8)
FIXED_LATENCY = 41
FEEDBACK_ROWS = 16          # rows c >= c' + D_s + 16 carry the new F
DECISION_MARGIN = 4         # visible when c' <= c + D_p - 4
APPLY_EDGES = 8
SEGMENT_COUNT = 64          # segment starts counted in 6 bits
MIN_RESET_EDGES = 8
FIRST_ROW_AFTER_RESET = 3   # edges after t_r
FIRST_WORD_AFTER_RESET = 4
RESET_UNCHECKED_EDGES = 4   # dm_valid is low from the fifth edge after rst_n falls

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
LANE_WEIGHTS = tuple(2 * lane - 7 for lane in range(LANES))
DISTANCE_SHIFT = {QAM16: 5, QAM64: 3}


# COMMON ARITHMETIC

def rhaz(x, n):
    half = 1 << (n - 1)
    if x >= 0:
        return (x + half) >> n
    return -((half - x) >> n)


def sat10(x):
    return max(-512, min(511, x))


def round_constant(x):
    return int(math.copysign(math.floor(abs(x) + 0.5), x))


def rot(i, q, cosine, sine):
    return sat10(rhaz(i * cosine + q * sine, 9)), sat10(rhaz(q * cosine - i * sine, 9))


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


# ANCHOR ESTIMATOR

def fourth_power(i, q):
    a = (i * i - q * q) >> 8
    b = (i * q) >> 7
    return (a * a - b * b) >> 9, (a * b) >> 8


def cordic_angle(u, v):
    if u < 0:
        x, y, theta = -u, -v, 32768
    else:
        x, y, theta = u, v, 0
    for step, alpha in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, theta = x + (y >> step), y - (x >> step), theta + alpha
        else:
            x, y, theta = x - (y >> step), y + (x >> step), theta - alpha
    return theta % 65536


def raw_anchor(sum_re, sum_im):
    theta = cordic_angle(-sum_re, -sum_im)
    return ((theta + 32) >> 6) % 1024


def unwrap(unwrapped, raw):
    return (unwrapped + signed(raw - unwrapped, 10)) % 4096


# INTERPOLATOR AND COARSE ROTATION

SINE_TABLE = tuple(round_constant(512 * math.sin(2 * math.pi * k / 1024)) for k in range(257))


def lane_phase(previous, current, following, quadrant_tag, lane, previous_anchored=True):
    if lane <= 3:
        delta = signed(current - previous, 12) if previous_anchored else 0
    else:
        delta = signed(following - current, 12)
    offset = (LANE_WEIGHTS[lane] * delta + 8) >> 4
    return (current + offset + 1024 * quadrant_tag) % 4096


def coarse_coefficients(theta):
    theta10 = ((theta + 2) >> 2) % 1024
    quadrant_index, index = theta10 >> 8, theta10 & 255
    cosine, sine = SINE_TABLE[256 - index], SINE_TABLE[index]
    return ((cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine))[quadrant_index]


def coarse_rotate(i, q, theta):
    return rot(i, q, *coarse_coefficients(theta))


# SEARCH ARRAY AND DEROTATOR

def test_offsets(test_phases=8):
    return [16 * k - 8 * (test_phases - 1) for k in range(test_phases)]


def test_coefficients(test_phases=8):
    angles = [2 * math.pi * offset / 4096 for offset in test_offsets(test_phases)]
    return [(round_constant(512 * math.cos(a)), round_constant(512 * math.sin(a))) for a in angles]


def nearest_error(x, slot_class):
    if slot_class == QAM16:
        n = min(1, max(-2, x >> 7))
        return x - (2 * n + 1) * 64
    n = min(3, max(-4, x >> 6))
    return x - (2 * n + 1) * 32


def distance(i, q, slot_class):
    if slot_class not in DISTANCE_SHIFT:
        return 0
    error_i = nearest_error(i, slot_class)
    error_q = nearest_error(q, slot_class)
    return min(255, (error_i * error_i + error_q * error_q) >> DISTANCE_SHIFT[slot_class])


def test_distances(i, q, slot_class, test_phases=8):
    return [distance(*rot(i, q, c, s), slot_class) for c, s in test_coefficients(test_phases)]


def window_sums(distances, half_width):
    # distances: one list of test distances per symbol, in symbol order
    count = len(distances)
    phases = len(distances[0]) if count else 0
    sums = []
    for n in range(count):
        total = [0] * phases
        for j in range(max(0, n - half_width), min(count, n + half_width + 1)):
            for k in range(phases):
                total[k] += distances[j][k]
        sums.append(total)
    return sums


def choose_phase(sums):
    return min(range(len(sums)), key=lambda k: (sums[k], k))


def derotate(i, q, slot_class, choice, test_phases=8):
    if slot_class == QPSK:
        return i, q
    return rot(i, q, *test_coefficients(test_phases)[choice])


# SLIP CORRECTOR

def quadrant(i, q):
    if q >= 0:
        return 0 if i >= 0 else 1
    return 2 if i < 0 else 3


def pilot_slip(i, q, symbol, quadrant_tag):
    turns = (symbol - quadrant(i, q)) % 4
    return turns, (turns - quadrant_tag) % 4


def negate10(x):
    return 511 if x == -512 else -x


def quarter_turns(i, q, turns):
    turns %= 4
    if turns == 1:
        return negate10(q), i
    if turns == 2:
        return negate10(i), negate10(q)
    if turns == 3:
        return q, negate10(i)
    return i, q


class Decision(NamedTuple):
    row: int
    segment: int
    slip: int


def slips_on_leaving(leaving, decisions, slip_depth):
    """s_row for each valid row as it leaves the slip line.

    leaving holds (row, segment, is_pilot) in row order, decisions the Decision of every pilot row in row order.
    """
    waiting = deque()
    following = 0
    last = 0
    result = []
    for row, segment, is_pilot in leaving:
        while following < len(decisions) and decisions[following].row <= row + slip_depth - DECISION_MARGIN:
            waiting.append(decisions[following])
            following += 1
        slip = last
        if waiting:
            oldest = waiting[0]
            if (oldest.segment - segment) % SEGMENT_COUNT == 0:
                slip = oldest.slip
        if is_pilot:
            taken = waiting.popleft()
            assert taken.row == row
            last = taken.slip
        result.append(slip)
    return result


# CONFIGURATION REGISTERS

@dataclass
class Slot:
    slot_class: int = QPSK
    pilot: bool = False
    symbol: int = 0


@dataclass
class Config:
    pattern_length: int = 1
    anchor_half_width: int = 4     # M
    search_half_width: int = 4     # K
    slip_depth: int = 16           # D_p
    slots: list = field(default_factory=list)

    def __post_init__(self):
        self.slots = [replace(slot) for slot in self.slots] + [Slot() for _ in range(MAX_SLOTS - len(self.slots))]

    @property
    def search_reach(self):
        return -(-self.search_half_width // 8)

    @property
    def anchor_depth(self):
        return self.anchor_half_width + ANCHOR_LINE_EXTRA

    @property
    def search_depth(self):
        return self.search_reach + SEARCH_LINE_EXTRA

    @property
    def latency(self):
        return self.anchor_half_width + self.search_reach + self.slip_depth + FIXED_LATENCY

    def is_legal(self):
        if not 1 <= self.pattern_length <= MAX_SLOTS:
            return False
        for slot in self.slots[:self.pattern_length]:
            if slot.slot_class not in (QPSK, QAM16, QAM64):
                return False
            if slot.pilot and slot.slot_class != QPSK:
                return False
        return self.anchor_half_width <= 31 and self.search_half_width <= 31 and 8 <= self.slip_depth <= 64

    def registers(self):
        values = {
            ADDRESS_PATTERN: self.pattern_length,
            ADDRESS_WINDOWS: self.anchor_half_width | (self.search_half_width << 8),
            ADDRESS_SLIP: self.slip_depth,
        }
        for index, slot in enumerate(self.slots):
            values[ADDRESS_SLOT + index] = slot.slot_class | (int(slot.pilot) << 2) | (slot.symbol << 3)
        return values

    @classmethod
    def from_registers(cls, values):
        slots = []
        for index in range(MAX_SLOTS):
            value = values[ADDRESS_SLOT + index]
            slots.append(Slot(value & 3, bool(value >> 2 & 1), value >> 3 & 3))
        return cls(
            pattern_length=values[ADDRESS_PATTERN] & 0x3F,
            anchor_half_width=values[ADDRESS_WINDOWS] & 0x3F,
            search_half_width=values[ADDRESS_WINDOWS] >> 8 & 0x1F,
            slip_depth=values[ADDRESS_SLIP] & 0x7F,
            slots=slots,
        )


def is_mapped(address):
    return address in (ADDRESS_PATTERN, ADDRESS_WINDOWS, ADDRESS_SLIP) or address >= ADDRESS_SLOT


# PACKETS

class Header(NamedTuple):
    broadcast: bool
    hop: int
    opcode: int
    address: int
    length: int
    tag: int


def header(opcode, hop=0, broadcast=False, address=0, length=0, tag=0):
    return ((1 << 31) | (int(broadcast) << 30) | ((hop & 0x1F) << 25) | ((opcode & 7) << 22)
            | ((address & 0x3F) << 16) | ((length & 0xFF) << 8) | (tag & 0xFF))


def payload(data):
    return data & 0x7FFFFFFF


def is_header(word):
    return bool(word >> 31 & 1)


def decode_header(word):
    return Header(bool(word >> 30 & 1), word >> 25 & 0x1F, word >> 22 & 7, word >> 16 & 0x3F, word >> 8 & 0xFF,
                  word & 0xFF)


def write_packet(address, values, hop=0, broadcast=False, tag=0):
    values = list(values)
    return [header(OP_WRITE, hop, broadcast, address, len(values), tag)] + [payload(v) for v in values]


def apply_packet(hop=0, broadcast=False, tag=0, extra=()):
    extra = list(extra)
    return [header(OP_APPLY, hop, broadcast, 0, len(extra), tag)] + [payload(v) for v in extra]


def status_request(hop=0, broadcast=False, tag=0, extra=()):
    extra = list(extra)
    return [header(OP_STATUS_REQUEST, hop, broadcast, 0, len(extra), tag)] + [payload(v) for v in extra]


def config_packets(config, hop=0, broadcast=False, tag=0, apply=True):
    values = config.registers()
    words = write_packet(ADDRESS_PATTERN, [values[a] for a in range(3)], hop, broadcast, tag)
    words += write_packet(ADDRESS_SLOT, [values[ADDRESS_SLOT + s] for s in range(MAX_SLOTS)], hop, broadcast, tag)
    if apply:
        words += apply_packet(hop, broadcast, tag)
    return words


# CONFIGURATION DECODER

def default_registers():
    return {address: value for address, value in Config().registers().items()}


@dataclass
class OpenPacket:
    address: int
    remaining: int
    write: bool
    forward: bool
    index: int = 0


class ConfigDecoder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.shadow = default_registers()
        self.pending = None
        self.pending_edge = None
        self.apply_edge = None
        self.status = 0
        self.packet = None

    def status_word(self):
        return self.status | (STATUS_PENDING if self.pending is not None else 0)

    def take(self, word, edge=0):
        if is_header(word):
            return self._take_header(word, edge)
        if self.packet is None:
            self.status |= STATUS_STRAY_PAYLOAD
            return []
        packet = self.packet
        forwarded = [word] if packet.forward else []
        if packet.write:
            address = (packet.address + packet.index) % 64
            if is_mapped(address):
                self.shadow[address] = word & 0x7FFFFFFF
            else:
                self.status |= STATUS_UNMAPPED_WRITE
        packet.index += 1
        packet.remaining -= 1
        if packet.remaining == 0:
            self.packet = None
        return forwarded

    def _take_header(self, word, edge):
        if self.packet is not None:
            self.status |= STATUS_CUT_SHORT
            self.packet = None
        fields = decode_header(word)
        write = False
        forward = False
        out = []
        if fields.opcode == OP_STATUS:
            forward = True
            out.append(word)
        elif fields.broadcast:
            forward = True
            out.append(word)
            if fields.opcode == OP_WRITE:
                write = True
            elif fields.opcode == OP_APPLY:
                self._apply(edge)
        elif fields.hop > 0:
            forward = True
            out.append(word & ~(0x1F << 25) | ((fields.hop - 1) << 25))
        elif fields.opcode == OP_WRITE:
            write = True
        elif fields.opcode == OP_APPLY:
            self._apply(edge)
        elif fields.opcode == OP_STATUS_REQUEST:
            out.append(header(OP_STATUS, 0, False, 0, 1, fields.tag))
            out.append(payload(self.status_word()))
            self.status &= ~STICKY_BITS
        else:
            self.status |= STATUS_RESERVED_OPCODE
        if fields.length:
            self.packet = OpenPacket(fields.address, fields.length, write, forward)
        return out

    def _apply(self, edge):
        self.apply_edge = edge
        config = Config.from_registers(self.shadow)
        if config.is_legal():
            self.pending = config
            self.pending_edge = edge
        else:
            self.status |= STATUS_APPLY_REJECTED


# ROW PACKING

def pack_lanes(lanes):
    data = 0
    for lane, (i, q) in enumerate(lanes):
        data |= ((i & 0x3FF) | ((q & 0x3FF) << 10)) << (20 * lane)
    return data


def unpack_lanes(data):
    return [(signed(data >> (20 * lane), 10), signed(data >> (20 * lane + 10), 10)) for lane in range(LANES)]


class CycleIn(NamedTuple):
    rst_n: int
    eq_valid: int
    eq_sync: int
    cfg_out_ready: int
    eq_data: int


class CycleOut(NamedTuple):
    check: int
    dm_valid: int
    dm_sync: int
    dm_class: int
    dm_pilot: int
    dm_data: int


IDLE_OUTPUT = CycleOut(1, 0, 0, 0, 0, 0)


# ARRAY ARITHMETIC

def _rhaz_array(x, n):
    half = 1 << (n - 1)
    return np.where(x >= 0, (x + half) >> n, -((half - x) >> n))


def _rot_array(i, q, cosine, sine):
    real = np.clip(_rhaz_array(i * cosine + q * sine, 9), -512, 511)
    imaginary = np.clip(_rhaz_array(q * cosine - i * sine, 9), -512, 511)
    return real, imaginary


def _signed_array(x, bits):
    half = 1 << (bits - 1)
    return ((x + half) & ((1 << bits) - 1)) - half


def _raw_anchor_array(sum_re, sum_im):
    assert np.all(np.abs(sum_re) < 1 << 23) and np.all(np.abs(sum_im) < 1 << 23)
    u = -sum_re
    v = -sum_im
    negative = u < 0
    x = np.where(negative, -u, u)
    y = np.where(negative, -v, v)
    theta = np.where(negative, 32768, 0)
    for step, alpha in enumerate(CORDIC_ANGLES):
        upper = y >= 0
        x, y = np.where(upper, x + (y >> step), x - (y >> step)), np.where(upper, y - (x >> step), y + (x >> step))
        theta = np.where(upper, theta + alpha, theta - alpha)
        assert np.all(np.abs(x) < 1 << 25) and np.all(np.abs(y) < 1 << 25)
    return ((theta % 65536 + 32) >> 6) % 1024


def _distance_array(i, q, classes):
    def error(x, shift, low, high, unit):
        n = np.clip(x >> shift, low, high)
        return x - (2 * n + 1) * unit

    error_i = error(i, 7, -2, 1, 64)
    error_q = error(q, 7, -2, 1, 64)
    near16 = np.minimum(255, (error_i * error_i + error_q * error_q) >> 5)
    error_i = error(i, 6, -4, 3, 32)
    error_q = error(q, 6, -4, 3, 32)
    near64 = np.minimum(255, (error_i * error_i + error_q * error_q) >> 3)
    return np.where(classes == QAM16, near16, np.where(classes == QAM64, near64, 0))


def _quarter_turns_array(i, q, turns):
    negative_i = np.where(i == -512, 511, -i)
    negative_q = np.where(q == -512, 511, -q)
    real = np.select([turns == 1, turns == 2, turns == 3], [negative_q, negative_i, q], i)
    imaginary = np.select([turns == 1, turns == 2, turns == 3], [i, negative_q, negative_i], q)
    return real, imaginary


SINE_ARRAY = np.array(SINE_TABLE, dtype=np.int64)


# EPOCH

class Epoch:
    """Rows from one reset or restart to the next, all under one active configuration."""

    def __init__(self, start, config, restart):
        self.start = start
        self.config = config
        self.restart = restart
        self.valid = []
        self.sync = []
        self.data = []
        self.last_output_edge = None

    def add(self, valid, sync, data):
        self.valid.append(bool(valid))
        self.sync.append(bool(sync) and bool(valid))
        self.data.append(data if valid else 0)

    def close(self, last_output_edge):
        self.last_output_edge = last_output_edge

    def local(self, row):
        return row - self.start + self.first

    def rows(self):
        return range(self.start, self.start + len(self.valid))

    def compute(self, test_phases):
        config = self.config
        half_width = config.anchor_half_width
        search = config.search_half_width
        reach = config.search_reach
        count = len(self.valid)
        pad = half_width + reach + 2
        total = count + 2 * pad
        first = pad
        last = pad + count
        self.first = first
        self.last = last

        # INPUT ROWS
        valid = np.zeros(total, bool)
        valid[first:last] = self.valid
        sync = np.zeros(total, bool)
        sync[first:last] = self.sync
        lane_i = np.zeros((total, LANES), np.int64)
        lane_q = np.zeros((total, LANES), np.int64)
        for offset, data in enumerate(self.data):
            if data:
                lanes = unpack_lanes(data)
                lane_i[first + offset] = [lane[0] for lane in lanes]
                lane_q[first + offset] = [lane[1] for lane in lanes]

        # SLOT SEQUENCER
        length = config.pattern_length
        slots = config.slots[:length]
        pattern_class = np.array([slot.slot_class for slot in slots], np.int64)
        pattern_pilot = np.array([slot.pilot for slot in slots], bool)
        pattern_symbol = np.array([slot.symbol for slot in slots], np.int64)
        bases = np.zeros(total, np.int64)
        segments = np.full(total, -1, np.int64)
        base = 0
        segment = -1
        previous = False
        for j in range(first, last):
            if valid[j]:
                if sync[j]:
                    base = 0
                if sync[j] or not previous:
                    segment += 1
                bases[j] = base
                base = (base + LANES) % length
            else:
                bases[j] = base
            segments[j] = segment
            previous = valid[j]
        positions = (bases[:, None] + np.arange(LANES)) % length
        classes = np.where(valid[:, None], pattern_class[positions], 0)
        pilots = valid[:, None] & pattern_pilot[positions]
        symbols = pattern_symbol[positions]

        # ANCHOR ESTIMATOR
        qpsk = valid[:, None] & (classes == QPSK)
        a = (lane_i * lane_i - lane_q * lane_q) >> 8
        b = (lane_i * lane_q) >> 7
        row_re = np.where(qpsk, (a * a - b * b) >> 9, 0).sum(axis=1)
        row_im = np.where(qpsk, (a * b) >> 8, 0).sum(axis=1)
        assert np.all(np.abs(row_re) < 1 << 17) and np.all(np.abs(row_im) < 1 << 17)
        row_flag = qpsk.any(axis=1).astype(np.int64)
        index = np.arange(total)
        low = np.clip(index - half_width, 0, total)
        high = np.clip(index + half_width + 1, 0, total)

        def window(x):
            running = np.concatenate([[0], np.cumsum(x)])
            return running[high] - running[low]

        sum_re = window(row_re)
        sum_im = window(row_im)
        updates = window(row_flag) > 0
        raw = _raw_anchor_array(sum_re[updates], sum_im[updates])
        steps = _signed_array(np.diff(np.concatenate([[0], raw])), 10)
        unwrapped = np.cumsum(steps) % 4096
        taken = np.cumsum(updates) - 1
        anchor = np.where(taken >= 0, unwrapped[np.maximum(taken, 0)] if len(unwrapped) else 0, 0)

        # INTERPOLATOR
        anchored = taken >= 0
        previous_anchored = np.concatenate([[False], anchored[:-1]])
        previous_anchor = np.concatenate([[0], anchor[:-1]])
        following_anchor = np.concatenate([anchor[1:], anchor[-1:]])
        minus = np.where(previous_anchored, _signed_array(anchor - previous_anchor, 12), 0)
        plus = _signed_array(following_anchor - anchor, 12)
        lanes = np.arange(LANES)
        delta = np.where(lanes <= 3, minus[:, None], plus[:, None])
        phase_base = (anchor[:, None] + ((np.array(LANE_WEIGHTS) * delta + 8) >> 4)) % 4096

        # SEARCH, DEROTATION AND PILOT DECISIONS
        coefficients = test_coefficients(test_phases)
        test_cos = np.array([c for c, _ in coefficients], np.int64)
        test_sin = np.array([s for _, s in coefficients], np.int64)
        tag = np.zeros(total, np.int64)
        phase = np.zeros((total, LANES), np.int64)
        coarse_i = np.zeros((total, LANES), np.int64)
        coarse_q = np.zeros((total, LANES), np.int64)
        test_i = np.zeros((total, LANES, test_phases), np.int64)
        test_q = np.zeros((total, LANES, test_phases), np.int64)
        distances = np.zeros((total * LANES, test_phases), np.int64)
        choice = np.zeros((total, LANES), np.int64)
        out_i = np.zeros((total, LANES), np.int64)
        out_q = np.zeros((total, LANES), np.int64)
        qam = valid[:, None] & (classes != QPSK)
        pilot_rows = [j for j in range(first, last) if pilots[j].any()]
        decided_rows = []
        decided_slips = []
        decisions = []
        feedback = config.search_depth + FEEDBACK_ROWS

        # A decision reaches F after D_s + 16 rows and needs reach rows of distances, so chunks of
        # D_s + 16 - reach rows can take their tags from decisions already made.
        chunk = feedback - reach
        finished = first
        for start in range(first, last, chunk):
            stop = min(start + chunk, last)

            for j in range(start, stop):
                limit = j - feedback
                known = bisect_right(decided_rows, limit)
                assert known == bisect_right(pilot_rows, limit)
                tag[j] = (-decided_slips[known - 1]) % 4 if known else 0

            span = slice(start, stop)
            phase[span] = (phase_base[span] + 1024 * tag[span, None]) % 4096
            theta10 = ((phase[span] + 2) >> 2) % 1024
            quadrant_index = theta10 >> 8
            sine = SINE_ARRAY[theta10 & 255]
            cosine = SINE_ARRAY[256 - (theta10 & 255)]
            coarse_cos = np.choose(quadrant_index, [cosine, -sine, -cosine, sine])
            coarse_sin = np.choose(quadrant_index, [sine, cosine, -sine, -cosine])
            coarse_i[span], coarse_q[span] = _rot_array(lane_i[span], lane_q[span], coarse_cos, coarse_sin)
            test_i[span], test_q[span] = _rot_array(coarse_i[span, :, None], coarse_q[span, :, None], test_cos, test_sin)
            near = _distance_array(test_i[span], test_q[span], classes[span, :, None])
            near = np.where(qam[span, :, None], near, 0)
            distances[start * LANES:stop * LANES] = near.reshape(-1, test_phases)

            ready = stop if stop == last else stop - reach
            if ready <= finished:
                continue
            rows = slice(finished, ready)
            symbols_count = (ready - finished) * LANES
            part = distances[finished * LANES - search:ready * LANES + search]
            running = np.vstack([np.zeros((1, test_phases), np.int64), np.cumsum(part, axis=0)])
            sums = running[2 * search + 1:2 * search + 1 + symbols_count] - running[:symbols_count]
            choice[rows] = np.argmin(sums, axis=1).reshape(-1, LANES)
            picked = choice[rows, :, None]
            chosen_i = np.take_along_axis(test_i[rows], picked, axis=2)[..., 0]
            chosen_q = np.take_along_axis(test_q[rows], picked, axis=2)[..., 0]
            out_i[rows] = np.where(qam[rows], chosen_i, coarse_i[rows])
            out_q[rows] = np.where(qam[rows], chosen_q, coarse_q[rows])

            for j in pilot_rows[len(decided_rows):]:
                if j >= ready:
                    break
                lane = int(np.argmax(pilots[j]))
                turns, slip = pilot_slip(int(out_i[j, lane]), int(out_q[j, lane]), int(symbols[j, lane]), int(tag[j]))
                decided_rows.append(j)
                decided_slips.append(slip)
                decisions.append(Decision(j, int(segments[j]), slip))
            finished = ready

        # SLIP LINE READ SIDE
        leaving = [(j, int(segments[j]), bool(pilots[j].any())) for j in range(first, last) if valid[j]]
        row_slips = slips_on_leaving(leaving, decisions, config.slip_depth)
        slip = np.zeros(total, np.int64)
        slip[[j for j, _, _ in leaving]] = row_slips
        turns = np.repeat(((slip + tag) % 4)[:, None], LANES, axis=1)
        final_i, final_q = _quarter_turns_array(out_i, out_q, turns)

        # TRACE
        self.anchor = anchor
        self.anchored = anchored
        self.tag = tag
        self.phase = phase
        self.phase_base = phase_base
        self.coarse = (coarse_i, coarse_q)
        self.choice = choice
        self.derotated = (out_i, out_q)
        self.slip = slip
        self.final = (final_i, final_q)
        self.classes = classes
        self.pilots = pilots
        self.segments = segments
        self.decisions = [Decision(d.row - first + self.start, d.segment, d.slip) for d in decisions]

        # OUTPUT WORDS
        outputs = []
        for j in range(first, last):
            if not valid[j]:
                outputs.append(None)
                continue
            data = pack_lanes(zip(final_i[j].tolist(), final_q[j].tolist()))
            class_word = sum(int(classes[j, lane]) << (2 * lane) for lane in range(LANES))
            pilot_word = sum(int(pilots[j, lane]) << lane for lane in range(LANES))
            outputs.append(CycleOut(1, 1, int(sync[j]), class_word, pilot_word, data))
        return outputs

    def trace(self, row):
        j = self.local(row)
        return {
            "anchor": int(self.anchor[j]),
            "previous_anchor": int(self.anchor[j - 1]),
            "previous_anchored": bool(self.anchored[j - 1]),
            "following_anchor": int(self.anchor[j + 1]),
            "tag": int(self.tag[j]),
            "phase": self.phase[j].tolist(),
            "coarse": list(zip(self.coarse[0][j].tolist(), self.coarse[1][j].tolist())),
            "choice": self.choice[j].tolist(),
            "derotated": list(zip(self.derotated[0][j].tolist(), self.derotated[1][j].tolist())),
            "slip": int(self.slip[j]),
            "final": list(zip(self.final[0][j].tolist(), self.final[1][j].tolist())),
            "classes": self.classes[j].tolist(),
            "segment": int(self.segments[j]),
        }


# BLOCK MODEL

@dataclass
class ModelResult:
    outputs: list
    cfg_out: list
    epochs: list
    warnings: list
    resets: list

    @property
    def latency(self):
        return self.epochs[-1].config.latency if self.epochs else Config().latency

    def epoch_at(self, row):
        for epoch in self.epochs:
            if epoch.start <= row < epoch.start + len(epoch.valid):
                return epoch
        return None


class CprModel:
    def __init__(self, test_phases=8):
        if not 1 <= test_phases <= 16:
            raise ValueError("test_phases out of range")
        self.test_phases = test_phases

    def run(self, cycles, cfg_in=()):
        cycles = [CycleIn(*cycle) for cycle in cycles]
        cfg_in = [tuple(entry) for entry in cfg_in]
        total = len(cycles)
        decoder = ConfigDecoder()
        warnings = []
        epochs = []
        epoch = None
        resets = []
        in_reset = False
        low_edges = 0
        take_from = None
        cfg_from = None
        cfg_index = 0
        outgoing = deque()
        cfg_out = []
        last_cfg_edge = None
        activation_edge = None

        for edge, cycle in enumerate(cycles):

            # reset synchronizer
            if not cycle.rst_n:
                if not in_reset:
                    in_reset = True
                    low_edges = 0
                    resets.append(edge)
                    if epoch is not None:
                        epoch.close(edge - 1)
                        epoch = None
                    if outgoing:
                        warnings.append(f"edge {edge}: reset withdraws {len(outgoing)} forwarded words")
                    if last_cfg_edge is not None and edge - last_cfg_edge < 8:
                        warnings.append(f"edge {edge}: reset within 8 edges of a configuration word")
                    if cfg_from is not None and cfg_index < len(cfg_in) and cfg_in[cfg_index][0] <= edge + 2:
                        warnings.append(f"edge {edge}: a configuration word is offered as reset falls and may be lost")
                    outgoing.clear()
                    decoder.reset()
                    take_from = None
                    cfg_from = None
                low_edges += 1
                continue
            if in_reset:
                if low_edges < MIN_RESET_EDGES:
                    raise ValueError(f"edge {edge}: reset pulse of {low_edges} edges, minimum {MIN_RESET_EDGES}")
                in_reset = False
                take_from = edge + FIRST_ROW_AFTER_RESET
                cfg_from = edge + FIRST_WORD_AFTER_RESET

            # forwarded words
            if outgoing and outgoing[0][0] <= edge and cycle.cfg_out_ready:
                cfg_out.append(outgoing.popleft()[1])

            # symbol row
            if take_from is not None and edge >= take_from:
                if epoch is None:
                    epoch = Epoch(edge, Config(), restart=False)
                    epochs.append(epoch)
                elif cycle.eq_valid and cycle.eq_sync and decoder.pending is not None:
                    if edge >= decoder.pending_edge + APPLY_EDGES:
                        epoch.close(edge + 1)
                        epoch = Epoch(edge, decoder.pending, restart=True)
                        epochs.append(epoch)
                        decoder.pending = None
                        activation_edge = edge
                    else:
                        warnings.append(f"edge {edge}: eq_sync {edge - decoder.pending_edge} edges after an apply")
                epoch.add(cycle.eq_valid, cycle.eq_sync, cycle.eq_data)

            # configuration word
            if cfg_from is not None and edge >= cfg_from and cfg_index < len(cfg_in):
                earliest, word = cfg_in[cfg_index]
                if edge >= earliest:
                    cfg_index += 1
                    last_cfg_edge = edge
                    fields = decode_header(word)
                    if is_header(word) and fields.opcode == OP_STATUS_REQUEST and not fields.broadcast \
                            and fields.hop == 0:
                        near_apply = decoder.apply_edge is not None and edge - decoder.apply_edge < APPLY_EDGES
                        if near_apply or edge == activation_edge:
                            warnings.append(f"edge {edge}: bit 5 of this status reply is left open")
                    for forwarded in decoder.take(word, edge):
                        ready = max(edge + 2, outgoing[-1][0] + 1) if outgoing else edge + 2
                        outgoing.append((ready, forwarded))
                    if len(outgoing) > 4:
                        warnings.append(f"edge {edge}: cfg_out holds {len(outgoing)} words, so cfg_in may stall")

        if epoch is not None:
            epoch.close(total - 1)
        if outgoing:
            warnings.append(f"{len(outgoing)} forwarded words still wait at the end of the stimulus")
        if cfg_index < len(cfg_in):
            warnings.append(f"{len(cfg_in) - cfg_index} configuration words never transferred")
        if not resets:
            raise ValueError("the stimulus never resets the block")

        # OUTPUTS
        outputs = [IDLE_OUTPUT] * total
        for epoch in epochs:
            latency = epoch.config.latency
            rows = epoch.compute(self.test_phases)
            for offset, row_output in enumerate(rows):
                edge = epoch.start + offset + latency
                if row_output is not None and edge <= min(epoch.last_output_edge, total - 1):
                    outputs[edge] = row_output
        unchecked = CycleOut(0, 0, 0, 0, 0, 0)
        for edge in range(min(total, resets[0] + RESET_UNCHECKED_EDGES)):
            outputs[edge] = unchecked
        for fall in resets:
            for edge in range(fall, min(total, fall + RESET_UNCHECKED_EDGES)):
                outputs[edge] = unchecked
        return ModelResult(outputs, cfg_out, epochs, warnings, resets)
