#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_compare.py  Before-and-after table of two sign-off reports
# ----------------------------------------------------------------------------
"""Print an RST table of the main figures of two sign-off report.json files.

A figure missing from either report fails the script, so that a table is
never written with a hole in it.
"""

import argparse
import json
import sys

# Figure, label, scale, unit
FIGURES = [
    ("setup_slack_func_SS_ns", "Setup slack, func, SS", 1000, "ps"),
    ("setup_slack_func_TT_ns", "Setup slack, func, TT", 1000, "ps"),
    ("setup_slack_func_FF_ns", "Setup slack, func, FF", 1000, "ps"),
    ("setup_slack_shift_SS_ns", "Setup slack, shift, SS", 1000, "ps"),
    ("setup_slack_shift_TT_ns", "Setup slack, shift, TT", 1000, "ps"),
    ("setup_slack_shift_FF_ns", "Setup slack, shift, FF", 1000, "ps"),
    ("hold_slack_func_SS_ns", "Hold slack, func, SS", 1000, "ps"),
    ("hold_slack_func_TT_ns", "Hold slack, func, TT", 1000, "ps"),
    ("hold_slack_func_FF_ns", "Hold slack, func, FF", 1000, "ps"),
    ("hold_slack_shift_SS_ns", "Hold slack, shift, SS", 1000, "ps"),
    ("hold_slack_shift_TT_ns", "Hold slack, shift, TT", 1000, "ps"),
    ("hold_slack_shift_FF_ns", "Hold slack, shift, FF", 1000, "ps"),
    ("ir_drop_pct", "Static IR drop, worst rail", 1, "%"),
    ("placed_cells", "Placed standard cells", 1, ""),
    ("synth_cells", "Synthesized cells", 1, ""),
    ("registers", "Registers", 1, ""),
    ("utilisation_pct", "Core utilization", 1, "%"),
    ("wire_length_um", "Wire length", 1, "um"),
    ("vias", "Vias", 1, ""),
    ("power_mw", "Power on the workload", 1, "mW"),
    ("leakage_power_mw", "Leakage power", 1, "mW"),
    ("clock_power_mw", "Clock power", 1, "mW"),
    ("drc_violations", "DRC violations", 1, ""),
    ("router_violations", "Router violations", 1, ""),
]


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"release_compare: can't read {path}: {error}")


def value(figures, name, scale):
    if name not in figures or figures[name] is None:
        raise KeyError(name)
    number = figures[name] * scale
    if abs(number - round(number)) < 1e-9:
        return f"{round(number):,}"
    if abs(number) >= 10000:
        return f"{number:,.0f}"
    return f"{number:,.1f}" if abs(number) >= 10 else f"{number:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="report.json of the earlier run")
    parser.add_argument("--after", required=True, help="report.json of the later run")
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--after-name", default="after")
    args = parser.parse_args()

    before = load(args.before).get("figures", {})
    after = load(args.after).get("figures", {})

    rows = []
    missing = []
    for name, label, scale, unit in FIGURES:
        try:
            rows.append((f"{label}{', ' + unit if unit else ''}",
                         value(before, name, scale), value(after, name, scale)))
        except KeyError as error:
            missing.append(str(error))
    if missing:
        sys.exit(f"release_compare: figures missing from a report: {', '.join(sorted(set(missing)))}")

    widths = [max(len(row[column]) for row in rows + [("Figure", args.before_name, args.after_name)])
              for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in
                    zip(("Figure", args.before_name, args.after_name), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join([row[0].ljust(widths[0])] + [text.rjust(width) for text, width in
                                                       zip(row[1:], widths[1:])]).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
