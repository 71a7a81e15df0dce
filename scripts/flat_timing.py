#!/usr/bin/env python3
"""Flat timing of the routed top with every engine copy, at SS and FF, in func and shift."""

import argparse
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
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
SEQUENTIAL_LIBRARIES = 3
SRAM_DERATES = 2

# fact name and its number of fields, or None for a list of any length
FACTS = {
    "gate_conditions": 2,
    "engines": None,
    "sram_derates": 1,
    "planted": 1,
    "port_reference": 2,
    "unannotated": 1,
    "unloaded_unannotated": 1,
    "check_setup_count": 2,
    "check_setup_line": 1,
    "check_setup": 3,
    "worst_setup": 1,
    "tns_setup": 1,
    "worst_hold": 1,
    "tns_hold": 1,
    "level_setup": 4,
    "level_hold": 4,
    "done": 0,
}
ACCEPTED_SETUP_ITEMS = {"no load", "max delay"}
LEVEL_TOLERANCE_PS = 0.01


class CheckError(Exception):
    pass


def log(message):
    print(f"flat-timing: {message}", flush=True)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def engine_instances(netlist):
    text = Path(netlist).read_text()
    return sorted(re.findall(r"^\s*chcomp_engine\s+(\S+)\s*\(", text, re.M))


def inputs(args):
    paths = [args.top_run / "layout" / "final.v", args.engine_run / "layout" / "final.v"]
    for corner in args.corners:
        paths += [args.top_run / "parasitics" / f"{corner}.spef", args.engine_run / "parasitics" / f"{corner}.spef"]
    for mode in args.modes:
        paths += [ROOT / "constraints" / f"chcomp.{mode}.sdc", ROOT / "constraints" / f"chcomp_engine.{mode}.sdc"]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise CheckError("missing input " + ", ".join(missing))
    return paths


# one session

def run_session(args, corner, mode, out, plant=""):
    out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, PLATFORM_DIR=str(args.platform), OUT=str(out), CORNER=corner, MODE=mode,
                       TOP_RUN=str(args.top_run), ENGINE_RUN=str(args.engine_run),
                       LAYOUT_THREADS=str(args.threads), PLANT=plant)
    command = args.timer.format(script=shlex.quote(str(SCRIPT)))
    log_path = out / "session.log"
    start = time.time()
    with open(log_path, "w") as stream:
        try:
            result = subprocess.run(command, shell=True, cwd=out, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.time() - start, log_path


def read_facts(path):
    facts = {}
    problems = []
    if not path.is_file():
        return facts, [f"no facts file {path}"]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        name, values = fields[0], fields[1:]
        if name not in FACTS:
            problems.append(f"unparsed line {number} of {path.name}: {line[:120]}")
            continue
        arity = FACTS[name]
        if arity is not None and len(values) != arity:
            problems.append(f"unparsed line {number} of {path.name}: {line[:120]}")
            continue
        facts.setdefault(name, []).append(values)
    return facts, problems


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{what} is not a number: {text}")


def judge(facts, problems, code, log_path, engines, expected_warnings):
    """Failures of one session, and its figures."""
    failures = list(problems)
    figures = {}
    if code is None:
        failures.append("time-out")
    elif code != 0:
        failures.append(f"exit code {code}")

    # session log
    text = log_path.read_text(errors="replace") if log_path.is_file() else ""
    for line in text.splitlines():
        if re.match(r"^(\[ERROR|Error[: ])", line):
            failures.append(f"error: {line.strip()[:160]}")
    warnings = sorted(set(re.findall(r"\[WARNING (\S+?)\]", text)) - set(expected_warnings))
    for warning in warnings:
        first = next(line for line in text.splitlines() if f"[WARNING {warning}]" in line)
        failures.append(f"warning: {first.strip()[:160]}")

    if "done" not in facts:
        failures.append("the session ended before its last report")
        return failures, figures

    # libraries and constraints as read
    conditions = facts.get("gate_conditions", [])
    if len(conditions) != SEQUENTIAL_LIBRARIES or any(int(count) == 0 for _, count in conditions):
        failures.append(f"clock gate conditions taken out of {len(conditions)} sequential libraries, "
                        f"not {SEQUENTIAL_LIBRARIES}")
    derates = facts.get("sram_derates", [["0"]])[0][0]
    if int(derates) != SRAM_DERATES:
        failures.append(f"{derates} SRAM derates read from the engine's SDC, not {SRAM_DERATES}")

    # linked engines
    linked = facts.get("engines", [[]])[0]
    if sorted(linked) != engines:
        failures.append(f"engines linked {' '.join(linked) or 'none'}, netlist has {' '.join(engines)}")

    # parasitics
    unannotated = [values[0] for values in facts.get("unannotated", [])]
    if unannotated:
        levels = {}
        for name in unannotated:
            level = name.split("/")[0] if name.startswith("u_engine") and "/" in name else "top"
            levels[level] = levels.get(level, 0) + 1
        counts = ", ".join(f"{level} {count}" for level, count in sorted(levels.items()))
        failures.append(f"{len(unannotated)} loaded nets without parasitics ({counts}), such as {unannotated[0]}")
    figures["references"] = facts.get("port_reference", [])
    if not figures["references"]:
        failures.append("no reference flop for the port budgets")
    figures["unloaded"] = int(facts.get("unloaded_unannotated", [["0"]])[0][0])

    # constraint gaps
    for values in facts.get("check_setup_line", []):
        failures.append(f"unparsed check_setup line: {values[0]}")
    listed = {}
    for kind, name, verdict in facts.get("check_setup", []):
        listed[kind] = listed.get(kind, 0) + 1
        if verdict not in ACCEPTED_SETUP_ITEMS:
            failures.append(f"check_setup, {kind}: {name}")
        else:
            figures.setdefault("accepted", {}).setdefault(verdict, []).append(name)
    for kind, count in facts.get("check_setup_count", []):
        if listed.get(kind, 0) != int(count):
            failures.append(f"check_setup counts {count} {kind} but lists {listed.get(kind, 0)}")

    # slack
    for check in ("setup", "hold"):
        if f"worst_{check}" not in facts or f"tns_{check}" not in facts:
            failures.append(f"no worst {check} slack or TNS")
            continue
        worst = number(facts[f"worst_{check}"][0][0], f"worst {check} slack")
        total = number(facts[f"tns_{check}"][0][0], f"{check} TNS")
        figures[f"worst_{check}"] = worst
        figures[f"tns_{check}"] = total
        if worst < 0 or total < 0:
            failures.append(f"{check} slack {worst:.3f} ps, TNS {total:.3f} ps")
        levels = {values[0]: (number(values[1], f"{check} slack of {values[0]}"), values[2], values[3])
                  for values in facts.get(f"level_{check}", [])}
        figures[f"levels_{check}"] = levels
        if set(levels) != set(engines) | {"top"}:
            failures.append(f"{check} endpoints found in {' '.join(sorted(levels)) or 'no level'}")
        elif abs(min(slack for slack, _, _ in levels.values()) - worst) > LEVEL_TOLERANCE_PS:
            failures.append(f"worst {check} slack by level disagrees with the total, {worst:.3f} ps")
    return failures, figures


def report(corner, mode, figures, seconds):
    lines = [f"{mode} {corner}: setup {figures['worst_setup']:.2f} ps (TNS {figures['tns_setup']:.2f}), "
             f"hold {figures['worst_hold']:.2f} ps (TNS {figures['tns_hold']:.2f}), {seconds:.0f} s"]
    for check in ("setup", "hold"):
        levels = figures[f"levels_{check}"]
        engines = [slack for level, (slack, _, _) in levels.items() if level != "top"]
        if "top" not in levels or not engines:
            continue
        slack, start, end = min(levels.values())
        lines.append(f"  {check}: top {levels['top'][0]:.2f} ps, engines {min(engines):.2f} to {max(engines):.2f} ps, "
                     f"worst from {start} to {end}")
    for verdict, names in sorted(figures.get("accepted", {}).items()):
        lines.append(f"  check_setup items kept as {verdict}: {len(names)} ({', '.join(names[:3])}"
                     f"{', ...' if len(names) > 3 else ''})")
    for clock, pin in figures.get("references", []):
        lines.append(f"  port budgets of {clock} count from {pin}")
    lines.append(f"  drivers without parasitics and without load: {figures['unloaded']}")
    return lines


# self-test

def self_test(args, out, engines):
    """Plant faults in one SS func session and in its facts, and expect each to be caught."""
    corner, mode = "SS", "func"
    session = out / f"{mode}_{corner}"
    code, seconds, log_path = run_session(args, corner, mode, session, plant="spef clock")
    facts, problems = read_facts(session / "facts.tsv")
    failures, _ = judge(facts, problems, code, log_path, engines, args.expected_warning)
    for failure in failures:
        log(f"self-test saw: {failure}")
    planted_engine = engines[-1]
    expected = {
        f"parasitics of {planted_engine} left out": lambda text: "loaded nets without parasitics" in text
        and f"{planted_engine} " in text,
        "1 ns more setup uncertainty on clk": lambda text: text.startswith("setup slack -"),
    }
    missed = [name for name, test in expected.items() if not any(test(failure) for failure in failures)]

    # an unreadable line among the facts
    broken = session / "facts_broken.tsv"
    shutil.copy(session / "facts.tsv", broken)
    with open(broken, "a") as stream:
        stream.write("worst_setup\t-5.0\tps\n")
    _, problems = read_facts(broken)
    if not any(problem.startswith("unparsed line") for problem in problems):
        missed.append("an unparsed line in the facts")
    else:
        log(f"self-test saw: {problems[0]}")

    if missed:
        for name in missed:
            log(f"self-test FAIL: not caught: {name}")
        return 1
    log(f"self-test PASS: every planted fault was caught ({seconds:.0f} s)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="timing tool command with {script}")
    parser.add_argument("--platform", required=True, type=Path, help="trimmed ASAP7 platform folder")
    parser.add_argument("--top-run", required=True, type=Path, help="sign-off run folder of chcomp")
    parser.add_argument("--engine-run", required=True, type=Path, help="sign-off run folder of chcomp_engine")
    parser.add_argument("--out", default="build/vscripts/flat_timing")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--expected-warning", action="append", default=[],
                        help="message number that every session prints and that says nothing about the design")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--self-test", action="store_true",
                        help="leave one engine's parasitics out and add setup uncertainty, and expect failures")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    args.top_run = args.top_run.resolve()
    args.engine_run = args.engine_run.resolve()
    args.platform = args.platform.resolve()

    try:
        if not args.platform.is_dir():
            raise CheckError(f"missing platform folder {args.platform}")
        paths = inputs(args)
        engines = engine_instances(args.top_run / "layout" / "final.v")
        if not engines:
            raise CheckError("the top's netlist instantiates no chcomp_engine")
        if args.self_test:
            return self_test(args, out, engines)

        for path in paths:
            log(f"input {path}, sha256 {digest(path)}")
        summary = []
        failed = 0
        for mode in args.modes:
            for corner in args.corners:
                session = out / f"{mode}_{corner}"
                code, seconds, log_path = run_session(args, corner, mode, session)
                facts, problems = read_facts(session / "facts.tsv")
                failures, figures = judge(facts, problems, code, log_path, engines, args.expected_warning)
                if all(f"{kind}_{check}" in figures for kind in ("worst", "tns", "levels") for check in ("setup", "hold")):
                    lines = report(corner, mode, figures, seconds)
                else:
                    lines = [f"{mode} {corner}: no figures, {seconds:.0f} s"]
                lines += [f"  FAIL: {failure}" for failure in failures]
                lines.append(f"  {'FAIL' if failures else 'PASS'} (reports in {session})")
                for line in lines:
                    log(line)
                summary += lines
                failed += bool(failures)
        (out / "summary.txt").write_text("\n".join(summary) + "\n")
    except (CheckError, OSError) as error:
        log(f"FAIL: {error}")
        return 1
    log("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
