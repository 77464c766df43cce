#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_check_cases.py  Doctored timing models the views check must reject
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

DESIGN = "ananke_rbs"


def block_end(text, start):
    """Index just past the group whose opening brace is the first at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


def drop_timing(text, pin_pattern, timing_type):
    """Drops the timing groups of one type from every pin whose name matches."""
    pieces = []
    position = 0
    for match in re.finditer(r'pin\("(' + pin_pattern + r')"\)\s*\{', text):
        if match.start() < position:
            continue
        end = block_end(text, match.start())
        body = text[match.start():end]
        kept = []
        cursor = 0
        for group in re.finditer(r"timing\(\)\s*\{", body):
            group_end = block_end(body, group.start())
            if f"timing_type : {timing_type};" in body[group.start():group_end]:
                kept.append(body[cursor:group.start()])
                cursor = group_end
        kept.append(body[cursor:])
        pieces.append(text[position:match.start()] + "".join(kept))
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def copy_model(views, source, target):
    os.remove(os.path.join(views, target))
    shutil.copyfile(os.path.join(views, source), os.path.join(views, target))


def edit_model(views, name, change):
    path = os.path.join(views, name)
    with open(path) as handle:
        text = handle.read()
    changed = change(text)
    if changed == text:
        raise RuntimeError(f"the doctoring left {name} as it was")
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(changed)


def rename_cells(views):
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            edit_model(views, f"{DESIGN}_{mode}_{corner}.lib",
                       lambda text: text.replace(f'cell ("{DESIGN}")', f'cell ("{DESIGN}_renamed")', 1))


# Each case: name, doctoring of the copied views, expected exit status, texts
# that the check must print
CASES = [
    ("as_built", lambda views: None, 0, ("0 failed",)),
    ("func_fast_is_slow",
     lambda views: copy_model(views, f"{DESIGN}_func_SS.lib", f"{DESIGN}_func_FF.lib"), 1,
     ("FAIL  func clock to output",)),
    ("shift_fast_is_slow",
     lambda views: copy_model(views, f"{DESIGN}_shift_SS.lib", f"{DESIGN}_shift_FF.lib"), 1,
     ("FAIL  shift clock to output",)),
    ("shift_is_func",
     lambda views: copy_model(views, f"{DESIGN}_func_SS.lib", f"{DESIGN}_shift_SS.lib"), 1,
     ("FAIL  shift SS model times the scan ports",)),
    ("scan_in_hold_cut",
     lambda views: edit_model(views, f"{DESIGN}_shift_FF.lib",
                              lambda text: drop_timing(text, r"scan_in\[\d+\]", "hold_rising")), 1,
     ("PASS  shift FF model read into the timer", "FAIL  shift FF model times the scan ports")),
    ("cells_renamed", rename_cells, 1,
     tuple(f"FAIL  {model} model read into the timer" for model in ("func SS", "func FF", "shift SS", "shift FF"))),
]

parser = argparse.ArgumentParser()
parser.add_argument("--make", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--record", required=True)
args = parser.parse_args()

views_files = sorted(os.listdir(args.views))
shutil.rmtree(args.work, ignore_errors=True)
lines = []
failed = 0
for name, doctor, expected, texts in CASES:
    case_dir = os.path.join(args.work, name)
    views = os.path.join(case_dir, "views")
    os.makedirs(views)

    # Hard links keep the large views cheap, and every doctored file is
    # written anew, so the built views stay as they are.
    for file_name in views_files:
        os.link(os.path.join(args.views, file_name), os.path.join(views, file_name))
    doctor(views)

    # Every view counts as up to date, so that make rebuilds none of them.
    command = shlex.split(args.make) + ["--no-print-directory", "views_check",
                                        f"VIEWS_DIR={views}", f"VIEWS_CHECK_DIR={case_dir}/check"]
    for file_name in views_files:
        command += ["-o", os.path.join(views, file_name)]
    log = os.path.join(case_dir, "check.log")
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    printed = open(log).read()

    missing = [text for text in texts if text not in printed]
    ok = (status == 0) == (expected == 0) and not missing
    failed += not ok
    found = f"'{missing[0]}' missing" if missing else f"'{texts[-1]}' found"
    line = f"{name:20s} exit {status} (expected {'0' if expected == 0 else 'not 0'}), {found}: {'pass' if ok else 'FAIL'}"
    print(line)
    lines.append(line)

with open(args.record, "w") as record:
    record.write("Written by tests/cases/views_check_cases.py (make views_check_cases)\n")
    record.write(f"Views: {args.views}\n\n")
    record.write("\n".join(lines) + "\n")

print(f"{len(CASES) - failed} of {len(CASES)} cases as expected")
sys.exit(1 if failed else 0)
