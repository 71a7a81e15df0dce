#!/usr/bin/env python3
"""Write the engine and top-level test vectors under tests/cases."""

import argparse
import cmath
import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chcomp_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# Seeds from 1000 upward were searched and 2099 is the first that ties.
TIE_SEED = 2099


# layer sources

def to_samples(values):
    """Round complex values to samples, clipping each component to 16 bits."""
    rows = []
    for row in values:
        samples = []
        for v in row:
            real = max(-32768, min(32767, model.rnd_half_away(v.real)))
            imag = max(-32768, min(32767, model.rnd_half_away(v.imag)))
            samples.append((real, imag))
        rows.append(samples)
    return rows


def tone(n, delay):
    return cmath.exp(2j * math.pi * n * delay / model.DELAYS)


def channel_layer(rng, peak):
    """A few paths with random delays and per-beam gains plus small noise."""
    paths = []
    for p in range(rng.randint(2, 5)):
        delay = rng.uniform(0.0, 48.0)
        power = math.exp(-p * rng.uniform(0.3, 1.2))
        gains = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * math.sqrt(power / 2) for _ in range(model.BEAMS)]
        paths.append((delay, gains))
    values = [[sum(g[b] * tone(n, d) for d, g in paths) for n in range(model.SUBBANDS)]
              for b in range(model.BEAMS)]
    largest = max(max(abs(v.real), abs(v.imag)) for row in values for v in row)
    noise = peak / 500.0
    return to_samples([[v * peak / largest + complex(rng.gauss(0, noise), rng.gauss(0, noise)) for v in row]
                       for row in values])


def path_layer():
    coefficients = [9000 * (1 + b / 4) * cmath.exp(0.7j * b) for b in range(model.BEAMS)]
    return to_samples([[c * tone(n, 37) for n in range(model.SUBBANDS)] for c in coefficients])


def tie_layer(seed):
    # Paths at delays 1 and 2, phased to add up at both, with a little noise.
    k1 = complex(*model.kernel_float(1))
    align = abs(k1) / k1.conjugate()
    rng = random.Random(seed)
    values = []
    for b in range(model.BEAMS):
        c1 = 300 * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
        c2 = c1 * align
        values.append([c1 * tone(n, 1) + c2 * tone(n, 2) + complex(rng.gauss(0, 1), rng.gauss(0, 1))
                       for n in range(model.SUBBANDS)])
    return to_samples(values)


def is_tie(layer, shift):
    X, _ = model.transform(layer, shift)
    energy = model.energies(X)
    top = max(energy)
    return energy[1] == energy[2] == top and energy.count(top) == 2


def find_tie(shift):
    seed = TIE_SEED
    while not is_tie(tie_layer(seed), shift):
        seed += 1
    if seed != TIE_SEED:
        print("note: tie found at seed %d, not %d" % (seed, TIE_SEED))
    return tie_layer(seed)


def zero_layer():
    return [[(0, 0)] * model.SUBBANDS for _ in range(model.BEAMS)]


def edge_layer(delay):
    # A full-scale tone at delay 0 or 2, phased so that the transform's real
    # part at that delay lands on the edge of the range at shift 5 (exactly
    # -32768 or -32767) without saturating. Delay 0 comes out of transform
    # lane 0 and delay 2 out of lane 1.
    rows = []
    for b in range(model.BEAMS):
        row = []
        for n in range(model.SUBBANDS):
            v = -32768 * tone(n, delay) if delay == 0 else -32767 * tone(n, delay)
            row.append((max(-32768, min(32767, model.rnd_half_away(v.real))),
                        max(-32768, min(32767, model.rnd_half_away(v.imag)))))
        rows.append(row)
    return rows


def full_scale_layer():
    # Every sample sits on a corner of the range, in the quadrant of a tone at
    # delay 37, so the transform overflows even at shift 5.
    rows = []
    for b in range(model.BEAMS):
        row = []
        for n in range(model.SUBBANDS):
            v = tone(n, 37) * cmath.exp(0.4j * b)
            row.append((32767 if v.real >= 0 else -32768, 32767 if v.imag >= 0 else -32768))
        rows.append(row)
    return rows


def two_path_gains(amplitude, beam):
    # Paths at delays 0 and 6, phased so each lowers the other's peak. After
    # the first tap is taken the other path comes back 21% stronger.
    k6 = complex(*model.kernel_float(6))
    rotation = cmath.exp(-1j * cmath.phase(-abs(k6) / k6.conjugate()))
    c6 = amplitude * (1 if beam % 2 == 0 else -1)
    return c6 * rotation, c6


def two_path_layer(amplitude):
    values = []
    for b in range(model.BEAMS):
        c0, c6 = two_path_gains(amplitude, b)
        values.append([c0 + c6 * tone(n, 6) for n in range(model.SUBBANDS)])
    return to_samples(values)


def rounding_layer():
    # Beam 0 alone, with subbands 1 and 7 set. After the pre-rotation by
    # r = 2, subband 1 reaches the constant multiply of stage 2 in transform
    # lane 1 unchanged, where 11585 x (im - re) leaves 8191 in the low 14 bits,
    # one below a rounding half. Subband 7 was picked with the model so that
    # the result of that rounding shows in the report at shift 5.
    rows = zero_layer()
    rows[0] = [(0, 0)] * model.SUBBANDS
    rows[0][1] = (620, -30)
    rows[0][7] = (-44, -154)
    return rows


def stage2_low_bits(layer):
    # W(4, 32) is (C, -C), so the imaginary part of the product is C x (im - re)
    rotated = model.cmul14(layer[0][1], model.TWIDDLE_128[2])
    return (model.TWIDDLE_32[4][0] * (rotated[1] - rotated[0])) % model.ONE


def phase_bound_point(bound, above, magnitude):
    """Return (u, v), |c| nearest magnitude, with 65536 v - T u in [0, u) or [-u, 0).

    bound counts from 0 here; the documents number the sector bounds 1 to 4.

    Against a real c_max, z has the ratio v / u of c, so such a coefficient
    lies within 1/65536 of the sector bound T = PHASE_THRESHOLDS[bound] in
    65536 v / u, above it or below it. Any change of T, by 1 or more, then
    moves the coefficient to the other sector.
    """
    t = model.PHASE_THRESHOLDS[bound]
    best = None
    for u in range(1, 32768):
        v = -(-t * u // 65536) if above else (t * u - 1) // 65536
        excess = 65536 * v - t * u
        if v > 32767 or not (0 <= excess < u if above else -u <= excess < 0):
            continue
        error = abs(math.hypot(u, v) - magnitude)
        if best is None or error < best[0]:
            best = (error, (u, v))
    return best[1]


def in_quadrant(point, quadrant):
    u, v = point
    return [(u, v), (-u, v), (-u, -v), (u, -v)][quadrant]


# The phase-bound layer: paths at delays 37 and 41, 4 apart, where the kernel
# is zero, so the pursuit takes them apart exactly. Beam 0 of delay 37 is
# c_max, real. Beams 1 to 4 of delay 37 hold one coefficient just above each
# of the four sector bounds, in quadrants I to IV, and beams 1 to 4 of delay
# 41 one just below each, in quadrants IV to I.
PHASE_C_MAX = (8000, 0)
PHASE_MAGNITUDE = 6000


def phase_bound_taps():
    above = [in_quadrant(phase_bound_point(k, True, PHASE_MAGNITUDE), k) for k in range(4)]
    below = [in_quadrant(phase_bound_point(k, False, PHASE_MAGNITUDE), 3 - k) for k in range(4)]
    return {37: [PHASE_C_MAX] + above + [(0, 0)] * 3, 41: [(0, 0)] + below + [(0, 0)] * 3}


def phase_bound_layer():
    taps = phase_bound_taps()
    return to_samples([[sum(complex(*taps[d][b]) * tone(n, d) for d in taps) for n in range(model.SUBBANDS)]
                       for b in range(model.BEAMS)])


def phase_bound_misses(run):
    """List what keeps the phase-bound layer from testing every bound on both sides."""
    misses = []
    expected = phase_bound_taps()
    if [(d, c) for d, c in run["taps"][:2]] != [(d, expected[d]) for d in (37, 41)]:
        misses.append("the first two taps are not the designed coefficients at delays 37 and 41")
        return misses
    if model.strongest(run["taps"])[:2] != (0, 0):
        misses.append("c_max is not tap 0 beam 0")
        return misses
    c_max = run["taps"][0][1][0]
    for tap, above in ((0, True), (1, False)):
        for bound in range(4):
            c = run["taps"][tap][1][bound + 1]
            z = (c[0] * c_max[0] + c[1] * c_max[1], c[1] * c_max[0] - c[0] * c_max[1])
            u, v = abs(z[0]), abs(z[1])
            excess = 65536 * v - model.PHASE_THRESHOLDS[bound] * u
            if not (0 <= excess < u if above else -u <= excess < 0):
                misses.append("beam %d at delay %d is not within 1/65536 %s sector bound %d" %
                              (bound + 1, run["taps"][tap][0], "above" if above else "below", bound + 1))
    return misses


def random_layers(seed, count, low, high):
    rng = random.Random(seed)
    return [channel_layer(rng, rng.uniform(low, high)) for _ in range(count)]


# file writers

def write_lines(directory, name, lines):
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def sample_hex(sample):
    return "%08x" % model.pack_sample(sample)


def write_engine_case(directory, name, layers):
    files = {suffix: [] for suffix in ("beats", "shift", "bank", "resid", "taps", "res", "sat", "tsat", "psat")}
    runs = []
    for layer, shift in layers:
        beats = model.beats_from_layer(layer)
        run = model.run_engine(beats, shift)
        runs.append(run)
        files["beats"] += ["%032x" % beat for beat in beats]
        files["shift"].append("%x" % shift)
        files["bank"] += ["%032x" % word for word in model.bank_words(run["X"])]
        for residual in run["residuals"]:
            files["resid"] += ["%032x" % word for word in model.bank_words(residual)]
        for delay, coefficients in run["taps"]:
            files["taps"].append("%02x" % delay + "".join(sample_hex(c) for c in reversed(coefficients)))
        files["res"] += ["%016x" % word for word in run["result"]]
        files["sat"].append("%x" % int(run["saturated"]))
        files["tsat"].append("%x" % int(run["sat_transform"]))
        files["psat"].append("%x" % int(run["sat_pursuit"]))
    for suffix, lines in files.items():
        write_lines(directory, "engine_%s.%s.hex" % (name, suffix), lines)
    return runs


def well_formed(layers):
    beats = []
    for layer in layers:
        data = model.beats_from_layer(layer)
        beats += [(word, index == model.BEATS - 1) for index, word in enumerate(data)]
    return beats


def write_top_case(directory, name, beats, shifts):
    write_lines(directory, "%s.in.hex" % name, ["%x%032x" % (int(last), data) for data, last in beats])
    outputs = {}
    for shift in shifts:
        layers = model.run_top(beats, shift)
        write_lines(directory, "%s.s%d.out.hex" % (name, shift),
                    ["%016x" % word for _, _, words in layers for word in words])
        outputs[shift] = layers
    write_lines(directory, "%s.layers.hex" % name,
                ["%04x%x" % (first, int(malformed)) for first, malformed, _ in outputs[shifts[0]]])
    return outputs


# expectations

def expect(condition, message):
    if not condition:
        raise SystemExit("gen_cases: " + message)


def tap_delays(run):
    return [delay for delay, _ in run["taps"]]


def largest_component(X):
    return max(max(abs(c[0]), abs(c[1])) for row in X for c in row)


def generate(directory):
    # engine cases
    runs = write_engine_case(directory, "random", [(layer, 5) for layer in random_layers(11, 4, 8000, 20000)])
    expect(not any(run["saturated"] for run in runs), "random engine layer saturates")

    path = path_layer()
    run, = write_engine_case(directory, "path", [(path, 5)])
    peak = max(c[0] ** 2 + c[1] ** 2 for c in run["taps"][0][1])
    later = max(c[0] ** 2 + c[1] ** 2 for _, tap in run["taps"][1:] for c in tap)
    expect(tap_delays(run)[0] == 37 and all(c == (0, 0) for c in run["residuals"][0][37]), "path misses delay 37")
    expect(later * 10 ** 6 < peak and not run["saturated"], "path leaves energy after tap 1")

    tie = find_tie(5)
    run, = write_engine_case(directory, "tie", [(tie, 5)])
    expect(tap_delays(run)[0] == 1, "tie does not pick delay 1")

    zero = zero_layer()
    run, = write_engine_case(directory, "zero", [(zero, 5)])
    expect(run["result"] == [0] * model.RESULT_WORDS, "zero layer gives a nonzero result")

    full = full_scale_layer()
    run, = write_engine_case(directory, "sat", [(full, 0)])
    expect(run["saturated"], "full-scale layer does not saturate")

    two_path = two_path_layer(9500)
    run, = write_engine_case(directory, "twopath", [(two_path, 3)])
    expect(not run["sat_transform"] and run["sat_pursuit"] and 29000 <= largest_component(run["X"]),
           "twopath does not saturate in pursuit")

    repeat = two_path_layer(6000)
    run, = write_engine_case(directory, "repeat", [(repeat, 5)])
    delays = tap_delays(run)
    expect(len(set(delays)) < len(delays) and not run["saturated"], "repeat picks no delay twice")

    # top cases
    write_top_case(directory, "workload", well_formed(random_layers(21, 32, 6000, 20000)), [5])

    edges = [edge_layer(2), edge_layer(0)]
    for edge, delay, value in ((edges[0], 2, -32767), (edges[1], 0, -32768)):
        run = model.run_engine(model.beats_from_layer(edge), 5)
        expect(not run["saturated"] and all(run["X"][delay][b][0] == value for b in range(model.BEAMS)),
               "edge layer at delay %d does not reach %d without saturating" % (delay, value))

    rounding = rounding_layer()
    expect(stage2_low_bits(rounding) == model.HALF - 1, "rounding layer misses the rounding half in stage 2")

    phase = phase_bound_layer()
    run = model.run_engine(model.beats_from_layer(phase), 5)
    misses = phase_bound_misses(run)
    expect(not misses and not run["saturated"], "phase-bound layer: %s" % "; ".join(misses or ["saturates"]))
    expect(not model.run_engine(model.beats_from_layer(phase), 3)["saturated"], "phase-bound layer saturates at shift 3")

    directed = [path, tie, zero, full, two_path, repeat] + edges + [rounding, phase]
    outputs = write_top_case(directory, "directed", well_formed(directed), [5, 3])
    side = [[word >> 63 for word in words] for _, _, words in outputs[5]]
    expect(side[3][6] == 1 and side[4][6] == 0 and outputs[3][4][2][6] >> 63 == 1, "directed saturation flags")
    expect(side[6][6] == 0 and side[7][6] == 0, "edge layers saturate at shift 5")
    expect(outputs[3][6][2][6] >> 63 == 1 and outputs[3][7][2][6] >> 63 == 1, "edge layers do not saturate at shift 3")

    rng = random.Random(31)
    good = [well_formed([channel_layer(rng, 12000)]) for _ in range(4)]
    bad = [model.beats_from_layer(channel_layer(rng, 12000)) for _ in range(3)]
    early = [(word, index == 9) for index, word in enumerate(bad[0][:10])]
    long = [(word, False) for word in bad[1]] + [(bad[2][0], True)]
    lone = [(bad[2][1], True)]
    beats = good[0] + early + good[1] + long + good[2] + lone + good[3]
    outputs = write_top_case(directory, "framing", beats, [5])
    flags = [malformed for _, malformed, _ in outputs[5]]
    expect(flags == [False, True, False, True, True, False, True, False], "framing flags %s" % flags)

    write_top_case(directory, "scale", well_formed(random_layers(41, 16, 2000, 20000)), [5, 3])
    write_top_case(directory, "random", well_formed(random_layers(51, 64, 4000, 20000)), [5])


def main():
    parser = argparse.ArgumentParser(description="write the test vectors")
    parser.add_argument("--check", action="store_true", help="compare tests/cases with a fresh copy")
    parser.add_argument("--out", default=CASES, help="output directory")
    args = parser.parse_args()

    if not args.check:
        os.makedirs(args.out, exist_ok=True)
        generate(args.out)
        return 0

    with tempfile.TemporaryDirectory() as fresh:
        generate(fresh)
        names = sorted(os.listdir(fresh))
        existing = sorted(n for n in os.listdir(args.out) if n.endswith(".hex"))
        match, mismatch, errors = filecmp.cmpfiles(args.out, fresh, names, shallow=False)
        stale = sorted(set(existing) - set(names))
        for name in mismatch + errors:
            print("differs or missing: %s" % name)
        for name in stale:
            print("not generated: %s" % name)
        print("%d files match, %d differ or are missing, %d not generated" % (len(match), len(mismatch) + len(errors), len(stale)))
        return 0 if not mismatch and not errors and not stale else 1


if __name__ == "__main__":
    sys.exit(main())
