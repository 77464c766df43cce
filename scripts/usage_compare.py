#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# usage_compare.py  Gcell usage of global routes by direction and region
# ----------------------------------------------------------------------------
"""Reads the usage maps that flow/route_usage.tcl writes (one line per gcell
and layer) and the region guides of each layout's floorplan DEF, and prints,
for each layout side by side: the gcells over 90% and over 100% per
direction, the mean and 95th percentile of the horizontal and vertical
usage in each region, and the fullest gcells per direction with the region
they lie in. A gcell's usage in a direction is the sum of the tracks taken on
that direction's layers over the sum of their capacity.

Exit status 0 when every map and DEF was read, 2 otherwise. The script
judges nothing; with --window-limit it also fails (exit 1) when the window's
mean horizontal wires per gcell in the last layout are above those of the
first, and with --horizontal-limit NAME the same for a region or a box.
A box (--box) is a named rectangle of one layout, such as the channel
between two macro rows, whose gcells are counted apart from the regions. Wires count the global routes alone, so layouts whose layer reserves
differ compare on them, not on usage.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

DIRECTIONS = ("horizontal", "vertical")


class Unreadable(Exception):
    pass


def read_regions(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if not units or not section:
        raise Unreadable(f"{path}: no UNITS or REGIONS section")
    dbu = float(units.group(1))
    regions = {}
    for name, body in re.findall(r"^\s*- (\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", section.group(1), re.M):
        points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]
        if len(points) % 2:
            raise Unreadable(f"{path}: region {name} has an odd number of points")
        regions[name] = [points[index] + points[index + 1] for index in range(0, len(points), 2)]
    if not regions:
        raise Unreadable(f"{path}: no region")
    return regions


def region_of(regions, x, y):
    for name, boxes in regions.items():
        for x0, y0, x1, y1 in boxes:
            if x0 <= x < x1 and y0 <= y < y1:
                return name
    return "none"


def read_usage(path):
    cells = defaultdict(lambda: {direction: [0, 0, 0] for direction in DIRECTIONS})
    boxes = {}
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle)
            for row in reader:
                key = (int(row["column"]), int(row["row"]))
                direction = row["direction"]
                if direction not in DIRECTIONS:
                    raise Unreadable(f"{path}: direction {direction}")
                cells[key][direction][0] += int(row["usage"])
                cells[key][direction][1] += int(row["capacity"])
                cells[key][direction][2] += int(row["wires"])
                boxes[key] = tuple(float(row[name]) for name in ("x0", "y0", "x1", "y1"))
    except (OSError, KeyError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if not cells:
        raise Unreadable(f"{path}: no gcell")
    return cells, boxes


def percentile(values, share):
    if not values:
        return None
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def summarize(label, usage_path, def_path, top, named_boxes=()):
    regions = read_regions(def_path)
    cells, boxes = read_usage(usage_path)
    ratio = {direction: {} for direction in DIRECTIONS}
    wires = {direction: {} for direction in DIRECTIONS}
    for key, parts in cells.items():
        for direction in DIRECTIONS:
            used, capacity, wire_count = parts[direction]
            if capacity > 0:
                ratio[direction][key] = used / capacity
                wires[direction][key] = wire_count
    where = {}
    for key, (x0, y0, x1, y1) in boxes.items():
        where[key] = region_of(regions, (x0 + x1) / 2, (y0 + y1) / 2)
    summary = {"label": label, "over": {}, "regions": {}, "fullest": {}}
    for direction in DIRECTIONS:
        values = ratio[direction]
        summary["over"][direction] = (sum(1 for value in values.values() if value > 0.9),
                                      sum(1 for value in values.values() if value > 1.0), len(values))
        by_region = defaultdict(list)
        wires_by_region = defaultdict(list)
        for key, value in values.items():
            by_region[where[key]].append(value)
            wires_by_region[where[key]].append(wires[direction][key])
        for name, (bx0, by0, bx1, by1) in named_boxes:
            inside = [key for key in values
                      if bx0 <= (boxes[key][0] + boxes[key][2]) / 2 < bx1 and by0 <= (boxes[key][1] + boxes[key][3]) / 2 < by1]
            if not inside:
                raise Unreadable(f"{label}: no gcell in box {name}")
            by_region[name] = [values[key] for key in inside]
            wires_by_region[name] = [wires[direction][key] for key in inside]
        for name, region_values in by_region.items():
            region_wires = wires_by_region[name]
            summary["regions"].setdefault(name, {})[direction] = (
                sum(region_values) / len(region_values), percentile(region_values, 0.95), len(region_values),
                sum(region_wires) / len(region_wires))
        fullest = sorted(values.items(), key=lambda item: (-item[1], item[0]))[:top]
        summary["fullest"][direction] = [(value, boxes[key], where[key]) for key, value in fullest]
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("LABEL", "USAGE", "DEF"),
                        help="label, usage map and the DEF holding the region guides")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--window-limit", action="store_true",
                        help="fail if the last layout's window has more horizontal wires per gcell than the first's")
    parser.add_argument("--box", nargs=6, action="append", default=[],
                        metavar=("LABEL", "NAME", "X0", "Y0", "X1", "Y1"), help="a named box of one layout, in um")
    parser.add_argument("--horizontal-limit", action="append", default=[], metavar="NAME",
                        help="fail if the last layout has more horizontal wires per gcell in this region or box than the first")
    args = parser.parse_args()
    named = defaultdict(list)
    try:
        for label, name, *corners in args.box:
            named[label].append((name, tuple(float(value) for value in corners)))
    except ValueError as error:
        print(f"unreadable: --box {error}")
        print("FIGURE usage_compare unreadable")
        return 2
    unknown = set(named) - {label for label, _, _ in args.layout}
    if unknown:
        print(f"unreadable: --box for no layout {' '.join(sorted(unknown))}")
        print("FIGURE usage_compare unreadable")
        return 2
    try:
        summaries = [summarize(label, usage, def_path, args.top, named[label]) for label, usage, def_path in args.layout]
    except Unreadable as error:
        print(f"unreadable: {error}")
        print("FIGURE usage_compare unreadable")
        return 2

    labels = [summary["label"] for summary in summaries]
    print("Gcells over 90% and over 100% per direction")
    print(f"  {'direction':<11}" + "".join(f"{label:>26}" for label in labels))
    for direction in DIRECTIONS:
        cells = []
        for summary in summaries:
            over90, over100, total = summary["over"][direction]
            cells.append(f"{over90} / {over100} of {total}")
        print(f"  {direction:<11}" + "".join(f"{cell:>26}" for cell in cells))
    print()
    print("Usage per region, mean and 95th percentile in percent, and wires per gcell")
    names = sorted({name for summary in summaries for name in summary["regions"]})
    for direction in DIRECTIONS:
        print(f"  {direction}")
        for name in names:
            cells = []
            for summary in summaries:
                figures = summary["regions"].get(name, {}).get(direction)
                cells.append("-" if figures is None else
                             f"{100 * figures[0]:.1f} / {100 * figures[1]:.1f} / {figures[3]:.2f}")
            print(f"    {name:<11}" + "".join(f"{cell:>26}" for cell in cells))
    for summary in summaries:
        print()
        print(f"Fullest gcells of {summary['label']}")
        for direction in DIRECTIONS:
            for value, (x0, y0, x1, y1), region in summary["fullest"][direction]:
                print(f"  {direction:<11} {100 * value:6.1f}%  ({x0:7.2f}, {y0:6.2f}) ({x1:7.2f}, {y1:6.2f})  {region}")

    for summary in summaries:
        tag = summary["label"].replace(".", "_")
        for direction in DIRECTIONS:
            over90, over100, _ = summary["over"][direction]
            print(f"FIGURE usage_{tag}_{direction}_over90 {over90}")
            print(f"FIGURE usage_{tag}_{direction}_over100 {over100}")
        window = summary["regions"].get("window", {}).get("horizontal")
        print(f"FIGURE usage_{tag}_window_horizontal_mean_pct "
              f"{'unreadable' if window is None else f'{100 * window[0]:.1f}'}")
        print(f"FIGURE usage_{tag}_window_horizontal_wires "
              f"{'unreadable' if window is None else f'{window[3]:.2f}'}")
    if args.window_limit:
        first = summaries[0]["regions"].get("window", {}).get("horizontal")
        last = summaries[-1]["regions"].get("window", {}).get("horizontal")
        if first is None or last is None:
            print("no window region in a layout")
            return 2
        if last[3] > first[3]:
            print(f"FAIL window horizontal wires per gcell {last[3]:.2f} over {first[3]:.2f}")
            return 1
        print(f"PASS window horizontal wires per gcell {last[3]:.2f}, at most {first[3]:.2f}")
    failed = False
    for name in args.horizontal_limit:
        first = summaries[0]["regions"].get(name, {}).get("horizontal")
        last = summaries[-1]["regions"].get(name, {}).get("horizontal")
        if first is None or last is None:
            print(f"no region or box {name} in a layout")
            return 2
        tag = name.replace(" ", "_")
        print(f"FIGURE usage_{tag}_horizontal_wires {last[3]:.2f}")
        if last[3] > first[3]:
            print(f"FAIL {name} horizontal wires per gcell {last[3]:.2f} over {first[3]:.2f}")
            failed = True
        else:
            print(f"PASS {name} horizontal wires per gcell {last[3]:.2f}, at most {first[3]:.2f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
