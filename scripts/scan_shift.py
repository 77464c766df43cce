#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan chain trace and shift simulation
# ----------------------------------------------------------------------------
"""Traces every scan chain of a netlist and shifts patterns through it.

Exit status 0 only if every chain is traced from its scan input to its scan
output, holds every scan flop once, and passes the shift simulation. Scan
flops that --outside names (spare cells) stand outside the chains, and only
while their outputs are open.
"""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

CHAINS = 8


class Unreadable(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]]+)\s*;", re.M)
ASSIGN_CELL = "assign"
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "reg", "endmodule"}


def read_netlist(path):
    """Scalar pin connections of every cell instance: instance -> (cell, pin -> net)."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"netlist {path}: {error}")
    instances = {}
    for number, match in enumerate(ASSIGN.finditer(text)):
        target, source = (side.strip() for side in match.groups())
        instances[f"assign {number}"] = (ASSIGN_CELL, {"A": source, "Y": target})
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name.strip()] = (cell, pins)
    if not instances:
        raise Unreadable(f"{path}: no instances")
    return instances


# ============================================================================
# Chain trace
# ============================================================================

def is_scan_flop(cell):
    return cell.startswith("SDF")


def trace_chains(instances, cells):
    """Flops, parity and end of each chain, from scan_in[i] to scan_out[i]."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        inputs = cells[cell][0] if cell in cells else []
        for pin, net in pins.items():
            if pin in inputs:
                loads[net].append((name, pin))

    chains = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        flops, inversions, seen = [], 0, set()
        end = None
        while end is None:
            terminals = []
            frontier, visited = [(net, 0)], set()
            while frontier:
                current, parity = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == f"scan_out[{index}]":
                    terminals.append(("port", current, parity))
                for name, pin in loads.get(current, []):
                    cell, pins = instances[name]
                    if pin == "SI" and is_scan_flop(cell):
                        terminals.append(("flop", name, parity))
                        continue
                    inputs, outputs = cells.get(cell, ([], {}))
                    if len(inputs) == 1 and len(outputs) == 1:
                        output, function = next(iter(outputs.items()))
                        if function in (inputs[0], f"~{inputs[0]}") and output in pins:
                            frontier.append((pins[output], parity ^ function.startswith("~")))
            if len(terminals) != 1:
                raise Unreadable(f"chain {index}: net {net} reaches {len(terminals)} shift inputs "
                                 f"or scan outputs: {' '.join(t[1] for t in terminals[:4])}")
            kind, name, parity = terminals[0]
            inversions += parity
            if kind == "port":
                end = name
            else:
                if name in seen:
                    raise Unreadable(f"chain {index}: loop at {name}")
                seen.add(name)
                flops.append(name)
                inversions += 1
                net = instances[name][1].get("QN")
                if net is None:
                    raise Unreadable(f"chain {index}: {name} has no QN net")
        chains.append({"flops": flops, "invert": inversions % 2})
    return chains


# ============================================================================
# Simulation
# ============================================================================

def simulate(args, chains, models):
    os.makedirs(args.work, exist_ok=True)
    files = [models, *[os.path.abspath(p) for p in args.macro_models],
             os.path.abspath(args.netlist), os.path.abspath(args.bench)]
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    plusargs = [f"+seed={args.seed}"]
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={len(chain['flops'])}", f"+invert{index}={chain['invert']}"]
    plusargs += args.plusargs
    command = shlex.split(args.sim) + ["-f", file_list] + plusargs
    log_path = os.path.join(args.work, "sim.log")
    with open(os.path.join(args.work, "sim.cmd"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"simulation still running after {args.timeout} s")
    except OSError as error:
        raise Unreadable(f"simulator: {error}")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    return result.returncode, result.stdout


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs, such as clock periods")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    parser.add_argument("--outside", nargs="*", default=[],
                        help="name patterns of scan flops that stand outside the chains")
    args = parser.parse_args()

    passed = 0
    try:
        os.makedirs(args.work, exist_ok=True)
        macros = [os.path.splitext(os.path.basename(p))[0] for p in args.macro_models]
        models = os.path.abspath(os.path.join(args.work, "cells.v"))
        cells = cell_models.write_models(args.liberty, [args.netlist], macros, models)
        pins = {name: cell_models.cell_pins(cell) for name, cell in cells.items()}
        pins[ASSIGN_CELL] = (["A"], {"Y": "A"})
        instances = read_netlist(args.netlist)
        chains = trace_chains(instances, pins)

        scan_flops = {n for n, (cell, _) in instances.items() if is_scan_flop(cell)}
        outside = {n for n in scan_flops if any(fnmatch.fnmatchcase(n, p) for p in args.outside)}
        for name in sorted(outside):
            driven = [pin for pin, net in instances[name][1].items()
                      if pin in pins[instances[name][0]][1] and net]
            if driven:
                raise Unreadable(f"{name} stands outside the chains but drives {driven[0]}")
        if outside:
            print(f"left outside the chains: {len(outside)} scan flops named {' '.join(args.outside)}")
        scan_flops -= outside
        plain_flops = [n for n, (cell, _) in instances.items() if cell.startswith("DFF")]
        chained = [flop for chain in chains for flop in chain["flops"]]
        for index, chain in enumerate(chains):
            print(f"traced chain {index}: {len(chain['flops'])} flops, "
                  f"{'inverting' if chain['invert'] else 'non-inverting'}")
        if plain_flops:
            raise Unreadable(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
        if set(chained) != scan_flops or len(chained) != len(scan_flops):
            raise Unreadable(f"{len(set(chained))} of {len(scan_flops)} scan flops are in chains, "
                             f"{len(chained) - len(set(chained))} twice")

        status, output = simulate(args, chains, models)
        for line in output.splitlines():
            if re.match(r"chain \d+:", line):
                print(line)
        results = re.findall(r"^chain (\d+): (\d+) flops, (\d+) bits compared, (\d+) misses$", output, re.M)
        passed = sum(1 for _, _, bits, misses in results if int(bits) > 0 and int(misses) == 0)
        summary = "SCAN PASS" in output.splitlines()
        if status != 0 or not summary or len(results) != CHAINS:
            print(f"scan_shift: simulation exit {status}, {len(results)} chain results, "
                  f"{'pass' if summary else 'no pass'} line; log in {args.work}/sim.log")
            passed = min(passed, CHAINS - 1)
    except (Unreadable, cell_models.Unreadable, OSError) as error:
        print(f"scan_shift: {error}")
    print(f"FIGURE scan_chains_shifted {passed}")
    return 0 if passed == CHAINS else 1


if __name__ == "__main__":
    sys.exit(main())
