"""DEF and LEF readers shared by the floorplan and keep-out checks."""

import re
from pathlib import Path


class LayoutError(Exception):
    pass


POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)")
SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "NETS")


def read_lef_sizes(paths):
    """MACRO sizes in um, from LEF files or from every *.lef of a folder."""
    if isinstance(paths, (str, Path)) and Path(paths).is_dir():
        paths = sorted(Path(paths).glob("*.lef"))
    sizes = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    if not sizes:
        raise LayoutError(f"no LEF cell sizes in {paths}")
    return sizes


def read_lef_macro(path, macro):
    """Size, pin shapes and obstructions of one macro of a LEF, as {layer: [(x0, y0, x1, y1)]} in um."""
    found = {"size": None, "pins": {}, "obstructions": {}}
    inside = False
    target = None
    layer = None
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "END" and words[1:2] == [macro]:
                break
            if words[0] == "SIZE":
                found["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                target = found["pins"].setdefault(words[1], {})
            elif words[0] == "OBS":
                target = found["obstructions"]
            elif words[0] == "LAYER" and target is not None:
                layer = words[1]
            elif words[0] == "RECT" and target is not None and layer:
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                try:
                    box = tuple(float(value) for value in values)
                except ValueError:
                    box = ()
                if len(box) != 4:
                    raise LayoutError(f"{path}:{number}: unparsed RECT: {line.strip()}")
                target.setdefault(layer, []).append(box)
            elif words[0] in ("POLYGON", "VIA") and target is not None:
                raise LayoutError(f"{path}:{number}: {words[0]} shapes are not handled: {line.strip()}")
    if found["size"] is None:
        raise LayoutError(f"{path}: no MACRO {macro} with a SIZE")
    return found


def parse_component(text, scale):
    match = COMPONENT.match(text)
    if not match:
        if re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\b", text):
            raise LayoutError(f"unparsed component: {text[:120]}")
        words = text.split()
        raise LayoutError(f"component {words[1] if len(words) > 1 else text} is not placed")
    name, master, status, x, y, orient = match.groups()
    return name.replace("\\", ""), {"master": master, "x": int(x) * scale, "y": int(y) * scale,
                                    "orient": orient, "status": status}


def parse_pin(text, scale):
    name = re.match(r"-\s+(\S+)", text)
    if not name or "+ SPECIAL" in text:
        return None, None
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not layer or not place:
        raise LayoutError(f"pin {name.group(1)} has no layer or place")
    return name.group(1), {"layer": layer.group(1), "x": int(place.group(1)) * scale, "y": int(place.group(2)) * scale}


def parse_blockage(text, scale):
    rect = RECT.search(text)
    kind = re.match(r"-\s+(?:LAYER\s+(\S+)|(PLACEMENT))", text)
    if not rect or not kind:
        raise LayoutError(f"unparsed blockage: {text[:120]}")
    options = text[:rect.start()]
    return {"kind": kind.group(1) or "PLACEMENT", "box": tuple(int(value) * scale for value in rect.groups()),
            "soft": "+ SOFT" in options, "partial": "+ PARTIAL" in options}


def read_def(path, sections=SECTIONS):
    """Die, rows and the given sections of a DEF, in um; component and net instance names lose their escapes."""
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": []}
    scale = None
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    scale = 1.0 / int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x) * scale, int(y) * scale) for x, y in POINT.findall(line)] if scale else []
                    if len(points) < 2:
                        raise LayoutError(f"{path}: unreadable DIEAREA: {line.strip()}")
                    design["die_points"] = points
                    design["die"] = (min(p[0] for p in points), min(p[1] for p in points),
                                     max(p[0] for p in points), max(p[1] for p in points))
                elif words[0] == "ROW" and scale:
                    match = ROW.match(line.strip())
                    if match:
                        _, x, y, _, count, _, step_x, _ = match.groups()
                        design["rows"].append((int(x) * scale, int(y) * scale, int(count) * int(step_x) * scale))
                elif words[0] in SECTIONS or words[0] == "SPECIALNETS":
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section not in sections:
                continue
            statement.append(line.strip())
            if not statement[-1].endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            try:
                if section == "COMPONENTS":
                    name, component = parse_component(text, scale)
                    design["components"][name] = component
                elif section == "PINS":
                    name, pin = parse_pin(text, scale)
                    if name:
                        design["pins"][name] = pin
                elif section == "BLOCKAGES":
                    design["blockages"].append(parse_blockage(text, scale))
                else:
                    name = re.match(r"-\s+(\S+)", text)
                    if name:
                        terms = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                        design["nets"][name.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in terms]
            except LayoutError as error:
                raise LayoutError(f"{path}: {error}")
    if "die" not in design:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if "COMPONENTS" in sections and not design["components"]:
        raise LayoutError(f"{path}: no placed COMPONENTS")
    if "NETS" in sections and not design["nets"]:
        raise LayoutError(f"{path}: no NETS")
    return design


def subtract(rect, cut):
    """A rectangle less another, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = cut
    if min(x1, cx1) <= max(x0, cx0) or min(y1, cy1) <= max(y0, cy0):
        return [rect]
    pieces = []
    if cy0 > y0:
        pieces.append((x0, y0, x1, cy0))
    if cy1 < y1:
        pieces.append((x0, cy1, x1, y1))
    low, high = max(y0, cy0), min(y1, cy1)
    if cx0 > x0:
        pieces.append((x0, low, cx0, high))
    if cx1 < x1:
        pieces.append((cx1, low, x1, high))
    return pieces


def uncovered(window, rects):
    """The parts of a window that no rectangle covers, as disjoint rectangles."""
    left = [window]
    for rect in rects:
        left = [piece for part in left for piece in subtract(part, rect)]
    return left


def area(rects):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
