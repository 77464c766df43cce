#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# irq_cases.py  irq_error parts on a chosen copy of the RTL
# ----------------------------------------------------------------------------
"""Copies the RTL into the work folder and runs the bench once for each
named irq_error part under the probe wrapper. With --expect fail, a part is
as expected only when it fails after its start and its probe shows that it
was exercised.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

# Parts whose wrapper probe must have seen the targeted edge
PROBED = ("irq_beat_asleep", "irq_config_beat", "keep_beat", "keep_off_beat")

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, as design.json lists them")
parser.add_argument("--replace", nargs=3, metavar=("FILE", "OLD", "NEW"),
                    help="change one text in one copied file")
parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
parser.add_argument("--bench", nargs="+", required=True, help="bench files, wrapper last")
parser.add_argument("--sim", required=True, help="simulator command")
parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs, such as clock periods")
parser.add_argument("--work", required=True)
parser.add_argument("--parts", nargs="+", required=True)
parser.add_argument("--expect", choices=("pass", "fail"), required=True)
parser.add_argument("--record")
parser.add_argument("--command", help="make command that writes the record, named on its first line")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()
if args.record and not args.command:
    parser.error("--record needs --command")

# ============================================================================
# RTL copy
# ============================================================================

rtl_folder = os.path.join(args.work, "rtl")
os.makedirs(rtl_folder, exist_ok=True)
source = " ".join(sorted({os.path.dirname(path) or "." for path in args.rtl}))
bench_source = " ".join(sorted({os.path.dirname(path) or "." for path in args.bench}))
copied = []
replaced = 0
for path in args.rtl:
    text = open(path).read()
    if args.replace and os.path.basename(path) == args.replace[0]:
        replaced = text.count(args.replace[1])
        text = text.replace(args.replace[1], args.replace[2])
    target = os.path.join(rtl_folder, os.path.basename(path))
    with open(target, "w") as handle:
        handle.write(text)
    copied.append(target)
if args.replace and replaced != 1:
    sys.exit(f"irq_cases: '{args.replace[1]}' found {replaced} times in {args.replace[0]}")

files = os.path.join(args.work, "files.f")
with open(files, "w") as handle:
    for path in args.models + copied + args.bench:
        if not os.path.isfile(path):
            sys.exit(f"irq_cases: {path} missing")
        handle.write(os.path.realpath(path) + "\n")

change = f", with '{args.replace[1]}' -> '{args.replace[2]}' in {args.replace[0]}" if args.replace else ""
print(f"rtl from {source}{change}, {len(args.parts)} parts, each expected to {args.expect}")
if args.plusargs:
    print(f"every part run with {' '.join(args.plusargs)}")

# ============================================================================
# Runs
# ============================================================================

lines = []
missed = 0
for part in args.parts:
    log = os.path.join(args.work, f"{part}.log")
    command = shlex.split(args.sim) + ["-f", files, "+test=irq_error", f"+irq_part={part}"] + args.plusargs
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output, status = (error.stdout or b"").decode(errors="replace"), "timeout"
    with open(log, "w") as handle:
        handle.write(output)
    text = output.splitlines()

    start = next((i for i, line in enumerate(text) if line == f"irq part {part}"), -1)
    failures = [(i, line) for i, line in enumerate(text) if line.startswith("BENCH FAIL at")]
    passed = status == 0 and "BENCH PASS" in text and not failures
    probe = next((line for line in text if line.startswith(f"PROBE {part}:")), "")
    if part in PROBED:
        counts = re.findall(r"\d+", probe.split(":", 1)[-1])
        exercised = len(counts) == 2 and int(counts[0]) >= 1 and counts[0] == counts[1]
    else:
        exercised = True

    if start < 0:
        result_text = f"did not run (exit {status}), log in {log}"
    elif not exercised:
        result_text = f"not exercised ({probe or 'no probe line'})"
    elif args.expect == "pass":
        result_text = "pass" if passed else f"fails: {failures[0][1] if failures else f'exit {status}'}"
    elif passed:
        result_text = "PASSES, a failure was expected"
    elif not failures or failures[0][0] < start:
        result_text = f"fails before the part started (exit {status}), log in {log}"
    else:
        result_text = f"fails as expected: {failures[0][1]}"
    good = start >= 0 and exercised and (
        passed if args.expect == "pass" else (not passed and failures and failures[0][0] > start))
    missed += not good

    print(f"{part:17s} {result_text}")
    lines.append(f"{part:17s} {result_text}")
    lines += [f"  | {line}" for _, line in failures[:3]]
    if probe:
        lines.append(f"  | {probe}")

print(f"{len(args.parts) - missed} of {len(args.parts)} parts as expected")

if args.record:
    with open(args.record, "w") as record:
        record.write(f"Written by tests/cases/irq_cases.py ({args.command})\n")
        record.write(f"RTL: {len(args.rtl)} files from {source}{change}\n")
        record.write(f"Bench: {len(args.bench)} files from {bench_source}\n")
        if args.plusargs:
            record.write(f"Plusargs: {' '.join(args.plusargs)}\n")
        record.write(f"Each part expected to {args.expect}\n\n")
        record.write("\n".join(lines) + "\n")
        record.write(f"\n{len(args.parts) - missed} of {len(args.parts)} parts as expected\n")

sys.exit(1 if missed else 0)
