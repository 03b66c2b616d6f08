#!/usr/bin/env python3
import argparse
import math
import os
import sys
from dataclasses import dataclass, field


SUBBANDS = 64
TAPS = 8
SNAPSHOT = 1024
FRAME_WORDS = 25
FRAME_SAMPLES = 32
SAMPLE_BITS = 12


# FIXED-POINT HELPERS

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def round_half_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return magnitude if value >= 0 else -magnitude


def bitrev6(index):
    return int(f"{index:06b}"[::-1], 2)


class Lcg:
    def __init__(self, seed):
        self.state = seed

    def next(self):
        self.state = (self.state * 6364136223846793005 + 1442695040888963407) % (1 << 64)
        return self.state >> 32


# PROTOTYPE FILTER

def hann_periodic(index, length):
    return 0.5 - 0.5 * math.cos(2.0 * math.pi * index / length)


def sinc(x):
    if x == 0.0:
        return 1.0
    return math.sin(math.pi * x) / (math.pi * x)


def prototype(taps):
    length = SUBBANDS * taps
    centre = (length - 1) / 2.0
    return [round_half_away(16384.0 * hann_periodic(i, length) * sinc((i - centre) / SUBBANDS))
            for i in range(length)]


# 8B/10B TABLES

# Codes are written in line order (a b c d e i, f g h j) for a running disparity of -1.
CODE_5B6B = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
CODE_3B4B = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
CODE_3B4B_ALTERNATE_7 = "0111"
CONTROL_CODES = {
    0x1C: "0011110100", 0x3C: "0011111001", 0x5C: "0011110101", 0x7C: "0011110011",
    0x9C: "0011110010", 0xBC: "0011111010", 0xDC: "0011110110", 0xFC: "0011111000",
    0xF7: "1110101000", 0xFB: "1101101000", 0xFD: "1011101000", 0xFE: "0111101000",
}
K28_5 = 0xBC
D21_5 = 0xB5
MARKER_WORD = (D21_5 << 8) | K28_5


def complement(code):
    return "".join("1" if bit == "0" else "0" for bit in code)


def disparity(code):
    return 2 * code.count("1") - len(code)


def sub_block(code, rd):
    # D.07 and D.x.3 are balanced but still alternate with the running disparity.
    if rd > 0 and (disparity(code) != 0 or code in ("111000", "1100")):
        code = complement(code)
    if disparity(code) != 0:
        rd = 1 if disparity(code) > 0 else -1
    return code, rd


def encode_symbol(byte, control, rd, table_5b6b=CODE_5B6B):
    """Return (10-bit code as a string a..j, new running disparity)."""
    if control:
        code = CONTROL_CODES[byte]
        if rd > 0:
            code = complement(code)
        if disparity(code) != 0:
            rd = 1 if disparity(code) > 0 else -1
        return code, rd
    low, high = byte & 0x1F, byte >> 5
    six, rd = sub_block(table_5b6b[low], rd)
    four = CODE_3B4B[high]
    if high == 7 and ((rd < 0 and low in (17, 18, 20)) or (rd > 0 and low in (11, 13, 14))):
        four = CODE_3B4B_ALTERNATE_7
    four, rd = sub_block(four, rd)
    return six + four, rd


def code_to_int(code):
    return sum(1 << position for position, bit in enumerate(code) if bit == "1")


def int_to_code(value, width=10):
    return "".join("1" if (value >> position) & 1 else "0" for position in range(width))


def build_decoder(table_5b6b=CODE_5B6B):
    decoder = {}
    for rd in (-1, 1):
        for byte in range(256):
            decoder[code_to_int(encode_symbol(byte, False, rd, table_5b6b)[0])] = (byte, False)
        for byte in CONTROL_CODES:
            decoder[code_to_int(encode_symbol(byte, True, rd, table_5b6b)[0])] = (byte, True)
    return decoder


DECODER = build_decoder()


def decode_symbol(code, decoder=DECODER):
    """Return (byte, control, error) for a 10-bit symbol, a in bit 0."""
    if code not in decoder:
        return 0, False, True
    byte, control = decoder[code]
    return byte, control, False


# LANE TRANSMIT

def lane_words(samples):
    """Words of one lane, one marker word and 24 payload words per 32 samples."""
    assert len(samples) % FRAME_SAMPLES == 0
    words = []
    for frame in range(0, len(samples), FRAME_SAMPLES):
        words.append((MARKER_WORD, True))
        for group in range(8):
            packed = 0
            for k in range(4):
                packed |= to_unsigned(samples[frame + 4 * group + k], SAMPLE_BITS) << (12 * k)
            for word in range(3):
                words.append(((packed >> (16 * word)) & 0xFFFF, False))
    return words


def encode_words(words, rd=-1, table_5b6b=CODE_5B6B):
    """20-bit codes (first symbol in bits 9:0, line order from bit 0) and the final disparity."""
    codes = []
    for data, marker in words:
        first, rd = encode_symbol(data & 0xFF, marker, rd, table_5b6b)
        second, rd = encode_symbol(data >> 8, False, rd, table_5b6b)
        codes.append(code_to_int(first + second))
    return codes, rd


def code_groups(codes, offset, lead_bits=0):
    """Cut the serial stream into 20-bit PHY groups, the first word starting at bit offset."""
    stream = lead_bits & ((1 << offset) - 1)
    length = offset
    for code in codes:
        stream |= code << length
        length += 20
    return [(stream >> (20 * n)) & 0xFFFFF for n in range(length // 20)]


def lane_samples(samples):
    """Split (ref_i, ref_q, res_i, res_q) rows into the sample lists of lanes 0 to 3."""
    return [[row[lane] for row in samples] for lane in range(4)]


def transmit_lane(samples, offset=0, periods=2, rd=-1, lead_bits=0, table_5b6b=CODE_5B6B):
    """Code groups of one lane that sends the sample list over and over."""
    codes, _ = encode_words(lane_words(list(samples) * periods), rd, table_5b6b)
    return code_groups(codes, offset, lead_bits)


# LANE RECEIVE

def comma_at(window, offset):
    bits = (window >> offset) & 0x7F
    return bits in (0b1111100, 0b0000011)


@dataclass
class AlignedWord:
    data: int
    marker: bool
    error: bool
    group: int


def receive_lane(groups):
    """Word alignment and decode. Returns the words written to the elastic buffer."""
    state = "HUNT"
    offset = 0
    count = 0
    misses = 0
    written = []
    for n in range(1, len(groups)):
        window = groups[n - 1] | (groups[n] << 20)
        if state == "HUNT":
            for candidate in range(1, 21):
                if comma_at(window, candidate):
                    state, offset, count = "CHECK", candidate, 0
                    break
            continue
        count += 1
        if state == "CHECK":
            if count < FRAME_WORDS:
                continue
            if not comma_at(window, offset):
                state = "HUNT"
                continue
            state, count, misses = "LOCK", 0, 0
        elif count == FRAME_WORDS:
            count = 0
            if comma_at(window, offset):
                misses = 0
            else:
                misses += 1
                if misses == 2:
                    state = "HUNT"
                    continue
        code = (window >> offset) & 0xFFFFF
        low, low_control, low_error = decode_symbol(code & 0x3FF)
        high, _, high_error = decode_symbol(code >> 10)
        written.append(AlignedWord(low | (high << 8), low_control and low == K28_5,
                                   low_error or high_error, n))
    return written


def unpack(words):
    """Samples of one lane from lockstep words that start at a marker."""
    samples = []
    position = 0
    while position + FRAME_WORDS <= len(words):
        assert words[position].marker
        payload = words[position + 1:position + FRAME_WORDS]
        assert not any(word.marker for word in payload)
        for group in range(8):
            packed = sum(payload[3 * group + word].data << (16 * word) for word in range(3))
            samples += [to_signed(packed >> (12 * k), SAMPLE_BITS) for k in range(4)]
        position += FRAME_WORDS
    return samples


def first_marker(words):
    return next(index for index, word in enumerate(words) if word.marker)


# CAPTURE

def capture(reference, residual):
    """Bank images (4 x 512 words of {Q, I}) for 1024 complex samples of each stream."""
    banks = [[0] * 512 for _ in range(4)]
    for stream, samples in enumerate((reference, residual)):
        assert len(samples) == SNAPSHOT
        for index, (real, imag) in enumerate(samples):
            frame, n = divmod(index, SUBBANDS)
            bank = (frame + 2 * stream) % 4
            address = 256 * stream + 64 * (frame // 4) + n
            banks[bank][address] = (to_unsigned(imag, 16) << 16) | to_unsigned(real, 16)
    return banks


def bank_sample(banks, stream, index):
    frame, n = divmod(index, SUBBANDS)
    word = banks[(frame + 2 * stream) % 4][256 * stream + 64 * (frame // 4) + n]
    return to_signed(word, 16), to_signed(word >> 16, 16)


# POLYPHASE FILTER

def polyphase(banks, stream, k, taps, coefficients=None):
    """Output k of one stream: 64 complex samples v[n] with 16-bit components."""
    h = coefficients or prototype(taps)
    output = []
    for n in range(SUBBANDS):
        acc_i = acc_q = 0
        for p in range(taps):
            x_i, x_q = bank_sample(banks, stream, SUBBANDS * (k + p) + n)
            acc_i += h[SUBBANDS * p + n] * x_i
            acc_q += h[SUBBANDS * p + n] * x_q
        output.append((saturate((acc_i + 2048) >> 12, 16), saturate((acc_q + 2048) >> 12, 16)))
    return output


# FFT

def twiddle(exponent, length):
    theta = 2.0 * math.pi * exponent / length
    return round_half_away(16384.0 * math.cos(theta)), round_half_away(16384.0 * math.sin(theta))


@dataclass
class FftStats:
    saturations: int = 0
    rotation_overflows: int = 0
    peak: int = 0


def sat18(value, stats):
    result = saturate(value, 18)
    if result != value:
        stats.saturations += 1
    return result


def butterfly(data, base, span, stats):
    for m in range(base, base + span):
        (a_re, a_im), (b_re, b_im) = data[m], data[m + span]
        data[m] = ((a_re + b_re) >> 1, (a_im + b_im) >> 1)
        data[m + span] = ((a_re - b_re) >> 1, (a_im - b_im) >> 1)
        stats.peak = max(stats.peak, *(abs(value) for value in data[m] + data[m + span]))


def fft64(z, stats=None):
    """Radix-2^2 DIF flow graph. Element m of the result holds bin bitrev6(m) as 18-bit X18."""
    stats = stats if stats is not None else FftStats()
    data = list(z)
    for length in (64, 16, 4):
        quarter = length // 4
        for base in range(0, SUBBANDS, length):
            butterfly(data, base, 2 * quarter, stats)

            for m in range(base + 3 * quarter, base + length):
                re, im = data[m]
                if re == -(1 << 17):
                    stats.rotation_overflows += 1
                data[m] = (im, -re)

            butterfly(data, base, quarter, stats)
            butterfly(data, base + 2 * quarter, quarter, stats)

            if length == 4:
                continue
            for k1 in range(2):
                for k2 in range(2):
                    for n3 in range(quarter):
                        m = base + 2 * quarter * k1 + quarter * k2 + n3
                        c, s = twiddle(n3 * (k1 + 2 * k2), length)
                        a, b = data[m]
                        data[m] = (sat18((a * c + b * s + 8192) >> 14, stats),
                                   sat18((b * c - a * s + 8192) >> 14, stats))
    return data


def channelizer_output(banks, stream, k, taps, stats=None, coefficients=None):
    """Bins of one output in FFT output order: list of (bin, (X.i, X.q)) with 16-bit components."""
    v = polyphase(banks, stream, k, taps, coefficients)
    spectrum = fft64([(2 * re, 2 * im) for re, im in v], stats)
    return [(bitrev6(m), (re >> 2, im >> 2)) for m, (re, im) in enumerate(spectrum)]


# BIN UPDATE

@dataclass
class Settings:
    mu_shift: int = 8
    p_shift: int = 2
    eps: int = 0x100

    def __post_init__(self):
        self.mu_shift &= 0x1F
        self.p_shift &= 0x7
        self.eps &= 0xFFFFFFFF


def reciprocal(power, settings):
    """Gain g = {s, r} for a smoothed power P."""
    d = max(1, min(power + settings.eps, (1 << 32) - 1))
    e = d.bit_length() - 1
    m9 = d >> (e - 8) if e >= 8 else d << (8 - e)
    r = ((1 << 17) + (m9 >> 1)) // m9
    s = min(63, e + max(settings.mu_shift, 5) - 5)
    return s, r


def update_reference(x, power_old, k, settings):
    """Returns (P, g) for one reference bin."""
    power = x[0] * x[0] + x[1] * x[1]
    if k > 0:
        power = power_old + ((power - power_old) >> settings.p_shift)
    return power, reciprocal(power, settings)


def correction(e, x, gain):
    """(C * r) >>> s before saturation."""
    s, r = gain
    c_i = e[0] * x[0] + e[1] * x[1]
    c_q = e[1] * x[0] - e[0] * x[1]
    return (c_i * r) >> s, (c_q * r) >> s


def update_residual(e, x, gain, estimate_old, k):
    """Returns (H, dH) for one residual bin, components in Q2.14."""
    delta = tuple(saturate(part, 16) for part in correction(e, x, gain))
    if k == 0:
        return delta, delta
    return (saturate(estimate_old[0] + delta[0], 16),
            saturate(estimate_old[1] + delta[1], 16)), delta


@dataclass
class UpdateStats:
    delta_saturations: int = 0
    estimate_saturations: int = 0
    saturated_bins: set = field(default_factory=set)


def bin_update(banks, taps, settings, fft_stats=None, update_stats=None, coefficients=None):
    """Runs the channelizer and the bin update over every output. Returns H_b and P_b."""
    fft_stats = fft_stats if fft_stats is not None else FftStats()
    update_stats = update_stats if update_stats is not None else UpdateStats()
    power = [0] * SUBBANDS
    estimate = [(0, 0)] * SUBBANDS
    reference_bins = [(0, 0)] * SUBBANDS
    gains = [(0, 0)] * SUBBANDS
    for k in range(17 - taps):
        for b, x in channelizer_output(banks, 0, k, taps, fft_stats, coefficients):
            power[b], gains[b] = update_reference(x, power[b], k, settings)
            reference_bins[b] = x
        for b, e in channelizer_output(banks, 1, k, taps, fft_stats, coefficients):
            old = estimate[b]
            estimate[b], delta = update_residual(e, reference_bins[b], gains[b], old, k)
            if delta != correction(e, reference_bins[b], gains[b]):
                update_stats.delta_saturations += 1
                update_stats.saturated_bins.add(b)
            if k > 0 and estimate[b] != (old[0] + delta[0], old[1] + delta[1]):
                update_stats.estimate_saturations += 1
                update_stats.saturated_bins.add(b)
    return estimate, power


# FIT

def fit(estimate, matrix):
    """dw_t for the eight taps. matrix[64t + b] = (Mi, Mq), estimate[b] = (Hi, Hq)."""
    increments = []
    for t in range(TAPS):
        acc_i = acc_q = 0
        for b in range(SUBBANDS):
            m_i, m_q = matrix[SUBBANDS * t + b]
            h_i, h_q = estimate[b]
            acc_i += m_i * h_i - m_q * h_q
            acc_q += m_i * h_q + m_q * h_i
        assert -(1 << 39) <= acc_i < (1 << 39) and -(1 << 39) <= acc_q < (1 << 39)
        increments.append(((acc_i + 8192) >> 14, (acc_q + 8192) >> 14))
    return increments


def accumulate(weights, increments):
    """Tap accumulators after one fit, and the 8-bit codes that tap_weight carries."""
    weights = [(saturate(w_i + d_i, 24), saturate(w_q + d_q, 24))
               for (w_i, w_q), (d_i, d_q) in zip(weights, increments)]
    codes = [(saturate((w_i + 64) >> 7, 8), saturate((w_q + 64) >> 7, 8)) for w_i, w_q in weights]
    return weights, codes


def tap_weight(codes):
    value = 0
    for t, (code_i, code_q) in enumerate(codes):
        value |= ((to_unsigned(code_q, 8) << 8) | to_unsigned(code_i, 8)) << (16 * t)
    return value


# ITERATION

@dataclass
class Iteration:
    estimate: list
    power: list
    increments: list
    fft: FftStats
    update: UpdateStats


def snapshot(samples, rotation=0):
    """Reference and residual streams captured from lane frame `rotation` of the period."""
    start = FRAME_SAMPLES * rotation
    rows = [samples[(start + m) % len(samples)] for m in range(SNAPSHOT)]
    return [(row[0], row[1]) for row in rows], [(row[2], row[3]) for row in rows]


def iteration(samples, matrix, settings, taps, rotation=0):
    """One iteration on a periodic stream of (ref_i, ref_q, res_i, res_q) samples."""
    banks = capture(*snapshot(samples, rotation))
    fft_stats = FftStats()
    update_stats = UpdateStats()
    estimate, power = bin_update(banks, taps, settings, fft_stats, update_stats)
    return Iteration(estimate, power, fit(estimate, matrix), fft_stats, update_stats)


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def read_samples(path):
    return [tuple(to_signed(word >> (12 * lane), 12) for lane in range(4)) for word in read_hex(path)]


def read_matrix(path):
    return [(to_signed(word, 16), to_signed(word >> 16, 16)) for word in read_hex(path)]


def read_settings(path):
    return Settings(*read_hex(path))


# ITERATION BUDGET

LATENCY_CYCLES = 224       # FFT reorder, update pipeline and memory offsets
FIT_CYCLES = 512 + 48      # one MAC per matrix word, then drain
LOAD_CYCLES = 40           # rounding, load and gate wake-up
BOUND_CYCLES = 5400
LANE_LATENCY_CYCLES = 35


def budget(taps):
    outputs = 17 - taps
    rows = [
        ("channelizer input, 2 (17 - P) 64 x 2", 2 * outputs * SUBBANDS * 2),
        ("FFT and update latency, with the memory offsets", LATENCY_CYCLES),
        ("fit, 512 multiply-accumulates and drain", FIT_CYCLES),
        ("rounding, load, gate wake-up", LOAD_CYCLES),
    ]
    return rows, sum(cycles for _, cycles in rows)


def print_budget():
    table = {taps: budget(taps) for taps in (4, 3)}
    print(f"{'phase':<50} {'P = 4':>7} {'P = 3':>7}")
    for index, (name, _) in enumerate(table[4][0]):
        print(f"{name:<50} {table[4][0][index][1]:>7,} {table[3][0][index][1]:>7,}")
    print(f"{'total':<50} {table[4][1]:>7,} {table[3][1]:>7,}")
    for taps in (4, 3):
        slack = BOUND_CYCLES - LANE_LATENCY_CYCLES - table[taps][1]
        print(f"P = {taps}: {table[taps][1] + LANE_LATENCY_CYCLES} cycles from the lane pins "
              f"with {LANE_LATENCY_CYCLES} of lane latency, {slack} below the bound of {BOUND_CYCLES}")


# SELF-CHECK

KNOWN_CODES = [
    (0x00, False, -1, "1001110100"),
    (0x00, False, 1, "0110001011"),
    (0x03, False, -1, "1100011011"),
    (0x03, False, 1, "1100010100"),
    (0xB5, False, -1, "1010101010"),
    (0xB5, False, 1, "1010101010"),
    (0xF1, False, -1, "1000110111"),
    (0xEB, False, 1, "1101001000"),
    (K28_5, True, -1, "0011111010"),
    (K28_5, True, 1, "1100000101"),
]


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("PASS  " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def check_8b10b(checker, table_5b6b):
    decoder = build_decoder(table_5b6b)

    known = [encode_symbol(byte, control, rd, table_5b6b)[0] == code
             for byte, control, rd, code in KNOWN_CODES]
    checker.expect(all(known), f"8b/10b known codes, {sum(known)} of {len(known)} match")

    symbols = [(byte, False) for byte in range(256)] + [(K28_5, True)]
    bad_disparity = []
    bad_round_trip = []
    codes = {-1: set(), 1: set()}
    for rd in (-1, 1):
        for byte, control in symbols:
            code, new_rd = encode_symbol(byte, control, rd, table_5b6b)
            codes[rd].add(code)
            balance = disparity(code)
            if balance not in (0, -2 * rd) or new_rd != (rd if balance == 0 else -rd):
                bad_disparity.append((rd, byte))
            if decode_symbol(code_to_int(code), decoder) != (byte, control, False):
                bad_round_trip.append((rd, byte))
    checker.expect(not bad_disparity,
                   f"8b/10b disparity of every code, {len(bad_disparity)} bad (rd, byte) {bad_disparity[:4]}")
    checker.expect(not bad_round_trip,
                   f"8b/10b round trip of 256 data bytes and K28.5 in both disparities, "
                   f"{len(bad_round_trip)} bad {bad_round_trip[:4]}")
    checker.expect(all(len(codes[rd]) == len(symbols) for rd in (-1, 1)),
                   f"8b/10b codes distinct, {len(codes[-1])} and {len(codes[1])} of {len(symbols)}")

    random = Lcg(7)
    words = [(MARKER_WORD, True)] + [(random.next() & 0xFFFF, False) for _ in range(4000)]
    stream_codes, _ = encode_words(words, -1, table_5b6b)
    stream = "".join(int_to_code(code, 20) for code in stream_codes)
    longest = max(len(run) for run in stream.replace("01", "0 1").replace("10", "1 0").split())
    commas = [position for position in range(len(stream) - 7)
              if stream[position:position + 7] in ("0011111", "1100000")]
    checker.expect(longest <= 5 and commas == [0],
                   f"8b/10b line stream, longest run {longest}, commas at {commas[:4]}")


def check_lanes(checker, table_5b6b):
    random = Lcg(11)
    period = [to_signed(random.next(), 12) for _ in range(SNAPSHOT)]
    for offset in (0, 3, 10, 19):
        groups = transmit_lane(period, offset, 2, 1 if offset % 2 else -1, random.next(), table_5b6b)
        words = receive_lane(groups)
        samples = unpack(words[first_marker(words):])
        start = next((FRAME_SAMPLES * frame for frame in range(32)
                      if (period * 3)[FRAME_SAMPLES * frame:][:len(samples)] == samples), None)
        errors = sum(word.error for word in words)
        checker.expect(start is not None and len(samples) >= SNAPSHOT - FRAME_SAMPLES and errors == 0,
                       f"lane round trip at bit offset {offset:2}, {len(samples)} samples from "
                       f"frame {None if start is None else start // FRAME_SAMPLES}, {errors} code errors")


def check_fft(checker, samples):
    import numpy

    random = numpy.random.default_rng(5)
    worst = 0.0
    stats = FftStats()
    for _ in range(200):
        z = random.integers(-65536, 65536, size=(64, 2))
        fixed = fft64([(int(re), int(im)) for re, im in z], stats)
        reference = numpy.fft.fft(z[:, 0] + 1j * z[:, 1]) / 64
        for m, (re, im) in enumerate(fixed):
            exact = reference[bitrev6(m)]
            worst = max(worst, abs(re - exact.real), abs(im - exact.imag))
    checker.expect(worst <= 4.0 and stats.saturations == 0,
                   f"FFT against numpy on 200 full-scale vectors, worst error {worst:.2f} LSB of X18")

    if samples is None:
        checker.expect(False, "FFT on the case, samples.hex not found")
        return
    for taps in (4, 3):
        stats = FftStats()
        worst = 0.0
        for rotation in range(32):
            banks = capture(*snapshot(samples, rotation))
            for stream in (0, 1):
                for k in range(17 - taps):
                    v = polyphase(banks, stream, k, taps)
                    z = [(2 * re, 2 * im) for re, im in v]
                    fixed = fft64(z, stats)
                    reference = numpy.fft.fft([complex(*pair) for pair in z]) / 64
                    for m, (re, im) in enumerate(fixed):
                        exact = reference[bitrev6(m)]
                        worst = max(worst, abs(re - exact.real), abs(im - exact.imag))
        checker.expect(stats.saturations == 0 and stats.rotation_overflows == 0 and worst <= 4.0,
                       f"FFT on the case at P = {taps}, 32 rotations: {stats.saturations} sat18, "
                       f"peak {stats.peak} of 131071, worst error {worst:.2f} LSB")


def check_channelizer(checker, samples):
    import numpy

    if samples is None:
        checker.expect(False, "channelizer on the case, samples.hex not found")
        return
    reference, residual = snapshot(samples, 0)
    banks = capture(reference, residual)
    for taps in (4, 3):
        h = numpy.array(prototype(taps), dtype=float)
        worst = 0.0
        for stream, values in enumerate((reference, residual)):
            x = numpy.array([complex(*pair) for pair in values])
            for k in range(17 - taps):
                block = h * x[SUBBANDS * k:SUBBANDS * (k + taps)]
                spectrum = numpy.fft.fft(block.reshape(taps, SUBBANDS).sum(axis=0)) / (4096 * 128)
                for b, (re, im) in channelizer_output(banks, stream, k, taps):
                    worst = max(worst, abs(re - spectrum[b].real), abs(im - spectrum[b].imag))
        checker.expect(worst <= 2.0, f"channelizer on the case at P = {taps} against a float filter bank, "
                                     f"worst error {worst:.2f} LSB of X")


def check_prototype(checker):
    for taps in (3, 4):
        h = prototype(taps)
        gains = [sum(h[SUBBANDS * p + n] for p in range(taps)) for n in range(SUBBANDS)]
        checker.expect(all(-32768 <= value <= 32767 for value in h),
                       f"prototype P = {taps}: {len(h)} coefficients from {min(h)} to {max(h)}, "
                       f"branch sums {min(gains)} to {max(gains)}")


def run_check(arguments):
    table_5b6b = list(CODE_5B6B)
    if arguments.flip_6b is not None:
        entry = table_5b6b[arguments.flip_6b]
        table_5b6b[arguments.flip_6b] = ("1" if entry[0] == "0" else "0") + entry[1:]
        print(f"5b/6b entry {arguments.flip_6b} changed from {entry} to {table_5b6b[arguments.flip_6b]}")

    path = os.path.join(arguments.cases, "samples.hex")
    samples = read_samples(path) if os.path.exists(path) else None

    checker = Checker()
    check_prototype(checker)
    check_8b10b(checker, table_5b6b)
    check_lanes(checker, table_5b6b)
    check_fft(checker, samples)
    check_channelizer(checker, samples)
    print(f"{checker.failures} failures")
    return 1 if checker.failures else 0



# COMMAND LINE

def run_iteration(arguments):
    samples = read_samples(os.path.join(arguments.cases, "samples.hex"))
    matrix = read_matrix(os.path.join(arguments.cases, "matrix.hex"))
    settings = read_settings(os.path.join(arguments.cases, "settings.hex"))
    result = iteration(samples, matrix, settings, arguments.taps, arguments.rotation)
    weights = [(0, 0)] * TAPS
    weights, codes = accumulate(weights, result.increments)
    print(f"P = {arguments.taps}, rotation {arguments.rotation}, {settings}")
    print(f"{'tap':>3} {'dw.i':>8} {'dw.q':>8} {'code.i':>7} {'code.q':>7}")
    for t in range(TAPS):
        print(f"{t:>3} {result.increments[t][0]:>8} {result.increments[t][1]:>8} "
              f"{codes[t][0]:>7} {codes[t][1]:>7}")
    print(f"tap_weight 0x{tap_weight(codes):032x}")
    print(f"sat18 {result.fft.saturations}, dH saturated {result.update.delta_saturations}, "
          f"H saturated {result.update.estimate_saturations}")
    return 0


def main():
    default_cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                 "tests", "cases")
    parser = argparse.ArgumentParser(description="Hebe-SIC reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("budget", help="print the iteration cycle budget")
    check = commands.add_parser("check", help="self-check of the FFT, 8b/10b and lanes")
    check.add_argument("--cases", default=default_cases)
    check.add_argument("--flip-6b", type=int, metavar="INDEX",
                       help="flip bit a of one 5b/6b table entry to show that the check fails")
    run = commands.add_parser("iteration", help="one iteration on the case files")
    run.add_argument("--cases", default=default_cases)
    run.add_argument("--taps", type=int, choices=(3, 4), default=4)
    run.add_argument("--rotation", type=int, default=0)
    arguments = parser.parse_args()

    if arguments.command == "budget":
        print_budget()
        return 0
    if arguments.command == "check":
        return run_check(arguments)
    return run_iteration(arguments)


if __name__ == "__main__":
    sys.exit(main())
