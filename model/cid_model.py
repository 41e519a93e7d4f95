"""Bit-exact reference model of the Tilcara-CID arithmetic."""

import math
import re
from dataclasses import dataclass
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parent.parent

SLICES = 4
WINDOW = 32
CHIPS = 1024
FRAME_SYMBOLS = 266
FRAME_STEPS = 133
BCH_N = 127
BCH_K = 64
BCH_PARITY = 63
BCH_T = 10
SOFT_LIMIT = 7
METRIC_MASK = 1023
METRIC_START = 128


def read_lanes(path=REPO / "rtl" / "cid_pkg.sv"):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"LANES not found in {path}")
    return int(match.group(1))


def acquisition_passes(phase_count, lanes):
    return -(-phase_count // lanes)


def round_half_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return magnitude if value >= 0 else -magnitude


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Oscillator tables

COS_TABLE = np.array([round_half_away(511 * math.cos(2 * math.pi * k / 256)) for k in range(256)],
                     dtype=np.int64)
SIN_TABLE = np.array([round_half_away(511 * math.sin(2 * math.pi * k / 256)) for k in range(256)],
                     dtype=np.int64)


# Code generator

G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)


def gold_code(code_seed):
    """Chips c[0..1023] as 0/1. Seed bit i-1 is the start value of r2[i]."""
    seed = code_seed & 0x3FF
    if seed == 0:
        seed = 0x3FF
    r1 = [None] + [1] * 10
    r2 = [None] + [(seed >> (i - 1)) & 1 for i in range(1, 11)]
    chips = []
    for _ in range(CHIPS - 1):
        chips.append(r1[10] ^ r2[10])
        feedback1 = 0
        for tap in G1_TAPS:
            feedback1 ^= r1[tap]
        feedback2 = 0
        for tap in G2_TAPS:
            feedback2 ^= r2[tap]
        r1 = [None, feedback1] + r1[1:10]
        r2 = [None, feedback2] + r2[1:10]
    chips.append(0)
    return np.array(chips, dtype=np.int64)


# Slice datapath

def derotate(x_i, x_q, e_i, e_q, doppler_step):
    """Host subtraction and derotation of one pass, beat 0 first."""
    x_i, x_q, e_i, e_q = (np.asarray(a, dtype=np.int64) for a in (x_i, x_q, e_i, e_q))
    beats = np.arange(len(x_i), dtype=np.int64)
    phase = (beats * (doppler_step & 0xFFFF)) & 0xFFFF
    index = phase >> 8
    cos_k = COS_TABLE[index]
    sin_k = SIN_TABLE[index]
    y_i = x_i - e_i
    y_q = x_q - e_q
    z_i = (y_i * cos_k + y_q * sin_k) >> 10
    z_q = (y_q * cos_k - y_i * sin_k) >> 10
    return z_i, z_q


def window_starts(pass_length, window_offset):
    ends = [n for n in range(pass_length) if (n + window_offset) % WINDOW == WINDOW - 1]
    if not ends or ends[-1] != pass_length - 1:
        ends.append(pass_length - 1)
    return np.array([0] + [end + 1 for end in ends[:-1]], dtype=np.int64)


def chip_signs(chips, phases, pass_length):
    beats = np.arange(pass_length, dtype=np.int64)
    index = (beats[None, :] + np.asarray(phases, dtype=np.int64)[:, None]) % CHIPS
    return 1 - 2 * chips[index]


def lane_sums(z_i, z_q, chips, phases, starts):
    """Window sums (I, Q) per phase, with the count of lane saturations.

    The lanes saturate after every add. The running sums are formed exactly, and a
    window whose running sum leaves the 16-bit range is replayed beat by beat.
    """
    signs = chip_signs(chips, phases, len(z_i))
    products_i = signs * z_i[None, :]
    products_q = signs * z_q[None, :]
    sums_i = np.add.reduceat(products_i, starts, axis=1)
    sums_q = np.add.reduceat(products_q, starts, axis=1)

    bounds = list(starts) + [len(z_i)]
    saturations = 0
    peak = 0
    for w in range(len(starts)):
        lo, hi = bounds[w], bounds[w + 1]
        for products, sums in ((products_i, sums_i), (products_q, sums_q)):
            running = np.cumsum(products[:, lo:hi], axis=1)
            peak = max(peak, int(np.abs(running).max()))
            rows = np.nonzero((running.max(axis=1) > 32767) | (running.min(axis=1) < -32768))[0]
            for row in rows:
                total = 0
                for value in products[row, lo:hi]:
                    total = sat(total + int(value), 16)
                sums[row, w] = total
                saturations += 1
    return sums_i, sums_q, saturations, peak


def complex_square(sum_i, sum_q):
    dump_i = np.clip((sum_i * sum_i - sum_q * sum_q) >> 14, -32768, 32767)
    dump_q = np.clip((sum_i * sum_q) >> 13, -32768, 32767)
    saturations = int(np.count_nonzero(dump_i != (sum_i * sum_i - sum_q * sum_q) >> 14)
                      + np.count_nonzero(dump_q != (sum_i * sum_q) >> 13))
    return dump_i, dump_q, saturations


# Slice serializer

def serializer_lanes(lanes, slice_index, cycle):
    half = lanes // 2
    lane = 2 * ((cycle + slice_index) % half)
    return lane, lane + 1


def serializer_banks(lanes, cycle):
    banks = []
    for s in range(SLICES):
        for lane in serializer_lanes(lanes, s, cycle):
            banks.append(lane & 7)
    return banks


# Peak search

def magnitude(sum_i, sum_q):
    abs_i = abs(wrap(sum_i, 32))
    abs_q = abs(wrap(sum_q, 32))
    return max(abs_i, abs_q) + (min(abs_i, abs_q) >> 1)


def better(candidate, incumbent):
    """Entries are (mag, h); larger mag wins, then smaller h."""
    if candidate is None:
        return False
    if incumbent is None:
        return True
    if candidate[0] != incumbent[0]:
        return candidate[0] > incumbent[0]
    return candidate[1] < incumbent[1]


def peak_search(bank_i, bank_q, phase_count):
    """Per-bank best in drain order, then the three-level tree."""
    best = [None] * 8
    for group in range(-(-phase_count // 8)):
        for s in range(SLICES):
            for bank in range(8):
                phase = 8 * group + bank
                if phase >= phase_count:
                    continue
                h = 256 * s + phase
                entry = (magnitude(bank_i[h], bank_q[h]), h)
                if better(entry, best[bank]):
                    best[bank] = entry
    level = best
    while len(level) > 1:
        level = [a if not better(b, a) else b for a, b in zip(level[0::2], level[1::2])]
    return level[0][1]


# Winner phase

CORDIC_STEPS = 14
CORDIC_TABLE = [round_half_away(65536 * math.atan(2.0 ** -i) / (2 * math.pi))
                for i in range(CORDIC_STEPS)]


def cordic_angle(sum_i, sum_q):
    """Angle a2 of (S_i, S_q) in 2^-16 turn."""
    shift = 0
    while not (-16384 <= sum_i >> shift <= 16383 and -16384 <= sum_q >> shift <= 16383):
        shift += 1
    x = sum_i >> shift
    y = sum_q >> shift
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + CORDIC_TABLE[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - CORDIC_TABLE[i]
        if not (-(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)):
            raise OverflowError("CORDIC leaves 18 bits")
    return angle % 65536


def carrier_phase_index(angle):
    return (((angle >> 1) + 128) >> 8) % 256


# Soft symbols

def symbol_sums(dumps_i, dumps_q, sym_windows):
    count = len(dumps_i) // sym_windows
    v_i = [int(sum(dumps_i[k * sym_windows:(k + 1) * sym_windows])) for k in range(count)]
    v_q = [int(sum(dumps_q[k * sym_windows:(k + 1) * sym_windows])) for k in range(count)]
    return v_i, v_q


def soft_values(v_i, v_q, phase_index, soft_shift):
    c = int(COS_TABLE[phase_index])
    s = int(SIN_TABLE[phase_index])
    soft = [max(-SOFT_LIMIT, min(SOFT_LIMIT, (vi * c + vq * s) >> (9 + soft_shift)))
            for vi, vq in zip(v_i, v_q)]
    soft = soft[:FRAME_SYMBOLS]
    return soft + [0] * (FRAME_SYMBOLS - len(soft))


# Convolutional code

def conv_bits(u, state):
    bit = lambda i: (state >> i) & 1
    c0 = u ^ bit(5) ^ bit(4) ^ bit(3) ^ bit(0)
    c1 = u ^ bit(4) ^ bit(3) ^ bit(1) ^ bit(0)
    return c0, c1


def conv_encode(bits, state=0):
    coded = []
    for u in bits:
        coded.extend(conv_bits(u, state))
        state = (u << 5) | (state >> 1)
    return coded, state


def metric_less(a, b):
    return ((a - b) & METRIC_MASK) >= 512


def branch_metric(expected, soft):
    return SOFT_LIMIT + soft if expected else SOFT_LIMIT - soft


@dataclass
class ViterbiResult:
    bits: list
    end_state: int
    metrics: list
    rows: list


def viterbi(soft):
    metrics = [0 if s in (0, 63) else METRIC_START for s in range(64)]
    rows = []
    for t in range(FRAME_STEPS):
        s0, s1 = soft[2 * t], soft[2 * t + 1]
        new = [0] * 64
        row = 0
        for state in range(64):
            u = state >> 5
            candidates = []
            for d in (0, 1):
                previous = ((state & 31) << 1) | d
                e0, e1 = conv_bits(u, previous)
                bm = branch_metric(e0, s0) + branch_metric(e1, s1)
                candidates.append((metrics[previous] + bm) & METRIC_MASK)
            if metric_less(candidates[1], candidates[0]):
                new[state] = candidates[1]
                row |= 1 << state
            else:
                new[state] = candidates[0]
        metrics = new
        rows.append(row)

    end = 63 if metric_less(metrics[63], metrics[0]) else 0
    state = end
    decoded = [0] * FRAME_STEPS
    for t in range(FRAME_STEPS - 1, -1, -1):
        decoded[t] = state >> 5
        state = ((state & 31) << 1) | ((rows[t] >> state) & 1)
    word = decoded[:BCH_N]
    if end == 63:
        word = [b ^ 1 for b in word]
    return ViterbiResult(word, end, metrics, rows)


def bits_to_frame(bits):
    """Bits in the order sent to a frame word, bit k the coefficient of x^k."""
    frame = 0
    for t, b in enumerate(bits):
        frame |= b << (BCH_N - 1 - t)
    return frame


def frame_to_bits(frame):
    return [(frame >> (BCH_N - 1 - t)) & 1 for t in range(BCH_N)]


# GF(2^7) and BCH(127,64)

GF_POLY = 0b10001001
GF_EXP = [0] * 254
GF_LOG = [0] * 128
_element = 1
for _power in range(127):
    GF_EXP[_power] = GF_EXP[_power + 127] = _element
    GF_LOG[_element] = _power
    _element <<= 1
    if _element & 0x80:
        _element ^= GF_POLY


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 127]


def gf_pow(power):
    return GF_EXP[power % 127]


def poly2_mul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def poly2_mod(a, m):
    degree = m.bit_length() - 1
    while a and a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def minimal_polynomial(power):
    """Binary minimal polynomial of alpha^power, as a bit mask."""
    conjugates = []
    p = power % 127
    while p not in conjugates:
        conjugates.append(p)
        p = (2 * p) % 127
    coefficients = [1]
    for c in conjugates:
        root = gf_pow(c)
        shifted = [0] + coefficients
        scaled = [gf_mul(root, a) for a in coefficients] + [0]
        coefficients = [a ^ b for a, b in zip(shifted, scaled)]
    mask = 0
    for i, a in enumerate(coefficients):
        if a not in (0, 1):
            raise ArithmeticError("minimal polynomial not binary")
        mask |= a << i
    return mask


def bch_generator():
    factors = []
    for power in range(1, 2 * BCH_T + 1):
        factor = minimal_polynomial(power)
        if factor not in factors:
            factors.append(factor)
    generator = 1
    for factor in factors:
        generator = poly2_mul(generator, factor)
    return generator


BCH_GENERATOR = bch_generator()


def bch_encode(ident):
    message = (ident & ((1 << BCH_K) - 1)) << BCH_PARITY
    return message | poly2_mod(message, BCH_GENERATOR)


def frame_ident(frame):
    return (frame >> BCH_PARITY) & ((1 << BCH_K) - 1)


def syndromes(frame):
    result = []
    for j in range(1, 2 * BCH_T + 1):
        value = 0
        for k in range(BCH_N):
            if (frame >> k) & 1:
                value ^= gf_pow(j * k)
        result.append(value)
    return result


def berlekamp_massey(syn):
    """Error locator (coefficients, constant first) and LFSR length."""
    locator = [1]
    previous = [1]
    length = 0
    gap = 1
    last = 1
    for n in range(len(syn)):
        discrepancy = syn[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf_mul(locator[i], syn[n - i])
        if discrepancy == 0:
            gap += 1
            continue
        scale = gf_div(discrepancy, last)
        update = [0] * gap + [gf_mul(scale, a) for a in previous]
        size = max(len(locator), len(update))
        candidate = [(locator[i] if i < len(locator) else 0) ^ (update[i] if i < len(update) else 0)
                     for i in range(size)]
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            last = discrepancy
            gap = 1
        else:
            gap += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def poly_eval(coefficients, x):
    value = 0
    for a in reversed(coefficients):
        value = gf_mul(value, x) ^ a
    return value


@dataclass
class BchResult:
    ident: int
    fail: bool
    frame: int
    positions: list
    degree: int
    length: int


def bch_decode(frame):
    syn = syndromes(frame)
    if not any(syn):
        return BchResult(frame_ident(frame), False, frame, [], 0, 0)
    locator, length = berlekamp_massey(syn)
    degree = len(locator) - 1
    if length > BCH_T:
        return BchResult(frame_ident(frame), True, frame, [], degree, length)
    positions = [k for k in range(BCH_N) if poly_eval(locator, gf_pow(-k)) == 0]
    if len(positions) != length:
        return BchResult(frame_ident(frame), True, frame, positions, degree, length)
    corrected = frame
    for k in positions:
        corrected ^= 1 << k
    return BchResult(frame_ident(corrected), False, corrected, positions, degree, length)


# Frame

def frame_symbols(ident, flips=()):
    """The 266 coded bits of one frame, with BCH positions flipped before encoding."""
    frame = bch_encode(ident)
    for k in flips:
        frame ^= 1 << k
    bits = frame_to_bits(frame) + [0] * (FRAME_STEPS - BCH_N)
    coded, state = conv_encode(bits)
    assert state == 0
    return frame, coded


# Carrier

@dataclass
class CarrierConfig:
    pass_length: int
    phase_count: int
    sym_windows: int
    soft_shift: int
    window_offset: int
    code_seed: int
    doppler_steps: tuple

    def __post_init__(self):
        assert 1 <= self.phase_count <= 256
        assert 1 <= self.sym_windows <= 32
        assert 0 <= self.soft_shift <= 15
        assert 0 <= self.window_offset <= 31
        assert 0 <= self.code_seed <= 1023
        assert len(self.doppler_steps) == SLICES
        assert all(-32768 <= step <= 32767 for step in self.doppler_steps)


@dataclass
class Snapshot:
    x_i: np.ndarray
    x_q: np.ndarray
    e_i: np.ndarray
    e_q: np.ndarray

    def __len__(self):
        return len(self.x_i)


@dataclass
class Acquisition:
    bank_i: list
    bank_q: list
    winner_h: int
    window_count: int
    lane_saturations: int
    lane_peak: int
    dump_saturations: int
    dump_peak: int


def acquire(config, snapshot):
    """Bank sums of every hypothesis and the peak search.

    Every acquisition pass replays the same snapshot with the oscillator restarted,
    so a hypothesis sees the same samples whichever pass tests it. Dumps of phases at
    or above phase_count are dropped, so only those below are formed.
    """
    assert len(snapshot) == config.pass_length
    chips = gold_code(config.code_seed)
    starts = window_starts(config.pass_length, config.window_offset)
    phases = np.arange(config.phase_count)
    bank_i = [0] * 1024
    bank_q = [0] * 1024
    lane_saturations = 0
    lane_peak = 0
    dump_saturations = 0
    dump_peak = 0
    for s in range(SLICES):
        z_i, z_q = derotate(snapshot.x_i, snapshot.x_q, snapshot.e_i, snapshot.e_q,
                            config.doppler_steps[s])
        sums_i, sums_q, saturations, peak = lane_sums(z_i, z_q, chips, phases, starts)
        lane_saturations += saturations
        lane_peak = max(lane_peak, peak)
        dump_i, dump_q, saturations = complex_square(sums_i, sums_q)
        dump_saturations += saturations
        dump_peak = max(dump_peak, int(np.abs(dump_i).max()), int(np.abs(dump_q).max()))
        total_i = dump_i.sum(axis=1)
        total_q = dump_q.sum(axis=1)
        for p in range(config.phase_count):
            h = 256 * s + p
            bank_i[h] = wrap(int(total_i[p]), 32)
            bank_q[h] = wrap(int(total_q[p]), 32)
    winner = peak_search(bank_i, bank_q, config.phase_count)
    return Acquisition(bank_i, bank_q, winner, len(starts), lane_saturations, lane_peak,
                       dump_saturations, dump_peak)


def despread(config, snapshot, winner_h):
    """Raw lane sums of the winner, one per window of the despread pass."""
    chips = gold_code(config.code_seed)
    starts = window_starts(config.pass_length, config.window_offset)
    s, p = divmod(winner_h, 256)
    z_i, z_q = derotate(snapshot.x_i, snapshot.x_q, snapshot.e_i, snapshot.e_q,
                        config.doppler_steps[s])
    sums_i, sums_q, _, _ = lane_sums(z_i, z_q, chips, [p], starts)
    return [int(v) for v in sums_i[0]], [int(v) for v in sums_q[0]]


@dataclass
class CarrierResult:
    winner_h: int
    passes: int
    fail: bool
    ident: int
    winner_mag: int
    runner_h: int
    runner_mag: int
    angle: int
    phase_index: int
    soft: list
    end_state: int
    viterbi_frame: int
    bch: BchResult
    acquisition: Acquisition


def run_carrier(config, snapshot, lanes):
    acquisition = acquire(config, snapshot)
    winner = acquisition.winner_h
    mags = sorted(((magnitude(acquisition.bank_i[h], acquisition.bank_q[h]), h)
                   for s in range(SLICES) for h in range(256 * s, 256 * s + config.phase_count)),
                  key=lambda entry: (-entry[0], entry[1]))
    runner = mags[1] if len(mags) > 1 else (0, -1)

    angle = cordic_angle(acquisition.bank_i[winner], acquisition.bank_q[winner])
    phase_index = carrier_phase_index(angle)
    dumps_i, dumps_q = despread(config, snapshot, winner)
    v_i, v_q = symbol_sums(dumps_i, dumps_q, config.sym_windows)
    soft = soft_values(v_i, v_q, phase_index, config.soft_shift)

    decoded = viterbi(soft)
    frame = bits_to_frame(decoded.bits)
    bch = bch_decode(frame)
    return CarrierResult(winner, acquisition_passes(config.phase_count, lanes) + 1, bch.fail,
                         bch.ident, mags[0][0], runner[1], runner[0], angle, phase_index, soft,
                         decoded.end_state, frame, bch, acquisition)
