#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_mix.py  Spare clusters by region against a reference layout
# ----------------------------------------------------------------------------
"""Counts the spare clusters of a layout by region and checks that every
cluster holds the same cells, by master (cell, size and threshold), as the
clusters of a reference layout. Exit status 0 only if every region has a
cluster, every cluster matches the reference mix, and the reference's own
clusters agree with one another."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
SPARE = re.compile(r"^spare_(?P<region>[a-z_]+?)_(?P<cluster>\d+)_(?P<kind>[a-z]+\d*)$")
REGIONS = ("intake", "size_table", "window", "return", "axi")


def read_clusters(path):
    clusters = collections.defaultdict(dict)
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            spare = SPARE.match(match.group(1))
            if spare:
                key = (spare.group("region"), int(spare.group("cluster")))
                clusters[key][spare.group("kind")] = match.group(2)
    if not clusters:
        raise SystemExit(f"{path}: no spare cells")
    return clusters


def spares_in_use(path):
    """Spare cells with a pin on a net other than their cluster's tie, as an
    ECO leaves the spares it takes."""
    in_use = set()
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"^\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            if net is None or re.match(r"^spare_.*_low$", net):
                continue
            for inst, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                if SPARE.match(inst):
                    in_use.add(inst)
    return in_use


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--reference", required=True, help="DEF whose clusters give the mix")
    args = parser.parse_args()

    reference = read_clusters(args.reference)
    mixes = {tuple(sorted(cells.items())) for cells in reference.values()}
    failures = []
    if len(mixes) != 1:
        failures.append(f"the reference holds {len(mixes)} different cluster mixes")
    mix = dict(sorted(next(iter(mixes))))

    clusters = read_clusters(args.layout)
    by_region = collections.Counter(region for region, _ in clusters)
    for (region, number), cells in sorted(clusters.items()):
        if cells != mix:
            changed = sorted(set(cells.items()) ^ set(mix.items()))
            failures.append(f"spare_{region}_{number}: differs from the mix in {changed}")
    for region in REGIONS:
        if by_region[region] == 0:
            failures.append(f"region {region} has no spare cluster")

    masters = collections.Counter(mix.values())
    print(f"Spare mix of {args.reference}: {sum(masters.values())} cells a cluster")
    for master, count in sorted(masters.items()):
        print(f"  {count} x {master}")
    print(f"Clusters of {args.layout} by region")
    for region in REGIONS:
        print(f"  {region:<12s} {by_region[region]:3d}")
    in_use = sorted(spares_in_use(args.layout))
    print(f"Spare cells in use, taken by an ECO: {len(in_use)}")
    for name in in_use:
        print(f"  {name}")
    matching = sum(1 for cells in clusters.values() if cells == mix)
    print(f"FIGURE spare_clusters {len(clusters)}")
    print(f"FIGURE spare_clusters_off_mix {len(clusters) - matching}")
    print(f"FIGURE spare_cells_in_use {len(in_use)}")
    print(f"FIGURE spare_cells_free {sum(len(cells) for cells in clusters.values()) - len(in_use)}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS every cluster holds the mix of the reference ({matching} clusters)")


if __name__ == "__main__":
    main()
