#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilization.py  Core utilization of the placed design
# ----------------------------------------------------------------------------
"""Utilization as the floorplan plans it: standard cells with taps, plus
macros, over the core area, fill left out. The plan takes it on the
scan-inserted netlist, so cells that the flow adds beside that netlist, such
as spare cells, can be left out by name; their area is printed apart.

Exit status 1 if the figure is off the target by more than the tolerance or
the DEF or LEF cannot be read.
"""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Unreadable, core_box, read_def, read_lefs  # noqa: E402


def utilization(design, masters, leave_out=()):
    dbu = design["dbu"]
    core = core_box(design, masters)
    areas = {"standard cells": 0.0, "taps": 0.0, "macros": 0.0}
    left_out = [0, 0.0]
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Unreadable(f"no LEF size for {component['master']}")
        if component["origin"] is None:
            raise Unreadable(f"{name} is not placed")
        kind = master["class"]
        area = master["size"][0] * master["size"][1]
        if kind.startswith("CORE SPACER"):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in leave_out):
            left_out[0] += 1
            left_out[1] += area
            continue
        if kind.startswith("BLOCK"):
            areas["macros"] += area
        elif kind.startswith(("CORE WELLTAP", "ENDCAP")):
            areas["taps"] += area
        elif kind.startswith("CORE"):
            areas["standard cells"] += area
        else:
            raise Unreadable(f"{component['master']} has LEF class {kind}")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    return areas, core_area, left_out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, default=1.5, help="points")
    parser.add_argument("--leave-out", nargs="*", default=[],
                        help="instance name patterns of cells outside the planned netlist")
    args = parser.parse_args()

    try:
        areas, core_area, left_out = utilization(read_def(args.def_path), read_lefs(args.lef),
                                                 [pattern for pattern in args.leave_out if pattern])
        if core_area <= 0 or areas["standard cells"] <= 0:
            raise Unreadable("no core area or no standard cells")
    except (Unreadable, KeyError, ValueError) as error:
        print(f"utilization: {error}")
        print("FIGURE utilization_pct unreadable")
        return 1
    figure = 100.0 * sum(areas.values()) / core_area
    for kind, area in areas.items():
        print(f"{kind:<16}{area:>10.1f} um2 {100.0 * area / core_area:>6.2f}%")
    print(f"{'core':<16}{core_area:>10.1f} um2")
    if args.leave_out:
        with_left_out = 100.0 * (sum(areas.values()) + left_out[1]) / core_area
        print(f"left out: {left_out[0]} cells of {' '.join(args.leave_out)}, {left_out[1]:.1f} um2; "
              f"with them {with_left_out:.2f}%")
    print(f"utilization {figure:.2f}%, target {args.target:g} +- {args.tolerance:g}")
    print(f"FIGURE utilization_pct {figure:.2f}")
    return 0 if abs(figure - args.target) <= args.tolerance else 1


if __name__ == "__main__":
    sys.exit(main())
