#!/usr/bin/env python3
"""Check the vector files on their own, without the model's packing code."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

ENGINE_CASES = ("random", "path", "tie", "zero", "sat", "twopath", "repeat")
TOP_CASES = {"workload": (5,), "directed": (5, 3), "framing": (5,), "scale": (5, 3), "random": (5,)}

# suffix: (lines per layer, hex digits per line)
ENGINE_FILES = {
    "beats": (64, 32),
    "shift": (1, 1),
    "bank": (256, 32),
    "resid": (1536, 32),
    "taps": (8, 66),
    "res": (34, 16),
    "sat": (1, 1),
    "tsat": (1, 1),
    "psat": (1, 1),
}

# The roundings of the transform add up to at most about 48 LSB before the
# shift, so the allowed error shrinks with the shift.
def transform_tolerance(shift):
    return 1 + 48 / 2 ** shift


class CaseError(Exception):
    pass


def read_hex(directory, name, digits):
    path = os.path.join(directory, name)
    if not os.path.isfile(path):
        raise CaseError("%s: missing" % name)
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if len(text) != digits or any(ch not in "0123456789abcdef" for ch in text):
                raise CaseError("%s:%d: expected %d hex digits, got '%s'" % (name, number, digits, text))
            values.append(int(text, 16))
    if not values:
        raise CaseError("%s: empty" % name)
    return values


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sample(word):
    return complex(signed(word >> 16, 16), signed(word, 16))


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# engine cases

def decode_layer(beats):
    x = np.zeros((8, 32), dtype=complex)
    for t, data in enumerate(beats):
        for k in range(4):
            x[4 * (t % 2) + k, t // 2] = sample(data >> (32 * k))
    return x


def decode_bank(words):
    X = np.zeros((128, 8), dtype=complex)
    for address, word in enumerate(words):
        m, r, b = address >> 3, (address >> 2) & 1, address & 3
        d = 4 * m + r
        X[d, b] = sample(word >> 32)
        X[d + 2, b] = sample(word)
        X[d, b + 4] = sample(word >> 96)
        X[d + 2, b + 4] = sample(word >> 64)
    return X


def first_max(X):
    energy = [int(sum(int(c.real) ** 2 + int(c.imag) ** 2 for c in row)) for row in X]
    return energy.index(max(energy))


def check_engine_case(directory, name):
    files = {}
    for suffix, (lines, digits) in ENGINE_FILES.items():
        files[suffix] = read_hex(directory, "engine_%s.%s.hex" % (name, suffix), digits)
    layers = len(files["shift"])
    for suffix, (lines, _) in ENGINE_FILES.items():
        if len(files[suffix]) != lines * layers:
            raise CaseError("engine_%s.%s.hex: %d lines for %d layers" % (name, suffix, len(files[suffix]), layers))

    n = np.arange(32)
    dft = np.exp(-2j * np.pi * np.outer(np.arange(128), n) / 128)
    for layer in range(layers):
        where = "engine_%s layer %d" % (name, layer)

        def part(suffix):
            lines = ENGINE_FILES[suffix][0]
            return files[suffix][lines * layer:lines * (layer + 1)]

        shift = part("shift")[0]
        saturated = part("sat")[0]
        sat_transform = part("tsat")[0]
        sat_pursuit = part("psat")[0]
        if shift > 7 or saturated > 1 or sat_transform > 1 or sat_pursuit > 1:
            raise CaseError("%s: shift %d, saturation flags %d %d %d" % (where, shift, saturated, sat_transform, sat_pursuit))
        if saturated != sat_transform | sat_pursuit:
            raise CaseError("%s: saturation flag is not the OR of the transform and pursuit flags" % where)

        # transform against a float DFT
        x = decode_layer(part("beats"))
        X = decode_bank(part("bank"))
        exact = (dft @ x.T) / 2 ** shift
        tolerance = transform_tolerance(shift)
        inside = (np.abs(exact.real) < 32767 - tolerance) & (np.abs(exact.imag) < 32767 - tolerance)
        outside = (np.abs(exact.real) > 32768 + tolerance) | (np.abs(exact.imag) > 32768 + tolerance)
        error = np.maximum(np.abs(X.real - exact.real), np.abs(X.imag - exact.imag))
        if inside.any() and error[inside].max() > tolerance:
            raise CaseError("%s: bank differs from the DFT by %.1f LSB" % (where, error[inside].max()))
        if outside.any() != bool(sat_transform) and (outside.any() or inside.all()):
            raise CaseError("%s: transform flag %d against the DFT" % (where, sat_transform))

        # taps against bank and residuals
        taps = []
        for line in part("taps"):
            coefficients = [sample(line >> (32 * b)) for b in range(8)]
            taps.append((line >> 256, coefficients))
        residuals = [decode_bank(part("resid")[256 * p:256 * (p + 1)]) for p in range(6)]
        for p, R in enumerate([X] + residuals):
            delay, coefficients = taps[p]
            if delay != first_max(R) or not np.array_equal(R[delay], coefficients):
                raise CaseError("%s: tap %d is not the first maximum of its residual" % (where, p))
        for p, R in enumerate(residuals):
            if np.any(R[taps[p][0]] != 0):
                raise CaseError("%s: residual of pass %d is not zero at delay %d" % (where, p + 2, taps[p][0]))

        # result words against taps
        words = part("res")
        best = max(range(64), key=lambda i: (abs(taps[i // 8][1][i % 8]) ** 2, -i))
        c_max = taps[best // 8][1][best % 8]
        if (sample(words[0]) != c_max or field(words[0], 32, 3) != best % 8 or field(words[0], 35, 3) != best // 8
                or field(words[0], 38, 1) != saturated or field(words[0], 39, 25) != 0):
            raise CaseError("%s: result word 0 %016x" % (where, words[0]))
        if any(field(words[1], 7 * k, 7) != taps[k][0] for k in range(8)) or words[1] >> 56:
            raise CaseError("%s: result word 1 %016x" % (where, words[1]))
        for k in range(8):
            for j in range(4):
                word = words[2 + 4 * k + j]
                if sample(word) != taps[k][1][2 * j] or sample(word >> 32) != taps[k][1][2 * j + 1]:
                    raise CaseError("%s: result word %d" % (where, 2 + 4 * k + j))
    return layers


# top-level cases

def frame(stream):
    layers = []
    count = 0
    first = 0
    for index, line in enumerate(stream):
        last = line >> 128
        if last > 1:
            raise CaseError("ingest_last digit %d at beat %d" % (last, index))
        if count == 0:
            first = index
        count += 1
        if last or count == 64:
            layers.append((first, count != 64 or not last))
            count = 0
    return layers


def check_top_case(directory, name, shifts):
    stream = read_hex(directory, "%s.in.hex" % name, 33)
    layers = read_hex(directory, "%s.layers.hex" % name, 5)
    expected = frame(stream)
    if [(line >> 4, line & 0xF) for line in layers] != [(f, int(m)) for f, m in expected]:
        raise CaseError("%s.layers.hex does not match the framing of %s.in.hex" % (name, name))
    for shift in shifts:
        words = read_hex(directory, "%s.s%d.out.hex" % (name, shift), 16)
        if len(words) != 8 * len(layers):
            raise CaseError("%s.s%d.out.hex: %d words for %d layers" % (name, shift, len(words), len(layers)))
        for k, (_, malformed) in enumerate(expected):
            report = words[8 * k:8 * k + 8]
            index = sum((report[i] >> 63) << (5 - i) for i in range(6))
            codes = field(report[index >> 3], 7 * (index & 7), 7)
            if report[7] >> 63 != malformed:
                raise CaseError("%s.s%d layer %d: malformed bit" % (name, shift, k))
            if codes not in (0x70, 0) or (codes == 0 and any(w & ((1 << 56) - 1) for w in report)):
                raise CaseError("%s.s%d layer %d: strongest coefficient has codes %02x" % (name, shift, k, codes))
    return len(layers)


def main():
    parser = argparse.ArgumentParser(description="check the vector files")
    parser.add_argument("--dir", default=CASES, help="vector directory")
    args = parser.parse_args()

    failures = 0
    for name in ENGINE_CASES:
        try:
            print("ok    engine_%s, %d layers" % (name, check_engine_case(args.dir, name)))
        except CaseError as error:
            print("FAIL  %s" % error)
            failures += 1
    for name, shifts in TOP_CASES.items():
        try:
            print("ok    %s, %d layers" % (name, check_top_case(args.dir, name, shifts)))
        except CaseError as error:
            print("FAIL  %s" % error)
            failures += 1
    print("%d cases failed" % failures if failures else "all cases passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
