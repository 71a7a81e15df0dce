"""Functional ECO: the smallest change that gives a routed netlist the logic of a new synthesis.

Registers, clock gates, block pins and output ports are paired by name. Every
net of both netlists gets a signature, its value under 2048 random states
of the registers and inputs, with the scan enable at 0 as in the sign-off
equivalence check (a test mode held at 0 here let a reset net that differs
in test mode pass as equal). A point
whose signature differs between the two netlists has changed. Its new logic
is copied from the new synthesis, cone by cone, until it reaches a net whose
signature the routed netlist already has, and the nearest such net is used.
The old logic that drives nothing afterwards is removed. The result is a list
of edits for the layout script, with a place for each new cell.

    python3 scripts/eco_patch.py --old ROUTED.v --def ROUTED.def --new SYNTH.v
        --liberty LIB... --prefix eco1_ --out EDITS.tcl
"""

import argparse
import gzip
import random
import re
import sys
from fnmatch import fnmatch
from collections import defaultdict
from pathlib import Path

WIDTH = 2048
EXACT_LIMIT = 27
REUSE_LIMIT = 24
MASK = (1 << WIDTH) - 1
QUIET_INPUTS = ("scan_en",)


# Liberty: pin directions and functions, and which cells hold state

HEADER = re.compile(r'(\w+)\s*\(\s*"?([^"\)]*)"?\s*\)\s*\{')
ATTRIBUTE = r'(?<![\w])%s\s*:\s*"?([^";]*)"?\s*;'


def read_liberty(paths):
    """Cells by name: pin directions and functions, and the kind of cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        close, depth, stack = {}, {}, []
        for match in re.finditer(r"[{}]", text):
            if match.group() == "{":
                depth[match.start()] = len(stack)
                stack.append(match.start())
            else:
                close[stack.pop()] = match.start()
        cell = None
        for match in HEADER.finditer(text):
            kind, name, opening = match.group(1), match.group(2).strip(), match.end() - 1
            level = depth[opening]
            if kind == "cell" and level == 1:
                cell = {"pins": {}, "kind": "logic", "end": close[opening]}
                cells[name] = cell
                own = text[opening:close[opening]]
                if re.search(ATTRIBUTE % "clock_gating_integrated_cell", own):
                    cell["kind"] = "gate"
                continue
            if cell is None or opening > cell["end"]:
                continue
            if kind in ("ff", "latch", "statetable") and level == 2 and cell["kind"] == "logic":
                cell["kind"] = "register"
            if kind in ("pin", "bus") and level in (2, 3):
                body = text[opening:close[opening]]
                for inner in HEADER.finditer(body):
                    body = body[:inner.start()]
                    break
                direction = re.search(ATTRIBUTE % "direction", body)
                function = re.search(ATTRIBUTE % "function", body)
                if kind == "bus":
                    cell["pins"][name] = (direction.group(1) if direction else "input", None)
                    continue
                inherited = cell["pins"].get(name.split("[")[0], ("input", None))[0]
                cell["pins"][name] = (direction.group(1) if direction else inherited,
                                      function.group(1).strip() if function else None)
        for name, cell in cells.items():
            outputs = [function for direction, function in cell["pins"].values() if direction == "output"]
            if cell["kind"] == "logic" and any(function is None for function in outputs):
                cell["kind"] = "block"
    return cells


def direction(cell, pin):
    pins = cell["pins"]
    return pins.get(pin, pins.get(pin.split("[")[0], ("input", None)))[0]


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "(-1)", expression).strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, "<function>", "eval")
    return names, lambda values: eval(code, {}, values)


# Verilog: one flat module of cells, buses and concatenations

def unescape(name):
    """A Verilog name as the layout database keeps it: an escaped name has its brackets escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|\d+'[bhd][0-9a-fA-FxzXZ_]+|[A-Za-z_][\w$]*|\d+|[^\s]", text)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.widths = {}
        self.aliases = {}
        self.parse(tokens(Path(path).read_text()))

    def bits(self, words, at):
        """Bits of an expression, most significant first, and the position after it."""
        word = words[at]
        if word == "{":
            result, at = [], at + 1
            while words[at] != "}":
                part, at = self.bits(words, at)
                result += part
                if words[at] == ",":
                    at += 1
            return result, at + 1
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", word)
        if constant:
            size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(size))], at + 1
        name = unescape(word)
        at += 1
        if at < len(words) and words[at] == "[":
            high = int(words[at + 1])
            if words[at + 2] == ":":
                low = int(words[at + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], at + 5
            return [f"{name}[{high}]"], at + 3
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], at
        return [name], at

    def parse(self, words):
        at = words.index(";") + 1
        while at < len(words):
            word = words[at]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                at += 1
                width = None
                if words[at] == "[":
                    width = (int(words[at + 1]), int(words[at + 3]))
                    at += 5
                while words[at] != ";":
                    if words[at] != ",":
                        name = unescape(words[at])
                        if width:
                            self.widths[name] = width
                        if word != "wire":
                            self.ports[name] = (word, width)
                    at += 1
                at += 1
                continue
            if word == "assign":
                left, at = self.bits(words, at + 1)
                right, at = self.bits(words, at + 1)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                at += 1
                continue
            master, name = word, unescape(words[at + 1])
            at += 3
            pins = {}
            while words[at] != ")":
                if words[at] == ".":
                    pin = words[at + 1]
                    if words[at + 3] == ")":
                        pins[pin] = []
                        at += 4
                    else:
                        bits, at = self.bits(words, at + 3)
                        at += 1
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    at += 1
            self.cells[name] = (master, {pin: net for pin, net in pins.items() if net != []})
            at += 2

    def port_bits(self, direction):
        for name, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            if width:
                high, low = width
                step = -1 if high >= low else 1
                yield from (f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                yield name

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


# signatures

class Signatures:
    """Values of the nets of one netlist under random states shared with the other."""

    def __init__(self, netlist, library, variables):
        self.netlist, self.library, self.variables = netlist, library, variables
        self.values, self.driver, self.loads = {}, {}, defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            cell = library[master]
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.functions = {}
        for master, cell in library.items():
            if cell["kind"] == "logic":
                for pin, (way, function) in cell["pins"].items():
                    if way == "output":
                        self.functions[master, pin] = compile_function(function)

    def leaf(self, key):
        if key not in self.variables:
            self.variables[key] = random.getrandbits(WIDTH)
        return self.variables[key]

    def value(self, net, values=None, leaf=None, mask=MASK):
        """The net's value: by the shared random states, or by the given leaf values."""
        values = self.values if values is None else values
        leaf = leaf or self.leaf
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            result, pending = self.evaluate(current, values, leaf, mask)
            if pending:
                stack.extend(pending)
                continue
            values[current] = result
            stack.pop()
        return values[net]

    def source(self, net):
        """The leaf that the net is, as key and polarity, or None for logic and constants."""
        if net in ("1'b0", "1'b1") or net.split("[")[0] in QUIET_INPUTS:
            return None
        if net not in self.driver:
            return ("net", net), False
        instance, pin = self.driver[net]
        master, _ = self.netlist.cells[instance]
        cell = self.library[master]
        if cell["kind"] == "register":
            function = cell["pins"][pin][1] or pin
            return ("register", instance), function.endswith("N")
        if cell["kind"] != "logic":
            return (cell["kind"], instance, pin), False
        return None

    def support(self, net, limit):
        """Leaf keys of the net's cone, or None past the limit."""
        seen, keys, stack = set(), set(), [self.netlist.resolve(net)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found = self.source(current)
            if found:
                keys.add(found[0])
                if len(keys) > limit:
                    return None
                continue
            if current in self.driver:
                master, pins = self.netlist.cells[self.driver[current][0]]
                names, _ = self.functions[master, self.driver[current][1]]
                stack.extend(self.netlist.resolve(pins[name]) for name in names)
        return keys

    def evaluate(self, net, values, leaf, mask):
        if net in ("1'b0", "1'b1"):
            return (mask if net == "1'b1" else 0), []
        if net.split("[")[0] in QUIET_INPUTS:
            return 0, []
        found = self.source(net)
        if found:
            key, inverted = found
            return ((mask ^ leaf(key)) if inverted else leaf(key)), []
        instance, pin = self.driver[net]
        master, pins = self.netlist.cells[instance]
        names, function = self.functions[master, pin]
        inputs = {name: self.netlist.resolve(pins[name]) for name in names}
        pending = [source for source in inputs.values() if source not in values]
        if pending:
            return None, pending
        return function({name: values[source] for name, source in inputs.items()}) & mask, []


def equal_exactly(first, first_net, second, second_net, limit=EXACT_LIMIT):
    """Both nets' functions over every state of their joint support, or None when it is too wide."""
    keys = first.support(first_net, limit)
    other = second.support(second_net, limit) if keys is not None else None
    if other is None or len(keys | other) > limit:
        return None
    keys = sorted(keys | other)
    size = 1 << len(keys)
    mask = (1 << size) - 1
    patterns = {}
    for index, key in enumerate(keys):
        pattern, length = ((1 << (1 << index)) - 1) << (1 << index), 2 << index
        while length < size:
            pattern |= pattern << length
            length *= 2
        patterns[key] = pattern
    leaf = patterns.__getitem__
    return first.value(first_net, {}, leaf, mask) == second.value(second_net, {}, leaf, mask)


def points(netlist, library):
    """Register inputs, clock gate enables, block inputs and output ports, by name."""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if cell["kind"] == "register" and "D" in pins:
            result[name, "D"] = pins["D"]
        elif cell["kind"] == "gate" and "ENA" in pins:
            result[name, "ENA"] = pins["ENA"]
        elif cell["kind"] == "block":
            for pin, net in pins.items():
                if direction(cell, pin) == "input":
                    result[name, pin] = net
    for port in netlist.port_bits("output"):
        result["port", port] = port
    return result


# places from the routed DEF

def read_places(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins):
        places["port " + match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(places):
    return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_path", help="DEF of the routed database")
    parser.add_argument("--verify", action="store_true",
                        help="only compare, and fail unless the routed netlist already has the new logic")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout rewired (scan)")
    parser.add_argument("--exact", nargs="*", default=[],
                        help="instances whose points are also compared over every state of a narrow cone")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out")
    args = parser.parse_args()
    random.seed(args.seed)

    library = read_liberty(args.liberty)
    old, new = Netlist(args.old), Netlist(args.new)
    for netlist, path in ((old, args.old), (new, args.new)):
        netlist.cells = {name: cell for name, cell in netlist.cells.items() if cell[1] or cell[0] in library}
        unknown = sorted({master for master, _ in netlist.cells.values() if master not in library})
        if unknown:
            sys.exit(f"eco-patch: {path} has cells without a Liberty view: {unknown[:5]}")
    variables = {}
    before, after = Signatures(old, library, variables), Signatures(new, library, variables)
    places = read_places(args.def_path) if args.def_path else {}

    def place_of_net(net):
        driver = before.driver.get(net)
        if driver:
            return places.get(driver[0])
        return places.get("port " + net) or places.get("port " + net.split("[")[0])

    # changed points and new registers
    old_points, new_points = points(old, library), points(new, library)
    for key in [key for key in new_points if key[0] == "port" and any(fnmatch(key[1], p) for p in args.inserted)]:
        del new_points[key]
        del old_points[key]
    changed, undecided = [], []
    for key, net in new_points.items():
        if key not in old_points:
            continue
        if before.value(old_points[key]) != after.value(net):
            changed.append(key)
            continue
        if not any(fnmatch(key[0], pattern) for pattern in args.exact):
            continue
        exact = equal_exactly(before, old.resolve(old_points[key]), after, new.resolve(net))
        if exact is None:
            undecided.append(key)
        elif not exact:
            changed.append(key)
    # The sign-off equivalence check proves the result, so a wide point may rest on the random states here.
    print(f"eco-patch: {len(undecided)} points of {', '.join(args.exact)} compared by {WIDTH} random states "
          f"alone, their cones being too wide, first {undecided[:3]}")
    added = [name for name, (master, _) in new.cells.items()
             if library[master]["kind"] in ("register", "gate") and name not in old.cells]
    if args.verify:
        print(f"eco-patch: {len(new_points)} points, {len(changed)} differ, {len(added)} registers missing")
        for key in changed[:20] + added[:20]:
            print(f"eco-patch: differs or missing: {key}")
        sys.exit(1 if changed or added else 0)
    lost = [key for key in old_points if key not in new_points]
    if lost:
        sys.exit(f"eco-patch: {len(lost)} points of the routed netlist are gone from the new one, first {lost[:5]}")

    # nets of the routed netlist by signature
    by_signature = defaultdict(list)
    for net, (instance, _) in before.driver.items():
        if library[old.cells[instance][0]]["kind"] != "logic":
            if library[old.cells[instance][0]]["kind"] != "register":
                continue
        signature = before.value(net)
        if signature not in (0, MASK):
            by_signature[signature].append((net, places.get(instance)))
    for port in old.port_bits("input"):
        if port.split("[")[0] not in QUIET_INPUTS:
            by_signature[before.value(port)].append((port, place_of_net(port)))

    def nearest(candidates, near):
        # an input port's own net is taken only where no buffered copy of it exists
        inside = [candidate for candidate in candidates if candidate[0].split("[")[0] not in old.ports]
        candidates = inside or candidates
        if near is None:
            return candidates[0][0]
        return min(candidates, key=lambda c: distance(c[1], near) if c[1] else float("inf"))[0]

    # clock nets of the routed netlist, by the clock net of the new synthesis
    clock_nets = defaultdict(list)
    for name, (master, pins) in new.cells.items():
        if library[master]["kind"] == "register" and name in old.cells and "CLK" in pins:
            clock = old.resolve(old.cells[name][1]["CLK"])
            clock_nets[new.resolve(pins["CLK"])].append((clock, places.get(name)))

    # new cells, copied cone by cone from the new synthesis
    cells, inputs, built, work = {}, [], {}, []

    def clean(text):
        return re.sub(r"\W+", "_", text).strip("_")

    def build(net):
        net = new.resolve(net)
        if net in built:
            return built[net]
        if net in ("1'b0", "1'b1"):
            sys.exit(f"eco-patch: a pin of the new synthesis is tied to {net} without a tie cell")
        driver = after.driver.get(net)
        if driver and driver[0] in old.cells and library[new.cells[driver[0]][0]]["kind"] in ("register", "gate"):
            # a kept register: its own output in the routed netlist, tied to a new net if it has none
            old_net = old.cells[driver[0]][1].get(driver[1])
            if old_net is None:
                old_net = args.prefix + "net_" + clean(net)
                inputs.append((driver[0], driver[1], ("own", old_net)))
            built[net] = old.resolve(old_net) if old_net in old.aliases else old_net
            return built[net]
        new_register = driver and driver[0] not in old.cells and \
            library[new.cells[driver[0]][0]]["kind"] in ("register", "gate")
        if not new_register and after.value(net) in by_signature:
            # Random states miss a change that few states show (an address decode), so a net is
            # reused only where its function is proved equal over its whole support.
            equal = [candidate for candidate in by_signature[after.value(net)]
                     if equal_exactly(before, candidate[0], after, net, REUSE_LIMIT)]
            if equal:
                built[net] = ("reuse", equal)
                return built[net]
        if driver is None:
            sys.exit(f"eco-patch: {net} has no driver in the new synthesis and no equal in the routed netlist")
        instance = driver[0]
        master, pins = new.cells[instance]
        cell = library[master]
        # Registers keep their names, so that sign-off pairs them with the synthesis.
        name = instance if cell["kind"] in ("register", "gate") else args.prefix + clean(instance)
        cells[name] = master
        for pin, source in pins.items():
            source = new.resolve(source)
            if direction(cell, pin) == "output":
                built[source] = args.prefix + "net_" + clean(source)
                inputs.append((name, pin, ("own", built[source])))
            elif pin == "CLK" and cell["kind"] in ("register", "gate"):
                if source not in clock_nets:
                    sys.exit(f"eco-patch: new register {instance} is clocked by {source}, which no kept register is")
                inputs.append((name, pin, ("clock", source)))
            else:
                inputs.append((name, pin, ("net", source)))
                work.append(source)
        return built[net]

    for register in added:
        master, pins = new.cells[register]
        for pin, net in pins.items():
            if direction(library[master], pin) == "output":
                build(net)
    buffers = {master for master, cell in library.items() if cell["kind"] == "logic"
               and [f for d, f in cell["pins"].values() if d == "output"] == ["A"]}
    rewired = []
    for key in changed:
        instance, pin = key
        if instance == "port":
            sys.exit(f"eco-patch: output port {pin} changed, which this script does not patch")
        # Hold buffers in front of the point stay: the new logic goes in at the head of the chain.
        net = old.resolve(old.cells[instance][1][pin])
        while net in before.driver and old.cells[before.driver[net][0]][0] in buffers and len(before.loads[net]) == 1:
            instance, pin = before.driver[net][0], "A"
            net = old.resolve(old.cells[instance][1][pin])
        rewired.append((instance, pin, build(new_points[key]), net))
    while work:
        build(work.pop())

    # places: each new cell sits at the mean of what it connects to
    owner = {target[1]: name for name, pin, target in inputs if target[0] == "own"}
    neighbours, fixed = defaultdict(list), defaultdict(list)
    for name, pin, target in inputs:
        if target[0] == "net":
            source = built[target[1]]
            if isinstance(source, tuple):
                # a signal with many equal nets (a reset tree) pulls nowhere until the nearest is chosen
                known = [place for _, place in source[1] if place]
                if 0 < len(known) <= 2:
                    fixed[name].append(mean(known))
            elif source in owner:
                neighbours[name].append(owner[source])
                neighbours[owner[source]].append(name)
    for instance, pin, net, _ in rewired:
        if not isinstance(net, tuple) and net in owner and places.get(instance):
            fixed[owner[net]].append(places[instance])
    spread = {name: mean(fixed[name]) for name in cells if fixed[name]}
    middle = mean(list(spread.values()))
    spread = {name: spread.get(name, middle) for name in cells}
    for _ in range(100):
        for name in cells:
            pulls = fixed[name] + [spread[other] for other in neighbours[name]]
            if pulls:
                spread[name] = mean(pulls)
    # a reused net is the equal net nearest to the new cell, then the place follows once more
    def resolve_target(name, target):
        if target[0] == "own":
            return target[1]
        if target[0] == "clock":
            return nearest(clock_nets[target[1]], spread[name])
        source = built[target[1]]
        return nearest(source[1], spread[name]) if isinstance(source, tuple) else source

    connections = [(name, pin, resolve_target(name, target)) for name, pin, target in inputs]
    rewires = []
    for instance, pin, net, old_net in rewired:
        if isinstance(net, tuple):
            net = nearest(net[1], places.get(instance))
        rewires.append((instance, pin, net, old_net))

    # old logic that drives nothing once the points are rewired
    loads = {net: list(pins) for net, pins in before.loads.items()}
    reused = {net for *_, net in connections} | {net for _, _, net, _ in rewires}
    for instance, pin, _, old_net in rewires:
        loads[old_net].remove((instance, pin))
    removed, queue = [], [old_net for *_, old_net in rewires]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in reused or net not in before.driver or net in old.ports:
            continue
        instance = before.driver[net][0]
        master, pins = old.cells[instance]
        cell = library[master]
        if instance in removed or cell["kind"] != "logic":
            continue
        if any(loads.get(old.resolve(n)) for p, n in pins.items() if direction(cell, p) == "output"):
            continue
        removed.append(instance)
        for p, n in pins.items():
            n = old.resolve(n)
            if direction(cell, p) != "output" and (instance, p) in loads.get(n, []):
                loads[n].remove((instance, p))
                queue.append(n)

    # edits for the layout script
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_patch.py from {args.new}; rewritten on every run.\n")
        for name, master in sorted(cells.items()):
            handle.write(f"eco_cell {{{name}}} {master} {spread[name][0]:.3f} {spread[name][1]:.3f}\n")
        for name, pin, net in connections:
            handle.write(f"eco_connect {{{name}}} {pin} {{{net}}}\n")
        for instance, pin, net, old_net in rewires:
            handle.write(f"eco_connect {{{instance}}} {pin} {{{net}}}\n")
        for instance in removed:
            handle.write(f"eco_remove {{{instance}}}\n")
    print(f"eco-patch: {len(changed)} points changed, {len(added)} new registers, {len(cells)} cells to add, "
          f"{len(rewires)} pins to rewire, {len(removed)} cells to remove")
    for instance, pin in changed[:80]:
        print(f"eco-patch: changed {instance} {pin}")


if __name__ == "__main__":
    main()
