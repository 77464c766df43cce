#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_ratio.py  Idle against full-load standard-cell power
# ----------------------------------------------------------------------------
"""Runs the bench's idle and workload runs on a netlist, traces each run's
measurement window and takes its standard-cell power at the slow corner.

Exit status 0 only if both runs pass, both windows are traced and annotated,
and idle power is at most the limit's share of full-load power. The record for
a run (power, activity source, clock-tree share and the state of each clock
gate) is printed and written to idle_ratio.rst in the work folder.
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
GATE_ORDER = ("intake", "size_table", "window", "return", "axi")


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
    command = shlex.split(args.sim) + ["-f", file_list] + plusargs + args.plusargs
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


def prepare(args):
    """Cell models, macro contents and the simulator's file list of the
    netlist, in the work folder."""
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
    return file_list


def trace_run(args, file_list, name):
    """Runs one bench run, then again with its measurement window traced.
    Returns the window in ns, the trace of the window alone and the run's
    figures."""
    test, start_figure, end_figure = RUNS[name]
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
    return window, window_trace, figures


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
    # A caller that times two layouts gives each its own constraints.
    if getattr(args, "sdc", None):
        environment["SDC_FILE"] = args.sdc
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
    return cells, macros, pins, gate_activity(report + ".gates")


# ============================================================================
# Clock gates
# ============================================================================

def gate_activity(path):
    """Enable duty and the share of clock edges passed, per gate, or the
    reason they could not be read."""
    pins = {}
    try:
        for line in open(path):
            parts = line.split()
            if len(parts) != 5:
                return f"{path}: line '{line.strip()}'"
            cell, pin, density, duty, origin = parts
            pins.setdefault(cell, {})[pin] = (float(density), float(duty), origin)
    except (OSError, ValueError) as error:
        return f"{path}: {error}"
    if not pins:
        return f"{path}: no clock gate"
    gates = {}
    for cell, activity in pins.items():
        match = re.search(r"u_(\w+?)_gate\.", cell)
        if not match or any(pin not in activity for pin in ("ENA", "SE", "CLK", "GCLK")):
            return f"{path}: pins of {cell}"
        origins = {activity[pin][2] for pin in ("ENA", "SE", "CLK", "GCLK")}
        clock, gated = activity["CLK"][0], activity["GCLK"][0]
        if origins != {"vcd"} or clock <= 0:
            state, passed = "not measured", None
        else:
            passed = gated / clock
            state = "closed" if gated == 0 else "open" if passed >= 0.99 else "partly open"
        gates[match.group(1)] = {"cell": cell, "enable": activity["ENA"][1], "scan_enable": activity["SE"][1],
                                 "passed": passed, "state": state}
    return gates


# ============================================================================
# Record
# ============================================================================

def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def wrap(text, width=78):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line] if line else lines


def record(args, runs, ratio):
    """RST text for a run record."""
    idle, load = runs["idle"], runs["workload"]
    out = ["Idle and full-load power", "========================", ""]
    parasitics = f"the parasitics ``{args.spef}``" if args.spef else "placement estimates of the parasitics"
    out += wrap(f"Generated by scripts/idle_ratio.py from the bench runs idle (+test=idle) and workload "
                f"(+test=workload) on the netlist ``{args.netlist}``, with the layout ``{args.def_path}`` and "
                f"{parasitics}. Each run's activity is its traced measurement window (``{idle['trace']}`` and "
                f"``{load['trace']}``), and power is taken at SS from the Liberty of the slow corner. The clock "
                "tree is the timer's clock group, the cells whose outputs all drive clock nets (root muxes, clock "
                "buffers and gates), so the clock pins of the registers count as sequential. The macros have a "
                "typical view only and are not counted.") + [""]
    out += wrap("The two runs gave the figures of the following table, with power in mW.") + [""]

    def mw(run, group):
        return f"{run['cells'][group] * 1e3:.4f}"

    rows = [
        ["Bench run", "idle", "workload"],
        ["Window (ns)", *(f"{run['window'][0]:.0f} to {run['window'][1]:.0f}" for run in (idle, load))],
        ["Pins annotated", *(f"{run['pins'][0]} of {sum(run['pins'])}" for run in (idle, load))],
        ["Sequential", mw(idle, "Sequential"), mw(load, "Sequential")],
        ["Combinational", mw(idle, "Combinational"), mw(load, "Combinational")],
        ["Clock tree", mw(idle, "Clock"), mw(load, "Clock")],
        ["Standard cells", *(f"{run['total'] * 1e3:.4f}" for run in (idle, load))],
        ["Clock-tree share", *(f"{100 * run['cells']['Clock'] / run['total']:.1f}%" for run in (idle, load))],
        ["Macros, not counted", *(f"{run['macros'] * 1e3:.3f}" for run in (idle, load))],
    ]
    out += rst_table(["Figure", "Idle", "Full load"], rows) + [""]
    out += wrap(f"Idle standard-cell power is {ratio:.2f}% of full load, against a limit of {args.limit:g}%.") + [""]

    problems = [f"{name}: {run['gates']}" for name, run in runs.items() if isinstance(run["gates"], str)]
    if problems:
        out += wrap("The clock gate activity could not be read (" + "; ".join(problems) + ").")
        return "\n".join(out)
    names = sorted(set(idle["gates"]) | set(load["gates"]),
                   key=lambda name: (GATE_ORDER.index(name) if name in GATE_ORDER else len(GATE_ORDER), name))
    closed = [name for name in names if idle["gates"].get(name, {}).get("state") == "closed"]
    out += wrap("The clock gates were in the states of the following table. A gate counts as closed when its "
                "gated clock (GCLK) did not toggle in the window. The edges passed are the toggle rate of GCLK "
                "over that of CLK, and ENA high is the duty of the enable.") + [""]

    def state(run, name):
        gate = run["gates"].get(name)
        if gate is None:
            return ["no gate"] * 3
        passed = "-" if gate["passed"] is None else f"{100 * gate['passed']:.1f}%"
        return [f"{100 * gate['enable']:.1f}%", passed, gate["state"]]

    rows = [[name, *state(idle, name), *state(load, name)] for name in names]
    out += rst_table(["Gate", "ENA high, idle", "Passed, idle", "State, idle", "ENA high, full load",
                      "Passed, full load", "State, full load"], rows) + [""]
    scan_high = sorted(f"{name} ({run_name})" for run_name, run in runs.items()
                       for name, gate in run["gates"].items() if gate["scan_enable"] > 0)
    scan_text = ("SE (scan_en) was low at every gate in both windows." if not scan_high
                 else "SE (scan_en) was high for part of the window at " + ", ".join(scan_high) + ".")
    out += wrap(f"Closed in the idle window: {', '.join(closed) if closed else 'none'}. {scan_text} The gates are "
                "the cells " + ", ".join(f"``{idle['gates'][name]['cell']}``" for name in names
                                         if name in idle["gates"]) + ".")
    return "\n".join(out)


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
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs of both runs, such as clock periods")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--pnr", required=True, help="layout tool command")
    parser.add_argument("--power-script", default="scripts/idle_power.tcl")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a step")
    args = parser.parse_args()

    ratio = None
    try:
        file_list = prepare(args)
        results = {}
        runs = {}
        for name in RUNS:
            window, window_trace, _ = trace_run(args, file_list, name)
            cells, macro_power, pins, gates = power(args, name, window_trace)
            results[name] = sum(cells.values())
            runs[name] = {"window": window, "trace": window_trace, "cells": cells, "macros": macro_power,
                          "pins": pins, "gates": gates, "total": results[name]}
            print(f"{name:<9} {window[0]:>8.0f} to {window[1]:>8.0f} ns  "
                  + "  ".join(f"{group.lower()} {value * 1e3:.4f}" for group, value in cells.items())
                  + f"  standard cells {results[name] * 1e3:.4f} mW  (macros {macro_power * 1e3:.3f} mW,"
                  f" {pins[0]} pins annotated)")
        if results["workload"] <= 0:
            raise Unreadable("no workload power")
        ratio = 100.0 * results["idle"] / results["workload"]
        text = record(args, runs, ratio)
        with open(os.path.join(args.work, "idle_ratio.rst"), "w") as handle:
            handle.write(text + "\n")
        print()
        print(text)
        print()
        print(f"idle {ratio:.2f}% of full load, limit {args.limit:g}%")
    except (Unreadable, cell_models.Unreadable, OSError) as error:
        print(f"idle_ratio: {error}")
    print(f"FIGURE idle_ratio_pct {'unreadable' if ratio is None else f'{ratio:.2f}'}")
    return 0 if ratio is not None and ratio <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
