#!/usr/bin/env python3
"""Bit-exact reference model of the JMD detector."""

import argparse
import json
import pathlib
import re
from dataclasses import dataclass

import numpy as np

SAMPLES = 152
SYMBOLS = 148
TAP_BEATS = 10
TAPS = 5
TRAINING = 26
TRAINING_FIRST = 61
OUT_BEATS = 58
DEFAULT_M = 16

INCREMENT_LOW = -131072
INCREMENT_HIGH = 131071
METRIC_CEILING = 65535
OFFSET_BITS = 28

UNKNOWN = np.zeros(SYMBOLS, dtype=bool)
UNKNOWN[3:61] = True
UNKNOWN[87:145] = True
HALVES = (tuple(range(3, 61)), tuple(range(87, 145)))

LAGS = np.arange(1, 5)

# symbol of user 0 and user 1 for each pair code
PAIR_SYMBOLS = np.array([[1, 1], [-1, 1], [1, -1], [-1, -1]])


@dataclass(frozen=True)
class Registers:
    gain: int = 0x40
    shift: int = 6
    clip: int = 127


@dataclass(frozen=True)
class PassSpec:
    name: str
    index: int
    direction: int
    positions: tuple

    def partners(self, position):
        return position - self.direction * LAGS


PASSES = (
    PassSpec("left-out", 0, -1, tuple(range(60, -1, -1))),
    PassSpec("left-back", 1, 1, tuple(range(3, 65))),
    PassSpec("right-out", 2, 1, tuple(range(87, 148))),
    PassSpec("right-back", 3, -1, tuple(range(144, 82, -1))),
)

# outward and back pass of each half
HALF_PASSES = ((0, 1), (2, 3))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(values):
    return np.clip(values, -32768, 32767)


# record framing

@dataclass
class Record:
    words: list
    length_error: bool

    @property
    def tag(self):
        return (self.words[0] >> 48) & 0xFF


def frame_stream(beats, length):
    """Cut a stream of (tdata, tlast) beats into records of exactly `length` words.

    A beat without the start marker outside a record is discarded. A record
    still open when the beats run out has not ended and is not returned.
    """
    records = []
    words = None
    for data, last in beats:
        start = (data >> 63) & 1
        if words is not None and start:
            records.append(Record(words + [0] * (length - len(words)), True))
            words = None
        if words is None:
            if not start:
                continue
            words = []
        words.append(data)
        if last or len(words) == length:
            error = not (last and len(words) == length)
            records.append(Record(words + [0] * (length - len(words)), error))
            words = None
    return records


def pair_records(bursts, records):
    """Pair sample records with tap records by tag; returns the pairs and the drop count."""
    pairs = []
    drops = 0
    burst_index = 0
    record_index = 0
    while burst_index < len(bursts) and record_index < len(records):
        burst = bursts[burst_index]
        record = records[record_index]
        distance = (record.tag - burst.tag) % 256
        if distance == 0:
            pairs.append((burst, record))
            burst_index += 1
            record_index += 1
        elif distance < 128:
            burst_index += 1
            drops += 1
        else:
            record_index += 1
            drops += 1
    return pairs, drops


# beat formats

def field12(word, low):
    return signed(word >> low, 12)


def unpack_samples(words):
    """Antenna samples as integer arrays (I and Q), shape (2, SAMPLES)."""
    inphase = np.zeros((2, SAMPLES), dtype=np.int64)
    quadrature = np.zeros((2, SAMPLES), dtype=np.int64)
    for n, word in enumerate(words):
        for antenna in range(2):
            inphase[antenna, n] = field12(word, 24 * antenna)
            quadrature[antenna, n] = field12(word, 24 * antenna + 12)
    return inphase, quadrature


def unpack_taps(words):
    """Taps as integer arrays indexed [antenna, user, delay], and the training bits [user, i]."""
    inphase = np.zeros((2, 2, TAPS), dtype=np.int64)
    quadrature = np.zeros((2, 2, TAPS), dtype=np.int64)
    for beat, word in enumerate(words):
        for half in range(2):
            tap = 2 * beat + half
            user, rest = divmod(tap, 10)
            antenna, delay = divmod(rest, 5)
            inphase[antenna, user, delay] = field12(word, 24 * half)
            quadrature[antenna, user, delay] = field12(word, 24 * half + 12)
    training = np.zeros((2, TRAINING), dtype=np.int64)
    for user in range(2):
        for part in range(2):
            field = (words[1 + 2 * user + part] >> 48) & 0x1FFF
            for i in range(13):
                training[user, 13 * part + i] = (field >> i) & 1
    return inphase, quadrature, training


def pack12(inphase, quadrature, low):
    return ((int(inphase) & 0xFFF) << low) | ((int(quadrature) & 0xFFF) << (low + 12))


def pack_samples(inphase, quadrature, tag):
    words = []
    for n in range(SAMPLES):
        word = pack12(inphase[0, n], quadrature[0, n], 0)
        word |= pack12(inphase[1, n], quadrature[1, n], 24)
        word |= tag << 48
        if n == 0:
            word |= 1 << 63
        words.append(word)
    return words


def pack_taps(inphase, quadrature, training, tag):
    words = []
    for beat in range(TAP_BEATS):
        word = 0
        for half in range(2):
            user, rest = divmod(2 * beat + half, 10)
            antenna, delay = divmod(rest, 5)
            word |= pack12(inphase[antenna, user, delay], quadrature[antenna, user, delay], 24 * half)
        if beat == 0:
            word |= (1 << 63) | (tag << 48)
        elif beat <= 4:
            user, part = divmod(beat - 1, 2)
            bits = training[user, 13 * part:13 * part + 13]
            word |= sum(int(bit) << i for i, bit in enumerate(bits)) << 48
        words.append(word)
    return words


def known_symbols(training):
    """Symbols of the tail and training positions, 0 at unknown positions, shape (2, SYMBOLS)."""
    symbols = np.zeros((2, SYMBOLS), dtype=np.int64)
    symbols[:, :3] = 1
    symbols[:, 145:] = 1
    symbols[:, TRAINING_FIRST:TRAINING_FIRST + TRAINING] = 1 - 2 * training
    return symbols


# matched filter

@dataclass
class MatchedFilter:
    z: np.ndarray
    r: np.ndarray
    tails: np.ndarray
    tail_r: np.ndarray
    saturations: int


def tail_correlations():
    """(d, u, v, l) of the 28 tail correlations that the forward passes use."""
    used = []
    for d in range(4):
        used.append((d, 0, 1, 0))
        used += [(d, u, v, l) for l in range(1, 4 - d) for u in range(2) for v in range(2)]
    return used


def matched_filter(samples, taps, gain):
    """z[u, n] and r[u, v, l], and the forward tails t[d, u, n] and q[d, u, v, l].

    r holds only the 17 correlations the search uses and q only the 28 of tail_correlations().
    """
    sample_i, sample_q = samples
    tap_i, tap_q = taps

    def scale(total):
        value = (total * gain) >> 16
        limited = sat16(value)
        return limited, int(np.count_nonzero(limited != value))

    # products of tap k with sample n + k, summed over antennas
    products = np.zeros((TAPS, 2, SYMBOLS), dtype=np.int64)
    for antenna in range(2):
        for user in range(2):
            for k in range(TAPS):
                products[k, user] += tap_i[antenna, user, k] * sample_i[antenna, k:k + SYMBOLS]
                products[k, user] += tap_q[antenna, user, k] * sample_q[antenna, k:k + SYMBOLS]
    z, saturations = scale(products.sum(axis=0))

    # t[d] sums taps d+1 .. 4, the part of z from samples after n + d
    tails = np.zeros((4, 2, SYMBOLS), dtype=np.int64)
    for d in range(4):
        tails[d], count = scale(products[d + 1:].sum(axis=0))
        saturations += count

    def correlation(u, v, l, first):
        total = 0
        for antenna in range(2):
            for k in range(first, TAPS - l):
                total += int(tap_i[antenna, u, k] * tap_i[antenna, v, k + l])
                total += int(tap_q[antenna, u, k] * tap_q[antenna, v, k + l])
        return scale(total)

    used = [(0, 1, 0)] + [(u, v, l) for l in range(1, 5) for u in range(2) for v in range(2)]
    r = np.zeros((2, 2, 5), dtype=np.int64)
    for u, v, l in used:
        r[u, v, l], count = correlation(u, v, l, 0)
        saturations += count

    tail_r = np.zeros((4, 2, 2, 4), dtype=np.int64)
    for d, u, v, l in tail_correlations():
        tail_r[d, u, v, l], count = correlation(u, v, l, d + 1)
        saturations += count
    return MatchedFilter(z, r, tails, tail_r, saturations)


# search

def interference_tables(r):
    """Forward and backward tables, indexed [user, lag, partner pair code]."""
    s0 = PAIR_SYMBOLS[:, 0]
    s1 = PAIR_SYMBOLS[:, 1]
    forward = np.zeros((2, 5, 4), dtype=np.int64)
    backward = np.zeros((2, 5, 4), dtype=np.int64)
    for l in range(1, 5):
        forward[0, l] = s0 * r[0, 0, l] + s1 * r[0, 1, l]
        forward[1, l] = s0 * r[1, 0, l] + s1 * r[1, 1, l]
        backward[0, l] = s0 * r[0, 0, l] + s1 * r[1, 0, l]
        backward[1, l] = s0 * r[0, 1, l] + s1 * r[1, 1, l]
    return forward, backward


def pair_code(symbol0, symbol1):
    return int(symbol0 < 0) + 2 * int(symbol1 < 0)


def lag_mask(spec, position):
    partners = spec.partners(position)
    inside = (partners >= 0) & (partners < SYMBOLS)
    clipped = np.clip(partners, 0, SYMBOLS - 1)
    return inside & (UNKNOWN[position] | UNKNOWN[clipped])


def pair_tables(tail_r):
    """Tail correlation tables [d, l, code at d, code at d + l] of the forward deferred cost."""
    symbols = PAIR_SYMBOLS
    tables = np.zeros((4, 4, 4, 4), dtype=np.int64)
    for d in range(3):
        for l in range(1, 4 - d):
            for u in range(2):
                for v in range(2):
                    tables[d, l] += np.outer(symbols[:, u], symbols[:, v]) * tail_r[d, u, v, l]
    return tables


def deferred_cost(position, mf, tables):
    """Deferred cost of a forward step as a function of the child states (codes at d = 0 .. 3).

    It holds the terms of the last four pairs that the Ungerboeck metric has
    counted but that come from samples after the position, so that a child's
    key is its cost over the samples it has decided.
    """
    symbols = PAIR_SYMBOLS
    places = position - np.arange(4)
    inside = (places >= 0) & (places < SYMBOLS)
    unknown = inside & UNKNOWN[np.clip(places, 0, SYMBOLS - 1)]

    single = np.zeros((4, 4), dtype=np.int64)
    for d in np.flatnonzero(unknown):
        n = places[d]
        single[d] = (-symbols[:, 0] * mf.tails[d, 0, n] - symbols[:, 1] * mf.tails[d, 1, n]
                     + symbols[:, 0] * symbols[:, 1] * mf.tail_r[d, 0, 1, 0])
    pairs = [(d, d + l) for d in range(3) for l in range(1, 4 - d)
             if inside[d + l] and (unknown[d] or unknown[d + l])]

    def cost(state):
        total = single[np.arange(4), state].sum(axis=1)
        for d, e in pairs:
            total += tables[d, e - d, state[:, d], state[:, e]]
        return total
    return cost


@dataclass
class Step:
    position: int
    parent: np.ndarray
    code: np.ndarray
    metric: np.ndarray
    deferred: np.ndarray
    offset: int
    increment_clamps: int
    metric_clamps: int


@dataclass
class PassResult:
    spec: PassSpec
    steps: list

    @property
    def offset(self):
        return self.steps[-1].offset

    def restored(self):
        return self.offset + self.steps[-1].metric

    def traceback(self):
        """Pair codes of every final survivor, shape (survivors, SYMBOLS); -1 off the pass."""
        count = len(self.steps[-1].metric)
        codes = np.full((count, SYMBOLS), -1, dtype=np.int64)
        slots = np.arange(count)
        for step in reversed(self.steps):
            codes[:, step.position] = step.code[slots]
            slots = step.parent[slots]
        return codes


def run_pass(spec, mf, known, m):
    z, r = mf.z, mf.r
    forward, backward = interference_tables(r)
    table = forward if spec.direction > 0 else backward
    cross = r[0, 1, 0]

    first = spec.positions[0]
    state = np.zeros((1, 4), dtype=np.int64)
    for l, partner in enumerate(spec.partners(first)):
        if 0 <= partner < SYMBOLS:
            state[0, l] = pair_code(known[0, partner], known[1, partner])
    metric = np.zeros(1, dtype=np.int64)
    deferred = np.zeros(1, dtype=np.int64)
    tables = pair_tables(mf.tail_r) if spec.direction > 0 else None
    offset = 0
    steps = []

    for position in spec.positions:
        mask = lag_mask(spec, position)
        interference = np.zeros((2, len(metric)), dtype=np.int64)
        for l in range(4):
            if mask[l]:
                interference += table[:, l + 1, state[:, l]]

        # children
        if UNKNOWN[position]:
            codes = np.tile(np.arange(4), (len(metric), 1))
            s0 = PAIR_SYMBOLS[codes, 0]
            s1 = PAIR_SYMBOLS[codes, 1]
            error0 = z[0, position] - interference[0][:, None]
            error1 = z[1, position] - interference[1][:, None]
            increment = -s0 * error0 - s1 * error1 + s0 * s1 * cross
        else:
            code = pair_code(known[0, position], known[1, position])
            codes = np.full((len(metric), 1), code)
            increment = (PAIR_SYMBOLS[code, 0] * interference[0] + PAIR_SYMBOLS[code, 1] * interference[1])[:, None]
        parents = np.repeat(np.arange(len(metric)), codes.shape[1])
        codes = codes.ravel()
        increment = increment.ravel()
        children = np.concatenate([codes[:, None], state[parents, :3]], axis=1)

        # forward passes carry the deferred cost from parent to child, and none after their last step
        child_deferred = np.zeros(len(codes), dtype=np.int64)
        if spec.direction > 0 and position != spec.positions[-1]:
            child_deferred = deferred_cost(position, mf, tables)(children)
        increment = increment + deferred[parents] - child_deferred

        clamped = np.clip(increment, INCREMENT_LOW, INCREMENT_HIGH)
        child = metric[parents] + clamped

        # selection by (metric, 4 * slot + code)
        order = np.lexsort((4 * parents + codes, child))[:m]
        best = int(child[order[0]])
        offset += best
        assert -(1 << (OFFSET_BITS - 1)) <= offset < (1 << (OFFSET_BITS - 1))
        behind = child[order] - best
        metric = np.minimum(behind, METRIC_CEILING)
        deferred = child_deferred[order]
        state = children[order]
        steps.append(Step(position, parents[order], codes[order], metric, deferred, offset,
                          int(np.count_nonzero(clamped != increment)),
                          int(np.count_nonzero(behind > METRIC_CEILING))))
    return PassResult(spec, steps)


# soft output

def bits_of(codes, user):
    return (codes >> user) & 1


def soft_bits(passes, shift, clip):
    """Soft bits [user, position] (0 at known positions) and the CLIPPED count."""
    soft = np.zeros((2, SYMBOLS), dtype=np.int64)
    clipped = 0
    for half, (outward, back) in zip(HALVES, HALF_PASSES):
        codes = np.concatenate([passes[outward].traceback(), passes[back].traceback()])
        restored = np.concatenate([passes[outward].restored(), passes[back].restored()])
        for position in half:
            for user in range(2):
                bit = bits_of(codes[:, position], user)
                zeros = restored[bit == 0]
                ones = restored[bit == 1]
                if len(ones) == 0:
                    soft[user, position] = clip
                    clipped += 1
                elif len(zeros) == 0:
                    soft[user, position] = -clip
                    clipped += 1
                else:
                    value = int(ones.min() - zeros.min()) >> shift
                    clipped += int(abs(value) > clip)
                    soft[user, position] = max(-clip, min(clip, value))
    return soft, clipped


def beat_positions(j):
    return 3 + 2 * j if j <= 28 else 87 + 2 * (j - 29)


def output_beats(soft):
    beats = []
    for j in range(OUT_BEATS):
        p = beat_positions(j)
        word = (int(soft[0, p]) & 0xFF) | (int(soft[1, p]) & 0xFF) << 8
        word |= (int(soft[0, p + 1]) & 0xFF) << 16 | (int(soft[1, p + 1]) & 0xFF) << 24
        beats.append(word)
    return beats


# whole burst

@dataclass
class Detection:
    tag: int
    registers: Registers
    mf: MatchedFilter
    known: np.ndarray
    passes: list
    soft: np.ndarray
    clipped: int
    beats: list

    @property
    def saturations(self):
        return self.mf.saturations

    def metric_clamps(self):
        return sum(step.metric_clamps for result in self.passes for step in result.steps)

    def increment_clamps(self):
        return sum(step.increment_clamps for result in self.passes for step in result.steps)


def detect(sample_words, tap_words, registers=Registers(), m=DEFAULT_M):
    samples = unpack_samples(sample_words)
    tap_i, tap_q, training = unpack_taps(tap_words)
    mf = matched_filter(samples, (tap_i, tap_q), registers.gain)
    known = known_symbols(training)
    passes = [run_pass(spec, mf, known, m) for spec in PASSES]
    soft, clipped = soft_bits(passes, registers.shift, registers.clip)
    return Detection((tap_words[0] >> 48) & 0xFF, registers, mf, known, passes,
                     soft, clipped, output_beats(soft))


# test case folders

def package_m():
    """M as the RTL package sets it."""
    package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "jmd_pkg.sv"
    found = re.search(r"localparam\s+int\s+M\s*=\s*(\d+)\s*;", package.read_text())
    if not found:
        raise RuntimeError(f"no M in {package}")
    return int(found.group(1))


def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def sent_streams(sample_lines, tap_lines, frames):
    """Beats as the testbench sends them, from a case folder's smp, tap and frame lines."""
    sample_beats = []
    tap_beats = []
    for i, frame in enumerate(frames):
        sample_length = frame & 0xFF
        tap_length = (frame >> 8) & 0xFF
        words = sample_lines[SAMPLES * i:SAMPLES * (i + 1)]
        # beats past the 152nd of a long record carry only the tag
        tag = (words[0] >> 48) & 0xFF
        words = words + [tag << 48] * max(0, sample_length - SAMPLES)
        for n in range(sample_length):
            last = n == sample_length - 1 and not (frame >> 16) & 1
            sample_beats.append((words[n], last))
        words = tap_lines[TAP_BEATS * i:TAP_BEATS * (i + 1)]
        for b in range(tap_length):
            last = b == tap_length - 1 and not (frame >> 17) & 1
            tap_beats.append((words[b], last))
    return sample_beats, tap_beats


def load_case(folder):
    folder = pathlib.Path(folder)
    info = read_hex(folder / "info.hex")
    registers = Registers(info[1], info[2], info[3])
    sample_beats, tap_beats = sent_streams(read_hex(folder / "smp.hex"), read_hex(folder / "tap.hex"),
                                           read_hex(folder / "frame.hex"))
    pairs, _ = pair_records(frame_stream(sample_beats, SAMPLES), frame_stream(tap_beats, TAP_BEATS))
    return registers, pairs


# debug dump

def compact_json(content):
    """One line per list element at the top two levels, so that steps and survivors stay readable."""
    if isinstance(content, dict):
        items = [f"{json.dumps(key)}: {json.dumps(value)}" for key, value in content.items()]
        return "{\n " + ",\n ".join(items) + "\n}\n"
    return "[\n " + ",\n ".join(json.dumps(item) for item in content) + "\n]\n"


def dump(detection, folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    r = detection.mf.r
    mf = {
        "tag": detection.tag,
        "gain": detection.registers.gain,
        "saturations": detection.saturations,
        "r01_0": int(r[0, 1, 0]),
    }
    for name, (u, v) in (("r00", (0, 0)), ("r01", (0, 1)), ("r10", (1, 0)), ("r11", (1, 1))):
        mf[name + "_lag1to4"] = [int(r[u, v, l]) for l in range(1, 5)]
    mf["z0"] = detection.mf.z[0].tolist()
    mf["z1"] = detection.mf.z[1].tolist()
    for d in range(4):
        mf[f"t0_{d}"] = detection.mf.tails[d, 0].tolist()
        mf[f"t1_{d}"] = detection.mf.tails[d, 1].tolist()
    mf["tail_correlations"] = [[d, u, v, l, int(detection.mf.tail_r[d, u, v, l])]
                               for d, u, v, l in tail_correlations()]

    search = []
    for result in detection.passes:
        index = result.spec.index
        search.append({"pass": index, "name": result.spec.name,
                       "survivor_fields": ["slot", "parent", "code", "metric", "deferred"]})
        for t, step in enumerate(result.steps):
            survivors = [[slot, int(step.parent[slot]), int(step.code[slot]), int(step.metric[slot]),
                          int(step.deferred[slot])] for slot in range(len(step.metric))]
            search.append({"pass": index, "step": t, "position": step.position, "offset": step.offset,
                           "survivors": survivors})

    positions = [p for half in HALVES for p in half]
    soft = {
        "shift": detection.registers.shift,
        "clip": detection.registers.clip,
        "clipped": detection.clipped,
        "positions": positions,
        "user0": [int(detection.soft[0, p]) for p in positions],
        "user1": [int(detection.soft[1, p]) for p in positions],
        "beats": [f"{word:08x}" for word in detection.beats],
    }

    for name, content in (("mf", mf), ("search", search), ("soft", soft)):
        (folder / f"{name}.json").write_text(compact_json(content))


def main():
    parser = argparse.ArgumentParser(description="Dump the model's view of one burst of a test case set.")
    parser.add_argument("case", help="case folder, such as tests/cases/nominal")
    parser.add_argument("burst", type=int, help="burst index within the set")
    parser.add_argument("out", help="folder for mf.json, search.json and soft.json")
    parser.add_argument("--m", type=int, help="survivors per pass, by default M of the RTL package")
    arguments = parser.parse_args()

    m = arguments.m or package_m()
    registers, pairs = load_case(arguments.case)
    burst, record = pairs[arguments.burst]
    detection = detect(burst.words, record.words, registers, m)
    dump(detection, arguments.out)
    print(f"tag {detection.tag:#04x}: saturations {detection.saturations}, clipped {detection.clipped}, "
          f"written to {arguments.out}")


if __name__ == "__main__":
    main()
