#!/usr/bin/env python3
"""Bit-exact reference model of the channel compressor (integer arithmetic only)."""

import cmath
import math
import random
import sys

# layer shape
BEAMS = 8
SUBBANDS = 32
DELAYS = 128
TAPS = 8
BEATS = 64
RESULT_WORDS = 34

# Q2.14 constants
ONE = 16384
HALF = 8192


def rnd_half_away(x):
    # Python's round() rounds halves to even, which is not what the ROMs hold.
    if x >= 0:
        return int(math.floor(x + 0.5))
    return -int(math.floor(-x + 0.5))


def _q14(value):
    scaled = ONE * value
    # A component this close to a half would depend on the float library.
    assert abs(abs(scaled - math.floor(scaled)) - 0.5) > 1e-6, value
    return rnd_half_away(scaled)


def twiddle(k, n):
    angle = 2.0 * math.pi * k / n
    return (_q14(math.cos(angle)), _q14(-math.sin(angle)))


def kernel_float(delta):
    terms = [2.0 * math.pi * n * delta / DELAYS for n in range(SUBBANDS)]
    real = math.fsum(math.cos(t) for t in terms) / SUBBANDS
    imag = -math.fsum(math.sin(t) for t in terms) / SUBBANDS
    return real, imag


def kernel(delta):
    real, imag = kernel_float(delta % DELAYS)
    return (_q14(real), _q14(imag))


# quantizer thresholds
AMP_THRESHOLDS = (735, 1467, 2927, 5841, 11654, 23253, 46396)
PHASE_THRESHOLDS = (13036, 43790, 98082, 329472)

TWIDDLE_128 = [twiddle(k, 128) for k in range(128)]
TWIDDLE_32 = [twiddle(k, 32) for k in range(32)]
KERNEL = [kernel(d) for d in range(DELAYS)]

MASK16 = 0xFFFF
BOUND22 = 1 << 21


# sample and word packing

def sign16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def pack_sample(sample):
    return ((sample[0] & MASK16) << 16) | (sample[1] & MASK16)


def unpack_sample(word):
    return (sign16(word >> 16), sign16(word))


def layer_from_beats(beats):
    assert len(beats) == BEATS
    layer = [[None] * SUBBANDS for _ in range(BEAMS)]
    for t, data in enumerate(beats):
        subband = t // 2
        polarization = t % 2
        for k in range(4):
            layer[4 * polarization + k][subband] = unpack_sample(data >> (32 * k))
    return layer


def beats_from_layer(layer):
    beats = []
    for t in range(BEATS):
        subband = t // 2
        polarization = t % 2
        data = 0
        for k in range(4):
            data |= pack_sample(layer[4 * polarization + k][subband]) << (32 * k)
        beats.append(data)
    return beats


# fixed-point primitives

def rnd14(value):
    return (value + HALF) >> 14


def cmul14(a, w):
    return (rnd14(a[0] * w[0] - a[1] * w[1]), rnd14(a[0] * w[1] + a[1] * w[0]))


def sat16(value):
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


def bitrev5(k):
    return int(format(k, "05b")[::-1], 2)


def _check22(sample):
    assert -BOUND22 <= sample[0] < BOUND22 and -BOUND22 <= sample[1] < BOUND22, sample


# transform

def fft32(values, trace=None):
    v = list(values)
    for stage in range(5):
        span = 16 >> stage
        for group in range(0, SUBBANDS, 2 * span):
            for i in range(span):
                a = v[group + i]
                c = v[group + i + span]
                difference = (a[0] - c[0], a[1] - c[1])
                v[group + i] = (a[0] + c[0], a[1] + c[1])
                v[group + i + span] = cmul14(difference, TWIDDLE_32[i << stage])
                _check22(difference)
                _check22(v[group + i])
                _check22(v[group + i + span])
        if trace is not None:
            trace.append(list(v))
    return [v[bitrev5(m)] for m in range(SUBBANDS)]


def transform_trace(layer, beam, r):
    """Return the pre-rotated values, the values after each stage and Y in natural order."""
    rotated = [cmul14(layer[beam][n], TWIDDLE_128[(n * r) % 128]) for n in range(SUBBANDS)]
    trace = [rotated]
    trace.append(fft32(rotated, trace))
    return trace


def scale_component(value, shift):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return sat16(value)


def transform(layer, shift):
    """Return X[delay][beam] after shift and saturation, and the saturation flag."""
    X = [[None] * BEAMS for _ in range(DELAYS)]
    saturated = False
    for b in range(BEAMS):
        for r in range(4):
            rotated = [cmul14(layer[b][n], TWIDDLE_128[(n * r) % 128]) for n in range(SUBBANDS)]
            for sample in rotated:
                _check22(sample)
            spectrum = fft32(rotated)
            for m in range(SUBBANDS):
                real, sat_real = scale_component(spectrum[m][0], shift)
                imag, sat_imag = scale_component(spectrum[m][1], shift)
                saturated |= sat_real or sat_imag
                X[4 * m + r][b] = (real, imag)
    return X, saturated


# pursuit

def energies(residual):
    return [sum(c[0] * c[0] + c[1] * c[1] for c in residual[d]) for d in range(DELAYS)]


def pick(residual):
    energy = energies(residual)
    best = 0
    for d in range(1, DELAYS):
        if energy[d] > energy[best]:
            best = d
    return best


def subtract(residual, delay, coefficients):
    result = []
    saturated = False
    for d in range(DELAYS):
        k = KERNEL[(d - delay) % DELAYS]
        row = []
        for b in range(BEAMS):
            product = cmul14(coefficients[b], k)
            real, sat_real = sat16(residual[d][b][0] - product[0])
            imag, sat_imag = sat16(residual[d][b][1] - product[1])
            saturated |= sat_real or sat_imag
            row.append((real, imag))
        result.append(row)
    return result, saturated


def pursuit(X):
    """Return the 8 taps (delay, coefficients), the saturation flag and R_2..R_7."""
    residual = X
    taps = []
    written = []
    saturated = False
    for p in range(1, TAPS + 1):
        if p > 1:
            residual, sat = subtract(residual, *taps[-1])
            saturated |= sat
            if p < TAPS:
                written.append(residual)
        delay = pick(residual)
        taps.append((delay, list(residual[delay])))
    return taps, saturated, written


def strongest(taps):
    """Return (tap, beam, c_max) of the largest coefficient, first one on a tie."""
    best = (0, 0, taps[0][1][0])
    best_power = -1
    for tap in range(TAPS):
        for b in range(BEAMS):
            c = taps[tap][1][b]
            power = c[0] * c[0] + c[1] * c[1]
            if power > best_power:
                best = (tap, b, c)
                best_power = power
    return best


# quantizer

def amplitude_code(c, c_max):
    power = c[0] * c[0] + c[1] * c[1]
    power_max = c_max[0] * c_max[0] + c_max[1] * c_max[1]
    if power_max == 0:
        return 0
    return sum(1 for a in AMP_THRESHOLDS if 65536 * power >= a * power_max)


def phase_code(z):
    real, imag = z
    if real == 0 and imag == 0:
        return 0
    u = abs(real)
    v = abs(imag)
    q = sum(1 for t in PHASE_THRESHOLDS if 65536 * v >= t * u)
    if real >= 0 and imag >= 0:
        return q
    if real < 0 and imag >= 0:
        return 8 - q
    if real < 0:
        return 8 + q
    return (16 - q) % 16


def quantize(c, c_max):
    """Return (amplitude, phase) codes of one coefficient against c_max."""
    if c_max == (0, 0):
        return 0, 0
    z = (c[0] * c_max[0] + c[1] * c_max[1], c[1] * c_max[0] - c[0] * c_max[1])
    return amplitude_code(c, c_max), phase_code(z)


# engine result and report

def engine_result(taps, saturated):
    """Return the 34 result words; the timing fields [62:39] of word 0 stay 0."""
    tap, beam, c_max = strongest(taps)
    words = [pack_sample(c_max) | (beam << 32) | (tap << 35) | (int(saturated) << 38)]
    word1 = 0
    for k in range(TAPS):
        word1 |= taps[k][0] << (7 * k)
    words.append(word1)
    for k in range(TAPS):
        for j in range(4):
            coefficients = taps[k][1]
            words.append(pack_sample(coefficients[2 * j]) | (pack_sample(coefficients[2 * j + 1]) << 32))
    return words


def report_from_result(words, malformed):
    """Format the 8 report words from an engine result, as the top does."""
    assert len(words) == RESULT_WORDS
    c_max = unpack_sample(words[0])
    index = (words[0] >> 32) & 0x3F
    saturated = (words[0] >> 38) & 1
    side = [(index >> (5 - k)) & 1 for k in range(6)] + [saturated, int(malformed)]
    report = []
    for k in range(TAPS):
        delay = (words[1] >> (7 * k)) & 0x7F
        word = (side[k] << 63) | (delay << 56)
        for b in range(BEAMS):
            pair = words[2 + 4 * k + b // 2]
            c = unpack_sample(pair >> (32 * (b % 2)))
            amplitude, phase = quantize(c, c_max)
            word |= ((amplitude << 4) | phase) << (7 * b)
        report.append(word)
    return report


def report(taps, saturated, malformed):
    return report_from_result(engine_result(taps, saturated), malformed)


# residual bank layout

def bank_words(X):
    """Return the 256 bank words {H, L} at address {m, r[0], b[1:0]}."""
    words = []
    for address in range(256):
        m = address >> 3
        r = (address >> 2) & 1
        b = address & 3
        d = 4 * m + r
        low = (pack_sample(X[d][b]) << 32) | pack_sample(X[d + 2][b])
        high = (pack_sample(X[d][b + 4]) << 32) | pack_sample(X[d + 2][b + 4])
        words.append((high << 64) | low)
    return words


# framing

def frame(beats):
    """Split (data, last) beats into layers as the top does.

    Returns the framed layers as (first beat index, 64 data words, malformed)
    and the beats of an unfinished layer at the end of the stream.
    """
    layers = []
    current = []
    first = 0
    for index, (data, last) in enumerate(beats):
        if not current:
            first = index
        current.append(data)
        if last and len(current) < BEATS:
            layers.append((first, current + [0] * (BEATS - len(current)), True))
            current = []
        elif len(current) == BEATS:
            layers.append((first, current, not last))
            current = []
    return layers, current


# whole layers

def run_engine(beats, shift):
    """Run one layer through an engine and return every intermediate result."""
    X, sat_transform = transform(layer_from_beats(beats), shift)
    taps, sat_pursuit, written = pursuit(X)
    saturated = sat_transform or sat_pursuit
    return {
        "X": X,
        "taps": taps,
        "residuals": written,
        "sat_transform": sat_transform,
        "sat_pursuit": sat_pursuit,
        "saturated": saturated,
        "result": engine_result(taps, saturated),
    }


def run_top(beats, shift):
    """Frame an ingest stream and return (first beat, malformed, report words) per layer."""
    layers, _ = frame(beats)
    out = []
    for first, data, malformed in layers:
        result = run_engine(data, shift)["result"]
        out.append((first, malformed, report_from_result(result, malformed)))
    return out


# self-test

def _path_layer(delay, coefficients, subbands=SUBBANDS):
    layer = []
    for c in coefficients:
        row = []
        for n in range(subbands):
            angle = 2.0 * math.pi * n * delay / DELAYS
            real = c[0] * math.cos(angle) - c[1] * math.sin(angle)
            imag = c[0] * math.sin(angle) + c[1] * math.cos(angle)
            row.append((rnd_half_away(real), rnd_half_away(imag)))
        layer.append(row)
    return layer


def _two_squares_near(target, above):
    step = 1 if above else -1
    value = target if above else target - 1
    while True:
        for i in range(int(math.isqrt(value)) + 1):
            j = math.isqrt(value - i * i)
            if i * i + j * j == value:
                return value, (i, j)
        value += step


def self_test():
    failures = []

    def check(name, condition):
        print(("ok    " if condition else "FAIL  ") + name)
        if not condition:
            failures.append(name)

    # constants
    check("K[0] is (16384, 0)", KERNEL[0] == (ONE, 0))
    check("K is zero at multiples of 4", all(KERNEL[d] == (0, 0) for d in range(4, DELAYS, 4)))
    check("K[-d] is conj(K[d])", all(KERNEL[-d % DELAYS] == (KERNEL[d][0], -KERNEL[d][1]) for d in range(DELAYS)))
    check("K[1] is (10684, -10172)", KERNEL[1] == (10684, -10172))
    check("W(32, 128) is (0, -16384)", TWIDDLE_128[32] == (0, -ONE))
    check("W(16, 128) is (11585, -11585)", TWIDDLE_128[16] == (11585, -11585))
    check("round half away from zero", [rnd_half_away(v) for v in (2.5, -2.5, 0.5, -0.5, 2.4)] == [3, -3, 1, -1, 2])
    check("rnd14 rounds halves up", [rnd14(v) for v in (8192, 8191, -8192, -8193)] == [1, 0, 0, -1])
    amp = [rnd_half_away(65536 * 10 ** (-(19.5 - 3 * (j - 1)) / 10)) for j in range(1, 8)]
    check("amplitude thresholds", tuple(amp) == AMP_THRESHOLDS)
    phase = [rnd_half_away(65536 * math.tan(k * math.pi / 16)) for k in (1, 3, 5, 7)]
    check("phase thresholds", tuple(phase) == PHASE_THRESHOLDS)

    # transform
    check("bitrev5", [bitrev5(k) for k in (0, 1, 2, 6, 31)] == [0, 16, 8, 12, 31]
          and all(bitrev5(bitrev5(k)) == k for k in range(32)))
    impulse = [[(0, 0)] * SUBBANDS for _ in range(BEAMS)]
    impulse[3][0] = (1234, -567)
    X, sat = transform(impulse, 0)
    check("impulse at subband 0 is flat", not sat and all(X[d][3] == (1234, -567) for d in range(DELAYS))
          and all(X[d][b] == (0, 0) for d in range(DELAYS) for b in range(BEAMS) if b != 3))
    tone = [[(1000 if n % 2 == 0 else -1000, 0) for n in range(SUBBANDS)] for _ in range(BEAMS)]
    X, sat = transform(tone, 5)
    check("alternating signs land at delay 64", X[64][0] == (1000, 0)
          and all(X[d][0] == (0, 0) for d in range(0, DELAYS, 4) if d != 64))
    full = [[(32767, 0)] * SUBBANDS for _ in range(BEAMS)]
    X, sat = transform(full, 5)
    check("full-scale DC at shift 5 fits", not sat and X[0][0] == (32767, 0))
    X, sat = transform(full, 4)
    check("full-scale DC at shift 4 saturates", sat and X[0][0] == (32767, 0))

    # packing
    layer = _path_layer(37, [(3000 * (b + 1), -700 * b) for b in range(BEAMS)])
    check("beat packing round trip", layer_from_beats(beats_from_layer(layer)) == layer)
    beats = beats_from_layer(layer)
    check("beat 1 holds beam 4 in bits 31:0", unpack_sample(beats[1]) == layer[4][0])
    X, _ = transform(layer, 5)
    words = bank_words(X)
    check("bank address 13 holds d=5 and d=7 of beams 1 and 5",
          words[13] == ((pack_sample(X[5][5]) << 96) | (pack_sample(X[7][5]) << 64)
                        | (pack_sample(X[5][1]) << 32) | pack_sample(X[7][1])))

    # pursuit
    taps, sat, written = pursuit(X)
    check("on-grid path found at delay 37", taps[0][0] == 37)
    check("residual at delay 37 is zero after pass 2", all(c == (0, 0) for c in written[0][37]))
    peak = max(c[0] ** 2 + c[1] ** 2 for c in taps[0][1])
    later = max(c[0] ** 2 + c[1] ** 2 for tap in taps[1:] for c in tap[1])
    check("later taps carry rounding-level energy", later * 10 ** 6 < peak)
    check("six residuals written", len(written) == 6 and not sat)
    trace = transform_trace(layer, 2, 1)
    check("transform trace ends in X[4m+1, 2]", len(trace) == 7
          and all(scale_component(trace[6][m][0], 5)[0] == X[4 * m + 1][2][0] for m in range(SUBBANDS)))
    tie = [[(0, 0)] * BEAMS for _ in range(DELAYS)]
    tie[1][0] = (300, 400)
    tie[2][5] = (-500, 0)
    tie[9][7] = (0, 499)
    check("equal energy goes to the lower delay", pick(tie) == 1)
    zero = [[(0, 0)] * SUBBANDS for _ in range(BEAMS)]
    X, sat = transform(zero, 5)
    taps, sat, _ = pursuit(X)
    check("zero layer picks delay 0 with zero taps",
          all(t[0] == 0 and all(c == (0, 0) for c in t[1]) for t in taps))
    check("zero layer report", report(taps, False, False) == [0] * 8
          and report(taps, False, True) == [0] * 7 + [1 << 63])

    # quantizer
    check("phase code of the axes and diagonals",
          [phase_code(z) for z in ((5, 0), (5, 5), (0, 5), (-5, 5), (-5, 0), (-5, -5), (0, -5), (5, -5), (0, 0))]
          == [0, 2, 4, 6, 8, 10, 12, 14, 0])
    check("phase code at the first threshold", phase_code((65536, 13036)) == 1 and phase_code((65536, 13035)) == 0
          and phase_code((65536, -13036)) == 15 and phase_code((-65536, 13036)) == 7)
    c_max = (256, 0)
    boundary = True
    for j, a in enumerate(AMP_THRESHOLDS, 1):
        above, c_above = _two_squares_near(a, True)
        below, c_below = _two_squares_near(a, False)
        boundary &= quantize(c_above, c_max)[0] == j and quantize(c_below, c_max)[0] == j - 1
        boundary &= amplitude_code((1, 0), (0, 0)) == 0
    check("amplitude code at the thresholds", boundary)
    check("amplitude code at 0 dB and -18 dB", quantize((-3000, 4000), (5000, 0))[0] == 7
          and quantize((629, 0), (5000, 0))[0] == 1)
    check("zero c_max gives zero codes", quantize((0, 0), (0, 0)) == (0, 0))
    agree = True
    rng = random.Random(3)
    for _ in range(2000):
        c = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        c_max = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        z = complex(*c) * complex(*c_max).conjugate()
        if z == 0 or abs(c_max[0]) + abs(c_max[1]) == 0:
            continue
        sector = 16 * cmath.phase(z) / (2 * math.pi)
        level = 10 * math.log10(abs(z) ** 2 / abs(complex(*c_max)) ** 4) if abs(z) else -99.0
        # Skip values within rounding distance of a code boundary.
        if abs(sector - math.floor(sector) - 0.5) < 1e-4 or min(abs(level + 19.5 - 3 * j) for j in range(7)) < 0.01:
            continue
        amplitude, phase = quantize(c, c_max)
        agree &= phase == math.floor(sector + 0.5) % 16
        agree &= amplitude == sum(1 for j in range(7) if level >= -19.5 + 3 * j)
    check("codes agree with floating-point angle and level", agree)

    # report side bits
    taps = [(d, [(0, 0)] * BEAMS) for d in range(TAPS)]
    taps[5][1][3] = (100, -100)
    words = report(taps, True, False)
    side = [w >> 63 for w in words]
    check("strongest index 101011 and saturation in the side bits", side == [1, 0, 1, 0, 1, 1, 1, 0])
    check("strongest coefficient codes", ((words[5] >> 21) & 0x7F) == 0x70 and ((words[0] >> 56) & 0x7F) == 0)

    # framing
    good = [(i, i == 63) for i in range(64)]
    early = [(i, i == 9) for i in range(10)]
    long = [(i, i == 64) for i in range(65)]
    layers, rest = frame(good + early + long + good)
    check("framing of early and missing last",
          [(f, m) for f, _, m in layers] == [(0, False), (64, True), (74, True), (138, True), (139, False)]
          and layers[1][1][10:] == [0] * 54 and layers[3][1] == [64] + [0] * 63 and rest == [])

    print("%d checks failed" % len(failures) if failures else "all checks passed")
    return not failures


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(0 if self_test() else 1)
    print("usage: chcomp_model.py --self-test", file=sys.stderr)
    sys.exit(2)
