#!/usr/bin/env python3
"""Standard cells by unit in a synthesized netlist, and what layout adds in the final one."""

import argparse
import collections
import gzip
import re
import sys

TOKEN = re.compile(r"\s+|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{}:;,.=#])")


class NetlistError(Exception):
    pass


def open_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Liberty pins
# Only the pin directions, flip-flops and clock gates are needed, so the
# groups are found by pattern rather than by a full parser.
def read_liberty(paths, macro):
    cells = {}
    for path in paths:
        text = open_text(path)
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
        if not starts:
            raise NetlistError(f"{path}: no cell found")
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                direction = re.compile(r'\bdirection\s*:\s*"?(\w+)').search(body, pin.end())
                if not direction:
                    raise NetlistError(f"{path}: pin {pin.group(1)} of {name} has no direction")
                pins.setdefault(pin.group(1), direction.group(1))
            kind = "macro" if macro else "cell"
            if re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif "clock_gating_integrated_cell" in body:
                kind = "gate"
            cells[name] = {"pins": pins, "kind": kind}
    return cells


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{path}: unparsed text at offset {position}: {text[position:position + 60]!r}")
        position = match.end()
        if match.lastindex is None:
            continue
        kind = match.lastindex
        value = match.group(kind)
        if kind == 1:
            yield "name", value[1:]
        elif kind == 2:
            yield "name", value
        elif kind == 3:
            yield "constant", value
        elif kind == 4:
            yield "number", int(value)
        else:
            yield value, value
    if position != len(text):
        raise NetlistError(f"{path}: unparsed text at offset {position}: {text[position:position + 60]!r}")


class Netlist:
    """One flat module: instances with their pins' nets, and assigns."""

    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.stream = tokens(open_text(path), path)
        self.lookahead = None
        self.parse()

    def peek(self):
        if self.lookahead is None:
            self.lookahead = next(self.stream, ("end", None))
        return self.lookahead

    def take(self, kind=None):
        token = self.peek()
        self.lookahead = None
        if kind is not None and token[0] != kind:
            raise NetlistError(f"{self.path}: expected {kind}, found {token[1]!r}")
        return token[1]

    def parse(self):
        if self.take("name") != "module":
            raise NetlistError(f"{self.path}: no module at the start")
        self.module = self.take("name")
        while self.take() != ";":
            pass
        while True:
            word = self.take("name")
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                self.instance(word)
        if self.peek()[0] != "end":
            raise NetlistError(f"{self.path}: more than one module, the netlist must be flat")

    def declaration(self, word):
        bits = None
        if self.peek()[0] == "[":
            self.take("[")
            high = self.take("number")
            self.take(":")
            low = self.take("number")
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take("name")
            if bits:
                self.ranges[name] = bits
            if word != "wire":
                self.ports[name] = word
            if self.take() == ";":
                return

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, value = self.peek()
        if kind == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.take()
            width = int(value.split("'")[0] or 1)
            return [None] * width
        name = self.take("name")
        if self.peek()[0] != "[":
            return self.bits(name)
        self.take("[")
        high = self.take("number")
        if self.peek()[0] == ":":
            self.take(":")
            low = self.take("number")
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def instance(self, master):
        name = self.take("name")
        self.take("(")
        pins = {}
        while self.peek()[0] == ".":
            self.take(".")
            pin = self.take("name")
            self.take("(")
            pins[pin] = self.expression() if self.peek()[0] != ")" else []
            self.take(")")
            if self.peek()[0] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (master, pins)


def block_views(paths):
    """Port directions of hardened blocks, from their own netlists."""
    views = {}
    for path in paths:
        netlist = Netlist(path)
        views[netlist.module] = {"pins": dict(netlist.ports), "kind": "macro"}
    return views


def pin_direction(library, master, pin, path):
    if master not in library:
        raise NetlistError(f"{path}: {master} has no Liberty view or block netlist")
    pins = library[master]["pins"]
    if pin not in pins:
        raise NetlistError(f"{path}: {master} has no pin {pin}")
    return pins[pin]


class Graph:
    """Drivers and loads of every net bit, with assigns merged."""

    def __init__(self, netlist, library):
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in netlist.assigns:
            if left is not None and right is not None:
                alias[find(left)] = find(right)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                direction = pin_direction(library, master, pin, netlist.path)
                for net in nets:
                    if net is None:
                        continue
                    net = find(net)
                    if direction == "output":
                        self.driver[net] = name
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append(name)
                        self.inputs[name].append((pin, net))


def unit_scope(name):
    """The unit and the scope of a named instance, or None for a cell that synthesis named."""
    if "." not in name:
        return None
    scope = name.rsplit(".", 1)[0]
    return re.sub(r"\[\d+\]$", "", name.split(".", 1)[0]), scope


def assign_units(netlist, library, graph):
    """Each cell's scope: its own name, else the nearest scope that it feeds, else the nearest that drives it."""
    scope = {}
    for name in sorted(netlist.instances):
        named = unit_scope(name)
        if named:
            scope[name] = named
    macros = {name for name, (master, _) in netlist.instances.items() if library[master]["kind"] == "macro"}

    # Ties within a level go to the scope that most of the cell's loads at that level have.
    frontier = sorted(scope)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for _, net in graph.inputs[name]:
                driver = graph.driver.get(net)
                if driver is not None and driver not in scope and driver not in macros:
                    votes[driver][scope[name]] += 1
        for driver, counts in votes.items():
            scope[driver] = min(counts, key=lambda candidate: (-counts[candidate], candidate))
        frontier = sorted(votes)

    queue = collections.deque(sorted(scope))
    while queue:
        name = queue.popleft()
        for net in graph.outputs[name]:
            for load in graph.loads[net]:
                if load not in scope and load not in macros:
                    scope[load] = scope[name]
                    queue.append(load)
    return scope, macros


def synthesis_table(netlist, library, graph):
    scope, macros = assign_units(netlist, library, graph)
    cells = collections.Counter()
    flops = collections.Counter()
    scopes = collections.Counter()
    for name, (master, _) in netlist.instances.items():
        if name in macros:
            continue
        unit = scope[name][0] if name in scope else "(none)"
        cells[unit] += 1
        scopes[scope[name][1] if name in scope else ""] += 1
        if library[master]["kind"] == "flop":
            flops[unit] += 1
    return cells, flops, scopes


# Layout additions
# Cells are told apart by the names that the layout steps give them. A name
# that synthesis also gave is a kept cell, even where repair resized it.
ADDED = [
    ("port buffers", r"(input|output)\d+$"),
    ("repair buffers and inverters", r"(rebuffer|load_slew|split|wire|max_length|max_cap)\d+$"),
    ("logic remapped by repair", r"remap\d+$"),
    ("scan-enable buffer tree", r"scan_en_buffer_\d+_\d+$"),
    ("clock tree buffers", r"clk(buf|load)_\S+$"),
    ("hold buffers", r"hold\d+$"),
]


def layout_table(final, synthesized, library):
    rows = collections.Counter()
    fill = 0
    unknown = []
    for name, (master, _) in final.instances.items():
        kind = library[master]["kind"] if master in library else None
        if master.startswith(("FILLER", "DECAP")):
            fill += 1
        elif kind == "macro":
            continue
        elif master.startswith("TAPCELL"):
            rows["tap cells"] += 1
        elif name in synthesized.instances:
            rows["synthesized cells kept"] += 1
        elif master.startswith("TIE"):
            rows["tie cells"] += 1
        else:
            for row, pattern in ADDED:
                if re.match(pattern, name):
                    rows[row] += 1
                    break
            else:
                unknown.append(name)
    if unknown:
        raise NetlistError(f"{final.path}: {len(unknown)} cells of no known kind, such as {unknown[:5]}")
    removed = sum(1 for name, (master, _) in synthesized.instances.items()
                  if library[master]["kind"] != "macro" and name not in final.instances)
    return rows, fill, removed


def hold_chains(final, graph, wanted):
    """Hold buffers in the chains that drive the wanted input pins, and how many such pins there are."""
    found = set()
    pins = 0
    for name, (master, _) in final.instances.items():
        for pin, net in graph.inputs[name]:
            driver = graph.driver.get(net)
            if driver is None or not re.match(r"hold\d+$", driver) or not wanted(master, pin):
                continue
            pins += 1
            while driver is not None and re.match(r"hold\d+$", driver) and driver not in found:
                found.add(driver)
                inputs = graph.inputs[driver]
                driver = graph.driver.get(inputs[0][1]) if len(inputs) == 1 else None
    return len(found), pins


def print_table(heading, rows, columns):
    width = max(len(heading), *(len(label) for label, _ in rows))
    print(f"{heading:<{width}}  " + "  ".join(f"{column:>8}" for column in columns))
    for label, values in rows:
        print(f"{label:<{width}}  " + "  ".join(f"{value:>8,}" for value in values))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty files of the SRAMs")
    parser.add_argument("--block", nargs="*", default=[], help="netlists of hardened blocks, for their port directions")
    parser.add_argument("--synth", required=True, help="flat synthesis netlist")
    parser.add_argument("--final", help="final layout netlist of the same level")
    parser.add_argument("--detail", nargs="*", default=[], help="scope prefixes to break down, such as u_transform.g_lane[*].u_lane.")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty, macro=False)
        library.update(read_liberty(args.macro_liberty, macro=True))
        library.update(block_views(args.block))
        synthesized = Netlist(args.synth)
        graph = Graph(synthesized, library)
        cells, flops, scopes = synthesis_table(synthesized, library, graph)
        order = sorted(cells, key=lambda unit: (unit == "(none)", -cells[unit], unit))
        rows = [(unit, (cells[unit], flops[unit])) for unit in order]
        rows.append(("total", (sum(cells.values()), sum(flops.values()))))
        print(f"synthesis {args.synth}")
        print_table("unit", rows, ["cells", "flops"])
        for prefix in args.detail:
            below = collections.Counter()
            for scope, count in scopes.items():
                scope = re.sub(r"\[\d+\]", "[*]", scope)
                if scope.startswith(prefix):
                    below[scope[len(prefix):].split(".")[0] or "."] += count
            below_rows = [(part, (below[part],)) for part in sorted(below)]
            below_rows.append(("total", (sum(below.values()),)))
            print_table(f"in {prefix}", below_rows, ["cells"])

        if args.final:
            final = Netlist(args.final)
            rows, fill, removed = layout_table(final, synthesized, library)
            labels = ["synthesized cells kept"] + [row for row, _ in ADDED] + ["tap cells", "tie cells"]
            table = [(label, (rows[label],)) for label in labels]
            table.append(("total", (sum(rows.values()),)))
            print(f"layout {args.final}")
            print_table("cells", table, ["count"])
            print(f"fill cells left out: {fill:,}")
            print(f"synthesized cells removed: {removed:,}")
            final_graph = Graph(final, library)
            for label, wanted in (("SRAM inputs", lambda master, pin: master.startswith("fakeram")),
                                  ("scan inputs", lambda master, pin: pin == "SI")):
                buffers, pins = hold_chains(final, final_graph, wanted)
                print(f"hold buffers on nets into {label}: {buffers:,}, ahead of {pins:,} pins")
    except (NetlistError, OSError) as error:
        print(f"cells_by_unit: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
