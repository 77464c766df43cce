#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_record.py  Clock tables per region for a run record
# ----------------------------------------------------------------------------
"""Reads the clock reports of both modes at SS and FF and prints one RST table
per domain and region, with the leaf clock gates of each region where there
are any, and the tables of mean insertion against its reference and of port
registers where the reports judge them.

Exit status 1 if a report is missing, older than the layout, cut short, or
names another layout than the rest.
"""

import argparse
import os
import re
import sys

COLUMNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
REGIONS = {
    "core": ["intake", "size_table", "window", "return", "ungated", "all"],
    "mc": ["axi", "ungated", "all"],
}
FIELDS = ["sinks", "earliest", "latest", "skew", "port", "root_mux", "trunk", "gate", "tree", "slew"]
ROWS = [
    ("sinks", "Sinks"),
    ("earliest", "Insertion, earliest sink"),
    ("mean", "Insertion, mean"),
    ("latest", "Insertion, latest sink"),
    ("skew", "Skew"),
    ("port", "Port to root mux"),
    ("root_mux", "Root mux"),
    ("trunk", "Trunk to gate"),
    ("gate", "Gate, CLK to GCLK"),
    ("tree", "Tree to latest sink"),
    ("slew", "Worst clock-pin slew"),
    ("verdict", "Insertion and skew"),
]
# Rows of the regions with leaf clock gates (release 1.3 on), from the
# report's table of leaf gates by region
LEAF_ROWS = [
    ("leaf_gates", "Leaf gates"),
    ("leaf_gated", "Behind leaf gates, sinks: min/mean/max"),
    ("leaf_direct", "No leaf gate, sinks: min/mean/max"),
    ("leaf_gap", "Mean, no leaf gate less behind"),
]


class Unreadable(Exception):
    pass


# ============================================================================
# Reports
# ============================================================================

def pick_log(path):
    """A failed report keeps its log as PATH.tmp: the newer of the two is read."""
    found = [p for p in (path, path + ".tmp") if os.path.isfile(p)]
    if not found:
        raise Unreadable(f"{path}: no report (run make clock_report first)")
    return max(found, key=os.path.getmtime)


def section(lines, title):
    """Lines after the first line that starts with TITLE, up to a blank line."""
    for index, line in enumerate(lines):
        if line.startswith(title):
            body = []
            for rest in lines[index + 1:]:
                if not rest.strip():
                    break
                body.append(rest)
            return line, body
    return None, []


def read_report(path, mode, corner):
    lines = open(path).read().splitlines()
    header, body = section(lines, f"Clock record, {mode} mode at {corner}")
    if header is None:
        raise Unreadable(f"{path}: no clock record for {mode} at {corner}")
    report = {"path": path, "rows": {}, "pins": {}, "roots": {}}

    inputs = re.match(r"\s+inputs: layout (\S+), parasitics (.+), constraints (\S+)$", body[0])
    limits = re.match(r"\s+limits: insertion (\S+) ps and skew (\S+) ps \((judged here|not judged here)\), "
                      r"slew (\S+) ps$", body[1])
    if not inputs or not limits:
        raise Unreadable(f"{path}: no inputs or limits line")
    report["layout"], report["parasitics"], report["constraints"] = inputs.groups()
    report["insertion_limit"], report["skew_limit"] = limits.group(1), limits.group(2)
    report["judged"] = limits.group(3) == "judged here"
    report["slew_limit"] = limits.group(4)

    for line in body[3:]:
        parts = line.split(None, 13)
        if len(parts) < 14:
            raise Unreadable(f"{path}: short record line: {line.strip()}")
        clock, domain, region = parts[:3]
        report["rows"][(domain, region)] = dict(zip(FIELDS, parts[3:13]), clock=clock, verdict=parts[13])

    _, body = section(lines, f"Clock arrivals, {mode} mode at {corner}")
    for line in body[1:]:
        parts = line.split()
        if len(parts) >= 8 and (parts[1], parts[2]) in report["rows"]:
            report["rows"][(parts[1], parts[2])]["mean"] = parts[5]
    for row in report["rows"].values():
        row.setdefault("mean", "-")

    report["leaf"] = {}
    _, body = section(lines, f"Leaf clock gates by region, {mode} mode at {corner}")
    for line in body[1:]:
        parts = line.split()
        if len(parts) == 13 and line.startswith("  "):
            gated, direct = parts[4:8], parts[8:12]
            report["leaf"][(parts[1], parts[2])] = {
                "leaf_gates": parts[3],
                "leaf_gated": f"{gated[0]}: {'/'.join(gated[1:])}" if gated[0] != "0" else "0",
                "leaf_direct": f"{direct[0]}: {'/'.join(direct[1:])}" if direct[0] != "0" else "0",
                "leaf_gap": parts[12],
            }

    report["mean_ref"] = {}
    _, body = section(lines, f"Mean insertion against the reference, {mode} mode at {corner}")
    for line in body[1:]:
        parts = line.split(None, 6)
        if len(parts) == 7 and line.startswith("  ") and not line.strip().startswith("FAIL"):
            report["mean_ref"][(parts[0], parts[1])] = parts[2:]

    report["ports"] = {}
    _, body = section(lines, f"Port registers, {mode} mode at {corner}")
    for line in body[1:]:
        parts = line.split()
        if len(parts) >= 9 and parts[0].startswith(("clk", "scan")):
            verdict = " ".join(parts[7:-2]) if parts[7] == "FAIL" else parts[7]
            report["ports"][(parts[0], parts[1])] = {"count": parts[2], "mean": parts[3], "worst": parts[4],
                                                     "limit": parts[5], "over": parts[6], "verdict": verdict,
                                                     "pin": parts[-2]}

    report["faults"] = [line.strip() for line in lines
                        if line.startswith(("  FAIL structure:", "  FAIL region:"))]

    _, body = section(lines, f"Clock record pins, {mode} mode at {corner}")
    for line in body:
        parts = line.split()
        if len(parts) == 6:
            report["pins"][(parts[1], parts[2])] = parts[3:]

    _, body = section(lines, f"Root muxes and clock gates, {mode} mode at {corner}")
    for line in body[1:]:
        parts = line.split()
        if len(parts) == 8 and parts[2] == "root":
            report["roots"][parts[1]] = parts[3].rsplit("/", 1)[-1]

    ending = [line for line in lines if line.startswith("CLOCK REPORT ")]
    if not ending:
        raise Unreadable(f"{path}: the report did not finish")
    report["result"] = ending[-1].split()[2]
    if not report["rows"]:
        raise Unreadable(f"{path}: empty clock record")
    return report


def late_derates(paths):
    """Late derates on cells and nets that apply to the whole design."""
    found = set()
    for path in paths:
        try:
            text = open(path).read()
        except OSError:
            return None
        cells = re.search(r"^set_timing_derate\s+-late\s+([\d.]+)\s+-cell_delay\s*$", text, re.M)
        nets = re.search(r"^set_timing_derate\s+-late\s+([\d.]+)\s+-net_delay\s*$", text, re.M)
        if not cells or not nets:
            return None
        found.add((cells.group(1), nets.group(1)))
    return found.pop() if len(found) == 1 else None


# ============================================================================
# Tables
# ============================================================================

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def region_table(reports, domain, region):
    cells = {}
    for key in COLUMNS:
        row = reports[key]["rows"].get((domain, region))
        if row is None:
            raise Unreadable(f"{reports[key]['path']}: no record of {domain} {region}")
        values = dict(row)
        if not reports[key]["judged"]:
            values["verdict"] = "not judged"
        if values["root_mux"] != "-":
            values["root_mux"] += f" ({reports[key]['roots'].get(domain, '?')})"
        cells[key] = values

    judged = [key for key in COLUMNS if reports[key]["judged"]]
    judged_at = " and ".join(sorted({corner for _, corner in judged})) or "none"
    slew_limits = {}
    for mode, corner in COLUMNS:
        slew_limits.setdefault(reports[(mode, corner)]["slew_limit"], set()).add(corner)
    limits = {
        "latest": f"{reports[judged[0]]['insertion_limit']} at {judged_at}" if judged else "",
        "skew": f"{reports[judged[0]]['skew_limit']} at {judged_at}" if judged and region == "all" else "",
        "slew": ", ".join(f"{limit} at {' and '.join(sorted(corners, reverse=True))}"
                          for limit, corners in sorted(slew_limits.items())),
    }
    rows = []
    for field, label in ROWS:
        rows.append([label] + [cells[key][field] for key in COLUMNS] + [limits.get(field, "")])
    if region != "all" and any(reports[key]["leaf"] for key in COLUMNS) \
            and any(reports[key]["leaf"].get((domain, region), {}).get("leaf_gates", "0") != "0" for key in COLUMNS):
        for field, label in LEAF_ROWS:
            rows.append([label] + [reports[key]["leaf"].get((domain, region), {}).get(field, "-") for key in COLUMNS]
                        + [""])
    return table(["Figure"] + [f"{mode} {corner}" for mode, corner in COLUMNS] + ["Limit"], rows)


def sink_sentence(reports, domain, region):
    """Latest sink and worst slew pin at SS, once if both modes agree."""
    parts = []
    for index, label in ((1, "latest sink"), (2, "worst slew pin")):
        pins = {mode: reports[(mode, "SS")]["pins"].get((domain, region), ["-"] * 3)[index]
                for mode in ("func", "shift")}
        if pins["func"] == pins["shift"]:
            parts.append(f"The {label} at SS is ``{pins['func']}`` in both modes.")
        else:
            parts.append(f"The {label} at SS is ``{pins['func']}`` in func mode and ``{pins['shift']}``"
                         " in shift mode.")
    return parts


def record(reports, script):
    layouts = {(r["layout"], r["parasitics"]) for r in reports.values()}
    if len(layouts) != 1:
        raise Unreadable(f"the reports name different layouts: {sorted(layouts)}")
    layout, parasitics = layouts.pop()
    constraints = sorted({r["constraints"] for r in reports.values()})
    derates = late_derates(constraints)
    if not derates:
        derate_text = "the late derates of the constraints"
    elif derates[0] == derates[1]:
        derate_text = f"the late derate of {derates[0]} on cells and nets that the constraints apply"
    else:
        derate_text = (f"the late derate of {derates[0]} on cells and {derates[1]} on nets that the "
                       "constraints apply")
    judged = sorted({corner for (_, corner), r in reports.items() if r["judged"]})

    out = ["Clock record by region", "======================", ""]
    text = (f"Generated by {script} from the clock reports "
            + ", ".join(f"``{reports[key]['path']}``" for key in COLUMNS)
            + f", made on the layout ``{layout}`` with the parasitics ``{parasitics}`` and the constraints "
            + ", ".join(f"``{path}``" for path in constraints) + ". "
            "Times are in ps. Arrivals and stage delays are late arrivals of the rising edge, with "
            f"{derate_text}. Insertion and skew are judged at {' and '.join(judged) or 'no corner'}, and slew at "
            "each corner. The stage delays follow the path to the latest sink of the region, and the root mux "
            "gives its input pin in brackets. The ungated branch has no gate, so its tree is counted from the "
            "root mux output, and a whole domain has no single path below the root. The reports ended as "
            "follows: "
            + ", ".join(f"{mode} {corner} {reports[(mode, corner)]['result']}" for mode, corner in COLUMNS) + ".")
    if any(r["path"].endswith(".tmp") for r in reports.values()):
        text += " A failed report keeps its log as .tmp."
    out += wrap(text) + [""]

    for domain, regions in REGIONS.items():
        clocks = ", ".join(f"{reports[(mode, 'SS')]['rows'].get((domain, 'all'), {}).get('clock', '?')} "
                           f"in {mode} mode" for mode in ("func", "shift"))
        for region in regions:
            if region == "all":
                title = f"{domain} domain, all regions"
                lead = f"All regions of the {domain} domain ({clocks}) together"
            else:
                title = f"{domain} domain, {region} region"
                lead = f"The {region} region of the {domain} domain ({clocks})"
            out += [title, "-" * len(title), ""]
            out += wrap(f"{lead} gave the following figures.") + [""]
            out += region_table(reports, domain, region) + [""]
            out += wrap(" ".join(sink_sentence(reports, domain, region))) + [""]
    out += judged_tables(reports)
    return "\n".join(out)


def judged_tables(reports):
    """Mean insertion against its reference and port registers, where judged."""
    out = []
    keys = [key for key in COLUMNS if reports[key]["mean_ref"]]
    if keys:
        title = "Mean insertion against the reference"
        out += [title, "-" * len(title), ""]
        out += wrap("The mean insertion of each domain against the reference that the level is held to, "
                    f"within the tolerance given, in ps (columns {', '.join(' '.join(key) for key in keys)}).") + [""]
        rows = []
        for clock, domain in sorted({item for key in keys for item in reports[key]["mean_ref"]}):
            for index, label in ((0, "mean"), (1, "reference"), (2, "change"), (4, "verdict")):
                rows.append([f"{clock} {domain} {label}"]
                            + [(reports[key]["mean_ref"].get((clock, domain)) or ["-"] * 5)[index] for key in keys])
        out += table(["Figure"] + [" ".join(key) for key in keys], rows) + [""]
    keys = [key for key in COLUMNS if reports[key]["ports"]]
    if keys:
        title = "Port registers"
        out += [title, "-" * len(title), ""]
        out += wrap("Registers on port paths, as sign-off finds them, against the mean arrival of their domain, "
                    "in ps: the farthest of them, its register and the count over the limit.") + [""]
        rows = []
        for clock, domain in sorted({item for key in keys for item in reports[key]["ports"]}):
            for field, label in (("count", "registers"), ("worst", "farthest from the mean"), ("limit", "limit"),
                                 ("over", "over the limit"), ("verdict", "verdict")):
                rows.append([f"{clock} {domain} {label}"]
                            + [reports[key]["ports"].get((clock, domain), {}).get(field, "-") for key in keys])
        out += table(["Figure"] + [" ".join(key) for key in keys], rows) + [""]
        for key in keys:
            for (clock, domain), entry in sorted(reports[key]["ports"].items()):
                out += wrap(f"{' '.join(key)}, {clock}: the farthest port register is ``{entry['pin']}``.")
        out += [""]
    faults = sorted({fault for key in COLUMNS for fault in reports[key]["faults"]})
    if faults:
        title = "Structure and regions"
        out += [title, "-" * len(title), ""] + [f"- {fault}" for fault in faults] + [""]
    return out


def wrap(text, width=78):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", required=True, help="folder of the clock reports (MODE_CORNER.log)")
    parser.add_argument("--layout", nargs="+", default=[], help="layout files the reports must be newer than")
    parser.add_argument("--out", help="file to write the record to, as well as printing it")
    args = parser.parse_args()

    try:
        reports = {}
        for mode, corner in COLUMNS:
            path = pick_log(os.path.join(args.reports, f"{mode}_{corner}.log"))
            for source in args.layout:
                if os.path.getmtime(source) > os.path.getmtime(path):
                    raise Unreadable(f"{path} is older than {source}: run make clock_report again")
            reports[(mode, corner)] = read_report(path, mode, corner)
        text = record(reports, "scripts/clock_record.py")
    except (Unreadable, OSError) as error:
        print(f"clock_record: {error}", file=sys.stderr)
        return 1
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
