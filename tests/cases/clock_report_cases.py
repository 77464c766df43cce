#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_report_cases.py  Bad limits and constraints the clock report must reject
# ----------------------------------------------------------------------------
"""Runs the clock report on the final layout at SS in functional mode, once as
built and once for each bad input. A case passes when the report's exit status
and its verdict line are the expected ones.
"""

import argparse
import os
import shlex
import subprocess
import sys

# Each case: name, limits and an extra constraint line, expected exit status,
# text that the report must print
CASES = [
    ("as_built",        {}, "", 0, "CLOCK REPORT PASS"),
    ("insertion_300",   {"CLOCK_INSERTION_PS": "300"}, "", 1, "FAIL insertion"),
    ("skew_10",         {"CLOCK_SKEW_PS": "10"}, "", 1, "FAIL skew"),
    ("slew_20",         {"CLOCK_SLEW_PS": "20"}, "", 1, "pins over the limit"),
    ("source_latency",  {}, "set_clock_latency -source 100 [get_clocks clk_core]", 1, "FAIL insertion"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--openroad", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--record", required=True)
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
base = dict(os.environ, CLOCK_MODE="func", CLOCK_CORNER="SS", CLOCK_JUDGE_LATENCY="1",
            CLOCK_INSERTION_PS="350", CLOCK_SKEW_PS="80", CLOCK_SLEW_PS="227")

lines = []
failed = 0
for name, limits, extra, expected, text in CASES:
    env = dict(base, **limits)
    sdc = "constraints/func.sdc"
    if extra:
        sdc = os.path.join(args.work, f"{name}.sdc")
        with open("constraints/func.sdc") as source, open(sdc, "w") as target:
            target.write(source.read() + "\n" + extra + "\n")
    env["CLOCK_SDC"] = sdc
    log = os.path.join(args.work, f"{name}.log")
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(args.openroad) + ["scripts/clock_report.tcl"], env=env,
                                stdout=out, stderr=subprocess.STDOUT).returncode
    printed = open(log).read()
    ok = status == expected and text in printed
    failed += not ok
    line = f"{name:16s} exit {status} (expected {expected}), '{text}' {'found' if text in printed else 'missing'}: " \
           f"{'pass' if ok else 'FAIL'}"
    print(line)
    lines.append(line)

with open(args.record, "w") as record:
    record.write("Written by tests/cases/clock_report_cases.py (make clock_report_cases)\n")
    record.write(f"Layout: {base.get('CLOCK_DEF')}\n\n")
    record.write("\n".join(lines) + "\n")

print(f"{len(CASES) - failed} of {len(CASES)} cases as expected")
sys.exit(1 if failed else 0)
