#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_compare.py  Floorplan and grid of a level against the base
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def section(text, name):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.M | re.S)
    return match.group(0) if match else None


def statements(block):
    return [" ".join(part.split()) for part in block.split(";") if part.strip()] if block else []


def floorplan(path):
    text = open(path).read()
    components = statements(section(text, "COMPONENTS"))
    placed = []
    for component in components:
        fields = component.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        master = fields[2]
        where = re.search(r"\+ (FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+)", component)
        if master.startswith(("fake", "TAPCELL")):
            # Taps are named by the order of insertion, macros by the RTL.
            name = fields[1] if master.startswith("fake") else ""
            placed.append((master, name) + (where.groups() if where else ("unplaced",)))
    die = re.search(r"^DIEAREA[^;]*;", text, re.M)
    return {
        "die area": [die.group(0)] if die else [],
        "rows": sorted(" ".join(line.split()) for line in re.findall(r"^ROW [^;]*;", text, re.M)),
        "tracks": re.findall(r"^TRACKS [^;]*;", text, re.M),
        "regions": statements(section(text, "REGIONS")),
        "pins": statements(section(text, "PINS")),
        "blockages": statements(section(text, "BLOCKAGES")),
        "macros and taps": sorted(placed),
    }


def grid(path):
    text = open(path).read()
    nets = section(text, "SPECIALNETS")
    return {"supply nets": statements(nets)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-floorplan", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--base-grid", required=True)
    parser.add_argument("--grid", required=True)
    args = parser.parse_args()

    items = []
    for reader, base, level in ((floorplan, args.base_floorplan, args.floorplan), (grid, args.base_grid, args.grid)):
        before, after = reader(base), reader(level)
        for name in before:
            if not before[name]:
                items.append((name, False, f"nothing read from {base}"))
                continue
            same = before[name] == after[name]
            changed = sum(1 for a, b in zip(before[name], after[name]) if a != b) + abs(len(before[name]) - len(after[name]))
            items.append((name, same, f"{len(before[name])} statements" + ("" if same else f", {changed} differ")))

    failed = 0
    for name, same, detail in items:
        print(f"{'PASS' if same else 'FAIL'}  {name:<16} {detail}")
        failed += not same
    print(f"FIGURE floorplan_items_differing {failed}")
    print(f"{len(items) - failed} of {len(items)} items as in the base")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
