#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py  Share of SLVT cells in a placed design
# ----------------------------------------------------------------------------
"""Counts the standard cells of a DEF by threshold-voltage flavour.

Taps and fill are left out, and macros are not standard cells. Exit status 1
if the SLVT share is over the limit or the DEF or LEF cannot be read.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Unreadable, def_statements, read_lefs  # noqa: E402

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LEFT_OUT = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def count_flavours(def_path, masters):
    try:
        text = open(def_path).read()
    except OSError as error:
        raise Unreadable(f"DEF {def_path}: {error}")
    components = def_statements(text, "COMPONENTS")
    if not components:
        raise Unreadable(f"DEF {def_path}: no COMPONENTS")
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    for words in components:
        if len(words) < 2:
            raise Unreadable(f"DEF {def_path}: component {' '.join(words)}")
        master = masters.get(words[1])
        if master is None:
            raise Unreadable(f"no LEF for {words[1]}")
        kind = master["class"]
        if kind.startswith("BLOCK") or kind.startswith(LEFT_OUT):
            continue
        if not kind.startswith("CORE"):
            raise Unreadable(f"{words[1]} has LEF class {kind}")
        match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", words[1])
        if not match:
            raise Unreadable(f"no flavour in the name {words[1]}")
        counts[FLAVOURS[match.group(1)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent")
    args = parser.parse_args()

    try:
        counts = count_flavours(args.def_path, read_lefs(args.lef))
        total = sum(counts.values())
        if total == 0:
            raise Unreadable("no standard cells")
    except Unreadable as error:
        print(f"slvt_share: {error}")
        print("FIGURE slvt_share_pct unreadable")
        return 1
    share = 100.0 * counts["SLVT"] / total
    print(f"{'flavour':<8}{'cells':>8}{'share':>9}")
    for flavour, count in counts.items():
        print(f"{flavour:<8}{count:>8}{100.0 * count / total:>8.1f}%")
    print(f"{'all':<8}{total:>8}")
    print(f"SLVT {share:.1f}% of {total} standard cells, limit {args.limit:g}%")
    print(f"FIGURE slvt_share_pct {share:.1f}")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
