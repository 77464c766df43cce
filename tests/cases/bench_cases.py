#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_cases.py  Sign-off bench on planted faults of a release
# ----------------------------------------------------------------------------
"""Runs the cases of the table for the given levels. Each case is a copy of
the level's sources with another release's RTL, a patch, or both, run
through the sign-off bench, after which each targeted run or loop part runs
alone with the bench that sign-off built, or in the simulator under a
wrapper bench of the copy. A case is as expected when the first failure of
every targeted run or part holds the text that the table gives. The
unchanged sources of the level go through the same steps and must pass
everywhere, the sign-off bench included.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import textwrap
import time

PLACEHOLDER = "PLACEHOLDER"
UNCHANGED = "unchanged"
CLOCK_PLUSARG = re.compile(r"\+\w+_period_ns=")

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True)
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--build", required=True, help="folder that holds release_LEVEL/src")
parser.add_argument("--design", required=True, help="design name of the sign-off configurations")
parser.add_argument("--work", required=True)
parser.add_argument("--record-dir", required=True)
parser.add_argument("--command", required=True, help="make command that writes the records")
parser.add_argument("--sim", help="simulator command, for runs under a wrapper bench")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--parallel", type=int, default=2, help="sign-off runs at a time")
parser.add_argument("--signoff-timeout", type=int, default=1800)
parser.add_argument("--run-timeout", type=int, default=900)
args = parser.parse_args()


def level_name(level):
    return level.replace("_", ".")


def level_sources(level):
    return os.path.join(args.build, f"release_{level}", "src")


# ============================================================================
# Table
# ============================================================================

# One row a targeted run or part: level | case | rtl | patch | bench | run |
# part | expected text. Rows of one case share its copy and its sign-off run.
cases = {}
notes = {}
for number, line in enumerate(open(args.table), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    fields = [field.strip() for field in line.split("|")]
    if len(fields) == 3 and fields[1] == "note":
        notes.setdefault(fields[0], []).append(fields[2])
        continue
    if len(fields) != 8 or not all(fields):
        sys.exit(f"bench_cases: {args.table}:{number}: eight fields expected, '-' for an empty one")
    level, name, rtl, patch, wrapper, run, part, expected = fields
    if level not in args.levels:
        continue
    if name == UNCHANGED:
        sys.exit(f"bench_cases: {args.table}:{number}: the case name '{UNCHANGED}' is taken by the sources")
    rtl = None if rtl == "-" else rtl
    patch = None if patch == "-" else patch
    case = cases.setdefault((level, name), {"level": level, "name": name, "rtl": rtl, "patch": patch,
                                            "targets": []})
    if (case["rtl"], case["patch"]) != (rtl, patch):
        sys.exit(f"bench_cases: {args.table}:{number}: case {name} of {level} takes another input here")
    case["targets"].append({"wrapper": None if wrapper == "-" else wrapper, "run": run,
                            "part": None if part == "-" else part, "expected": expected})

# ============================================================================
# Inputs
# ============================================================================

problems = []
for tool in ("signoff", "patch"):
    if not shutil.which(tool):
        problems.append(f"{tool} not found on PATH")
for level in args.levels:
    if not any(case["level"] == level for case in cases.values()):
        problems.append(f"no case of level {level} in {args.table}")
    config = f"signoff/{args.design}_{level}.toml"
    if not os.path.isfile(config):
        problems.append(f"{config} missing")
needed = {level: set() for level in args.levels}
for case in cases.values():
    needed[case["level"]].add(case["level"])
    if case["rtl"]:
        needed[case["level"]].add(case["rtl"])
    if case["patch"] and not os.path.isfile(case["patch"]):
        problems.append(f"{case['patch']} missing")
    if any(target["wrapper"] for target in case["targets"]):
        if not args.sim:
            problems.append(f"case {case['name']} runs under a wrapper bench, and no --sim was given")
        elif not shutil.which(shlex.split(args.sim)[0]):
            problems.append(f"simulator {shlex.split(args.sim)[0]} not found on PATH")
for level in sorted({level for levels in needed.values() for level in levels}):
    if not os.path.isfile(os.path.join(level_sources(level), "sources.ok")):
        problems.append(f"no sources of release {level_name(level)} in {level_sources(level)}")
if problems:
    print("\n".join(f"bench_cases: {problem}" for problem in dict.fromkeys(problems)))
    sys.exit("bench_cases: cannot run")

# The unchanged sources of each level take every target of its cases
jobs = []
for level in args.levels:
    targets = []
    for case in cases.values():
        for target in case["targets"]:
            if case["level"] == level and not any(
                    (seen["wrapper"], seen["run"], seen["part"]) == (target["wrapper"], target["run"], target["part"])
                    for seen in targets):
                targets.append(dict(target, expected=None))
    jobs.append({"level": level, "name": UNCHANGED, "rtl": None, "patch": None, "targets": targets})
jobs += list(cases.values())

# ============================================================================
# Copy of the sources
# ============================================================================


def rename_paths(value, old, new):
    if isinstance(value, str):
        return new + value[len(old):] if value.startswith(old) else value
    if isinstance(value, list):
        return [rename_paths(item, old, new) for item in value]
    if isinstance(value, dict):
        return {key: rename_paths(item, old, new) for key, item in value.items()}
    return value


def prepare(job, folder):
    source = level_sources(job["level"])
    copy = os.path.join(folder, "src")
    shutil.copytree(source, copy, ignore=shutil.ignore_patterns("sources.ok"))
    design = json.load(open(os.path.join(copy, "design.json")))

    # The RTL of another release brings its own macros
    if job["rtl"]:
        shutil.rmtree(os.path.join(copy, "rtl"))
        shutil.copytree(os.path.join(level_sources(job["rtl"]), "rtl"), os.path.join(copy, "rtl"))
        design["macros"] = json.load(open(os.path.join(level_sources(job["rtl"]), "design.json")))["macros"]

    if job["patch"]:
        with open(job["patch"]) as patch:
            result = subprocess.run(["patch", "-p1", "--fuzz=0", "--forward", "--no-backup-if-mismatch", "-d", copy],
                                    stdin=patch, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(folder, "patch.log"), "w") as log:
            log.write(result.stdout)
        if result.returncode != 0:
            return f"{job['patch']} does not apply (patch exit {result.returncode}), log in {folder}/patch.log"

    design = rename_paths(design, source.rstrip("/") + "/", copy + "/")
    with open(os.path.join(copy, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)

    config = open(f"signoff/{args.design}_{job['level']}.toml").read()
    config, count = re.subn(r'^design\s*=.*$', f'design  = "{copy}/design.json"', config, flags=re.M)
    if count != 1:
        return f"signoff/{args.design}_{job['level']}.toml has {count} design lines, 1 expected"
    with open(os.path.join(folder, "case.toml"), "w") as handle:
        handle.write(config)

    # The runs of a speed grade carry its clock periods, as sign-off passes them
    job["period"] = "%g" % design["clocks"][0]["period_ns"]
    job["clock_plusargs"] = list(dict.fromkeys(word for entry in design["bench"]["plusargs"]
                                               for word in entry.split() if CLOCK_PLUSARG.match(word)))
    job["design"] = design
    return None


# ============================================================================
# Runs
# ============================================================================


def run_signoff(job, folder):
    out = os.path.join(folder, "signoff")
    command = ["signoff", "run", os.path.join(folder, "case.toml"), "--only", "bench",
               "-j", str(args.threads), "--out", out]
    log = os.path.join(folder, "signoff.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.signoff_timeout).returncode
        except subprocess.TimeoutExpired:
            return f"sign-off timed out after {args.signoff_timeout} s, log in {log}"
    job["signoff_status"] = status
    job["signoff_lines"] = [line.rstrip() for line in open(log)
                            if re.match(r"(PASS|FAIL|ERROR) +bench|figures:", line)]
    report = os.path.join(out, "report.json")
    bench = json.load(open(report))["checks"].get("bench", {}) if os.path.isfile(report) else {}
    job["bench_status"] = bench.get("status")
    items = bench.get("items", [])
    job["items"] = (sum(item["status"] == "pass" for item in items), len(items))
    job["failed_runs"] = [re.sub(r",\w+_period_ns=[^,]*", "", item["name"][len("run/test="):]) for item in items
                          if item["name"].startswith("run/test=") and item["status"] != "pass"]
    job["bench"] = os.path.join(out, "bench", "obj", "bench")
    if job["bench_status"] not in ("pass", "fail"):
        return f"sign-off did not judge the bench (exit {status}), log in {log}"
    if not os.access(job["bench"], os.X_OK):
        return f"sign-off built no bench (exit {status}), log in {log}"
    return None


def target_name(target):
    name = f"loop part {target['part']}" if target["part"] else f"run {target['run']}"
    if target["wrapper"]:
        name += f" under {os.path.splitext(os.path.basename(target['wrapper']))[0]}"
    return name


# Cell and macro models, the copy's RTL and bench, and the wrapper last
def wrapper_files(job, folder, target):
    copy = os.path.join(folder, "src")
    wrapper = os.path.join(copy, target["wrapper"])
    if not os.path.isfile(wrapper):
        return None
    design = job["design"]
    cells = sorted(os.path.join(copy, "tb", "cells", name) for name in os.listdir(os.path.join(copy, "tb", "cells")))
    macros = [os.path.join(copy, "rtl", "sram_models", f"{macro}.v") for macro in design["macros"]]
    files = os.path.join(folder, os.path.splitext(os.path.basename(wrapper))[0] + ".f")
    with open(files, "w") as handle:
        for path in cells + macros + design["files"] + design["bench"]["files"] + [wrapper]:
            handle.write(os.path.realpath(path) + "\n")
    return files


def run_target(job, folder, target):
    plusargs = [f"+test={target['run']}"] + ([f"+loop_part={target['part']}"] if target["part"] else [])
    plusargs += job["clock_plusargs"] + [f"+period_ns={job['period']}"]
    stem = target["part"] or target["run"]
    if target["wrapper"]:
        files = wrapper_files(job, folder, target)
        if not files:
            target["first"], target["later"], target["clocks"], target["notes"] = "", [], "", []
            target["good"] = False
            target["verdict"] = f"cannot run: {target['wrapper']} is not in the copy"
            return
        stem = os.path.splitext(os.path.basename(target["wrapper"]))[0] + "." + stem
        command = shlex.split(args.sim) + ["-f", files] + plusargs
    else:
        command = [job["bench"], "+verilator+seed+1"] + plusargs
    log = os.path.join(folder, f"{stem}.log")
    target["log"] = log
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.run_timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output, status = (error.stdout or b"").decode(errors="replace"), None
    with open(log, "w") as handle:
        handle.write(output)
    lines = output.splitlines()

    # The bench's own failures first, then what the simulator reports
    errors = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
    failures = [line for line in lines if line.startswith("BENCH FAIL at")] or errors
    target["first"] = failures[0] if failures else ""
    target["later"] = failures[1:3]
    target["clocks"] = next((line for line in lines if line.startswith("clocks:")), "")
    started = not target["part"] or f"loop part {target['part']}" in lines
    finished = not target["part"] or f"loop part {target['part']}: done" in lines
    passed = status == 0 and "BENCH PASS" in lines and not errors and finished

    # Lines that the run or part prints of its own
    heads = (f"{target['part']}:" if target["part"] else f"{target['run']}:",)
    target["notes"] = list(dict.fromkeys(line for line in lines if line.startswith(heads)))

    if status is None:
        verdict, good = f"timed out after {args.run_timeout} s, log in {log}", False
    elif status < 0 or status > 128:
        verdict, good = f"crashed (exit {status}), log in {log}", False
    elif target["expected"] is None:
        good = passed
        verdict = "passes" if passed else f"FAILS (exit {status}): {target['first'] or 'no BENCH PASS line'}"
    elif passed:
        verdict, good = "PASSES, a failure was expected", False
    elif not target["first"]:
        verdict, good = f"fails with no BENCH FAIL line (exit {status}), log in {log}", False
    elif target["expected"].startswith(PLACEHOLDER):
        verdict, good = "fails, the table has no expected text yet", False
    elif not started:
        verdict, good = "fails before the part started", False
    elif target["expected"] in target["first"]:
        verdict, good = "fails as expected", True
    else:
        verdict, good = "fails for another reason", False
    target["verdict"], target["good"] = verdict, good


def run_job(job):
    start = time.time()
    folder = os.path.join(args.work, f"release_{job['level']}", job["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    job["folder"] = folder
    job["error"] = prepare(job, folder) or run_signoff(job, folder)
    if not job["error"]:
        for target in job["targets"]:
            run_target(job, folder, target)
        if job["name"] == UNCHANGED and (job["bench_status"] != "pass" or job["signoff_status"] != 0):
            job["error"] = f"the sign-off bench fails on the unchanged sources, log in {folder}/signoff.log"
    job["good"] = not job["error"] and all(target["good"] for target in job["targets"])
    job["seconds"] = time.time() - start
    return job


print(f"bench_cases: {len(jobs)} sign-off runs for release {', '.join(map(level_name, args.levels))}, "
      f"{args.parallel} at a time")
with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
    for job in pool.map(run_job, jobs):
        state = "as expected" if job["good"] else "NOT AS EXPECTED"
        print(f"==== {level_name(job['level'])} {job['name']}: {state} ({job['seconds']:.0f} s)")
        if job["error"]:
            print(f"  {job['error']}")
        for line in job.get("signoff_lines", [])[:1]:
            print(f"  {line}")
        for target in job["targets"]:
            if "verdict" in target:
                print(f"  {target_name(target)}: {target['verdict']}")
                if target["first"] and target["expected"] is not None:
                    print(f"    | {target['first']}")

# ============================================================================
# Records
# ============================================================================


def wrapped_table(header, rows, widths):
    lines = ["  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    for row in rows:
        cells = [textwrap.wrap(text, width) or [""] for text, width in zip(row, widths)]
        for index in range(max(len(cell) for cell in cells)):
            lines.append("  ".join((cell[index] if index < len(cell) else "").ljust(width)
                                   for cell, width in zip(cells, widths)).rstrip())
    return lines


def case_input(job):
    parts = []
    if job["rtl"]:
        parts.append(f"RTL of release {level_name(job['rtl'])}")
    if job["patch"]:
        parts.append(job["patch"])
    return ", ".join(parts) or "none"


def bench_text(job):
    if "bench_status" not in job:
        return "not run"
    passed, total = job["items"]
    return f"{job['bench_status'].upper()}, {passed} of {total} items passed"


missed = 0
for level in args.levels:
    level_jobs = [job for job in jobs if job["level"] == level]
    base = level_jobs[0]
    bad = [job for job in level_jobs if not job["good"]]
    missed += len(bad)
    # A bench that prints no clocks line runs at the periods of the design description
    clocks = next((target["clocks"] for job in level_jobs for target in job["targets"]
                   if target.get("clocks")), None)
    if not clocks and "design" in base:
        clocks = "clocks: " + ", ".join(f"{clock['port']} {clock['period_ns']:.3f} ns" for clock in
                                        base["design"]["clocks"] if clock["period_ns"] is not None)
        clocks += " (design description)"
    clocks = clocks or "clocks: not seen"
    clock_plusargs = " ".join(base.get("clock_plusargs", []))
    lines = [f"Generated by tests/cases/bench_cases.py ({args.command}) from {args.table}",
             f"Release {level_name(level)} bench cases on the sources of release {level_name(level)}",
             "",
             f"Sources: make BUILD=DIR RELEASE={level} sources, copied, with another release's",
             "RTL in place of the copy's rtl (and that release's macros in its design",
             "description), or with one case patch applied to the copy",
             "(patch -p1 --fuzz=0 --forward < PATCH), or both, and the copy's design",
             "description pointed at the copied files.",
             f"Command: signoff run CONFIG --only bench -j {args.threads} --out OUT, where CONFIG is",
             f"signoff/{args.design}_{level}.toml with design set to the copy's design",
             "description, then each targeted run or part alone with the bench that",
             "sign-off built: OUT/bench/obj/bench +verilator+seed+1 +test=RUN",
             f"[+loop_part=PART] {clock_plusargs + ' ' if clock_plusargs else ''}+period_ns={base.get('period', 'PERIOD')}",
             "A case is as expected when the first BENCH FAIL line of each targeted",
             "run or part holds the expected text. Its sign-off bench is recorded.",
             f"Clocks: {clocks.split(':', 1)[1].strip()}.",
             ""]
    if any(target["wrapper"] for target in base["targets"]):
        lines[-4:-4] = ["A run under a wrapper bench, which sign-off does not build, goes to the",
                        "simulator with the cell and macro models, RTL, bench and wrapper of the",
                        "copy, and the plusargs above without +verilator+seed+1."]

    lines.append("Unchanged sources")
    if base["error"]:
        lines.append(f"  {base['error']}")
    lines += [f"  {line}" for line in base.get("signoff_lines", [])]
    for target in base["targets"]:
        if "verdict" in target:
            lines.append(f"  {target_name(target)}: {target['verdict']}")
            lines += [f"    | {note}" for note in target["notes"]]
    lines.append("")

    rows = [[job["name"], bench_text(job), ", ".join(job.get("failed_runs", [])) or "-"]
            for job in level_jobs[1:]]
    lines += wrapped_table(["Case", "Sign-off bench", "Runs that fail"], rows, [20, 16, 40])
    lines.append("")

    lines.append("Targeted runs and parts")
    for job in level_jobs[1:]:
        lines.append(f"{job['name']}: {case_input(job)}")
        if job["error"]:
            lines.append(f"  {job['error']}")
        for target in job["targets"]:
            if "verdict" not in target:
                continue
            lines.append(f"  {target_name(target)}: {target['verdict']}")
            lines.append(f"    expected  {target['expected']}")
            lines.append(f"    first     {target['first'] or '(none)'}")
            lines += [f"    then      {line}" for line in target["later"]]
    lines.append("")

    for note in notes.get(level, []):
        lines += textwrap.wrap(note, 76) + [""]

    if bad:
        lines.append(f"Not as expected: {', '.join(job['name'] for job in bad)}")
    else:
        lines.append("Every case fails as expected, and the unchanged sources pass.")
    with open(os.path.join(args.record_dir, f"bench_cases_release_{level}.txt"), "w") as record:
        record.write("\n".join(lines) + "\n")
    print(f"release {level_name(level)}: {len(level_jobs) - len(bad)} of {len(level_jobs)} as expected, "
          f"record in {args.record_dir}/bench_cases_release_{level}.txt")

sys.exit(1 if missed else 0)
