#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_report_cases.py  Bad limits and constraints the clock report must reject
# ----------------------------------------------------------------------------
"""Runs the clock report on the final layout at SS in functional mode, once
with limits far above any figure of the layout and once for each bad input.
A case passes when the report's exit status is the expected one and it prints
every expected text.

The control case takes wide limits, so that it does not depend on the layout
meeting its own budget, which the clock report itself judges.

The region cases run on the placement estimate, since a moved pin has no
parasitics in the layout's SPEF: a control on the layout itself, and a copy
made by tests/cases/clock_wrong_region.py with one window register moved to
a clock net of the return region (a leaf gate's bank where there are leaf
gates), which the report must put in the wrong region by name.
"""

import argparse
import hashlib
import os
import shlex
import subprocess
import sys

# Each case: name, limits and an extra constraint line, layout (the given
# one, the given one on the placement estimate, or the copy with a register
# in the wrong region), expected exit status, texts that the report must
# print. {pin} stands for the moved register's clock pin.
WIDE_LIMITS = {"CLOCK_INSERTION_PS": "1000", "CLOCK_SKEW_PS": "1000", "CLOCK_SLEW_PS": "1000",
               "CLOCK_PORT_REGISTER_PS": "1000", "CLOCK_MEAN_REF": "clk_core=0 clk_mc=0",
               "CLOCK_MEAN_TOLERANCE_PS": "1000"}
CASES = [
    ("wide_limits",     WIDE_LIMITS, "", "layout", 0, ("Clock record, func mode at SS", "CLOCK REPORT PASS")),
    ("insertion_250",   {"CLOCK_INSERTION_PS": "250"}, "", "layout", 1, ("FAIL insertion",)),
    ("skew_10",         {"CLOCK_SKEW_PS": "10"}, "", "layout", 1, ("FAIL skew",)),
    ("slew_20",         {"CLOCK_SLEW_PS": "20"}, "", "layout", 1, ("pins over the limit",)),
    ("source_latency",  {}, "set_clock_latency -source 100 [get_clocks clk_core]", "layout", 1, ("FAIL insertion",)),
    ("root_mux_closed", WIDE_LIMITS, "set_case_analysis 1 [get_ports scan_mode]", "layout", 1,
     ("no clock arrival at u_clocking.u_core_root.u_mux/Y for the record",)),
    ("port_registers_2", dict(WIDE_LIMITS, CLOCK_PORT_REGISTER_PS="2"), "", "layout", 1, ("FAIL port",)),
    ("mean_200_150",    dict(WIDE_LIMITS, CLOCK_MEAN_REF="clk_core=200 clk_mc=150", CLOCK_MEAN_TOLERANCE_PS="10"), "",
     "layout", 1, ("FAIL mean",)),
    ("estimate_control", WIDE_LIMITS, "", "estimate", 0, (" 0 in the wrong region", "CLOCK REPORT PASS")),
    ("wrong_region",    WIDE_LIMITS, "", "wrong_region", 1, (" 1 in the wrong region", "FAIL region: {pin} ")),
    ("gated_port",      WIDE_LIMITS, "", "gated_port", 1, ("FAIL port register {pin} behind leaf gate",)),
]

parser = argparse.ArgumentParser()
parser.add_argument("--openroad", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--record", required=True)
parser.add_argument("--sdc", default="constraints/func.sdc", help="functional constraints of the layout")
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
base = dict(os.environ, CLOCK_MODE="func", CLOCK_CORNER="SS", CLOCK_JUDGE_LATENCY="1",
            CLOCK_INSERTION_PS="350", CLOCK_SKEW_PS="80", CLOCK_SLEW_PS="227", CLOCK_PORT_REGISTER_PS="30",
            CLOCK_MEAN_REF="", CLOCK_MEAN_TOLERANCE_PS="10", CLOCK_SINK_LIST="")

# The copy with a register in the wrong region, made from the layout now
wrong_def = os.path.join(args.work, "wrong_region.def")
pin_file = os.path.join(args.work, "wrong_region.pin")
made = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_wrong_region.py"),
                       base["CLOCK_DEF"], wrong_def, "--pin-file", pin_file], capture_output=True, text=True)
print(made.stdout.strip() or made.stderr.strip())
moved_pin = open(pin_file).read().strip() if made.returncode == 0 else None

# The copy with a port register behind a leaf gate, where there are leaf gates
gated_def = os.path.join(args.work, "gated_port.def")
gated_file = os.path.join(args.work, "gated_port.pin")
gated = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_wrong_region.py"),
                        base["CLOCK_DEF"], gated_def, "--pin-file", gated_file, "--port-register"],
                       capture_output=True, text=True)
print(gated.stdout.strip() or gated.stderr.strip())
gated_pin = open(gated_file).read().strip() if gated.returncode == 0 else None

lines = []
failed = 0
for name, limits, extra, layout, expected, texts in CASES:
    env = dict(base, **limits)
    if layout != "layout":
        env["CLOCK_SPEF"] = ""
    if layout == "gated_port":
        if gated.returncode == 3:
            line = f"{name:16s} no leaf clock gate in the layout: not applicable"
            print(line)
            lines.append(line)
            continue
        if gated_pin is None:
            line = f"{name:16s} no layout copy: FAIL"
            print(line)
            lines.append(line)
            failed += 1
            continue
        env["CLOCK_DEF"] = gated_def
        texts = tuple(text.format(pin=gated_pin) for text in texts)
    if layout == "wrong_region":
        if moved_pin is None:
            line = f"{name:16s} no layout copy: FAIL"
            print(line)
            lines.append(line)
            failed += 1
            continue
        env["CLOCK_DEF"] = wrong_def
        texts = tuple(text.format(pin=moved_pin) for text in texts)
    sdc = args.sdc
    if extra:
        sdc = os.path.join(args.work, f"{name}.sdc")
        with open(args.sdc) as source, open(sdc, "w") as target:
            target.write(source.read() + "\n" + extra + "\n")
    env["CLOCK_SDC"] = sdc
    log = os.path.join(args.work, f"{name}.log")
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(args.openroad) + ["scripts/clock_report.tcl"], env=env,
                                stdout=out, stderr=subprocess.STDOUT).returncode
    printed = open(log).read()
    missing = [text for text in texts if text not in printed]
    ok = status == expected and not missing
    failed += not ok
    found = f"'{missing[0]}' missing" if missing else f"'{texts[-1]}' found"
    line = f"{name:16s} exit {status} (expected {expected}), {found}: {'pass' if ok else 'FAIL'}"
    print(line)
    lines.append(line)

layout = base.get("CLOCK_DEF", "")
digest = hashlib.sha256()
with open(layout, "rb") as handle:
    for block in iter(lambda: handle.read(1 << 20), b""):
        digest.update(block)

with open(args.record, "w") as record:
    record.write("Written by tests/cases/clock_report_cases.py (make clock_report_cases)\n")
    record.write(f"Layout: {layout} (sha256 {digest.hexdigest()[:16]}), "
                 f"parasitics {base.get('CLOCK_SPEF') or 'placement estimate'}, constraints {args.sdc}\n")
    if moved_pin:
        record.write(f"Wrong region: {made.stdout.strip()}\n")
    if gated_pin:
        record.write(f"Gated port register: {gated.stdout.strip()}\n")
    record.write("\n")
    record.write("\n".join(lines) + "\n")

print(f"{len(CASES) - failed} of {len(CASES)} cases as expected")
sys.exit(1 if failed else 0)
