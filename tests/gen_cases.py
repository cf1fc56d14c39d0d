#!/usr/bin/env python3
import argparse
import functools
import math
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import cpr_model  # noqa: E402
import run_model  # noqa: E402

LANES = 8
QPSK_LEVEL = 192
QAM16_LEVELS = (-192, -64, 64, 192)
QAM64_LEVELS = (-224, -160, -96, -32, 32, 96, 160, 224)
QAM16_LIMIT = 90                    # largest error whose distance is not saturated
QAM64_LIMIT = 45
APPLY_CLEARANCE = 40                # rows between an apply and the next eq_sync

OP_WRITE = 0
OP_APPLY = 1
OP_STATUS_REQUEST = 2
OP_STATUS = 3


# PACKETS
def header(opcode, hop=0, broadcast=0, address=0, length=0, tag=0):
    return (1 << 31) | (broadcast << 30) | (hop << 25) | (opcode << 22) | (address << 16) | (length << 8) | tag


def payload(value):
    return value & 0x7FFFFFFF


def write_packet(address, values, hop=0, broadcast=0, tag=0):
    return [header(OP_WRITE, hop, broadcast, address, len(values), tag)] + [payload(v) for v in values]


def slot_word(token):
    if token == "Q":
        return 0
    if token == "A":
        return 1
    if token == "B":
        return 2
    if token in "0123":
        return (int(token) << 3) | 4
    raise ValueError(token)


class Config:
    """Slot tokens: Q is QPSK, A 16QAM, B 64QAM, and a digit a QPSK pilot with that symbol."""

    def __init__(self, pattern="Q", anchor=4, search=4, slip=16):
        self.pattern = pattern
        self.anchor = anchor
        self.search = search
        self.slip = slip

    def words(self, hop=0, broadcast=0, tag=0):
        windows = self.anchor | (self.search << 8)
        words = write_packet(0x00, [len(self.pattern), windows, self.slip], hop, broadcast, tag)
        words += write_packet(0x20, [slot_word(t) for t in self.pattern], hop, broadcast, tag)
        return words

    @property
    def latency(self):
        return self.anchor + math.ceil(self.search / 8) + self.slip + 41


# SHADOW SET TRACKING
# Enough of the decoder to know the class of every lane when the stimulus is drawn. The reference model decides
# everything that is checked.
class Shadow:
    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = {0x00: 1, 0x01: 4 | (4 << 8), 0x02: 16}
        for slot in range(32):
            self.registers[0x20 + slot] = 0
        self.remaining = 0
        self.here = False
        self.opcode = 0
        self.address = 0

    def legal(self):
        length = self.registers[0x00] & 0x3F
        if not 1 <= length <= 32:
            return False
        for slot in range(length):
            word = self.registers[0x20 + slot]
            if (word & 3) == 3 or ((word >> 2) & 1 and word & 3):
                return False
        anchor = self.registers[0x01] & 0x3F
        slip = self.registers[0x02] & 0x7F
        return anchor <= 31 and 8 <= slip <= 64

    def config(self):
        length = self.registers[0x00] & 0x3F
        tokens = ""
        for slot in range(length):
            word = self.registers[0x20 + slot]
            if (word >> 2) & 1:
                tokens += str((word >> 3) & 3)
            else:
                tokens += "QAB"[word & 3]
        windows = self.registers[0x01]
        return Config(tokens, windows & 0x3F, (windows >> 8) & 0x1F, self.registers[0x02] & 0x7F)

    def take(self, word):
        """Returns the configuration copied to the pending set, if this word is a legal apply."""
        if word >> 31:
            broadcast = (word >> 30) & 1
            hop = (word >> 25) & 0x1F
            self.opcode = (word >> 22) & 7
            self.address = (word >> 16) & 0x3F
            self.remaining = (word >> 8) & 0xFF
            self.here = broadcast or hop == 0
            if self.here and self.opcode == OP_APPLY and self.legal():
                return self.config()
            return None
        if self.remaining == 0:
            return None
        self.remaining -= 1
        if self.here and self.opcode == OP_WRITE:
            if self.address in self.registers:
                self.registers[self.address] = word
            self.address = (self.address + 1) & 0x3F
        return None


# BOUNDARY POINTS
@functools.cache
def boundary_points(token, test_phases):
    """Points at zero phase whose I error at the chosen test offset is the largest that still counts, so that the
    choice would move if that distance saturated. The outer offsets are handicapped by 0 to 60, as on-grid
    neighbours in the window handicap them. Grouped by the offset chosen."""
    slot_class = 1 if token == "A" else 2
    reach = QAM16_LIMIT if token == "A" else QAM64_LIMIT
    outer = (QAM16_LEVELS if token == "A" else QAM64_LEVELS)[0]
    coefficients = cpr_model.test_coefficients(test_phases)
    points = [[] for _ in coefficients]
    for real in range(outer - reach - 12, outer - reach + 12):
        for imag in range(-240, 241):
            distances = []
            at_edge = []
            for cosine, sine in coefficients:
                i, q = cpr_model.rot(real, imag, cosine, sine)
                distances.append(cpr_model.distance(i, q, slot_class))
                at_edge.append(cpr_model.nearest_error(i, slot_class) == -reach)
            for handicap in (0, 5, 20, 60):
                sums = [d + (handicap if k in (0, test_phases - 1) else 0) for k, d in enumerate(distances)]
                choice = cpr_model.choose_phase(sums)
                saturated = list(sums)
                saturated[choice] += 255 - distances[choice]
                if at_edge[choice] and cpr_model.choose_phase(saturated) != choice:
                    points[choice].append(complex(real, imag))
                    break
    return tuple(tuple(group) for group in points if group)


# SCENARIO
class Case:
    def __init__(self, name, seed, noise=8.0, phase=300.0, drift=0.02, walk=0.4, outliers=0.0, edges=0.0):
        self.name = name
        self.outliers = outliers
        self.edges = edges
        self.random = random.Random(seed)
        self.noise = noise
        self.phase = phase
        self.drift = drift
        self.walk = walk
        self.rows = []
        self.words = []
        self.jumps = {}
        self.ramps = []
        self.meta = {}
        self.allowed_warnings = []

    @property
    def now(self):
        return len(self.rows)

    def add_rows(self, count, valid=1, sync=(), ready=1, rst_n=1):
        start = self.now
        for offset in range(count):
            row_valid = valid(offset) if callable(valid) else valid
            row_ready = ready(offset) if callable(ready) else ready
            row_sync = 1 if offset in sync else 0
            self.rows.append([rst_n, row_valid, row_sync, row_ready])
        return start

    def run(self, count, sync=(), ready=1):
        return self.add_rows(count, 1, sync, ready)

    def idle(self, count, ready=1):
        return self.add_rows(count, 0, (), ready)

    def reset(self, edges=8, valid=1, ready=1):
        return self.add_rows(edges, valid, (), ready, rst_n=0)

    def send(self, words, at=None):
        earliest = self.now if at is None else at
        for word in words:
            self.words.append((earliest, word))

    def jump(self, cycle, lane, amount):
        self.jumps.setdefault(cycle, []).append((lane, amount))

    def ramp(self, cycle, rows, amount):
        self.ramps.append((cycle, rows, amount))

    def apply_words(self, hop=0, broadcast=0, tag=0, extra=0):
        return [header(OP_APPLY, hop, broadcast, length=extra, tag=tag)] + [payload(0x1234567 + k) for k in range(extra)]

    def apply(self, **options):
        """Sends an apply and returns the first row at which an eq_sync may activate it."""
        words = self.apply_words(**options)
        self.send(words)
        return self.transfer_edges()[-len(words)] + APPLY_CLEARANCE

    def valid_rows(self, since):
        return sum(row[1] for row in self.rows[since:])

    # timeline as the model assumes it
    def transfer_edges(self):
        edges = []
        releases = []
        low = False
        for edge, row in enumerate(self.rows):
            if not row[0]:
                low = True
            elif low:
                releases.append(edge)
                low = False
        previous = -1
        for earliest, _ in self.words:
            edge = max(earliest, previous + 1)
            for release in releases:
                fall = release - 1
                while fall >= 0 and not self.rows[fall][0]:
                    fall -= 1
                if fall < edge < release + 3:
                    edge = release + 3
            edges.append(edge)
            previous = edge
        return edges

    def carrier(self):
        phases = []
        value = self.phase
        offset = 0.0
        ramp_step = {}
        for cycle, rows, amount in self.ramps:
            for k in range(rows):
                ramp_step[cycle + k] = ramp_step.get(cycle + k, 0.0) + amount / rows
        for cycle in range(len(self.rows)):
            value += self.random.gauss(0.0, self.walk)
            row = []
            for lane in range(LANES):
                value += self.drift + ramp_step.get(cycle, 0.0) / LANES
                for jump_lane, amount in self.jumps.get(cycle, ()):
                    if jump_lane == lane:
                        offset += amount
                row.append(value + offset)
            phases.append(row)
        return phases

    def symbol(self, token, phase):
        if self.random.random() < self.outliers:
            return tuple(self.random.choice((-512, 511, self.random.randrange(-512, 512))) for _ in range(2))
        if token in "0123":
            turns = int(token)
            point = complex(QPSK_LEVEL, QPSK_LEVEL) * (1j ** turns)
        elif token == "Q":
            point = complex(self.random.choice((-1, 1)) * QPSK_LEVEL, self.random.choice((-1, 1)) * QPSK_LEVEL)
        elif token in "AB" and self.edges and self.random.random() < self.edges:
            point = self.edge_point(token)
        elif token == "A":
            point = complex(self.random.choice(QAM16_LEVELS), self.random.choice(QAM16_LEVELS))
        else:
            point = complex(self.random.choice(QAM64_LEVELS), self.random.choice(QAM64_LEVELS))
        rotated = point * complex(math.cos(2 * math.pi * phase / 4096), math.sin(2 * math.pi * phase / 4096))
        real = round(rotated.real + self.random.gauss(0.0, self.noise))
        imag = round(rotated.imag + self.random.gauss(0.0, self.noise))
        return max(-512, min(511, real)), max(-512, min(511, imag))

    def edge_point(self, token):
        """A point whose one component lies a few units either side of the largest error that still counts."""
        if self.noise == 0.0:
            groups = boundary_points(token, self.test_phases)
            point = self.random.choice(self.random.choice(groups))
            return point * self.random.choice((1, 1j, -1, -1j))
        if token == "A":
            levels, reach = QAM16_LEVELS, QAM16_LIMIT
        else:
            levels, reach = QAM64_LEVELS, QAM64_LIMIT
        outer = levels[-1] + reach + self.random.uniform(-8.0, 8.0)
        inner = self.random.choice(levels) + self.random.uniform(-12.0, 12.0)
        if self.random.random() < 0.75:
            outer = -outer
        if self.random.random() < 0.75:
            return complex(outer, inner)
        return complex(inner, outer)

    def lane_tokens(self):
        """Pattern token of every lane, following the slot sequencer and the apply rule."""
        transfers = self.transfer_edges()
        word_at = {}
        for (earliest, word), edge in zip(self.words, transfers):
            word_at.setdefault(edge, []).append(word)
        applies = []
        activations = []
        shadow = Shadow()
        active = Config()
        pending = None
        base = 0
        low = False
        taken_from = 0
        tokens = []
        for edge, (rst_n, valid, sync, _) in enumerate(self.rows):
            if not rst_n:
                if not low:
                    shadow.reset()
                    active = Config()
                    pending = None
                    base = 0
                low = True
                tokens.append(None)
                continue
            if low:
                low = False
                taken_from = edge + 3
            row_tokens = None
            if valid and edge >= taken_from:
                if sync:
                    base = 0
                    if pending is not None and edge >= pending[0] + 8:
                        active = pending[1]
                        pending = None
                        activations.append(edge)
                row_tokens = [active.pattern[(base + lane) % len(active.pattern)] for lane in range(LANES)]
                base = (base + LANES) % len(active.pattern)
            tokens.append(row_tokens)
            for word in word_at.get(edge, ()):
                config = shadow.take(word)
                if config is not None:
                    pending = (edge, config)
                    applies.append(edge)
        return tokens, applies, activations

    def check_timing(self, applies, activations):
        for edge in applies:
            for row in range(edge, min(edge + APPLY_CLEARANCE, len(self.rows))):
                if self.rows[row][1] and self.rows[row][2]:
                    raise SystemExit(f"{self.name}: eq_sync at {row} is {row - edge} rows after an apply")

        # Bit 5 of a status reply is left open near an apply and at an activation.
        for (_, word), edge in zip(self.words, self.transfer_edges()):
            if word >> 31 and (word >> 22) & 7 == OP_STATUS_REQUEST and not (word >> 25) & 0x3F:
                if any(apply <= edge <= apply + 12 for apply in applies):
                    raise SystemExit(f"{self.name}: status request at {edge} too close to an apply")
                if any(abs(edge - row) <= 3 for row in activations):
                    raise SystemExit(f"{self.name}: status request at {edge} too close to an activation")

    def write(self, test_phases):
        self.test_phases = test_phases
        tokens, applies, activations = self.lane_tokens()
        self.check_timing(applies, activations)
        phases = self.carrier()
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "stim.txt", "w") as stim:
            for cycle, (rst_n, valid, sync, ready) in enumerate(self.rows):
                data = 0
                for lane in range(LANES):
                    if tokens[cycle] is None or not valid:
                        word = self.random.getrandbits(20)
                    else:
                        real, imag = self.symbol(tokens[cycle][lane], phases[cycle][lane])
                        word = (real & 0x3FF) | ((imag & 0x3FF) << 10)
                    data |= word << (20 * lane)
                stim.write(f"{rst_n:x} {valid:x} {sync:x} {ready:x} {data:040x}\n")
        with open(folder / "cfg_in.txt", "w") as cfg_in:
            for earliest, word in self.words:
                cfg_in.write(f"{earliest:08x} {word:08x}\n")
        with open(folder / "meta.txt", "w") as meta:
            for key, value in self.meta.items():
                meta.write(f"{key} {value}\n")

        result = run_model.run_case(folder, test_phases)
        for warning in result.warnings:
            if not any(re.search(pattern, warning) for pattern in self.allowed_warnings):
                raise SystemExit(f"{self.name}: model warning: {warning}")
        valid_out = sum(1 for out in result.outputs if out.dm_valid)
        print(f"{self.name}: {len(self.rows)} cycles, {len(self.words)} words in, {len(result.cfg_out)} out, "
              f"{valid_out} valid rows out, applies at {applies}, activations at {activations}")


# PATTERNS
MIXED = "1AAAQAAA" "QBBBQBBB" "QAAA3AAA" "QBBBQBBB"
SLIP = "QAAAQ2BB" "QBBAQBB1"
SPARSE = "QAAAQA2A" "QAAAQAAA" "QBBBQBBB" "QAAAQBBB"
QAM16 = "QAAAAAAA" "2AAAAAAA" "QAAAAAAA"
QAM64 = "QBBBBB1BBBBB"
DEEPEST = dict(anchor=31, search=31, slip=64)


def start(case, config, lead=16):
    """Reset, configure and apply. Returns the first row at which an eq_sync activates the configuration."""
    case.reset()
    case.idle(4)
    case.send(config.words())
    case.run(lead)
    return case.apply()


# RUNS
def workload(case):
    config = Config(MIXED, **DEEPEST)
    activation = start(case, config)
    case.run(activation - case.now)
    load = 1400
    marks = (0, 400)
    load_start = case.run(load, sync=marks)
    case.idle(900)
    case.meta.update(load_start=load_start, load_end=load_start + load, mark=load_start + marks[1],
                     idle_start=load_start + load + config.latency + 40, idle_end=case.now)


def reset_run(case):
    first = Config(MIXED, anchor=8, search=12, slip=24)
    activation = start(case, first)
    case.run(activation - case.now + 300, sync=(activation - case.now, activation - case.now + 128))

    # a forwarded packet stuck on cfg_out when reset comes, and a packet cut by reset
    case.run(20, ready=0)
    case.send(write_packet(0x01, [7], hop=1))
    case.run(40, ready=0)
    case.send(write_packet(0x20, [slot_word("A")] * 3)[:2])
    case.run(30, ready=0)
    case.reset(valid=1, ready=0)
    case.allowed_warnings += ["reset withdraws", "so cfg_in may stall"]

    # first cycle after reset: a valid row and the rest of the cut packet
    case.send(write_packet(0x20, [slot_word("A")] * 3)[2:], at=case.now - 2)
    case.run(160, sync=(70,))
    case.send([header(OP_STATUS_REQUEST, tag=0x31)])
    case.run(30)
    second = Config(SLIP, anchor=3, search=20, slip=10)
    case.send(second.words())
    case.run(40)
    activation = case.apply()
    case.run(activation - case.now + 220, sync=(activation - case.now, activation - case.now + 120))
    case.send([header(OP_STATUS_REQUEST, tag=0x32)])
    case.run(40)
    case.idle(40)


def config_run(case):
    case.reset()
    case.idle(2)
    case.run(60, sync=(20,))

    # shadow writes during the stream change nothing
    first = Config(MIXED, anchor=6, search=10, slip=20)
    case.send(first.words(tag=1))
    case.run(70, sync=(60,))
    case.send([header(OP_STATUS_REQUEST, tag=0x10)])
    case.run(20)

    # apply, then writes that stay out of the pending set
    activation = case.apply(tag=2, extra=1)
    case.run(10)
    case.send(write_packet(0x01, [6 | (20 << 8)], tag=3))
    case.run(10)
    case.send([header(OP_STATUS_REQUEST, tag=0x11)])
    case.run(activation - case.now + 100, sync=(activation - case.now,))

    # illegal apply is rejected, the next eq_sync only restarts the pattern
    case.send(write_packet(0x02, [7], tag=4))
    case.run(10)
    activation = case.apply(tag=5)
    case.run(activation - case.now + 30, sync=(activation - case.now + 5,))
    case.send(write_packet(0x02, [30], tag=6))
    case.run(5)
    activation = case.apply(tag=7)
    case.run(activation - case.now + 110, sync=(activation - case.now + 3,))

    # error bits
    case.send(write_packet(0x03, [1, 2], tag=8))
    case.send([header(5, length=2, tag=9), payload(1), payload(2)])
    case.send([payload(0x55)])
    case.send(write_packet(0x20, [slot_word("Q"), slot_word("1"), 2, 2])[:3])
    case.send([header(OP_STATUS_REQUEST, tag=0x12)])
    case.run(20)
    case.send([header(OP_STATUS_REQUEST, length=2, tag=0x13), payload(0x13), payload(0x14)])
    case.run(20)

    # each legality rule broken once, every apply rejected
    for address, bad, good in ((0x00, 0, 32), (0x00, 33, 32), (0x25, 3, 1), (0x26, 6, 1), (0x02, 65, 30),
                               (0x01, 32 | (20 << 8), 6 | (20 << 8)), (0x01, 63, 6 | (20 << 8))):
        case.send(write_packet(address, [bad], tag=0x14))
        case.send(case.apply_words(tag=0x15))
        case.send(write_packet(address, [good], tag=0x16))
        case.run(12)
    case.send([header(OP_STATUS_REQUEST, tag=0x17)])
    case.run(20)

    # every slot below L once with class 3 and once with a pilot on 16QAM or 64QAM, the only fault in the set
    slots = [slot_word(token) for token in MIXED]
    slots[0] = slot_word("Q")
    slots[1] = slot_word("1")
    for fault in ("class", "pilot"):
        for slot in range(32):
            if fault == "class":
                bad = 3
            else:
                bad = 4 | (1 + slot % 2) | ((slot % 4) << 3)
            case.send(write_packet(0x20 + slot, [bad], tag=0x60))
            case.send(case.apply_words(tag=0x61))
            case.run(12)
            case.send([header(OP_STATUS_REQUEST, tag=slot)])
            case.send(write_packet(0x20 + slot, [slots[slot]], tag=0x62))
            case.run(4)
        case.run(20)
        case.run(60, sync=(10,))

    # the same faults at the last slot below L and at the first slot at L
    case.send(write_packet(0x00, [17], tag=0x63))
    for bad in (3, 6):
        case.send(write_packet(0x30, [bad], tag=0x64))
        case.send(case.apply_words(tag=0x65))
        case.run(12)
        case.send([header(OP_STATUS_REQUEST, tag=0x66)])
        case.send(write_packet(0x30, [slots[16]], tag=0x67))
        case.run(4)
    case.send(write_packet(0x00, [16], tag=0x68))
    case.send(write_packet(0x30, [3], tag=0x69))
    case.run(10)
    activation = case.apply(tag=0x6A)
    case.run(activation - case.now + 20)
    case.send([header(OP_STATUS_REQUEST, tag=0x6B)])
    case.run(activation - case.now + 100, sync=(activation - case.now + 30,))
    case.send(write_packet(0x00, [32], tag=0x6C))
    case.send(write_packet(0x30, [slots[16]], tag=0x6D))
    case.run(10)

    # slots at and above L are not checked
    case.send(write_packet(0x00, [8], tag=0x18))
    case.send(write_packet(0x28, [3, 6], tag=0x19))
    activation = case.apply(tag=0x1A)
    case.run(activation - case.now + 100, sync=(activation - case.now + 1,))

    # forwarded packets
    case.send(write_packet(0x01, [5 | (3 << 8)], hop=2, tag=0x20))
    case.send(case.apply_words(hop=5, tag=0x21, extra=2))
    case.send([header(OP_STATUS_REQUEST, hop=1, tag=0x22)])
    case.send([header(OP_STATUS, length=1, tag=0x23), payload(0x3F)])
    case.send([header(OP_STATUS_REQUEST, broadcast=1, hop=3, tag=0x24)])
    case.send([header(6, broadcast=1, hop=2, length=1, tag=0x25), payload(0x77)])
    case.send([header(OP_STATUS, hop=2, length=1, tag=0x26), payload(0x5)])
    case.send([header(OP_STATUS, broadcast=1, address=3, length=1, tag=0x27), payload(0x6)])
    case.run(30)

    # broadcast write and apply, both applied and forwarded unchanged
    case.send(write_packet(0x01, [10 | (9 << 8)], broadcast=1, hop=4, tag=0x30))
    activation = case.apply(broadcast=1, hop=4, tag=0x31)
    case.run(activation - case.now + 100, sync=(activation - case.now + 8,))

    # two applies before one eq_sync, the later wins
    second = Config(SLIP, anchor=2, search=0, slip=9)
    third = Config(QAM64, anchor=12, search=25, slip=12)
    case.send(second.words(tag=0x40))
    case.run(5)
    case.apply(tag=0x41)
    case.run(5)
    case.send(third.words(tag=0x42))
    case.run(5)
    activation = case.apply(tag=0x43)
    case.run(activation - case.now + 120, sync=(activation - case.now,))

    # a write that wraps from the last slot to 0x00, then the final status
    case.send(write_packet(0x3F, [0, 12], tag=0x50))
    case.run(10)
    activation = case.apply(tag=0x51)
    case.run(activation - case.now + 130, sync=(activation - case.now + 20,))
    case.send([header(OP_STATUS_REQUEST, tag=0x52)])
    case.run(30)
    case.idle(20)


def backpressure(case):
    case.allowed_warnings.append("so cfg_in may stall")
    case.reset()
    case.idle(2)
    case.run(20)
    tag = 0

    def forwarded_packet():
        nonlocal tag
        tag += 1
        length = case.random.randrange(0, 5)
        hop = case.random.randrange(1, 6)
        return ([header(OP_WRITE, hop, 0, case.random.randrange(64), length, tag & 0xFF)]
                + [payload(case.random.getrandbits(31)) for _ in range(length)])

    # toggling ready with a steady stream of forwarded packets
    flips = [case.random.random() < 0.5 for _ in range(300)]
    first = case.now
    for _ in range(60):
        case.send(forwarded_packet(), at=first)
    case.run(300, ready=lambda k: flips[k])

    # long stalls with forwarded words only
    stall_from = case.now
    for stretch in (150, 90):
        at = case.now
        for _ in range(10):
            case.send(forwarded_packet(), at=at)
        case.run(stretch, ready=0)
        case.run(40)
    stall_to = case.now
    case.meta.update(expect_ready_low=1, stall_from=stall_from, stall_to=stall_to)
    case.run(120)

    # local writes and status replies between stalls
    for burst in range(8):
        case.send(write_packet(0x01, [burst | (burst << 8)]))
        case.send([header(OP_STATUS_REQUEST, tag=0x80 + burst)])
        case.send(forwarded_packet())
        case.run(20, ready=0)
        case.run(case.random.randrange(2, 6))

    # status replies back to back and interleaved with forwarded headers, ready toggling
    for k in range(4):
        case.send([header(OP_STATUS_REQUEST, tag=0x90 + k)])
    case.run(30)
    pattern = [k % 3 == 0 for k in range(80)]
    for k in range(6):
        case.send([header(OP_STATUS_REQUEST, tag=0xA0 + k)])
        case.send([header(OP_WRITE, hop=2, tag=0xB0 + k)])
    case.run(80, ready=lambda k: pattern[k])
    case.send([header(OP_STATUS_REQUEST, length=3, tag=0xC0), payload(1), payload(2), payload(3)])
    case.send([header(OP_STATUS_REQUEST, tag=0xC1)])
    case.run(40, ready=lambda k: k % 2 == 0)

    # an apply with the channel drained
    case.run(120)
    case.send(Config(MIXED, anchor=5, search=7, slip=14).words())
    case.run(40)
    activation = case.apply() - case.now
    case.run(activation + 200, sync=(activation, activation + 140), ready=lambda k: k % 7 != 3)
    case.idle(30)


def slip(case):
    config = Config(SLIP, anchor=8, search=8, slip=16)
    activation = start(case, config)
    case.run(activation - case.now)
    first = case.now
    case.run(1300, sync=tuple(range(0, 1300, 128)))
    for row, lane, turns in ((150, 6, 1), (340, 5, 2), (530, 4, 3), (720, 7, 1), (910, 0, 2)):
        case.jump(first + row, lane, 1024 * turns)
    case.jump(first + 1050, 5, 1024 + 160)
    case.ramp(first + 1180, 3, 900)

    # a slip just ahead of gaps around the anchor span (36) and the line depths, so the decision lands in the gap
    for turns, gap in ((1, 35), (2, 36), (3, 37), (1, 38), (2, 12), (3, 13), (1, 15), (2, 16), (3, 23), (1, 24)):
        case.run(60)
        case.jump(case.now - 6, 6, 1024 * turns)
        case.idle(gap)
    case.run(60)
    case.idle(config.latency + 10)


def gaps(case):
    config = Config(SPARSE, anchor=20, search=16, slip=12)
    activation = start(case, config)
    case.run(activation - case.now)
    case.run(150, sync=(0,))

    # gaps against the line depths: 36 anchor, 14 search, 12 slip, 75 in all
    for gap in (1, 20, 50, 120):
        case.idle(gap)
        case.run(64)

    # gaps of each line's depth and of the anchor window's span (2M + 20) with a row either side
    for gap in (13, 14, 15, 11, 12, 35, 36, 37, 59, 60, 61, 62):
        case.idle(gap)
        case.run(40)

    # a gap right after a pilot row (pattern row 0)
    case.run((4 - case.valid_rows(activation) % 4) % 4 + 1)
    case.idle(30)
    case.run(60)

    # The gap is shorter than D_p - 4, and the carrier turns during it. Rows after the last pilot of the first
    # segment must keep that segment's decision.
    for turns, gap in ((1, 3), (2, 2), (3, 5)):
        case.run((4 - case.valid_rows(activation) % 4) % 4 + 4)
        case.idle(gap)
        case.jump(case.now - 1, 3, 1024 * turns)
        case.run(40)

    # eq_sync off the pattern boundary, and one on a bubble
    case.run(30, sync=(6,))
    case.idle(1)
    case.rows[-1][2] = 1
    case.run(40, sync=(13,))
    case.idle(config.latency + 10)


def windows(case):
    settings = (dict(anchor=0, search=0, slip=8), DEEPEST, dict(anchor=0, search=31, slip=8),
                dict(anchor=31, search=0, slip=64), dict(anchor=1, search=9, slip=8))
    patterns = (MIXED, MIXED, QAM16, SLIP, "QA1B")
    config = Config(patterns[0], **settings[0])
    activation = start(case, config)
    for pattern, setting in zip(patterns[1:] + (None,), settings[1:] + (None,)):
        case.run(activation - case.now)
        case.run(config.latency + 60, sync=(0,))

        # The anchor span 2M + 20 is tightest at small M, so gaps are swept across it there.
        if config.anchor <= 1:
            for gap in range(2 * config.anchor + 12, 2 * config.anchor + 23):
                case.idle(gap)
                case.run(24)
        if pattern is None:
            break
        config = Config(pattern, **setting)
        case.send(config.words())
        case.run(30)
        activation = case.apply()
    case.idle(config.latency + 10)


def gated_reset(case):
    config = Config(SLIP, anchor=8, search=8, slip=16)
    activation = start(case, config)
    case.run(activation - case.now)
    first = case.run(260, sync=(0,))
    case.jump(first + 80, 5, 1024)
    case.jump(first + 170, 6, 2048)

    # long idle closes every unit gate, then reset and traffic at once
    case.idle(400)
    case.reset(valid=0)
    case.run(120)
    case.send(Config(QAM16, anchor=4, search=12, slip=8).words())
    case.run(30)
    activation = case.apply() - case.now
    case.run(activation + 160, sync=(activation,))
    case.idle(80)


def qam16(case):
    config = Config(QAM16, anchor=10, search=17, slip=8)
    activation = start(case, config)
    case.run(activation - case.now)
    case.run(500, sync=(0, 240))
    case.idle(config.latency + 10)


def qam64(case):
    config = Config(QAM64, anchor=31, search=5, slip=33)
    activation = start(case, config)
    case.run(activation - case.now)
    case.run(500, sync=(0, 300))

    # gaps around the slip line (33), the anchor line (47) and the anchor span (82)
    for gap in (31, 32, 33, 34, 46, 47, 48, 80, 81, 82, 83, 84):
        case.idle(gap)
        case.run(50)
    case.idle(config.latency + 10)


def ties(case):
    # Points exactly on the grid at zero phase put every symbol halfway between two test offsets.
    config = Config(QAM16 + "QBBBBBBB", anchor=2, search=3, slip=8)
    activation = start(case, config)
    case.run(activation - case.now)
    case.run(1500, sync=(0,))

    # an 11-slot pattern, so every lane carries 16QAM and 64QAM
    config = Config("QAAAA1BBBBB", anchor=2, search=3, slip=8)
    case.send(config.words())
    case.run(30)
    activation = case.apply()
    case.run(activation - case.now)
    case.run(1000, sync=(0,))
    case.idle(config.latency + 10)


def soak(case):
    case.reset()
    case.idle(2)
    case.run(40)
    for length in (2, 5, 6, 7, 3, 9, 13, 20, 31, 32):
        tokens = [case.random.choice("QQAB") for _ in range(length)]
        for _ in range(case.random.randrange(0, 3)):
            slot = case.random.randrange(length)
            tokens[slot] = str(case.random.randrange(4))
        config = Config("".join(tokens), case.random.randrange(32), case.random.randrange(32),
                        case.random.randrange(8, 65))
        case.send(config.words())
        case.run(40)
        case.run(case.apply() - case.now)
        rows = config.latency + 100
        valid = [case.random.random() < 0.85 for _ in range(rows)]
        valid[0] = True
        syncs = [0] + [k for k in range(1, rows) if case.random.random() < 0.01]
        case.add_rows(rows, lambda k: valid[k], set(syncs), lambda k: case.random.random() < 0.8)
        if length % 2:
            case.jump(case.now - 100, case.random.randrange(8), 1024 * case.random.randrange(1, 4))
    case.idle(80)


def depths(case):
    shallowest = Config(MIXED, anchor=0, search=0, slip=8)
    deepest = Config(MIXED, **DEEPEST)
    activation = start(case, shallowest)
    case.run(activation - case.now)
    for config, block in ((shallowest, 41), (deepest, 71)):
        if config is deepest:
            case.send(config.words())
            case.run(30, sync=(0,))
            case.run(case.apply() - case.now)

        # each line's depth with a row either side, where the line's gate closes as the next row arrives
        anchor_line = config.anchor + 19
        search_line = math.ceil(config.search / 8) + 13
        gaps = (anchor_line - 1, anchor_line, anchor_line + 1, search_line - 1, search_line, search_line + 1)
        for number, gap in enumerate(gaps):
            # An odd block of MIXED ends on a pilot row, so the row after the gap has none, and the next eq_sync ends
            # its segment. That row takes the slip decided before the gap, which ties it to the rows before the gap
            # even where the anchor window does not reach across.
            case.run(block, sync=(0,))

            # a quarter-turn jump before or within the gap, and a carrier that turns across it
            turns = number % 3 + 1
            if number % 2:
                case.jump(case.now + gap // 2, 0, 1024 * turns)
            else:
                case.jump(case.now - 6, 6, 1024 * turns)
            case.ramp(case.now, gap, case.random.choice((-1, 1)) * case.random.uniform(150.0, 300.0))
            case.idle(gap)
            case.run(1)
    case.run(60, sync=(0,))
    case.idle(deepest.latency + 10)


RUNS = {
    "workload": (workload, dict(seed=1, phase=700.0)),
    "reset": (reset_run, dict(seed=2, phase=-900.0)),
    "config": (config_run, dict(seed=3)),
    "backpressure": (backpressure, dict(seed=4)),
    "slip": (slip, dict(seed=5, phase=150.0)),
    "gaps": (gaps, dict(seed=6, phase=2600.0)),
    "windows": (windows, dict(seed=7, phase=3900.0)),
    "gated_reset": (gated_reset, dict(seed=8, phase=2500.0)),
    "qam16": (qam16, dict(seed=9, phase=1200.0, edges=0.03)),
    "qam64": (qam64, dict(seed=10, phase=-400.0, noise=4.0, outliers=0.01, edges=0.03)),
    "ties": (ties, dict(seed=11, phase=0.0, drift=0.0, walk=0.0, noise=0.0, outliers=0.02, edges=0.12)),
    "soak": (soak, dict(seed=12, phase=1800.0, outliers=0.02)),
    "depths": (depths, dict(seed=13, phase=1000.0)),
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the top-level testbench.")
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--test-phases", type=int, default=4, help="TEST_PHASES of the design")
    arguments = parser.parse_args()
    for name in arguments.names or RUNS:
        builder, options = RUNS[name]
        case = Case(name, **options)
        builder(case)
        case.write(arguments.test_phases)


if __name__ == "__main__":
    main()
