"""Count the DRC windows that several sign-off runs of one level covered together.

Each run leaves its windows as drc/window*.gds, every shape that touches the
window drawn whole. The window is then the box that all shapes touch, and its
square on the 10 um grid of the die follows from its center.

    $PYTHON_EXE scripts/drc_windows.py --def DEF RUN_FOLDER...

With --touched, the windows that hold a cell that an ECO added, resized or
moved, or a wire of a net that it rerouted (from its change reports and the
DEF after it), are listed, and the runs must cover every one of them. With
--start, the wires of every net whose route differs from that DEF count too.

    $PYTHON_EXE scripts/drc_windows.py --def DEF --lef LEF... --touched CHANGES.rpt... [--start DEF] -- [RUN_FOLDER...]
"""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10
MARGIN_UM = 0.6


def die_area(def_path):
    text = Path(def_path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not corners:
        sys.exit(f"drc-windows: no DIEAREA in {def_path}")
    x0, y0, x1, y1 = (int(value) / units for value in corners.groups())
    return x0, y0, x1, y1


def window_square(path, die):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    lows, highs = [[], []], [[], []]
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.empty():
                continue
            lows[0].append(box.left)
            lows[1].append(box.bottom)
            highs[0].append(box.right)
            highs[1].append(box.top)
    if not lows[0]:
        sys.exit(f"drc-windows: {path} holds no shapes")
    # every shape touches the zone, so the zone lies between the highest low
    # edge and the lowest high edge on each axis
    center = [(min(highs[axis]) + max(lows[axis])) / 2 for axis in (0, 1)]
    x0, y0, x1, y1 = die
    columns, lines = math.ceil((x1 - x0) / WINDOW_UM), math.ceil((y1 - y0) / WINDOW_UM)
    column = min(columns - 1, int((center[0] - x0) / ((x1 - x0) / columns)))
    line = min(lines - 1, int((center[1] - y0) / ((y1 - y0) / lines)))
    return (column, line), columns * lines


def grid(die):
    x0, y0, x1, y1 = die
    columns, lines = math.ceil((x1 - x0) / WINDOW_UM), math.ceil((y1 - y0) / WINDOW_UM)
    return columns, lines, (x1 - x0) / columns, (y1 - y0) / lines


def squares_of(box, die):
    """Squares of the window grid that a box (x0, y0, x1, y1) in um touches."""
    columns, lines, width, height = grid(die)
    first = [max(0, int((box[axis] - die[axis]) / size)) for axis, size in ((0, width), (1, height))]
    last = [min(limit - 1, int((box[axis + 2] - die[axis]) / size))
            for axis, size, limit in ((0, width, columns), (1, height, lines))]
    return {(column, line) for column in range(first[0], last[0] + 1) for line in range(first[1], last[1] + 1)}


def change_items(path, title):
    text = Path(path).read_text()
    match = re.search(rf"^{title}: (\d+)\n((?:  .*\n?)*)", text, re.M)
    if not match:
        sys.exit(f"drc-windows: no '{title}' section in {path}")
    items = [line.split()[0].replace("\\", "") for line in match.group(2).splitlines() if line.strip()]
    if len(items) != int(match.group(1)):
        sys.exit(f"drc-windows: '{title}' in {path} counts {match.group(1)} but lists {len(items)}")
    return items


def net_entries(def_path):
    text = Path(def_path).read_text(errors="replace")
    entries = text[text.index("\nNETS"):text.index("END NETS")].split("\n    - ")[1:]
    return {entry.split(None, 1)[0].replace("\\", ""): entry for entry in entries}


def touched_squares(def_path, lefs, reports, die, start=None):
    """Squares holding the cells that the reports name and the wires of their
    rerouted nets, and with a start DEF the wires of every net whose route
    differs from it."""
    sizes = {}
    for lef in lefs:
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(lef).read_text(), re.S):
            sizes[macro] = (float(width), float(height))
    cells, nets = set(), set()
    for report in reports:
        for title in ("cells added", "cells resized", "cells moved"):
            cells.update(change_items(report, title))
        nets.update(change_items(report, "nets rerouted"))
    if start:
        # The router also rips up and redraws wires of nets next to the
        # changed ones, which no change report lists.
        before, after = net_entries(start), net_entries(def_path)
        nets.update(name for name, entry in after.items() if before.get(name) != entry)
    text = Path(def_path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    squares, found = set(), set()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        name = name.replace("\\", "")
        if name in cells:
            width, height = sizes[master]
            x, y = int(x) / units, int(y) / units
            squares |= squares_of((x, y, x + width, y + height), die)
            found.add(name)
    if found != cells:
        sys.exit(f"drc-windows: {len(cells - found)} changed cells are not in {def_path}, first {sorted(cells - found)[:3]}")
    routed = set()
    for entry in text[text.index("\nNETS"):text.index("END NETS")].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0].replace("\\", "")
        if name not in nets:
            continue
        routed.add(name)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points, last = [], None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                if x in ("*",) and last is None:
                    continue
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                last = (x, y)
                points.append(last)
            for start, end in zip(points, points[1:] or points):
                squares |= squares_of((min(start[0], end[0]), min(start[1], end[1]),
                                       max(start[0], end[0]), max(start[1], end[1])), die)
    gone = nets - routed
    return squares, len(cells), len(routed), len(gone)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--touched", nargs="*", default=[], help="change reports of an ECO")
    parser.add_argument("--start", help="DEF that the ECO started from: nets routed otherwise count as touched")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    die = die_area(args.def_path)
    covered, total = set(), grid(die)[0] * grid(die)[1]
    if not args.runs and not args.touched:
        sys.exit("drc-windows: no run folders and no change reports")
    for run in args.runs:
        files = sorted(Path(run, "drc").glob("window*.gds"))
        if not files:
            sys.exit(f"drc-windows: {run} has no window files")
        squares = set()
        for path in files:
            square, total = window_square(path, die)
            squares.add(square)
        if len(squares) != len(files):
            sys.exit(f"drc-windows: {run} has {len(files)} windows on only {len(squares)} squares")
        fresh = len(squares - covered)
        covered |= squares
        print(f"drc-windows: {Path(run).name}: {len(files)} windows, {fresh} new, {len(covered)} of {total} so far")
    print(f"drc-windows: {len(covered)} of {total} windows covered by {len(args.runs)} runs, {total - len(covered)} by none")
    if args.touched:
        touched, cells, nets, gone = touched_squares(args.def_path, args.lef, args.touched, die, args.start)
        left = sorted(touched - covered)
        print(f"drc-windows: the ECO touched {len(touched)} windows ({cells} cells, the wires of {nets} nets, "
              f"{gone} rerouted nets gone); {len(touched) - len(left)} covered, {len(left)} not")
        for square in left:
            print(f"drc-windows: not covered: column {square[0]}, line {square[1]}")
        if left:
            sys.exit(1)


if __name__ == "__main__":
    main()
