"""Count the DRC windows that several sign-off runs of one level covered together.

Each run leaves its windows as drc/window*.gds, every shape that touches the
window drawn whole. The window is then the box that all shapes touch, and its
square on the 10 um grid of the die follows from its center.

    $PYTHON_EXE scripts/drc_windows.py --def DEF RUN_FOLDER...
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    die = die_area(args.def_path)
    covered, total = set(), 0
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
    print(f"drc-windows: {len(covered)} of {total} windows covered by {len(args.runs)} runs")


if __name__ == "__main__":
    main()
