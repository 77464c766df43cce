#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_ratio.py  Idle against full-load standard-cell power
# ----------------------------------------------------------------------------
"""Runs the bench's idle and workload runs on a netlist, traces each run's
measurement window and takes its standard-cell power at the slow corner.

Exit status 0 only if both runs pass, both windows are traced and annotated,
and idle power is at most the limit's share of full-load power.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

RUNS = {
    "idle": ("+test=idle", "idle_start_ns", "idle_end_ns"),
    "workload": ("+test=workload", "workload_start_ns", "workload_end_ns"),
}
HARNESS_TOP = "power_trace_tb"
DESIGN_PATH = f"{HARNESS_TOP}/bench/dut"
STANDARD_CELL_GROUPS = ("Sequential", "Combinational", "Clock")


class Unreadable(Exception):
    pass


# ============================================================================
# Simulation
# ============================================================================

def macro_start(netlist, macro_models, path):
    """Harness module that fills every macro with random words at time 0."""
    shapes = {}
    for model in macro_models:
        text = open(model).read()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        memory = re.search(r"reg\s*\[(\d+):0\]\s*(\w+)\s*\[0:(\d+)\]", text)
        output = re.search(r"output\s+reg\s*\[\d+:0\]\s*(\w+)", text)
        if not (module and memory and output):
            raise Unreadable(f"{model}: no memory array or registered output")
        words = (int(memory.group(1)) + 32) // 32
        shapes[module.group(1)] = (memory.group(2), int(memory.group(3)) + 1, output.group(1), words)

    text = open(netlist).read()
    lines = ["module power_trace_start;", "  initial begin"]
    found = 0
    for cell, instance in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if cell not in shapes:
            continue
        memory, depth, output, words = shapes[cell]
        name = instance if instance.startswith("\\") else f"\\{instance}"
        random = "{" + ", ".join(["$urandom"] * words) + "}"
        lines.append(f"    for (int i = 0; i < {depth}; i++)")
        lines.append(f"      {path}.{name} .{memory}[i] = {random};")
        lines.append(f"    {path}.{name} .{output} = {random};")
        found += 1
    if found == 0:
        raise Unreadable(f"{netlist}: no macro instances")
    lines += ["  end", "endmodule", ""]
    return "\n".join(lines)


def simulate(args, file_list, name, plusargs):
    command = shlex.split(args.sim) + ["-f", file_list] + plusargs
    log_path = os.path.join(args.work, f"{name}.log")
    with open(log_path + ".cmd", "w") as handle:
        handle.write(shlex.join(command) + "\n")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{name}: simulation still running after {args.timeout} s")
    except OSError as error:
        raise Unreadable(f"{name}: simulator: {error}")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in l for l in lines):
        raise Unreadable(f"{name}: bench did not pass (exit {result.returncode}); log in {log_path}")
    return {m.group(1): m.group(2) for m in re.finditer(r"^FIGURE (\w+) (\S+)$", result.stdout, re.M)}


# ============================================================================
# Trace window
# ============================================================================

def cut_window(source, target, start_ns, end_ns):
    """Copies the traced window with times moved to start at 0."""
    scale_ns = None
    with open(source) as trace, open(target, "w") as out:
        for line in trace:
            if line.startswith("$timescale"):
                text = line
                while "$end" not in text:
                    text += next(trace)
                match = re.match(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", text.strip())
                if not match:
                    raise Unreadable(f"{source}: timescale {text.strip()}")
                scale_ns = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[match.group(2)]
                out.write(text)
                continue
            out.write(line)
            if line.startswith("$enddefinitions"):
                break
        if scale_ns is None:
            raise Unreadable(f"{source}: no timescale or definitions")
        start = round(start_ns / scale_ns)
        end = round(end_ns / scale_ns)
        first = None
        for line in trace:
            if line.startswith("#"):
                time = int(line[1:])
                if first is None:
                    first = time
                    if first != start:
                        raise Unreadable(f"{source}: trace starts at {first}, window at {start}")
                if time > end:
                    break
                out.write(f"#{time - start}\n")
            elif line.startswith("$dumpoff"):
                break
            else:
                out.write(line)
        if first is None:
            raise Unreadable(f"{source}: no value changes")
        out.write(f"#{end - start}\n")


# ============================================================================
# Power
# ============================================================================

def power(args, name, trace):
    report = os.path.abspath(os.path.join(args.work, f"{name}_power.json"))
    environment = dict(os.environ, POWER_DEF=args.def_path, POWER_VCD=os.path.abspath(trace),
                       POWER_SCOPE=DESIGN_PATH, POWER_REPORT=report, POWER_SPEF=args.spef or "")
    command = shlex.split(args.pnr) + [args.power_script]
    log_path = os.path.join(args.work, f"{name}_power.log")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{name}: power still running after {args.timeout} s")
    except OSError as error:
        raise Unreadable(f"{name}: power: {error}")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        raise Unreadable(f"{name}: power exit {result.returncode}; log in {log_path}")
    try:
        groups = json.load(open(report))
        annotation = open(report + ".annotation").read()
    except (OSError, ValueError) as error:
        raise Unreadable(f"{name}: power report: {error}")
    annotated = re.search(r"^vcd\s+(\d+)$", annotation, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", annotation, re.M)
    if not annotated or not unannotated:
        raise Unreadable(f"{name}: no annotation counts in {report}.annotation")
    pins = int(annotated.group(1)), int(unannotated.group(1))
    if pins[0] == 0 or pins[1] > 0.05 * sum(pins):
        raise Unreadable(f"{name}: {pins[0]} pins annotated, {pins[1]} not")
    try:
        cells = {group: float(groups[group]["total"]) for group in STANDARD_CELL_GROUPS}
        macros = float(groups["Macro"]["total"])
    except (KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"{name}: power report group {error}")
    return cells, macros, pins


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="layout of the same netlist")
    parser.add_argument("--spef", help="parasitics; placement estimates without it")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty for the models")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="files of the top-level bench")
    parser.add_argument("--harness", default="tb/power_trace_tb.sv")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--pnr", required=True, help="layout tool command")
    parser.add_argument("--power-script", default="scripts/idle_power.tcl")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a step")
    args = parser.parse_args()

    ratio = None
    try:
        os.makedirs(args.work, exist_ok=True)
        macros = [os.path.splitext(os.path.basename(p))[0] for p in args.macro_models]
        models = os.path.join(args.work, "cells.v")
        cell_models.write_models(args.liberty, [args.netlist], macros, models, random_start=True)
        start = os.path.join(args.work, "macro_start.sv")
        with open(start, "w") as handle:
            handle.write(macro_start(args.netlist, args.macro_models, f"{HARNESS_TOP}.bench.dut"))
        file_list = os.path.join(args.work, "files.f")
        files = [models, *args.macro_models, args.netlist, *args.bench, args.harness, start]
        with open(file_list, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

        results = {}
        for name, (test, start_figure, end_figure) in RUNS.items():
            figures = simulate(args, file_list, name, [test])
            if start_figure not in figures or end_figure not in figures:
                raise Unreadable(f"{name}: no {start_figure} or {end_figure} line")
            window = float(figures[start_figure]), float(figures[end_figure])
            if window[1] <= window[0]:
                raise Unreadable(f"{name}: empty window {window}")
            trace = os.path.join(args.work, f"{name}.vcd")
            traced = simulate(args, file_list, f"{name}_traced",
                              [test, f"+trace_file={trace}", f"+trace_from_ns={window[0]:g}",
                               f"+trace_to_ns={window[1]:g}"])
            if traced != figures:
                raise Unreadable(f"{name}: the traced run differs from the first")
            window_trace = os.path.join(args.work, f"{name}_window.vcd")
            cut_window(trace, window_trace, *window)
            os.remove(trace)
            cells, macro_power, pins = power(args, name, window_trace)
            results[name] = sum(cells.values())
            print(f"{name:<9} {window[0]:>8.0f} to {window[1]:>8.0f} ns  "
                  + "  ".join(f"{group.lower()} {value * 1e3:.4f}" for group, value in cells.items())
                  + f"  standard cells {results[name] * 1e3:.4f} mW  (macros {macro_power * 1e3:.3f} mW,"
                  f" {pins[0]} pins annotated)")
        if results["workload"] <= 0:
            raise Unreadable("no workload power")
        ratio = 100.0 * results["idle"] / results["workload"]
        print(f"idle {ratio:.2f}% of full load, limit {args.limit:g}%")
    except (Unreadable, cell_models.Unreadable, OSError) as error:
        print(f"idle_ratio: {error}")
    print(f"FIGURE idle_ratio_pct {'unreadable' if ratio is None else f'{ratio:.2f}'}")
    return 0 if ratio is not None and ratio <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
