#!/usr/bin/env python3
"""Sensor keep-out of the routed top against a smoothed power density."""

import argparse
import math
import os
import sys
from pathlib import Path

# The matrices are small and the machine is shared, so BLAS keeps to one thread.
for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from layout_files import LayoutError, read_def, read_lef_sizes

KEEPOUT_UM = 30.0
CLEARANCE_UM = 4.0
FWHM_UM = 100.0
SIGMA_UM = FWHM_UM / (2.0 * math.sqrt(2.0 * math.log(2.0)))
BIN_UM = 1.0
# Runs top-power-2 to top-power-4 moved the map by up to 6.4% of its peak
# (floorplan document, Keep-out), so points within 7% of the peak are not
# told apart from it.
HOT_FRACTION = 0.07
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4"}
ENGINE_MASTER = "chcomp_engine"

# DEF orientation to a mirror of the x and y offsets inside the cell
FLIPS = {"N": (False, False), "FS": (False, True), "S": (True, True), "FN": (True, False)}


class CheckError(LayoutError):
    pass


def log(message):
    print(f"keepout-power: {message}", flush=True)


# inputs

def read_macro_power(path):
    """The SRAM estimates in mW that sign-off adds to each instance, from [power] macro_mw of a limits file."""
    import tomllib
    with open(path, "rb") as stream:
        table = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    if not table:
        raise CheckError(f"{path}: no [power] macro_mw entries")
    return {master: float(milliwatts) / 1000.0 for master, milliwatts in table.items()}


def read_power(path, extra=None):
    """Total power in W of each instance, from the sign-off power table, with the macro estimates added."""
    extra = extra or {}
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            raise CheckError(f"{path}: no instance and total_w columns")
        column = header.index("total_w")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                watts = float(fields[column])
            except ValueError:
                raise CheckError(f"{path}: unparsed line {number}: {line.strip()[:120]}")
            if not math.isfinite(watts) or watts < 0:
                raise CheckError(f"{path}: line {number}: power {fields[column]}")
            power[fields[0]] = (fields[1], watts + extra.get(fields[1], 0.0))
    if not power:
        raise CheckError(f"{path}: no instances")
    return power


# floorplan

def keepout(design):
    """The hard placement blockage that M1 to M4 obstructions cover exactly."""
    found = []
    for blockage in design["blockages"]:
        box = blockage["box"]
        if blockage["kind"] != "PLACEMENT" or blockage["soft"] or blockage["partial"]:
            continue
        layers = {other["kind"] for other in design["blockages"] if other["box"] == box}
        width, height = box[2] - box[0], box[3] - box[1]
        if KEEPOUT_LAYERS <= layers and abs(width - KEEPOUT_UM) < 0.01 and abs(height - KEEPOUT_UM) < 0.01:
            found.append(box)
    if len(found) != 1:
        raise CheckError(f"{len(found)} hard {KEEPOUT_UM:g} um placement blockages with M1 to M4 obstructions, not 1")
    return found[0]


def engine_rows(design, engine_size):
    """Engines by name with their boxes, and the middle channel between the two rows."""
    engines = {}
    for name, component in design["components"].items():
        if component["master"] != ENGINE_MASTER:
            continue
        x, y, orient = component["x"], component["y"], component["orient"]
        if orient not in FLIPS:
            raise CheckError(f"{name} is placed {orient}; only N, FS, S and FN are handled")
        engines[name] = (x, y, x + engine_size[0], y + engine_size[1], orient)
    if not engines:
        raise CheckError(f"no {ENGINE_MASTER} in the top's DEF")
    bottoms = sorted({round(box[1], 3) for box in engines.values()})
    if len(bottoms) != 2:
        raise CheckError(f"engines stand in {len(bottoms)} rows, not 2")
    lower = [box for box in engines.values() if round(box[1], 3) == bottoms[0]]
    upper = [box for box in engines.values() if round(box[1], 3) == bottoms[1]]
    bottom = max(box[3] for box in lower)
    top = min(box[1] for box in upper)
    left = min(box[0] for box in engines.values())
    right = max(box[2] for box in engines.values())
    if top - bottom < KEEPOUT_UM + 2 * CLEARANCE_UM:
        raise CheckError(f"the channel between the rows is {top - bottom:.2f} um, narrower than the keep-out and its clearance")
    # the floorplan keeps 4 um between the keep-out and either engine row
    return engines, (left, bottom + CLEARANCE_UM, right, top - CLEARANCE_UM)


# power map

def deposit(grid, die, boxes):
    """Spread each instance's power evenly over the bins under its outline; boxes holds x, y, width, height, W."""
    rows, columns = grid.shape
    boxes = np.asarray(boxes, dtype=float).reshape(-1, 5)
    small = (boxes[:, 2] <= BIN_UM) & (boxes[:, 3] <= BIN_UM)
    points = boxes[small]
    column = np.clip(((points[:, 0] + points[:, 2] / 2 - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    row = np.clip(((points[:, 1] + points[:, 3] / 2 - die[1]) / BIN_UM).astype(int), 0, rows - 1)
    np.add.at(grid, (row, column), points[:, 4])
    for x, y, width, height, watts in boxes[~small]:
        first_column = min(columns - 1, max(0, int((x - die[0]) / BIN_UM)))
        last_column = min(columns, max(first_column + 1, int(math.ceil((x + width - die[0]) / BIN_UM))))
        first_row = min(rows - 1, max(0, int((y - die[1]) / BIN_UM)))
        last_row = min(rows, max(first_row + 1, int(math.ceil((y + height - die[1]) / BIN_UM))))
        grid[first_row:last_row, first_column:last_column] += watts / ((last_row - first_row) * (last_column - first_column))


def placed_boxes(design, power, sizes, level):
    """x, y, width, height and W of every powered instance, and the power of engine rows."""
    boxes = []
    missing = []
    engine_rows_w = 0.0
    for name, (cell, watts) in power.items():
        if cell == ENGINE_MASTER:
            engine_rows_w += watts
            continue
        if watts == 0.0:
            continue
        if name not in design["components"]:
            missing.append(name)
            continue
        component = design["components"][name]
        master, x, y, orient = component["master"], component["x"], component["y"], component["orient"]
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master] if orient in FLIPS else sizes[master][::-1]
        boxes.append((x, y, width, height, watts))
    if missing:
        raise CheckError(f"{len(missing)} powered instances of the {level} are not in its DEF, such as {missing[0]}")
    return np.asarray(boxes, dtype=float).reshape(-1, 5), engine_rows_w


def power_map(top, engine, top_power, engine_power, engines, sizes):
    die = top["die"]
    columns = int(math.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(math.ceil((die[3] - die[1]) / BIN_UM))
    grid = np.zeros((rows, columns))

    # top cells
    boxes, engine_rows_w = placed_boxes(top, top_power, sizes, "top")
    deposit(grid, die, boxes)
    totals = {"top": boxes[:, 4].sum(), "engines": 0.0, "engine instances": engine_rows_w}

    # engine cells, once for every placed copy
    local, _ = placed_boxes(engine, engine_power, sizes, "engine")
    engine_die = engine["die"]
    local[:, 0] -= engine_die[0]
    local[:, 1] -= engine_die[1]
    engine_width = engine_die[2] - engine_die[0]
    engine_height = engine_die[3] - engine_die[1]
    outside = (local[:, 0] < -1e-6) | (local[:, 1] < -1e-6) | (local[:, 0] + local[:, 2] > engine_width + 1e-6) \
        | (local[:, 1] + local[:, 3] > engine_height + 1e-6)
    if outside.any():
        raise CheckError(f"{int(outside.sum())} powered engine instances lie outside the engine's die")
    for name, (left, bottom, _, _, orient) in sorted(engines.items()):
        flip_x, flip_y = FLIPS[orient]
        copy = local.copy()
        if flip_x:
            copy[:, 0] = engine_width - copy[:, 0] - copy[:, 2]
        if flip_y:
            copy[:, 1] = engine_height - copy[:, 1] - copy[:, 3]
        copy[:, 0] += left
        copy[:, 1] += bottom
        deposit(grid, die, copy)
        totals["engines"] += copy[:, 4].sum()
    return grid, totals


def reflected_gaussian(count):
    """Smoothing matrix along one axis, with the die edges taken as insulating (mirror images)."""
    centers = (np.arange(count) + 0.5) * BIN_UM
    length = count * BIN_UM
    matrix = np.zeros((count, count))
    for image in range(-2, 3):
        for sources in (2 * length * image + centers, 2 * length * image - centers):
            distance = centers[:, None] - sources[None, :]
            matrix += np.exp(-0.5 * (distance / SIGMA_UM) ** 2)
    return matrix * BIN_UM / (SIGMA_UM * math.sqrt(2.0 * math.pi))


def smooth(grid):
    """Power density in W/mm2 after a Gaussian of FWHM_UM."""
    rows, columns = grid.shape
    density = reflected_gaussian(rows) @ grid @ reflected_gaussian(columns).T
    return density / (BIN_UM * BIN_UM) * 1e6


def sample(density, die, x, y):
    """Bilinear value of the smoothed map at a point, in W/mm2."""
    column = (x - die[0]) / BIN_UM - 0.5
    row = (y - die[1]) / BIN_UM - 0.5
    left, bottom = int(math.floor(column)), int(math.floor(row))
    left = min(max(left, 0), density.shape[1] - 2)
    bottom = min(max(bottom, 0), density.shape[0] - 2)
    fx, fy = column - left, row - bottom
    fx, fy = min(max(fx, 0.0), 1.0), min(max(fy, 0.0), 1.0)
    window = density[bottom:bottom + 2, left:left + 2]
    return float(window[0, 0] * (1 - fx) * (1 - fy) + window[0, 1] * fx * (1 - fy)
                 + window[1, 0] * (1 - fx) * fy + window[1, 1] * fx * fy)


# hottest area

def bins_within(density, die, low_x, low_y, high_x, high_y):
    """Rows and columns of the bins whose centers lie in a box, with the centers' x and y."""
    xs = die[0] + (np.arange(density.shape[1]) + 0.5) * BIN_UM
    ys = die[1] + (np.arange(density.shape[0]) + 0.5) * BIN_UM
    columns = np.flatnonzero((xs >= low_x - 1e-6) & (xs <= high_x + 1e-6))
    rows = np.flatnonzero((ys >= low_y - 1e-6) & (ys <= high_y + 1e-6))
    return rows, columns, xs[columns], ys[rows]


def peak(density, die, channel):
    """Highest smoothed power where the keep-out's center can stand, and its place."""
    half = KEEPOUT_UM / 2
    rows, columns, xs, ys = bins_within(density, die, channel[0] + half, channel[1] + half,
                                        channel[2] - half, channel[3] - half)
    if not len(rows) or not len(columns):
        raise CheckError("no keep-out position fits the channel")
    centers = density[np.ix_(rows, columns)]
    row, column = np.unravel_index(centers.argmax(), centers.shape)
    return float(centers.max()), (float(xs[column]), float(ys[row]))


def channel_share(density, die, channel):
    """The channel's part of the map as a share of its peak."""
    level, _ = peak(density, die, channel)
    rows, columns, _, _ = bins_within(density, die, *channel)
    return density[np.ix_(rows, columns)] / level


def fitting_centers(density, die, channel, threshold):
    """Range of keep-out centers whose whole keep-out lies where the map reaches the threshold."""
    size = int(round(KEEPOUT_UM / BIN_UM))
    rows, columns, xs, ys = bins_within(density, die, *channel)
    if len(rows) < size or len(columns) < size:
        return None
    coolest = sliding_window_view(density[np.ix_(rows, columns)], (size, size)).min(axis=(2, 3))
    fit_rows, fit_columns = np.nonzero(coolest >= threshold)
    if not len(fit_rows):
        return None
    shift = (size - 1) / 2 * BIN_UM
    return (float(xs[fit_columns.min()] + shift), float(xs[fit_columns.max()] + shift),
            float(ys[fit_rows.min()] + shift), float(ys[fit_rows.max()] + shift))


def judge(density, die, channel, box):
    center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    level, best_at = peak(density, die, channel)
    threshold = (1 - HOT_FRACTION) * level
    rows, columns, _, _ = bins_within(density, die, *box)
    coolest = float(density[np.ix_(rows, columns)].min())
    failures = []
    if box[0] < channel[0] - 1e-6 or box[1] < channel[1] - 1e-6 or box[2] > channel[2] + 1e-6 \
            or box[3] > channel[3] + 1e-6:
        failures.append(f"the keep-out ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) leaves the channel "
                        f"({channel[0]:.2f}, {channel[1]:.2f}) to ({channel[2]:.2f}, {channel[3]:.2f})")
    die_center = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    if box[0] <= die_center[0] <= box[2] and box[1] <= die_center[1] <= box[3]:
        failures.append(f"the keep-out covers the block's center ({die_center[0]:.2f}, {die_center[1]:.2f})")
    if coolest < threshold:
        failures.append(f"the keep-out leaves the hottest area: its coolest point reads {100 * coolest / level:.2f}% "
                        f"of the peak, under {100 * (1 - HOT_FRACTION):.0f}%")
    return {"box": box, "center": center, "current": sample(density, die, *center), "peak": level,
            "best_at": best_at, "coolest": coolest, "threshold": threshold,
            "fits": fitting_centers(density, die, channel, threshold), "failures": failures}


def spread(maps, die, channel):
    """Largest change of the channel's map, as a share of each map's peak, over every pair of runs."""
    shares = {name: channel_share(density, die, channel) for name, density in maps.items()}
    names = list(shares)
    return [(first, second, float(np.abs(shares[first] - shares[second]).max()))
            for index, first in enumerate(names) for second in names[index + 1:]]


def report(result, totals, channel, die):
    x, y = result["center"]
    box = result["box"]
    log(f"power: top {totals['top'] * 1e3:.3f} mW, engines {totals['engines'] * 1e3:.3f} mW"
        f" (engine rows of the top's table: {totals['engine instances'] * 1e3:.3f} mW, left out)")
    log(f"channel ({channel[0]:.2f}, {channel[1]:.2f}) to ({channel[2]:.2f}, {channel[3]:.2f}) um, "
        f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    log(f"peak over the keep-out centers: {result['peak']:.4f} W/mm2 at ({result['best_at'][0]:.2f}, "
        f"{result['best_at'][1]:.2f}) um")
    log(f"hottest area: at least {100 * (1 - HOT_FRACTION):.0f}% of the peak, {result['threshold']:.4f} W/mm2")
    log(f"keep-out ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um, center ({x:.2f}, {y:.2f}) "
        f"at {result['current']:.4f} W/mm2, coolest point {result['coolest']:.4f} W/mm2 "
        f"({100 * result['coolest'] / result['peak']:.2f}% of the peak, "
        f"{100 * (result['coolest'] - result['threshold']) / result['peak']:+.2f} points over the limit)")
    if result["fits"]:
        log("a whole keep-out fits the hottest area for centers x {:.2f} to {:.2f}, y {:.2f} to {:.2f} um"
            .format(*result["fits"]))
    else:
        log("no whole keep-out fits the hottest area anywhere in the channel")
    for failure in result["failures"]:
        log(f"FAIL: {failure}")


# self-test

def self_test(args, top, engine, top_power, engine_power, sizes):
    """Plant a hot spot, a centered keep-out, a moved map and broken input lines, and expect each to be caught."""
    engine_size = (engine["die"][2] - engine["die"][0], engine["die"][3] - engine["die"][1])
    engines, channel = engine_rows(top, engine_size)
    box = keepout(top)
    grid, totals = power_map(top, engine, top_power, engine_power, engines, sizes)
    die = top["die"]
    missed = []

    # A hot spot at a quarter of the die's width, in the channel, must draw the peak to it.
    spot = (die[0] + 0.25 * (die[2] - die[0]), (channel[1] + channel[3]) / 2)
    hot = grid.copy()
    deposit(hot, die, [(spot[0], spot[1], 0.0, 0.0, 2.0 * (totals["top"] + totals["engines"]))])
    result = judge(smooth(hot), die, channel, box)
    best_x, best_y = result["best_at"]
    caught = any("hottest area" in failure for failure in result["failures"])
    near = abs(best_x - spot[0]) <= 2 * BIN_UM and abs(best_y - spot[1]) <= 2 * BIN_UM
    log(f"self-test hot spot at ({spot[0]:.2f}, {spot[1]:.2f}): peak at ({best_x:.2f}, {best_y:.2f}), "
        f"{'caught' if caught else 'not caught'}")
    if not (caught and near):
        missed.append("a hot spot away from the keep-out")

    # the same spot as a second run, which moves the map far more than the hottest area allows
    density = smooth(grid)
    moved = max(value for _, _, value in spread({"as read": density, "hot spot": smooth(hot)}, die, channel))
    log(f"self-test run with the hot spot: the map moves {100 * moved:.2f}% of its peak, "
        f"{'caught' if moved > HOT_FRACTION else 'not caught'}")
    if moved <= HOT_FRACTION:
        missed.append("a run whose map moves more than the hottest area's fraction")

    # a keep-out moved to the block's center
    center = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    shifted = (center[0] - KEEPOUT_UM / 2, center[1] - KEEPOUT_UM / 2, center[0] + KEEPOUT_UM / 2, center[1] + KEEPOUT_UM / 2)
    result = judge(density, die, channel, shifted)
    caught = any("block's center" in failure for failure in result["failures"])
    log(f"self-test keep-out at the block's center: {'caught' if caught else 'not caught'}")
    if not caught:
        missed.append("a keep-out at the block's center")

    # broken lines in scratch copies of the inputs
    scratch = Path(args.out)
    scratch.mkdir(parents=True, exist_ok=True)
    with open(args.top_power) as stream:
        head = [stream.readline() for _ in range(5)]
    table = scratch / "instances_broken.tsv"
    table.write_text("".join(head) + "u_broken\tBUFx2_ASAP7_75t_L\t0.1\t0.1\n")
    definition = scratch / "final_broken.def"
    definition.write_text("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1000 1000 ) ;\n"
                          "COMPONENTS 1 ;\n    - u_broken BUFx2_ASAP7_75t_L + PLACED ( 10 ten ) N ;\nEND COMPONENTS\n")
    for name, reader, path in (("power table", read_power, table), ("DEF", read_def, definition)):
        try:
            reader(path)
            missed.append(f"an unparsed line in a {name}")
            log(f"self-test broken {name}: not caught")
        except LayoutError as error:
            log(f"self-test broken {name}: caught ({error})")

    if missed:
        for name in missed:
            log(f"self-test FAIL: not caught: {name}")
        return 1
    log("self-test PASS: every planted fault was caught")
    return 0


def run_inputs(folder):
    return folder / "layout" / "final.def", folder / "power" / "instances.tsv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True, type=Path, help="routed DEF of chcomp")
    parser.add_argument("--engine-def", required=True, type=Path, help="routed DEF of chcomp_engine")
    parser.add_argument("--top-power", required=True, type=Path, help="instances.tsv of the top's sign-off run")
    parser.add_argument("--engine-power", required=True, type=Path, help="instances.tsv of the engine's sign-off run")
    parser.add_argument("--lef", required=True, type=Path, help="folder with the cell and SRAM LEF files")
    parser.add_argument("--macro-power", required=True, type=Path,
                        help="limits file whose [power] macro_mw sign-off adds to each SRAM of the engine")
    parser.add_argument("--compare", action="append", type=Path, default=[],
                        help="another sign-off run of the top, whose map is compared with this one")
    parser.add_argument("--out", default="build/vscripts/keepout_power")
    parser.add_argument("--self-test", action="store_true",
                        help="plant a hot spot, a centered keep-out, a moved map and broken lines, and expect failures")
    args = parser.parse_args()

    try:
        inputs = [args.top_def, args.engine_def, args.top_power, args.engine_power, args.macro_power]
        for folder in args.compare:
            inputs += run_inputs(folder)
        for path in inputs:
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        sizes = read_lef_sizes(args.lef)
        sections = ("COMPONENTS", "BLOCKAGES")
        top = read_def(args.top_def, sections)
        engine = read_def(args.engine_def, sections)
        top_power = read_power(args.top_power)
        engine_power = read_power(args.engine_power, read_macro_power(args.macro_power))
        if args.self_test:
            return self_test(args, top, engine, top_power, engine_power, sizes)

        engine_size = (engine["die"][2] - engine["die"][0], engine["die"][3] - engine["die"][1])
        if ENGINE_MASTER in sizes and any(abs(a - b) > 0.001 for a, b in zip(sizes[ENGINE_MASTER], engine_size)):
            raise CheckError(f"the engine's die {engine_size} differs from its LEF size {sizes[ENGINE_MASTER]}")
        engines, channel = engine_rows(top, engine_size)
        box = keepout(top)
        grid, totals = power_map(top, engine, top_power, engine_power, engines, sizes)
        density = smooth(grid)
        result = judge(density, top["die"], channel, box)
        for path in (args.top_def, args.engine_def, args.top_power, args.engine_power):
            log(f"input {path}")
        report(result, totals, channel, top["die"])
        failures = list(result["failures"])

        # other runs of the top, each with its own keep-out, on the same engine
        maps = {args.top_def.parent.parent.name: density}
        for folder in args.compare:
            other_def, other_power = run_inputs(folder)
            other = read_def(other_def, sections)
            if other["die"] != top["die"]:
                raise CheckError(f"{other_def}: die {other['die']} differs from {top['die']}")
            other_engines, _ = engine_rows(other, engine_size)
            other_grid, _ = power_map(other, engine, read_power(other_power), engine_power, other_engines, sizes)
            maps[folder.name] = smooth(other_grid)
            other_result = judge(maps[folder.name], top["die"], channel, keepout(other))
            log(f"run {folder.name}: keep-out center ({other_result['center'][0]:.2f}, {other_result['center'][1]:.2f}), "
                f"coolest point {100 * other_result['coolest'] / other_result['peak']:.2f}% of its peak")
        for first, second, value in spread(maps, top["die"], channel):
            log(f"map of {second} against {first}: moves up to {100 * value:.2f}% of the peak")
            if value > HOT_FRACTION:
                failures.append(f"the maps of {first} and {second} differ by {100 * value:.2f}% of the peak, "
                                f"more than the hottest area's {100 * HOT_FRACTION:.0f}%")

        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        np.save(out / "density.npy", density)
        for failure in failures[len(result["failures"]):]:
            log(f"FAIL: {failure}")
        log("FAIL" if failures else "PASS")
        return 1 if failures else 0
    except (LayoutError, OSError) as error:
        log(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
