#!/usr/bin/env python3
"""Compare the fixed-point model with a floating-point transform and pursuit."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chcomp_model as model  # noqa: E402
import gen_cases  # noqa: E402

SHIFT = 5
TRANSFORM_LSB = 3
LATER_TAP_LSB = 8
COEFFICIENT_LSB = 4


def as_complex(rows):
    return np.array([[complex(*c) for c in row] for row in rows])


def float_transform(layer, shift):
    x = as_complex(layer)
    n = np.arange(model.SUBBANDS)
    d = np.arange(model.DELAYS)
    dft = np.exp(-2j * np.pi * np.outer(d, n) / model.DELAYS)
    return (dft @ x.T) / 2 ** shift


def float_kernel():
    n = np.arange(model.SUBBANDS)
    d = np.arange(model.DELAYS)
    return np.exp(-2j * np.pi * np.outer(d, n) / model.DELAYS).sum(axis=1) / model.SUBBANDS


def float_pursuit(X):
    kernel = float_kernel()
    residual = X.copy()
    taps = []
    for p in range(model.TAPS):
        if taps:
            delay, coefficients = taps[-1]
            shifted = np.roll(kernel, delay)
            residual = residual - np.outer(shifted, coefficients)
        energy = (np.abs(residual) ** 2).sum(axis=1)
        delay = int(np.argmax(energy))
        taps.append((delay, residual[delay].copy()))
    return taps, residual


def run(layer, shift):
    X, sat_transform = model.transform(layer, shift)
    taps, sat_pursuit, _ = model.pursuit(X)
    Xf = float_transform(layer, shift)
    tapsf, _ = float_pursuit(Xf)
    return as_complex(X), taps, Xf, tapsf, sat_transform or sat_pursuit


def component_error(a, b):
    return max(np.abs(a.real - b.real).max(), np.abs(a.imag - b.imag).max())


def path_case(check):
    print("single on-grid path at delay 37, shift %d" % SHIFT)
    X, taps, Xf, tapsf, saturated = run(gen_cases.path_layer(), SHIFT)
    error = component_error(X, Xf)
    peak = np.abs(Xf).max()
    print("  transform: largest component error %.2f LSB, peak magnitude %.0f" % (error, peak))
    check("transform within %d LSB of the floating-point DFT" % TRANSFORM_LSB, error <= TRANSFORM_LSB)
    check("no saturation", not saturated)

    delays = [d for d, _ in taps]
    print("  model delays  %s" % delays)
    print("  float delays  %s" % [d for d, _ in tapsf])
    check("tap 1 at delay 37 in both", delays[0] == 37 and tapsf[0][0] == 37)
    first = np.array([complex(*c) for c in taps[0][1]])
    error = component_error(first, tapsf[0][1])
    print("  tap 1 coefficients: largest component error %.2f LSB" % error)
    check("tap 1 coefficients within %d LSB" % COEFFICIENT_LSB, error <= COEFFICIENT_LSB)

    later = max(abs(complex(*c)) for _, tap in taps[1:] for c in tap)
    laterf = max(np.abs(tap).max() for _, tap in tapsf[1:])
    print("  taps 2 to 8: largest magnitude %.2f LSB (float %.2f), tap 1 smallest %.0f"
          % (later, laterf, np.abs(first).min()))
    check("taps 2 to 8 at rounding level (at most %d LSB)" % LATER_TAP_LSB, later <= LATER_TAP_LSB)


def two_path_case(check):
    amplitude = 6000
    print("two paths at delays 0 and 6, %d each, shift %d" % (amplitude, SHIFT))
    layer = gen_cases.two_path_layer(amplitude)
    X, taps, Xf, tapsf, saturated = run(layer, SHIFT)
    error = component_error(X, Xf)
    print("  transform: largest component error %.2f LSB" % error)
    check("transform within %d LSB of the floating-point DFT" % TRANSFORM_LSB, error <= TRANSFORM_LSB)

    delays = [d for d, _ in taps]
    delaysf = [d for d, _ in tapsf]
    print("  model delays  %s" % delays)
    print("  float delays  %s" % delaysf)
    agree = 0
    while agree < model.TAPS and delays[agree] == delaysf[agree]:
        agree += 1
    print("  delays agree on the first %d taps" % agree)
    check("first six delays agree", agree >= 6)

    worst = 0.0
    for k in range(agree):
        fixed = np.array([complex(*c) for c in taps[k][1]])
        worst = max(worst, component_error(fixed, tapsf[k][1]))
    print("  coefficients of the agreeing taps: largest component error %.2f LSB" % worst)
    check("coefficients within %d LSB" % COEFFICIENT_LSB, worst <= COEFFICIENT_LSB)

    # The receiver adds every coefficient reported for a delay.
    truth = dict(zip((0, 6), gen_cases.two_path_gains(amplitude, 0)))
    for delay in (0, 6):
        total = sum(complex(*taps[k][1][0]) for k in range(model.TAPS) if delays[k] == delay)
        print("  beam 0, delay %d: summed coefficient %.0f%+.0fj, path gain %.0f%+.0fj"
              % (delay, total.real, total.imag, truth[delay].real, truth[delay].imag))
    check("no saturation", not saturated)


def main():
    parser = argparse.ArgumentParser(description="floating-point check of the model")
    parser.add_argument("--negative", action="store_true",
                        help="run with the kernel of the opposite sign; the check must fail")
    args = parser.parse_args()
    if args.negative:
        model.KERNEL[:] = [(real, -imag) for real, imag in model.KERNEL]
        print("kernel replaced by its conjugate")

    failures = []

    def check(name, condition):
        print(("  ok    " if condition else "  FAIL  ") + name)
        if not condition:
            failures.append(name)

    path_case(check)
    two_path_case(check)
    print("%d checks failed" % len(failures) if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
