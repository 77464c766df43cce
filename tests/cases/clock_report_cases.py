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
"""

import argparse
import hashlib
import os
import shlex
import subprocess
import sys

# Each case: name, limits and an extra constraint line, expected exit status,
# texts that the report must print
WIDE_LIMITS = {"CLOCK_INSERTION_PS": "1000", "CLOCK_SKEW_PS": "1000", "CLOCK_SLEW_PS": "1000"}
CASES = [
    ("wide_limits",     WIDE_LIMITS, "", 0, ("Clock record, func mode at SS", "CLOCK REPORT PASS")),
    ("insertion_300",   {"CLOCK_INSERTION_PS": "300"}, "", 1, ("FAIL insertion",)),
    ("skew_10",         {"CLOCK_SKEW_PS": "10"}, "", 1, ("FAIL skew",)),
    ("slew_20",         {"CLOCK_SLEW_PS": "20"}, "", 1, ("pins over the limit",)),
    ("source_latency",  {}, "set_clock_latency -source 100 [get_clocks clk_core]", 1, ("FAIL insertion",)),
    ("root_mux_closed", WIDE_LIMITS, "set_case_analysis 1 [get_ports scan_mode]", 1,
     ("no clock arrival at u_clocking.u_core_root.u_mux/Y for the record",)),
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
for name, limits, extra, expected, texts in CASES:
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
    record.write(f"Layout: {layout} (sha256 {digest.hexdigest()[:16]})\n\n")
    record.write("\n".join(lines) + "\n")

print(f"{len(CASES) - failed} of {len(CASES)} cases as expected")
sys.exit(1 if failed else 0)
