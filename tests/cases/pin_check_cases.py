#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_check_cases.py  Bad pin copies that the pin check must reject
# ----------------------------------------------------------------------------
"""Writes faulty copies of a layout and runs the pin check on each, with the
layout itself as the reference, and once on the layout alone.

A case passes when the check exits with the expected status, prints its
figures and, for a miss, names the edited pins in a FAIL line. The moved
pin is the first south pin by name, the swapped pins the two westmost north
pins, and the pin put on M4 the first south pin by name that is on another
layer.
"""

import argparse
import os
import re
import subprocess
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "pin_check.py")
sys.path.insert(0, os.path.dirname(CHECK))
import pin_check  # noqa: E402

TRACK_UM = Fraction("0.048")
PLACEMENT = re.compile(r"(\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")


# ============================================================================
# DEF edits
# ============================================================================

def pins_section(text):
    start = text.index("\nPINS ") + 1
    return start, text.index("\nEND PINS", start)


def statement(text, name):
    """Span of the PINS statement of one pin."""
    start, end = pins_section(text)
    match = re.compile(r"^\s*- " + re.escape(name) + r" .*?;", re.M | re.S).search(text, start, end)
    if not match:
        sys.exit(f"pin {name} not found in the PINS section")
    return match.start(), match.end()


def edit(text, name, change):
    start, end = statement(text, name)
    return text[:start] + change(text[start:end]) + text[end:]


def move_east(text, name, step):
    def change(body):
        body, count = PLACEMENT.subn(lambda m: m.group(1) + str(int(m.group(2)) + step) + m.group(3)
                                     + m.group(4) + m.group(5), body)
        assert count == 1, name
        return body
    return edit(text, name, change)


def swap_places(text, first, second):
    places = {}
    for name in (first, second):
        start, end = statement(text, name)
        match = PLACEMENT.search(text, start, end)
        assert match, name
        places[name] = match
    a, b = sorted(places.values(), key=lambda match: match.start())
    return text[:a.start()] + b.group(0) + text[a.end():b.start()] + a.group(0) + text[b.end():]


def change_layer(text, name, old, new):
    def change(body):
        body, count = re.subn(r"(\+\s+LAYER\s+)" + re.escape(old) + r"\b", r"\g<1>" + new, body)
        assert count >= 1, name
        return body
    return edit(text, name, change)


def cut_pins(text):
    start, end = pins_section(text)
    return text[:(start + end) // 2]


# ============================================================================
# Cases
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="good layout, also the reference")
    parser.add_argument("--work", required=True, help="folder for the faulty copies and logs")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    layout = pin_check.Layout(args.layout)
    text = open(args.layout).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    step = TRACK_UM * units
    if step.denominator != 1:
        sys.exit(f"{args.layout}: one M5 track is not a whole number of DEF units at {units} a micron")
    south = sorted(layout.on["south"])
    north = layout.order("north")
    if not south or len(north) < 2:
        sys.exit(f"{args.layout}: {len(south)} south and {len(north)} north pins")
    moved = south[0]
    west, neighbour = north[:2]
    other_layer = [name for name in south if layout.pins[name]["layers"] != ("M4",)]
    if not other_layer:
        sys.exit(f"{args.layout}: every south pin is on M4")
    relayered = other_layer[0]
    own_layer = layout.pins[relayered]["layers"][0]

    # Each case: name, title, copy (None for the layout itself), exit status, texts of one FAIL line
    cases = [
        ("self", "the layout against itself", None, 0, ("PIN CHECK PASS",)),
        ("south_pin_east", f"{moved} moved east by {float(TRACK_UM)} um",
         lambda: move_east(text, moved, int(step)), 1, (f"FAIL {moved}: south pin", "x ")),
        ("north_pins_swapped", f"{west} and {neighbour} swapped in x",
         lambda: swap_places(text, west, neighbour), 1, (f"FAIL {west} and {neighbour}: north pins out of order",)),
        ("south_pin_m4", f"{relayered} put on M4 instead of {own_layer}",
         lambda: change_layer(text, relayered, own_layer, "M4"), 1, (f"FAIL {relayered}: south pin layer M4",)),
        ("pins_cut_short", "PINS section cut short", lambda: cut_pins(text), 2, ("pin_check: ",)),
    ]

    passed = failed = 0
    for name, title, make, expected, texts in cases:
        print(f"case {name}: {title}")
        path = args.layout
        if make:
            path = os.path.join(args.work, f"{name}.def")
            with open(path, "w") as handle:
                handle.write(make())
        result = subprocess.run([sys.executable, CHECK, "--def", path, "--reference", args.layout],
                                capture_output=True, text=True)
        with open(os.path.join(args.work, f"{name}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        figures = [line for line in lines if line.startswith("FIGURE ")]
        named = [line for line in lines if all(part in line for part in texts)]
        verdict = next((line for line in reversed(lines) if line.startswith("PIN CHECK")), "no verdict")
        if result.returncode == expected and figures and named:
            passed += 1
            print(f"  exit {result.returncode} as expected: {named[0]}")
        else:
            failed += 1
            print(f"  NOT as expected: exit {result.returncode}, {expected} wanted, {len(figures)} figures, "
                  f"{verdict}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
