#!/usr/bin/env python3
"""Floorplan and scan targets of the placed engine and top."""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
import tempfile

from layout_files import LayoutError, read_def, read_lef_macro, read_lef_sizes, uncovered, area

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROTATED = {"W", "E", "FW", "FE"}
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
THROUGH = ("BUF", "HB", "INV")


class Failure(LayoutError):
    pass


# inputs

def read_settings(path):
    script = (
        "set before [info vars]\n"
        "source {%s}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {$name ni $before && $name ne \"before\" && ![array exists $name]} {\n"
        "    puts \"$name\\t[set $name]\"\n"
        "  }\n"
        "}\n" % path)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


# geometry and chains

def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Failure(f"layer {name} is not a metal layer")
    return int(match.group(1))


def top_of(layers):
    return layer_number(layers.split("-")[-1])


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def utilization(design, sizes):
    area = 0.0
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            raise Failure(f"no LEF size for {component['master']} ({name})")
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[component["master"]]
        area += width * height
    x0, y0, x1, y1 = design["die"]
    core = (x1 - x0) * (y1 - y0)
    return 100.0 * area / core


def trace_chains(design, chains, block_through=None):
    """Follow every chain from scan_in[k] to scan_out[k]; returns flops per chain."""
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            loads.setdefault(net, []).append((inst, pin))
            drivers[(inst, pin)] = net
    masters = {name: c["master"] for name, c in design["components"].items()}

    def next_steps(net, seen):
        steps = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    steps.append(("out", pin))
                continue
            master = masters.get(inst, "")
            if master.startswith("SDFH") and pin == "SI":
                steps.append(("flop", inst))
            elif master.startswith(THROUGH) and pin == "A" and inst not in seen:
                seen.add(inst)
                steps += next_steps(drivers.get((inst, "Y")), seen)
            elif block_through and master == block_through and pin.startswith("scan_in"):
                steps.append(("block", (inst, pin)))
        return steps

    counts = {}
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        net = None
        for name, terms in design["nets"].items():
            if ("PIN", start) in terms:
                net = name
                break
        if net is None:
            raise Failure(f"chain {chain}: port {start} drives no net")
        flops = 0
        blocks = 0
        while True:
            steps = next_steps(net, set())
            if len(steps) != 1:
                raise Failure(f"chain {chain}: {len(steps)} ways on from net {net}, expected one")
            kind, item = steps[0]
            if kind == "out":
                if item != f"scan_out[{chain}]":
                    raise Failure(f"chain {chain} ends on {item}")
                break
            if kind == "flop":
                flops += 1
                net = drivers.get((item, "QN"))
            else:
                blocks += 1
                inst, pin = item
                net = drivers.get((inst, pin.replace("scan_in", "scan_out")))
            if net is None or flops > 10 ** 6:
                raise Failure(f"chain {chain} stops at {item}")
        counts[chain] = (flops, blocks)
    return counts


# checks

def check_engine(design, sizes, settings, report):
    x0, y0, x1, y1 = design["die"]
    if len(design["die_points"]) != 2:
        report.fail("engine outline is not a rectangle")

    target = 100.0 * float(settings["target_utilization"])
    value = utilization(design, sizes)
    report.check(abs(value - target) <= 1.5, f"engine utilization {value:.2f}% (target {target:.0f}% within 1.5 points)")

    # pins
    sides = {"west": [], "middle": [], "east": []}
    for name, pin in design["pins"].items():
        if layer_number(pin["layer"]) > top_of(settings["signal_layers"]):
            report.fail(f"engine pin {name} on {pin['layer']}, above {settings['signal_layers']}")
        if abs(pin["y"] - y1) > 0.5:
            report.fail(f"engine pin {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on the north edge")
        side = "middle"
        if any(fnmatch.fnmatchcase(name, p) for p in settings["west_pins"].split()):
            side = "west"
        if any(fnmatch.fnmatchcase(name, p) for p in settings["east_pins"].split()):
            side = "east"
        sides[side].append(pin["x"])
    if not all(sides.values()):
        report.fail("engine pins: a group (ingest, controls, results) is empty")
    else:
        ordered = max(sides["west"]) < min(sides["middle"]) and max(sides["middle"]) < min(sides["east"])
        report.check(ordered, "engine pins: ingest west, controls between, results east on the north edge")

    # macros
    banks = {"A": settings["bank_a_pattern"], "B": settings["bank_b_pattern"]}
    found = {"A": 0, "B": 0, "matrix": 0}
    center = (x0 + x1) / 2
    for name, component in design["components"].items():
        master = component["master"]
        if not master.startswith("fakeram"):
            continue
        box = footprint(component, sizes)
        if component["orient"] in ROTATED:
            report.fail(f"macro {name} is turned by 90 degrees ({component['orient']})")
        if master == "fakeram_256x64":
            bank = next((key for key, pattern in banks.items() if fnmatch.fnmatchcase(name, pattern)), None)
            if bank is None:
                report.fail(f"macro {name} matches neither bank pattern")
                continue
            found[bank] += 1
            want, edge_ok = ("MY", abs(box[0] - x0) < 0.01) if bank == "A" else ("R0", abs(box[2] - x1) < 0.01)
            report.check(ORIENT[component["orient"]] == want and edge_ok,
                         f"bank {bank} macro {name}: {ORIENT[component['orient']]} at x {box[0]:.2f} (want {want} on the {'west' if bank == 'A' else 'east'} edge)")
        elif master == "fakeram7_256x32":
            found["matrix"] += 1
            south = abs(box[1] - y0) < 0.01 and box[0] < center + 20 and box[2] > center - 20
            report.check(south, f"matrix macro {name} at the south end of the center")
    report.check(found == {"A": 2, "B": 2, "matrix": 2}, f"engine macros found {found}")

    report.check(top_of(settings["signal_layers"]) <= 6 and layer_number(settings["top_layer"]) <= 6,
                 f"engine routing layers {settings['signal_layers']} within M6")

    chains = int(settings["scan_chains"])
    counts = trace_chains(design, chains)
    flops = sum(1 for c in design["components"].values() if c["master"].startswith("SDFH"))
    stitched = sum(count[0] for count in counts.values())
    report.check(len(counts) == chains and stitched == flops,
                 f"engine scan: {len(counts)} chains of {[c[0] for c in counts.values()]} flops, {stitched} of {flops} scan flops")


def touching(a, b, eps=0.001):
    """Boxes that overlap or share a stretch of edge."""
    across = min(a[2], b[2]) - max(a[0], b[0])
    along = min(a[3], b[3]) - max(a[1], b[1])
    return across >= -eps and along >= -eps and max(across, along) > eps


def check_corridor(design, settings, keepout, engines, report):
    width = float(settings["corridor_width"])
    layers = settings["corridor_layers"].split()
    shapes = {layer: sorted(b["box"] for b in design["blockages"] if b["kind"] == layer) for layer in layers}
    missing = [layer for layer in layers if not shapes[layer]]
    if missing:
        report.fail(f"sensor corridor: no routing blockage on {', '.join(missing)}")
        return
    boxes = shapes[layers[0]]
    report.check(all(shapes[layer] == boxes for layer in layers),
                 f"sensor corridor: the same {len(boxes)} shapes on {', '.join(layers)}")
    narrow = [min(x1 - x0, y1 - y0) for x0, y0, x1, y1 in boxes]
    report.check(all(abs(value - width) < 0.01 for value in narrow),
                 f"sensor corridor {', '.join(f'{value:.3f}' for value in narrow)} um wide (want {width:.1f})")

    reached = [box for box in boxes if touching(box, keepout)]
    queue = list(reached)
    while queue:
        box = queue.pop()
        for other in boxes:
            if other not in reached and touching(box, other):
                reached.append(other)
                queue.append(other)
    report.check(bool(reached) and len(reached) == len(boxes),
                 f"sensor corridor: {len(reached)} of {len(boxes)} shapes joined to the keep-out")
    inside = [(min(box[2], keepout[2]) - max(box[0], keepout[0]), min(box[3], keepout[3]) - max(box[1], keepout[1]))
              for box in boxes]
    report.check(any(min(overlap) >= width - 0.01 for overlap in inside),
                 f"sensor corridor reaches {width:.1f} um into the keep-out for the sensor's vias")
    die_y0 = design["die"][1]
    report.check(any(abs(box[1] - die_y0) < 0.001 for box in reached), "sensor corridor reaches the south die edge")
    crossed = [name for name, engine in engines.items() for box in boxes
               if min(box[2], engine[2]) - max(box[0], engine[0]) > 0.001
               and min(box[3], engine[3]) - max(box[1], engine[1]) > 0.001]
    report.check(not crossed, f"sensor corridor crosses {len(crossed)} engines")


def sensor_areas(design, settings):
    """The keep-out, the routing layers blocked over it and the corridor's shapes, from the DEF's blockages."""
    size = float(settings["keepout_size"])
    placement = [b["box"] for b in design["blockages"] if b["kind"] == "PLACEMENT" and not b["soft"]
                 and not b["partial"] and abs(b["box"][2] - b["box"][0] - size) < 0.01
                 and abs(b["box"][3] - b["box"][1] - size) < 0.01]
    if len(placement) != 1:
        raise Failure(f"keep-out: {len(placement)} hard {size:.0f} um placement blockages, expected one")
    keepout = placement[0]
    layers = sorted({b["kind"] for b in design["blockages"] if b["box"] == keepout and b["kind"] != "PLACEMENT"})
    corridor = [b["box"] for b in design["blockages"] if b["kind"] == settings["corridor_layers"].split()[0]]
    return keepout, layers, corridor


def check_abstract(path, design, settings, report):
    """The top's LEF against the sensor's hand-off: open over the keep-out below M5 and along the corridor,
    and covered everywhere else in the die."""
    if not os.path.exists(path):
        raise Failure(f"top abstract {path} is missing")
    macro = read_lef_macro(path, settings["design"])
    x0, y0, x1, y1 = design["die"]
    report.check(all(abs(a - b) < 0.001 for a, b in zip(macro["size"], (x1 - x0, y1 - y0))),
                 f"top abstract {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, the size of the die")
    keepout, keepout_layers, corridor = sensor_areas(design, settings)
    corridor_layers = settings["corridor_layers"].split()
    mouths = [(a, y0 - 1.0, c, d) if abs(b - y0) < 0.001 else (a, b, c, d) for a, b, c, d in corridor]
    obstructions = macro["obstructions"]
    metals = [f"M{number}" for number in range(1, layer_number(settings["supply_pin_layer"]) + 1)]
    for layer in sorted(set(metals) | set(obstructions), key=lambda name: (name[0] != "M", len(name), name)):
        rects = obstructions.get(layer, [])
        below = not layer.startswith("M") or layer in keepout_layers
        wanted = ([keepout] if below else []) + (mouths if layer in corridor_layers else [])
        covered = [area([box]) - area(uncovered(box, rects)) for box in wanted]
        free = area(uncovered(design["die"], rects))
        stated = area([design["die"]]) - area(uncovered(design["die"], wanted))
        if any(value > 1e-4 for value in covered):
            report.fail(f"top abstract {layer}: {sum(covered):.3f} um2 of obstruction over the "
                        f"{'keep-out' if below else 'corridor'}")
        elif free - stated > 1e-3:
            report.fail(f"top abstract {layer}: {free - stated:.3f} um2 open beyond the keep-out and corridor")
        else:
            open_on = " and ".join(name for name, on in (("keep-out", below), ("corridor", layer in corridor_layers)) if on)
            report.check(bool(rects), f"top abstract {layer}: covered, {open_on or 'nothing'} open")


def check_top(design, sizes, settings, report):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if len(design["die_points"]) != 2:
        report.fail("top outline is not a rectangle")
    aspect = width / height
    report.check(abs(aspect - 1.5) <= 0.005, f"top aspect {aspect:.4f} ({width:.2f} x {height:.2f} um, target 3:2)")

    engine = settings["engine_master"]
    engines = [(name, c) for name, c in design["components"].items() if c["master"] == engine]
    report.check(len(engines) == 8, f"top holds {len(engines)} engines")
    if len(engines) != 8:
        return
    boxes = {name: footprint(c, sizes) for name, c in engines}
    bottom = sorted((n for n in boxes if boxes[n][1] < height / 2), key=lambda n: boxes[n][0])
    top = sorted((n for n in boxes if boxes[n][1] >= height / 2), key=lambda n: boxes[n][0])
    report.check(len(bottom) == 4 and len(top) == 4, "engines stand in two rows of four")
    if len(bottom) != 4 or len(top) != 4:
        return
    for name in bottom:
        report.check(ORIENT[design["components"][name]["orient"]] == "R0", f"bottom-row engine {name} is R0 (pins north)")
    for name in top:
        report.check(ORIENT[design["components"][name]["orient"]] == "MX", f"top-row engine {name} is MX (pins south)")

    # channels
    limit = float(settings["plain_channel_max"])
    plain = []
    for row in (bottom, top):
        plain.append(boxes[row[0]][0] - x0)
        plain.append(x1 - boxes[row[-1]][2])
        plain += [boxes[b][0] - boxes[a][2] for a, b in zip(row, row[1:])]
    plain.append(min(boxes[n][1] for n in bottom) - y0)
    plain.append(y1 - max(boxes[n][3] for n in top))
    report.check(all(0 <= gap <= limit for gap in plain),
                 f"plain channels {min(plain):.2f} to {max(plain):.2f} um (at most {limit:.0f})")
    channel_low = max(boxes[n][3] for n in bottom)
    channel_high = min(boxes[n][1] for n in top)
    middle = channel_high - channel_low
    report.check(middle >= float(settings["middle_channel_min"]), f"middle channel {middle:.2f} um")

    # keep-out
    size = float(settings["keepout_size"])
    clearance = float(settings["keepout_clearance"])
    try:
        keepout, blocked, _ = sensor_areas(design, settings)
    except Failure as error:
        report.fail(str(error))
    else:
        bx0, by0, bx1, by1 = keepout
        inside = by0 - channel_low >= clearance and channel_high - by1 >= clearance and bx0 >= x0 and bx1 <= x1
        report.check(inside, f"keep-out ({bx0:.2f}, {by0:.2f}) to ({bx1:.2f}, {by1:.2f}) inside the middle channel with {clearance:.0f} um clearance")
        off = abs((bx0 + bx1) / 2 - (x0 + x1) / 2) >= size / 2
        report.check(off, "keep-out is off the block's center")
        for layer in ("M1", "M2", "M3", "M4"):
            report.check(layer in blocked, f"keep-out routing blockage on {layer}")
        cells = [n for n, c in design["components"].items()
                 if c["master"] not in (engine,) and bx0 < c["x"] < bx1 and by0 < c["y"] < by1]
        report.check(not cells, f"keep-out holds {len(cells)} cells")
        check_corridor(design, settings, keepout, boxes, report)

    # pins
    for name, pin in design["pins"].items():
        if layer_number(pin["layer"]) > top_of(settings["signal_layers"]):
            report.fail(f"top pin {name} on {pin['layer']}, above {settings['signal_layers']}")
        west = any(fnmatch.fnmatchcase(name, p) for p in settings["west_pins"].split())
        east = any(fnmatch.fnmatchcase(name, p) for p in settings["east_pins"].split())
        if west == east:
            report.fail(f"top pin {name} belongs to no single side")
        elif west and abs(pin["x"] - x0) > 0.5:
            report.fail(f"top pin {name} at x {pin['x']:.2f} is not on the west edge")
        elif east and abs(pin["x"] - x1) > 0.5:
            report.fail(f"top pin {name} at x {pin['x']:.2f} is not on the east edge")
    report.check(bool(design["pins"]), f"top pins: {len(design['pins'])} checked against their sides")

    report.check(top_of(settings["signal_layers"]) <= 7 and layer_number(settings["top_layer"]) <= 7,
                 f"top routing layers {settings['signal_layers']} within M7")

    chains = int(settings["scan_chains"])
    counts = trace_chains(design, chains, block_through=engine)
    per_engine = int(settings["engine_chains"])
    through = sum(1 for count in counts.values() if count[1] == 1 and count[0] == 0)
    own = [count[0] for count in counts.values() if count[1] == 0]
    report.check(through == 8 * per_engine and len(own) == chains - 8 * per_engine and all(own),
                 f"top scan: {through} chains through engines, {len(own)} of the top's own ({own} flops)")


class Report:
    def __init__(self, quiet=False):
        self.failures = 0
        self.quiet = quiet
        self.messages = []

    def check(self, ok, text):
        if not ok:
            self.fail(text)
        elif not self.quiet:
            print(f"pass: {text}")

    def fail(self, text):
        self.failures += 1
        self.messages.append(text)
        if not self.quiet:
            print(f"FAIL: {text}")


def run_level(level, def_path, lefs, settings_path, report, abstract=None):
    if not os.path.exists(def_path):
        raise Failure(f"{def_path} is missing")
    design = read_def(def_path)
    sizes = read_lef_sizes(lefs)
    settings = read_settings(settings_path)
    (check_engine if level == "chcomp_engine" else check_top)(design, sizes, settings, report)
    if abstract:
        check_abstract(abstract, design, settings, report)


# self-test on small made-up floorplans

TEST_LEF = """MACRO fakeram_256x64\n  SIZE 16.72 BY 42 ;\nEND fakeram_256x64
MACRO fakeram7_256x32\n  SIZE 8.36 BY 42 ;\nEND fakeram7_256x32
MACRO SDFHx1_ASAP7_75t_R\n  SIZE 1.35 BY 0.27 ;\nEND SDFHx1_ASAP7_75t_R
MACRO BLOCK10\n  SIZE 10 BY 10 ;\nEND BLOCK10
MACRO chcomp_engine\n  SIZE 100 BY 120 ;\nEND chcomp_engine
"""


def engine_def(rotate=False, util_cells=18, pin_east=False, broken_chain=False):
    um = lambda v: int(round(v * 1000))
    lines = ["UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
             "ROW ROW_0 core 0 0 N DO 1000 BY 1 STEP 100 0 ;", "COMPONENTS 0 ;"]
    comps = [("g_bank_0_.u_bank.u_low.u_macro", "fakeram_256x64", 0, 0, "FN"),
             ("g_bank_0_.u_bank.u_high.u_macro", "fakeram_256x64", 0, 44.16, "FN"),
             ("g_bank_1_.u_bank.u_low.u_macro", "fakeram_256x64", 83.28, 0, "N"),
             ("g_bank_1_.u_bank.u_high.u_macro", "fakeram_256x64", 83.28, 44.16, "W" if rotate else "N"),
             ("m0", "fakeram7_256x32", 41.64, 0, "N"), ("m1", "fakeram7_256x32", 50, 0, "FN")]
    comps += [(f"c{i}", "BLOCK10", 20 + (i % 6) * 10, 50 + (i // 6) * 10, "N") for i in range(util_cells)]
    comps += [(f"f{i}", "SDFHx1_ASAP7_75t_R", 30 + i * 2, 45, "N") for i in range(8)]
    for name, master, x, y, orient in comps:
        lines.append(f"    - {name} {master} + PLACED ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    pins = [("ing_data[0]", 10), ("cfg_shift[0]", 15), ("clk", 50), ("scan_in[0]", 52), ("scan_in[1]", 53),
            ("scan_in[2]", 54), ("scan_in[3]", 55), ("scan_out[0]", 56), ("scan_out[1]", 57),
            ("scan_out[2]", 58), ("scan_out[3]", 59), ("res_data[0]", 90)]
    lines.append(f"PINS {len(pins)} ;")
    for name, x in pins:
        place = f"( 100000 {um(x)} ) W" if pin_east and name == "res_data[0]" else f"( {um(x)} 100000 ) N"
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                     f"        + LAYER M5 ( -12 -42 ) ( 12 42 )\n        + FIXED {place} ;")
    lines.append("END PINS")
    lines.append("NETS 0 ;")
    for chain in range(4):
        first, second = f"f{2 * chain}", f"f{2 * chain + 1}"
        lines.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {first} SI ) ;")
        lines.append(f"    - n{chain} ( {first} QN ) ( {second} SI ) ;")
        if not (broken_chain and chain == 3):
            lines.append(f"    - scan_out[{chain}] ( PIN scan_out[{chain}] ) ( {second} QN ) ;")
    lines.append("END NETS")
    return "\n".join(lines) + "\n"


ENGINE_SETTINGS = """set target_utilization 0.53
set signal_layers M2-M6
set top_layer M6
set west_pins {ing_* cfg_*}
set east_pins {res_*}
set bank_a_pattern g_bank*0*.u_bank.*
set bank_b_pattern g_bank*1*.u_bank.*
set scan_chains 4
"""


def top_def(aspect=1.5, keepout_y=None, no_keepout=False, gap=10.0, west_report=False, chain_33=True,
            corridor_layers=("M5", "M6"), corridor_width=4.0, corridor_bottom=0.0, corridor_end=254.0):
    um = lambda v: int(round(v * 1000))
    width = 4 * 100 + 3 * gap + 10
    height = width / aspect
    lines = ["UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {um(width)} {um(height)} ) ;", "COMPONENTS 0 ;"]
    for i in range(8):
        column, upper = i // 2, i % 2
        x = 5 + column * (100 + gap)
        y = height - 5 - 120 if upper else 5
        lines.append(f"    - u_engine{i} chcomp_engine + FIXED ( {um(x)} {um(y)} ) {'FS' if upper else 'N'} ;")
    lines.append("    - top_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 140000 ) N ;")
    lines.append("    - top_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 30000 140000 ) N ;")
    lines.append("END COMPONENTS")
    pins = [("ingest_data[0]", 0, 140), ("report_data[0]", 0 if west_report else width, 140)]
    for k in range(34):
        pins += [(f"scan_in[{k}]", 0, 130 + k * 0.1), (f"scan_out[{k}]", width, 130 + k * 0.1)]
    lines.append(f"PINS {len(pins)} ;")
    for name, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                     f"        + LAYER M4 ( -42 -12 ) ( 42 12 )\n        + FIXED ( {um(x)} {um(y)} ) E ;")
    lines.append("END PINS")
    if not no_keepout:
        center_y = height / 2 if keepout_y is None else keepout_y
        box = f"RECT ( {um(265 - 15)} {um(center_y - 15)} ) ( {um(265 + 15)} {um(center_y + 15)} )"
        lines.append("BLOCKAGES 5 ;")
        for layer in ("M1", "M2", "M3", "M4"):
            lines.append(f"    - LAYER {layer} {box} ;")
        # corridor down the channel between engine columns 1 and 2
        lane = 5 + 2 * 100 + 1.5 * gap
        low = center_y - 15
        legs = [(lane - corridor_width / 2, corridor_bottom, lane + corridor_width / 2, low + corridor_width),
                (lane - corridor_width / 2, low, corridor_end, low + corridor_width)]
        for layer in corridor_layers:
            for x0, y0, x1, y1 in legs:
                lines.append(f"    - LAYER {layer} RECT ( {um(x0)} {um(y0)} ) ( {um(x1)} {um(y1)} ) ;")
        lines.append(f"    - PLACEMENT {box} ;\nEND BLOCKAGES")
    lines.append("NETS 0 ;")
    for chain in range(32):
        engine, bit = chain // 4, chain % 4
        lines.append(f"    - si{chain} ( PIN scan_in[{chain}] ) ( u_engine{engine} scan_in[{bit}] ) ;")
        lines.append(f"    - so{chain} ( PIN scan_out[{chain}] ) ( u_engine{engine} scan_out[{bit}] ) ;")
    lines.append("    - si32 ( PIN scan_in[32] ) ( top_flop SI ) ;")
    lines.append("    - so32 ( PIN scan_out[32] ) ( top_flop QN ) ;")
    lines.append("    - si33 ( PIN scan_in[33] ) ( top_flop2 SI ) ;")
    if chain_33:
        lines.append("    - so33 ( PIN scan_out[33] ) ( top_flop2 QN ) ;")
    lines.append("END NETS")
    return "\n".join(lines) + "\n"


def top_lef(keepout_open=True, keepout_m5_open=False, mouth_open=True):
    width, height = 440.0, 440.0 / 1.5
    keepout = (250.0, round(height / 2 - 15, 3), 280.0, round(height / 2 + 15, 3))
    legs = [(218.0, -1.0 if mouth_open else 0.0, 222.0, keepout[1] + 4), (218.0, keepout[1], 254.0, keepout[1] + 4)]
    lines = ["VERSION 5.8 ;", "MACRO chcomp", "  CLASS BLOCK ;", f"  SIZE {width} BY {height:.4f} ;",
             "  PIN report_data[0]", "    PORT", "      LAYER M4 ;", f"        RECT {width - 0.1} 140 {width} 140.1 ;",
             "    END", "  END report_data[0]", "  OBS"]
    for layer in ["LVTN"] + [f"M{number}" for number in range(1, 10)]:
        areas = [keepout] if keepout_open and layer in ("LVTN", "M1", "M2", "M3", "M4") else []
        areas += legs if layer in ("M5", "M6") else []
        areas += [keepout] if keepout_m5_open and layer == "M5" else []
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;"
                  for x0, y0, x1, y1 in uncovered((0.0, -0.027, width, height + 0.027), areas)]
    lines += ["  END", "END chcomp", "END LIBRARY"]
    return "\n".join(lines) + "\n"


TOP_SETTINGS = """set design chcomp
set engine_master chcomp_engine
set plain_channel_max 12.0
set middle_channel_min 38.0
set keepout_size 30.0
set keepout_clearance 4.0
set corridor_width 4.0
set corridor_layers {M5 M6}
set signal_layers M2-M7
set top_layer M7
set west_pins {ingest_* clk rst_n scan_en test_mode scan_in*}
set east_pins {report_* apb_* pclk presetn scan_out*}
set scan_chains 34
set engine_chains 4
set supply_pin_layer M9
"""


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        lef = os.path.join(folder, "test.lef")
        with open(lef, "w") as handle:
            handle.write(TEST_LEF)
        engine_settings = os.path.join(folder, "engine.tcl")
        top_settings = os.path.join(folder, "top.tcl")
        with open(engine_settings, "w") as handle:
            handle.write(ENGINE_SETTINGS)
        with open(top_settings, "w") as handle:
            handle.write(TOP_SETTINGS)

        def outcome(level, text, settings, abstract_text=None):
            path = os.path.join(folder, "case.def")
            with open(path, "w") as handle:
                handle.write(text)
            abstract = os.path.join(folder, "chcomp.lef") if abstract_text is not None else None
            if abstract_text:
                with open(abstract, "w") as handle:
                    handle.write(abstract_text)
            elif abstract and os.path.exists(abstract):
                os.remove(abstract)
            report = Report(quiet=True)
            try:
                run_level(level, path, [lef], settings, report, abstract)
            except LayoutError as error:
                return False, str(error)
            return report.failures == 0, "; ".join(report.messages)

        cases = [
            ("engine as planned", "chcomp_engine", engine_def(), engine_settings, True),
            ("engine macro turned by 90 degrees", "chcomp_engine", engine_def(rotate=True), engine_settings, False),
            ("engine at 45% utilization", "chcomp_engine", engine_def(util_cells=10), engine_settings, False),
            ("engine result pin on the east edge", "chcomp_engine", engine_def(pin_east=True), engine_settings, False),
            ("engine chain without its scan output", "chcomp_engine", engine_def(broken_chain=True), engine_settings, False),
            ("top as planned", "chcomp", top_def(), top_settings, True),
            ("top at 1.6:1", "chcomp", top_def(aspect=1.6), top_settings, False),
            ("top keep-out touching an engine row", "chcomp", top_def(keepout_y=128), top_settings, False),
            ("top without keep-out", "chcomp", top_def(no_keepout=True), top_settings, False),
            ("top without sensor corridor", "chcomp", top_def(corridor_layers=()), top_settings, False),
            ("top with the corridor on M5 only", "chcomp", top_def(corridor_layers=("M5",)), top_settings, False),
            ("top with a 3 um corridor", "chcomp", top_def(corridor_width=3.0), top_settings, False),
            ("top with the corridor short of the die edge", "chcomp", top_def(corridor_bottom=2.0), top_settings, False),
            ("top with the corridor short of the keep-out", "chcomp", top_def(corridor_end=248.0), top_settings, False),
            ("top with the corridor ending at the keep-out's edge", "chcomp", top_def(corridor_end=250.0), top_settings, False),
            ("top with 14 um channels", "chcomp", top_def(gap=14.0), top_settings, False),
            ("top with a report pin on the west edge", "chcomp", top_def(west_report=True), top_settings, False),
            ("top with a chain cut short", "chcomp", top_def(chain_33=False), top_settings, False),
        ]
        wrong = 0
        try:
            run_level("chcomp_engine", os.path.join(folder, "missing.def"), [lef], engine_settings, Report(quiet=True))
            print("self-test: engine without a DEF: pass (WRONG)")
            wrong += 1
        except LayoutError as error:
            print(f"self-test: engine without a DEF: fail, {error} (as expected)")
        cases += [
            ("top abstract as stated", "chcomp", top_def(), top_settings, True, top_lef()),
            ("top abstract covering the keep-out", "chcomp", top_def(), top_settings, False, top_lef(keepout_open=False)),
            ("top abstract open on M5 over the keep-out", "chcomp", top_def(), top_settings, False,
             top_lef(keepout_m5_open=True)),
            ("top abstract closed at the corridor's mouth", "chcomp", top_def(), top_settings, False,
             top_lef(mouth_open=False)),
            ("top abstract missing", "chcomp", top_def(), top_settings, False, ""),
        ]
        for title, level, text, settings, expected, *abstract in cases:
            passed, why = outcome(level, text, settings, *abstract)
            verdict = "pass" if passed else f"fail, {why}"
            ok = passed == expected
            wrong += 0 if ok else 1
            print(f"self-test: {title}: {verdict} ({'as expected' if ok else 'WRONG'})")
        print(f"self-test: {len(cases) + 1 - wrong} passed, {wrong} failed")
        return wrong == 0


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed levels")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--kit", default=os.path.join(ROOT, "build", "kit", "asap7"))
    parser.add_argument("--level", choices=["chcomp_engine", "chcomp"], action="append")
    parser.add_argument("--top-lef", help="the top's abstract, held to the sensor's hand-off with the top's floorplan")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test() else 1

    cell_lefs = sorted(glob.glob(os.path.join(args.kit, "lef", "*.lef")))
    if not cell_lefs:
        print(f"FAIL: no LEF files under {args.kit}/lef")
        return 1
    engine_lef = os.path.join(args.build, "chcomp_engine", "views", "chcomp_engine.lef")
    report = Report()
    for level in args.level or ["chcomp_engine", "chcomp"]:
        def_path = os.path.join(args.build, level, "place", f"{level}.def")
        lefs = cell_lefs + ([engine_lef] if level == "chcomp" else [])
        print(f"{level}: {def_path}")
        try:
            if level == "chcomp" and not os.path.exists(engine_lef):
                raise Failure(f"{engine_lef} is missing")
            run_level(level, def_path, lefs, os.path.join(ROOT, "flow", level, "settings.tcl"), report,
                      args.top_lef if level == "chcomp" else None)
        except (LayoutError, OSError, KeyError, ValueError) as error:
            report.fail(f"{level}: {error}")
    if args.top_lef and "chcomp" not in (args.level or ["chcomp"]):
        report.fail(f"the top abstract {args.top_lef} is checked only with the level chcomp")
    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} ({report.failures} failures)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
