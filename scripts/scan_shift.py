#!/usr/bin/env python3
"""Scan shift check of the placed, stitched netlists."""

import argparse
import fnmatch
import gzip
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ENGINE = "chcomp_engine"
TOP = "chcomp"
ENGINE_CHAINS = 4
TOP_CHAINS = 34
VT_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")

# At zero delay a flop behind a clock gate gets its edge a step after a flop on
# the plain clock, and can take that flop's new output, depending on the
# simulator's event order. The generated models delay every flop output by
# 10 ps, so the result does not rest on that order.
FLOP_DELAY = "0.01"


class CheckError(Exception):
    pass


def log(message):
    print(f"scan-shift: {message}", flush=True)


# kit settings

def read_kit(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(KIT_\w+)\s*:=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split()
    for key in ("KIT_TECH_LEF", "KIT_LEF_LVT", "KIT_LEF_RVT", "KIT_LEF_SLVT",
                "KIT_LIB_TT_LVT", "KIT_LIB_TT_RVT", "KIT_LIB_TT_SLVT"):
        if not settings.get(key):
            raise CheckError(f"{path} has no {key}")
    return settings


# Liberty

LIBERTY_ITEM = re.compile(
    r'\bcell\s*\(\s*"?(\w+)"?\s*\)'
    r'|\bpin\s*\(\s*"?(\w+)"?\s*\)'
    r'|\b(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)'
    r'|\b(direction|function|next_state|clocked_on|state_function|enable|data_in|clock_gate_\w+)'
    r'\s*:\s*("[^"]*"|\w+)')


def read_liberty(paths, wanted):
    """Pins, functions and state of the wanted cells, in file order."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        current = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group(1):
                current = match.group(1) if match.group(1) in wanted else None
                pin = None
                if current:
                    cells[current] = {"items": [], "pins": {}, "state": None}
            elif current is None:
                continue
            elif match.group(2):
                pin = match.group(2)
                cells[current]["pins"].setdefault(pin, {})
                cells[current]["items"].append(("pin", pin))
            elif match.group(3):
                pin = None
                cells[current]["state"] = {"kind": match.group(3), "names": (match.group(4), match.group(5))}
                cells[current]["items"].append((match.group(3), match.group(4), match.group(5)))
            else:
                key = match.group(6)
                value = " ".join(match.group(7).strip('"').split())
                cells[current]["items"].append((key, value))
                if pin is not None and key in ("direction", "function"):
                    cells[current]["pins"][pin][key] = value
                elif pin is None and cells[current]["state"] is not None:
                    cells[current]["state"][key] = value
    return cells


def evaluate(expression, values):
    """Value of a Liberty function: ! and ' for not, * & and a space for and,
    + and | for or, ^ for xor."""
    tokens = re.findall(r"\w+|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = not factor()
        elif token == "(":
            value = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {expression}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise CheckError(f"unknown name {token} in function {expression}")
        while peek() == "'":
            take()
            value = not value
        return value

    def product():
        value = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = factor() and value
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = value != product()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = either()
    if peek() is not None:
        raise CheckError(f"cannot read function {expression}")
    return bool(result)


def base_name(cell):
    for suffix in VT_SUFFIXES:
        if cell.endswith(suffix):
            return cell[: -len(suffix)] + "_ASAP7_75t_R"
    return None


def scan_polarity(entry):
    """Whether a scan flop's output is the complement of what SI held, read
    from its state function with SE high and from its output function."""
    state = entry["state"]
    outputs = [name for name, pin in entry["pins"].items() if pin.get("direction") == "output"]
    if state is None or state["kind"] != "ff" or "next_state" not in state or len(outputs) != 1:
        raise CheckError("scan flop without one ff group and one output")
    follows = set()
    for data in (False, True):
        for scan in (False, True):
            follows.add(evaluate(state["next_state"], {"D": data, "SE": True, "SI": scan}) == scan)
    if len(follows) != 1:
        raise CheckError(f"next state {state['next_state']} does not follow SI when SE is high")
    stored_inverted = not follows.pop()
    name, complement = state["names"]
    output_inverted = {evaluate(entry["pins"][outputs[0]]["function"], {name: value, complement: not value}) != value
                       for value in (False, True)}
    if len(output_inverted) != 1:
        raise CheckError("output function of a scan flop is not its state")
    return outputs[0], stored_inverted != output_inverted.pop()


def classify(cell, liberty):
    """buffer, inverter, scan_flop or other, with the chain's input and output
    pins and whether the cell inverts along the chain."""
    entry = liberty.get(cell)
    if entry is None:
        return "other", None, None, False
    pins = entry["pins"]
    if "classified" in entry:
        return entry["classified"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    result = ("other", None, None, False)
    if {"SI", "SE"} <= set(pins) and entry["state"] is not None:
        output, inverted = scan_polarity(entry)
        result = ("scan_flop", "SI", output, inverted)
    elif len(inputs) == 1 and len(outputs) == 1 and "function" in pins[outputs[0]]:
        function = pins[outputs[0]]["function"]
        values = [evaluate(function, {inputs[0]: value}) for value in (False, True)]
        if values == [False, True]:
            result = ("buffer", inputs[0], outputs[0], False)
        elif values == [True, False]:
            result = ("inverter", inputs[0], outputs[0], True)
    entry["classified"] = result
    return result


# structural netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.aliases = {}
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
        if not start:
            raise CheckError(f"{path}: no module {module}")
        end = text.find("endmodule", start.end())
        tokens = [token[1:] if token.startswith("\\") else token
                  for token in TOKEN.findall(text[start.end():end])]
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            self._statement(statement)

    def _net(self, tokens, index):
        """A net reference at index: name, name[bit], a constant or nothing."""
        token = tokens[index]
        if token == ")":
            return None, index
        name = token
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            name += f"[{tokens[index + 1]}]"
            index += 3
        return name, index

    def _statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "inout"):
            width = None
            names = tokens[1:]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                width = range(min(high, low), max(high, low) + 1)
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width is None:
                    self.ports[name] = head
                else:
                    for bit in width:
                        self.ports[f"{name}[{bit}]"] = head
            return
        if head in ("wire", "supply0", "supply1", "tri"):
            return
        if head == "assign":
            left, index = self._net(tokens, 1)
            right, _ = self._net(tokens, index + 1)
            self.aliases[left] = right
            return
        cell, name = tokens[0], tokens[1]
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ".":
                pin = tokens[index + 1]
                index += 3
                if tokens[index] == "{":
                    nets = []
                    index += 1
                    while tokens[index] != "}":
                        if tokens[index] == ",":
                            index += 1
                            continue
                        net, index = self._net(tokens, index)
                        nets.append(net)
                    index += 1
                    # concatenations list the most significant bit first
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                else:
                    net, index = self._net(tokens, index)
                    pins[pin] = net
                index += 1
            else:
                index += 1
        self.instances[name] = (cell, pins)
        for pin, net in pins.items():
            if net is not None:
                self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connections(self, net):
        found = list(self.loads.get(net, []))
        for left, right in self.aliases.items():
            if right == net:
                found += self.loads.get(left, [])
        return found

    def output_ports_on(self, net):
        names = [net] + [left for left, right in self.aliases.items() if right == net]
        return [name for name in names if self.ports.get(name) == "output"]


def cells_of(netlist):
    return {cell for cell, _ in netlist.instances.values()}


def step(netlist, liberty, net, macros):
    """Follow a net through buffers and inverters to the next element of its
    chain. Returns (kind, instance or port, pin, inversions)."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in netlist.output_ports_on(current):
            if port.startswith("scan_out["):
                found.append(("port", port, None, inversions))
        for instance, pin in netlist.connections(current):
            cell = netlist.instances[instance][0]
            kind, input_pin, output_pin, inverting = classify(cell, liberty)
            if kind in ("buffer", "inverter") and pin == input_pin:
                following = netlist.instances[instance][1].get(output_pin)
                if following is not None:
                    queue.append((following, inversions + inverting))
            elif kind == "scan_flop" and pin == input_pin:
                found.append(("flop", instance, pin, inversions))
            elif cell in macros and pin.startswith("scan_in["):
                found.append(("macro", instance, pin, inversions))
    if len(found) != 1:
        where = ", ".join(f"{kind} {name}{'/' + pin if pin else ''}" for kind, name, pin, _ in found)
        raise CheckError(f"net {net} leads to {len(found)} chain elements ({where or 'none'})")
    return found[0]


def follow_chains(netlist, liberty, chains, macros=None):
    """Length, inversion parity and the elements of every chain, and the
    flops found on them."""
    macros = macros or {}
    table = []
    on_chain = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        if netlist.ports.get(net) != "input":
            raise CheckError(f"{netlist.path}: no input port {net}")
        length = 0
        inversions = 0
        flops = 0
        path = []
        while True:
            kind, name, pin, inverted = step(netlist, liberty, net, macros)
            inversions += inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends at {name}")
                break
            if kind == "flop":
                if name in on_chain:
                    raise CheckError(f"chain {chain} loops back to {name}")
                on_chain.add(name)
                _, _, output_pin, inverting = classify(netlist.instances[name][0], liberty)
                length += 1
                flops += 1
                inversions += inverting
                net = netlist.instances[name][1].get(output_pin)
            else:
                cell, pins = netlist.instances[name]
                inner = int(pin[len("scan_in["):-1])
                entry = macros[cell][inner]
                length += entry["length"]
                inversions += entry["inverted"]
                path.append(f"{name}:{inner}")
                net = pins.get(f"scan_out[{inner}]")
            if net is None:
                raise CheckError(f"chain {chain} stops at {name}, its output is open")
            net = netlist.resolve(net)
        table.append({"chain": chain, "length": length, "inverted": inversions % 2,
                      "flops": flops, "through": path})
    return table, on_chain


def trace_chains(netlist, liberty, chains, macros=None):
    """Length, inversion parity and the elements of every chain."""
    table, on_chain = follow_chains(netlist, liberty, chains, macros)
    loose = [name for name, (cell, _) in netlist.instances.items()
             if classify(cell, liberty)[0] == "scan_flop" and name not in on_chain]
    if loose:
        raise CheckError(f"{len(loose)} scan flops on no chain, for example {loose[0]}")
    return table


# cell models

MODULE = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^\s*primitive\s+(\w+)\b.*?^\s*endprimitive\b", re.S | re.M)


def write_models(model_dir, liberty_by_vt, cells, out):
    """Kit models under every threshold voltage that the netlists use. The
    kit has RVT models only, so an LVT or SLVT cell gets the RVT model under
    its own name, once Liberty shows the same pins and functions."""
    modules = {}
    primitives = {}
    for path in sorted(Path(model_dir).glob("*.v")):
        if path.name == "dff.v":
            continue
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    lines = ["`timescale 1ns / 10ps", ""] + list(primitives.values()) + [""]
    missing = []
    for cell in sorted(cells):
        base = base_name(cell)
        if base is None:
            continue
        if base not in modules:
            missing.append(cell)
            continue
        if cell != base and not cell.startswith("TAPCELL"):
            own = liberty_by_vt.get(cell)
            reference = liberty_by_vt.get(base)
            if own is None or reference is None:
                raise CheckError(f"no Liberty entry for {cell if own is None else base}")
            if own["items"] != reference["items"]:
                raise CheckError(f"{cell} differs from {base} in its Liberty functions")
        text = re.sub(r"\b" + re.escape(base) + r"\b", cell, modules[base])
        if re.search(r"\baltos_dff\s*\(", text):
            text = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf #({FLOP_DELAY}) (\1,", text)
        lines += [text, ""]
    if missing:
        raise CheckError(f"no kit model for {', '.join(missing[:5])}")
    Path(out).write_text("\n".join(lines))


# runs

def run(command, log_path, timeout, environment=None):
    started = time.time()
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=ROOT, env=environment)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.time() - started


def write_netlist(level, def_file, lefs, out, timeout):
    netlist = out / f"{level}.v"
    environment = dict(os.environ, LEF_FILES=" ".join(str(lef) for lef in lefs),
                       DEF_FILE=str(def_file), NETLIST=str(netlist))
    code, seconds = run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/scan_shift.tcl")],
                        out / f"{level}.netlist.log", timeout, environment)
    if code != 0 or not netlist.exists():
        raise CheckError(f"netlist of {def_file} not written ({code}), see {out / f'{level}.netlist.log'}")
    log(f"{level}: netlist written in {seconds:.0f} s from {def_identity(def_file)}")
    return netlist


def simulate(template, files, bench, arguments, log_path, timeout):
    file_list = Path(log_path).with_suffix(".f")
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    command = shlex.split(template.format(files=file_list, top=bench)) + arguments
    code, seconds = run(command, log_path, timeout)
    lines = Path(log_path).read_text(errors="replace").splitlines()
    passed = code == 0 and any(line.strip() == "scan-shift: PASS" for line in lines)
    return passed, code, seconds, lines


def write_table(table, path):
    with open(path, "w") as handle:
        for entry in table:
            handle.write(f"{entry['chain']} {entry['length']} {entry['inverted']}\n")


def report_table(level, table):
    for entry in table:
        through = f", through {' '.join(entry['through'])}" if entry["through"] else ""
        log(f"{level}: chain {entry['chain']}, {entry['length']} flops ({entry['flops']} at this level), "
            f"{'inverting' if entry['inverted'] else 'not inverting'}{through}")


def bench_files(models, netlists, bench):
    return ([models, ROOT / "tb/sram/fakeram_256x64.sv", ROOT / "tb/sram/fakeram7_256x32.sv"]
            + list(netlists) + [ROOT / "tb/check/scan_shift_tb.sv", ROOT / bench])


def summary_lines(lines):
    return [line for line in lines if line.startswith("scan-shift:") or "ERROR" in line or "rror:" in line]


def cut_scan_input(netlist_file, netlist, liberty, chain, length, macros, out, victim_pattern=None):
    """Scratch copy of a netlist with the scan input of the flop halfway along
    a chain left open, or of the first flop on it whose name matches a pattern."""
    victim = None
    net = f"scan_in[{chain}]"
    for _ in range(length if victim_pattern else length // 2):
        kind, name, _, _ = step(netlist, liberty, net, macros)
        if kind != "flop":
            raise CheckError(f"self-test: chain {chain} leaves this level before its middle")
        victim = name
        if victim_pattern and fnmatch.fnmatchcase(name, victim_pattern):
            break
        net = netlist.instances[name][1].get(classify(netlist.instances[name][0], liberty)[2])
    else:
        if victim_pattern:
            raise CheckError(f"self-test: no flop of chain {chain} matches {victim_pattern}")
    pattern = re.compile(r"((?:^|\s)\\?" + re.escape(victim) + r"\s+\([^;]*?)\.SI\([^)]*\)", re.S)
    broken, count = pattern.subn(r"\1.SI()", Path(netlist_file).read_text())
    if count != 1:
        raise CheckError(f"self-test: could not cut the scan input of {victim}")
    out.mkdir(parents=True, exist_ok=True)
    broken_file = out / Path(netlist_file).name
    broken_file.write_text(broken)
    log(f"self-test: scan input of {victim} (chain {chain}) cut in {broken_file}")
    return broken_file


def expect_failures(args, files, bench, table, wrong_chains, log_path):
    """Simulate a broken case and tell what did not go as expected."""
    write_table(table, log_path.with_suffix(".chains"))
    passed, code, seconds, lines = simulate(
        args.simulate, files, bench, [f"+chains={log_path.with_suffix('.chains')}", f"+window={args.window}"],
        log_path, args.timeout)
    for line in [line for line in summary_lines(lines) if " FAIL" in line or "ERROR" in line]:
        print("  " + line)
    failed = {int(match.group(1)) for line in lines
              for match in [re.match(r"scan-shift: chain (\d+) FAIL", line)] if match}
    problems = []
    if passed:
        problems.append(f"{bench} passed")
    if failed != set(wrong_chains):
        problems.append(f"{bench} fails chains {sorted(failed)}, expected {sorted(wrong_chains)}")
    log(f"self-test: {bench} fails chains {sorted(failed)} in {seconds:.0f} s (exit {code})")
    return problems


def self_test(args, out, models, liberty, engine_file, engine, engine_table, top_file, top):
    problems = []
    broken = out / "broken"

    # engine: chain 1 cut, wrong parity on chain 0, one flop too many on chain 2
    engine_broken = cut_scan_input(engine_file, engine, liberty, 1, engine_table[1]["length"], {},
                                   broken / "engine")
    try:
        trace_chains(Netlist(engine_broken, ENGINE), liberty, ENGINE_CHAINS)
        problems.append("the trace of the broken engine found no break")
    except (CheckError, OSError) as error:
        log(f"self-test: trace of the broken engine fails: {error}")
    wrong = [dict(entry) for entry in engine_table]
    wrong[0]["inverted"] ^= 1
    wrong[2]["length"] += 1
    problems += expect_failures(args, bench_files(models, [engine_broken], "tb/check/scan_shift_engine_tb.sv"),
                                "scan_shift_engine_tb", wrong, [0, 1, 2], out / "self_test_engine.log")

    # top: chain 32 cut among the top's own flops, wrong parity on chain 21 through engine 5
    if top is not None:
        top_table = trace_chains(top, liberty, TOP_CHAINS, {ENGINE: engine_table})
        top_broken = cut_scan_input(top_file, top, liberty, 32, top_table[32]["length"], {ENGINE: engine_table},
                                    broken / "top", args.cut_flop)
        wrong = [dict(entry) for entry in top_table]
        wrong[21]["inverted"] ^= 1
        problems += expect_failures(args, bench_files(models, [top_broken, engine_file],
                                                      "tb/check/scan_shift_top_tb.sv"),
                                    "scan_shift_top_tb", wrong, [21, 32], out / "self_test_top.log")

    for problem in problems:
        log(f"self-test FAIL: {problem}")
    if not problems:
        log("self-test PASS: every broken chain fails and every other chain passes")
    return 1 if problems else 0


def def_identity(path):
    digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(Path(path).stat().st_mtime))
    return f"{path} (sha256 {digest}, written {stamp})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder with <level>/place/")
    parser.add_argument("--kit", default="build/kit/kit.mk", help="trimmed kit settings")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files} (a file list) and {top} (the bench)")
    parser.add_argument("--out", default="build/vscripts/scan_shift")
    parser.add_argument("--top-def", type=Path,
                        help="the top's DEF (default <build>/chcomp/place/chcomp.def; release 1.1: the ECO's final DEF)")
    parser.add_argument("--level", choices=("engine", "top", "all"), default="all")
    parser.add_argument("--window", type=int, default=256, help="pattern bits compared on each chain")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulator run")
    parser.add_argument("--self-test", action="store_true",
                        help="break scratch copies of the netlists and chain tables, and expect failures")
    parser.add_argument("--cut-flop", metavar="PATTERN",
                        help="in the self-test, cut the top's chain 32 at the first flop whose name matches")
    parser.add_argument("--expect-length", action="append", default=[], metavar="CHAIN=FLOPS",
                        help="length that a top chain must have, from the chain map")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    build = Path(args.build)
    results = []

    try:
        kit = read_kit(args.kit)

        # netlists from the placed DEF files
        engine_def = build / ENGINE / "place" / f"{ENGINE}.def"
        top_def = args.top_def or build / TOP / "place" / f"{TOP}.def"
        engine_lef = build / ENGINE / "views" / f"{ENGINE}.lef"
        if not engine_def.exists():
            raise CheckError(f"no placed engine: {engine_def}")
        lefs = (kit["KIT_TECH_LEF"] + kit["KIT_LEF_LVT"] + kit["KIT_LEF_RVT"] + kit["KIT_LEF_SLVT"]
                + kit["KIT_MACRO_LEF_fakeram_256x64"] + kit["KIT_MACRO_LEF_fakeram7_256x32"])
        engine_file = write_netlist(ENGINE, engine_def, lefs, out, 300)
        engine = Netlist(engine_file, ENGINE)
        top = None
        top_file = None
        if args.level in ("top", "all"):
            if not top_def.exists() or not engine_lef.exists():
                raise CheckError(f"no placed top: {top_def} or {engine_lef} missing")
            top_file = write_netlist(TOP, top_def, lefs + [engine_lef], out, 300)
            top = Netlist(top_file, TOP)

        # Liberty of every cell in use and its RVT twin
        cells = cells_of(engine) | (cells_of(top) if top else set())
        wanted = cells | {base_name(cell) for cell in cells if base_name(cell)}
        liberty = read_liberty([Path(path) for key in ("KIT_LIB_TT_LVT", "KIT_LIB_TT_RVT", "KIT_LIB_TT_SLVT")
                                for path in kit[key]], wanted)
        models = out / "cells.v"
        write_models(args.models, liberty, cells, models)
        log(f"models of {len(cells)} cells written to {models}")

        # chains in the engine netlist
        engine_table = trace_chains(engine, liberty, ENGINE_CHAINS)
        report_table("engine", engine_table)
        write_table(engine_table, out / "engine.chains")
        arguments = [f"+chains={out / 'engine.chains'}", f"+window={args.window}"]

        if args.self_test:
            return self_test(args, out, models, liberty, engine_file, engine, engine_table, top_file, top)

        # engine
        if args.level in ("engine", "all"):
            passed, code, seconds, lines = simulate(
                args.simulate, bench_files(models, [engine_file], "tb/check/scan_shift_engine_tb.sv"),
                "scan_shift_engine_tb", arguments, out / "engine.log", args.timeout)
            for line in summary_lines(lines):
                print("  " + line)
            results.append(("engine", passed, code, seconds))

        # top with its eight engines
        if top is not None:
            top_table = trace_chains(top, liberty, TOP_CHAINS, {ENGINE: engine_table})
            for entry in top_table[: ENGINE_CHAINS * 8]:
                expected = f"u_engine{entry['chain'] // ENGINE_CHAINS}:"
                if len(entry["through"]) != 1 or not entry["through"][0].startswith(expected):
                    raise CheckError(f"top chain {entry['chain']} runs through {entry['through']}, "
                                     f"expected one chain of {expected[:-1]}")
            report_table("top", top_table)
            for expected in args.expect_length:
                chain, length = (int(value) for value in expected.split("="))
                if top_table[chain]["length"] != length:
                    raise CheckError(f"top chain {chain} holds {top_table[chain]['length']} flops, "
                                     f"the chain map gives {length}")
                log(f"top: chain {chain} holds {length} flops, as the chain map gives")
            write_table(top_table, out / "top.chains")
            passed, code, seconds, lines = simulate(
                args.simulate, bench_files(models, [top_file, engine_file], "tb/check/scan_shift_top_tb.sv"),
                "scan_shift_top_tb", [f"+chains={out / 'top.chains'}", f"+window={args.window}"],
                out / "top.log", args.timeout)
            for line in summary_lines(lines):
                print("  " + line)
            results.append(("top", passed, code, seconds))
    except (CheckError, OSError) as error:
        log(f"FAIL: {error}")
        return 1

    failed = [level for level, passed, _, _ in results if not passed]
    for level, passed, code, seconds in results:
        log(f"{level}: {'PASS' if passed else 'FAIL'} (exit {code}, {seconds:.0f} s, log {out / (level + '.log')})")
    if not results:
        log("FAIL: nothing was simulated")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
