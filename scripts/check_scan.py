#!/usr/bin/env python3
"""Scan coverage of a level's final netlist: every register on a chain."""

import argparse
import sys
from pathlib import Path

from scan_shift import (ENGINE, ENGINE_CHAINS, TOP, TOP_CHAINS, CheckError, Netlist, cells_of, follow_chains,
                        read_kit, read_liberty, trace_chains)

LEVELS = {"engine": (ENGINE, ENGINE_CHAINS), "top": (TOP, TOP_CHAINS)}
ENGINES = 8

# Registers kept off the chains by design, as instance name: reason. Release
# 1.0 scans every flop of both levels.
OFF_CHAIN_BY_DESIGN = {
    "engine": {},
    "top": {},
}


def log(message):
    print(f"check-scan: {message}", flush=True)


def kit_liberty(kit, netlists):
    cells = set()
    for netlist in netlists:
        cells |= cells_of(netlist)
    paths = kit["KIT_LIB_TT_LVT"] + kit["KIT_LIB_TT_RVT"] + kit["KIT_LIB_TT_SLVT"]
    return read_liberty([Path(path) for path in paths], cells)


def registers(netlist, liberty, macros):
    """Flops and latches by instance name. Clock gates hold a latch but gate a
    clock, so they are left out."""
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        entry = liberty.get(cell)
        if entry is None:
            # Fill and tap cells have no Liberty entry and no connections.
            # Any other unknown cell could hide a register, so it fails.
            if cell not in macros and any(net is not None for net in pins.values()):
                raise CheckError(f"{name} is a {cell}, which is in no Liberty file of the kit")
            continue
        if entry["state"] is not None and not cell.startswith("ICG"):
            found[name] = cell
    return found


def check_top_path(table):
    for entry in table:
        chain = entry["chain"]
        expected = []
        if chain < ENGINES * ENGINE_CHAINS:
            expected = [f"u_engine{chain // ENGINE_CHAINS}:{chain % ENGINE_CHAINS}"]
        if entry["through"] != expected:
            raise CheckError(f"chain {chain} runs through {entry['through'] or 'no engine'}, "
                             f"expected {expected or 'no engine'}")


def check_level(level, netlist, liberty, macros, engine_table):
    module, chains = LEVELS[level]

    # chains from scan_in[k] to scan_out[k]
    inputs = [port for port, direction in netlist.ports.items()
              if port.startswith("scan_in[") and direction == "input"]
    if len(inputs) != chains:
        raise CheckError(f"{netlist.path}: {len(inputs)} scan inputs, {module} has {chains} chains")
    table, on_chain = follow_chains(netlist, liberty, chains, {ENGINE: engine_table} if level == "top" else None)
    if level == "top":
        check_top_path(table)

    # registers on no chain
    found = registers(netlist, liberty, macros)
    if not found:
        raise CheckError(f"{netlist.path}: no registers found")
    by_design = OFF_CHAIN_BY_DESIGN[level]
    stale = sorted(name for name in by_design if name not in found or name in on_chain)
    if stale:
        raise CheckError(f"listed as off chain by design but not an off-chain register: {', '.join(stale)}")
    off_chain = sorted(name for name in found if name not in on_chain and name not in by_design)
    for name in off_chain:
        log(f"{level}: off chain: {name} {found[name]}")
    for name in sorted(by_design):
        log(f"{level}: off chain by design: {name} {found[name]} ({by_design[name]})")

    # chain table and summary
    for entry in table:
        if level == "top":
            through = f", through {entry['through'][0]}" if entry["through"] else ""
            log(f"top: chain {entry['chain']}, {entry['length']} flops, {entry['flops']} at the top{through}")
        else:
            log(f"engine: chain {entry['chain']}, {entry['length']} flops")
    longest = max(entry["length"] for entry in table)
    on_chains = sum(1 for name in found if name in on_chain)
    log(f"{level}: {len(found)} registers, {on_chains} on chains, {len(off_chain)} off chain, "
        f"{len(table)} chains, longest {longest}")
    return not off_chain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist of the level")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--kit", default="build/kit/kit.mk", help="trimmed kit settings")
    parser.add_argument("--engine-netlist", type=Path, help="final engine netlist, for the engine's chain table")
    args = parser.parse_args()

    try:
        kit = read_kit(args.kit)
        netlist = Netlist(args.netlist, LEVELS[args.level][0])
        macros = set(kit.get("KIT_MACROS", []))
        if args.level == "top":
            if args.engine_netlist is None:
                raise CheckError("the top needs --engine-netlist")
            engine = Netlist(args.engine_netlist, ENGINE)
            liberty = kit_liberty(kit, [netlist, engine])
            engine_table = trace_chains(engine, liberty, ENGINE_CHAINS)
            macros.add(ENGINE)
        else:
            liberty = kit_liberty(kit, [netlist])
            engine_table = None
        passed = check_level(args.level, netlist, liberty, macros, engine_table)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        log(f"{args.level}: FAIL: {error}")
        return 1

    log(f"{args.level}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
