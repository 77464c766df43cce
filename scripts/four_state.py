#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state.py  Control outputs known after reset, from X
# ----------------------------------------------------------------------------
"""Runs the four-state reset bench on the RTL and, if given, on a netlist.

Exit status 0 only if every run ends with no control output unknown.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

OUTPUTS = 11


class Unreadable(Exception):
    pass


def run(args, name, files):
    """One simulation; returns the number of unknown outputs."""
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files + [args.bench]) + "\n")
    command = shlex.split(args.sim) + ["-f", file_list] + args.plusargs
    with open(os.path.join(work, "sim.cmd"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{name}: simulation still running after {args.timeout} s")
    except OSError as error:
        raise Unreadable(f"{name}: simulator: {error}")
    with open(os.path.join(work, "sim.log"), "w") as handle:
        handle.write(result.stdout)

    lines = result.stdout.splitlines()
    counts = re.findall(r"^output (\w+)\s+unknown in (\d+) of (\d+) samples$", result.stdout, re.M)
    for line in lines:
        if re.match(r"^(output \w+|\w+ unknown at)", line):
            print(f"{name}: {line}")
    unknown = sum(1 for _, count, _ in counts if int(count) > 0)
    passed = "FOUR STATE PASS" in lines and result.returncode == 0
    failed = any("FOUR STATE FAIL" in line for line in lines)
    if len(counts) != OUTPUTS or any(int(total) == 0 for _, _, total in counts) or passed == failed:
        raise Unreadable(f"{name}: simulation exit {result.returncode}, {len(counts)} outputs reported; "
                         f"log in {work}/sim.log")
    start = re.search(r"^outputs unknown at start: (\d+)$", result.stdout, re.M)
    if not start or int(start.group(1)) == 0:
        raise Unreadable(f"{name}: no output unknown at start, so the run did not start from X")
    print(f"{name}: {start.group(1)} outputs unknown at start")
    if passed != (unknown == 0):
        raise Unreadable(f"{name}: summary disagrees with the counts")
    return unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files")
    parser.add_argument("--kit-cell-models", nargs="+", required=True, help="models of the kit cells in the RTL")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--netlist", help="netlist run as well")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--bench", default="tb/four_state_tb.sv")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs, such as clock periods")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    unknown = None
    try:
        os.makedirs(args.work, exist_ok=True)
        unknown = run(args, "rtl", args.kit_cell_models + args.macro_models + args.rtl)
        print(f"rtl: {unknown} control outputs unknown after reset")
        if args.netlist:
            macros = [os.path.splitext(os.path.basename(p))[0] for p in args.macro_models]
            models = os.path.join(args.work, "cells.v")
            cell_models.write_models(args.liberty, [args.netlist], macros, models)
            netlist_unknown = run(args, "netlist", [models] + args.macro_models + [args.netlist])
            print(f"netlist: {netlist_unknown} control outputs unknown after reset")
            unknown += netlist_unknown
    except (Unreadable, cell_models.Unreadable, OSError) as error:
        print(f"four_state: {error}")
        unknown = None
    print(f"FIGURE four_state_unknown_outputs {'unreadable' if unknown is None else unknown}")
    return 0 if unknown == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
