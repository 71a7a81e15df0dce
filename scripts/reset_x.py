#!/usr/bin/env python3
"""Reset X check at both levels, on the RTL or on the placed netlists, from an all-X start."""

import argparse
import hashlib
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MEMORIES = ["tb/sram/fakeram_256x64.sv", "tb/sram/fakeram7_256x32.sv"]
CLOCK_GATE = "tb/cells/ICGx1_ASAP7_75t_L.sv"

# level, design file, bench module, bench file, plusargs
RUNS = [
    ("engine", "designs/chcomp_engine.json", "reset_x_engine_tb", "tb/check/reset_x_engine_tb.sv", []),
    ("top, both resets", "design.json", "reset_x_tb", "tb/check/reset_x_tb.sv", ["+reset=both"]),
    ("top, core reset alone", "design.json", "reset_x_tb", "tb/check/reset_x_tb.sv", ["+reset=core"]),
    ("top, APB reset alone", "design.json", "reset_x_tb", "tb/check/reset_x_tb.sv", ["+reset=apb"]),
]

# Self-test faults in the RTL: a reset line taken out of a control flop, the
# engine's and one of the top's, and the message that must then come. The
# stall counters are release 1.1's. Their count reaches no control output, so
# that fault is seen at the read of REPORT_STALLS (0x030).
RTL_FAULTS = {
    "engine": ("engine", "ingest.sv", "      ing_ready <= 1'b0;\n", "ing_ready is x"),
    "report-format": ("top, both resets", "report_format.sv", "      count <= 3'd0;\n", "report_valid is x"),
    "report-stalls": ("top, both resets", "stall_counter.sv", "      count <= 32'd0;\n",
                      "apb_rdata is xxxxxxxx at address 0x030"),
}

# Self-test faults in a netlist: the D input of a flop left open, so its
# reset value never loads. The engine's ing_ready serves both releases; bit 0
# of REPORT_STALLS is release 1.1's, seen by the read of 0x030.
NETLIST_FAULTS = {
    "engine": ("engine", "chcomp_engine.v", "u_ingest.ing_ready", "ing_ready is x"),
    "report-stalls": ("top, both resets", "chcomp.v", "u_report_stalls.count[0]", "at address 0x030"),
}


class CheckError(Exception):
    pass


def log(message):
    print(f"reset-x: {message}", flush=True)


def slug(name):
    return "".join(character if character.isalnum() else "_" for character in name).strip("_")


def design_files(design):
    return json.loads((ROOT / design).read_text())["files"]


def rtl_files(args, design):
    """A level's RTL as the top's design file lists it. The engine's files are
    looked up there by name, so a patched copy supplies both levels."""
    top = design_files(args.design)
    if design == "design.json":
        return top
    by_name = {Path(path).name: path for path in top}
    wanted = design_files(design)
    missing = [path for path in wanted if Path(path).name not in by_name]
    if missing:
        raise CheckError(f"{', '.join(missing)} of {design} not listed in {args.design}")
    return [by_name[Path(path).name] for path in wanted]


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()[:12]


def netlist_files(netlists, design):
    """Package, cell models and the level's netlists, engine first."""
    files = [ROOT / "rtl/chcomp_pkg.sv", netlists / "cells.v", netlists / "chcomp_engine.v"]
    if design == "design.json":
        files.append(netlists / "chcomp.v")
    for path in files:
        if not path.exists():
            raise CheckError(f"missing {path}")
    return files


def simulate(template, files, bench, arguments, log_path, timeout):
    file_list = Path(log_path).with_suffix(".f")
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    command = shlex.split(template.format(files=file_list, top=bench)) + arguments
    started = time.time()
    with open(log_path, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    lines = Path(log_path).read_text(errors="replace").splitlines()
    passed = code == 0 and any(line.strip() == "reset-x: PASS" for line in lines)
    return passed, code, time.time() - started, lines


def run_level(args, run, log_path, netlists=None, patched=None):
    """patched maps an RTL file to the faulty copy that replaces it."""
    name, design, bench, bench_file, plusargs = run
    if netlists:
        files = netlist_files(netlists, design)
    else:
        patched = patched or {}
        files = [ROOT / patched.get(path, path) for path in rtl_files(args, design)] + [ROOT / CLOCK_GATE]
    files += [ROOT / path for path in MEMORIES] + [args.bench_root / bench_file]
    return simulate(args.simulate, files, bench, plusargs, log_path, args.timeout)


def expect_failure(args, run, symptom, what, out, netlists=None, patched=None):
    log_path = out / f"self_test_{slug(run[0])}.log"
    passed, code, seconds, lines = run_level(args, run, log_path, netlists, patched)
    seen = any(symptom in line for line in lines)
    log(f"self-test, {run[0]}: {what}, {'pass' if passed else 'fail'} (exit {code}, {seconds:.1f} s), "
        f"'{symptom}' {'reported' if seen else 'not reported'}")
    if passed or not seen:
        return [f"{run[0]}: {what} was not found"]
    return []


def self_test(args, out):
    problems = []
    if args.netlists:
        level, netlist, flop, symptom = NETLIST_FAULTS[args.netlist_fault]
        copy = out / "self_test" / "netlists"
        copy.mkdir(parents=True)
        for source in args.netlists.glob("*.v"):
            shutil.copy(source, copy / source.name)
        text = (args.netlists / netlist).read_text()
        pattern = re.compile(r"((?:^|\s)\\?" + re.escape(flop) + r"\$\S*\s+\([^;]*?)\.D\([^)]*\)", re.S)
        broken, count = pattern.subn(r"\1.D()", text)
        if count != 1:
            problems.append(f"no single flop {flop} in {netlist}")
        else:
            (copy / netlist).write_text(broken)
            run = next(entry for entry in RUNS if entry[0] == level)
            problems += expect_failure(args, run, symptom, f"D input of {flop} left open in {netlist}", out,
                                       netlists=copy)
    else:
        for fault in ("engine", args.rtl_fault):
            level, name, line, symptom = RTL_FAULTS[fault]
            run = next(entry for entry in RUNS if entry[0] == level)
            sources = [path for path in rtl_files(args, run[1]) if Path(path).name == name]
            if len(sources) != 1:
                problems.append(f"{level}: no single {name} in {args.design}")
                continue
            path = sources[0]
            text = (ROOT / path).read_text()
            if text.count(line) != 1:
                problems.append(f"{level}: the line '{line.strip()}' is not in {path} exactly once")
                continue
            copy = out / "self_test" / slug(level) / name
            copy.parent.mkdir(parents=True)
            copy.write_text(text.replace(line, "", 1))
            problems += expect_failure(args, run, symptom, f"'{line.strip()}' taken out of {path}", out,
                                       patched={path: copy})
    for problem in problems:
        log(f"self-test FAIL: {problem}")
    if not problems:
        log("self-test PASS")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files} (a file list) and {top} (the bench)")
    parser.add_argument("--netlists", type=Path,
                        help="folder with cells.v, chcomp_engine.v and chcomp.v, as the scan shift check leaves it")
    parser.add_argument("--design", default="design.json",
                        help="the top's design file, whose file list gives the RTL of both levels "
                             "(release 1.1: its patched copy's)")
    parser.add_argument("--bench-root", type=Path, default=ROOT,
                        help="folder whose tb/check holds the benches (release 1.1: its patched copy)")
    parser.add_argument("--rtl-fault", choices=sorted(set(RTL_FAULTS) - {"engine"}), default="report-format",
                        help="the top's reset line that the RTL self-test takes out, beside the engine's")
    parser.add_argument("--netlist-fault", choices=sorted(NETLIST_FAULTS), default="engine",
                        help="the flop whose D input the netlist self-test leaves open")
    parser.add_argument("--out", default="build/vscripts/reset_x")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each simulator run")
    parser.add_argument("--self-test", action="store_true",
                        help="plant a reset fault in a scratch copy and expect a failure")
    args = parser.parse_args()
    if args.netlists and args.design != "design.json":
        parser.error("--design is for the RTL run, the netlists stand for their own design")

    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    if args.netlists:
        args.netlists = args.netlists.resolve()
    args.bench_root = args.bench_root.resolve()

    try:
        if args.self_test:
            return self_test(args, out)

        # what was simulated
        if args.netlists:
            for design in ("designs/chcomp_engine.json", "design.json"):
                files = netlist_files(args.netlists, design)
                log(f"netlist {files[-1]}, sha256 {digest([files[-1]])}")
        else:
            engine = [ROOT / path for path in rtl_files(args, "designs/chcomp_engine.json")]
            top = [ROOT / path for path in rtl_files(args, "design.json")]
            source = "" if args.design == "design.json" else f" as listed in {args.design}"
            log(f"RTL of designs/chcomp_engine.json{source}, {len(engine)} files, sha256 {digest(engine)}")
            log(f"RTL of {args.design}, {len(top)} files, sha256 {digest(top)}")
        if args.netlists or args.bench_root != ROOT:
            benches = sorted({args.bench_root / run[3] for run in RUNS})
            log(f"benches {', '.join(str(path) for path in benches)}, sha256 {digest(benches)}")

        failed = 0
        for run in RUNS:
            log_path = out / f"{slug(run[0])}.log"
            passed, code, seconds, lines = run_level(args, run, log_path, args.netlists)
            for line in lines:
                if line.startswith("reset-x:") and "read 0x" not in line and line.strip() != "reset-x: PASS":
                    print("  " + line)
            log(f"{run[0]}: {'PASS' if passed else 'FAIL'} (exit {code}, {seconds:.1f} s, log {log_path})")
            failed += not passed
    except (CheckError, OSError) as error:
        log(f"FAIL: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
