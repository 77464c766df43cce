#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_idle_cases.py  Faulty RTL copies the gate check must reject
# ----------------------------------------------------------------------------
"""Copies the RTL into the work folder once per case, changes one line of
the copy and runs make gate_idle on it. A case passes when the check's exit
status is the expected one and it prints every expected text.

The unchanged copy is the control case. The RTL itself is never edited.
"""

import argparse
import hashlib
import os
import shlex
import shutil
import subprocess
import sys

# Each case: name, file, line and its replacement, expected exit status,
# texts that the check must print
CASES = [
    ("unchanged", None, None, None, 0, ("12 passed, 0 failed",)),
    ("ar_empty_bit1", "rbs_issue.v",
     "wire ar_empty = (write_pointer == read_pointer);",
     "wire ar_empty = (write_pointer == {read_pointer[3:2], 1'b0, read_pointer[0]});",
     2, ("GATE FAIL at", "clock gate of window open after 12 quiet clk_core cycles")),
    ("intake_wake_late", "rbs_clocking.v",
     "intake_enable     <= intake_region_busy | wake_q | req_valid | core_hold;",
     "intake_enable     <= intake_region_busy | wake_q | core_hold;",
     2, ("GATE FAIL at", "intake gate closed in the cycle after req_valid woke the idle block")),
    ("axi_enable_held", "rbs_clocking.v",
     "axi_enable <= axi_busy | ar_wake | mc_hold;",
     "axi_enable <= axi_busy | ar_wake | mc_hold | axi_enable;",
     2, ("GATE FAIL at", "clock gate of axi open after 8 quiet clk_mc cycles")),
    ("issue_unparsable", "rbs_issue.v", "endmodule", "", 2, ("did not run (exit",)),
]

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", nargs="+", required=True, help="RTL files")
parser.add_argument("--make", required=True, help="make command")
parser.add_argument("--work", required=True)
parser.add_argument("--record", required=True)
args = parser.parse_args()


def copy_rtl(folder, target, old, new):
    """Copies the RTL with one line changed; returns the copied paths."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    paths = []
    for source in args.rtl:
        path = os.path.join(folder, os.path.basename(source))
        text = open(source).read()
        if os.path.basename(source) == target:
            count = text.count(old)
            if count != 1:
                sys.exit(f"gate_idle_cases: '{old}' found {count} times in {source}")
            text = text.replace(old, new)
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


digest = hashlib.sha256()
for source in args.rtl:
    digest.update(open(source, "rb").read())

lines = []
failed = 0
for name, target, old, new, expected, texts in CASES:
    work = os.path.join(args.work, name)
    rtl = copy_rtl(os.path.join(work, "rtl"), target, old, new)
    command = shlex.split(args.make) + ["gate_idle", f"GATE_WORK={work}", "GATE_RTL=" + " ".join(rtl)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    output = result.stdout
    with open(os.path.join(work, "make.log"), "w") as handle:
        handle.write(output)
    missing = [text for text in texts if text not in output]
    ok = result.returncode == expected and not missing
    failed += not ok
    found = f"'{missing[0]}' missing" if missing else f"'{texts[-1]}' found"
    change = f"{target}: '{old}' -> '{new}'" if target else "no change"
    verdict = f"{name:17s} exit {result.returncode} (expected {expected}), {found}: {'pass' if ok else 'FAIL'}"
    print(verdict)
    lines += [verdict, f"  {change}"]
    lines += [f"  | {line}" for line in output.splitlines() if not line.startswith("make")]
    lines.append("")

with open(args.record, "w") as record:
    record.write("Written by tests/cases/gate_idle_cases.py (make gate_idle_cases)\n")
    record.write(f"RTL: {len(args.rtl)} files (sha256 {digest.hexdigest()[:16]})\n\n")
    record.write("\n".join(lines))

print(f"{len(CASES) - failed} of {len(CASES)} cases as expected")
sys.exit(1 if failed else 0)
