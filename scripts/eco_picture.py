#!/usr/bin/env python3
"""Picture of the area that an ECO changed, cells drawn as boxes: old cells
grey, added cells blue, cells rebuilt with another master red, blocks pale.

    $PYTHON_EXE scripts/eco_picture.py --def DEF --lef LEF... --changes CHANGES.rpt... \\
        --area X0 Y0 X1 Y1 --width PIXELS --out PNG
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from drc_windows import change_items

# layer: (fill, frame) colours, drawn in this order
STYLES = {
    "block": (0xD8EEF0, 0x202020),
    "old": (0xC0C0CC, 0x8A8A9A),
    "rebuilt": (0xFF2020, 0xA00000),
    "added": (0x1060FF, 0x0030A0),
}

# New cells are drawn this much larger on every side, so that a single
# buffer still shows at the picture's scale.
HALO_UM = 0.4

# Fill and taps are left out, so that the placed logic shows as it is.
FILL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(lef).read_text(), re.S):
            sizes[macro] = (float(width), float(height))
    added, rebuilt = set(), set()
    for report in args.changes:
        added |= set(change_items(report, "cells added"))
        rebuilt |= set(change_items(report, "cells resized"))

    # components of the DEF
    text = Path(args.def_path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("area")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(STYLES)}
    found = {"added": 0, "rebuilt": 0}
    new_boxes = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        name = name.replace("\\", "")
        if master.startswith(FILL_PREFIXES):
            continue
        if master not in sizes:
            sys.exit(f"eco-picture: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        box = db.DBox(x0, y0, x0 + width, y0 + height)
        if name in rebuilt:
            kind = "rebuilt"
        elif name in added:
            kind = "added"
        elif master.startswith("chcomp_engine"):
            kind = "block"
        else:
            kind = "old"
        if kind in found:
            found[kind] += 1
            box = box.enlarged(HALO_UM, HALO_UM)
        top.shapes(layers[kind]).insert(box)
    if found["added"] != len(added) or found["rebuilt"] != len(rebuilt):
        sys.exit(f"eco-picture: {found['added']} of {len(added)} added and {found['rebuilt']} of "
                 f"{len(rebuilt)} rebuilt cells are in {args.def_path}")

    # view
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, True)
    view.max_hier()
    kinds = list(STYLES)
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current().dup()
        fill, frame = STYLES[kinds[int(properties.source.split("/")[0]) - 1]]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.set_layer_properties(entry, properties)
        entry.next()
    x0, y0, x1, y1 = args.area
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = round(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)
    print(f"eco-picture: {found['added']} added and {found['rebuilt']} rebuilt cells drawn in {args.out}")


if __name__ == "__main__":
    main()
