#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_check.py  Edge pins of a layout against a reference layout
# ----------------------------------------------------------------------------
"""Holds the pins of a layout to those of a reference layout whose outline
differs only in height.

A pin is on the die edge that its placement point lies on. Every south pin
of the reference must be a south pin of the layout on the same layer, at the
same x, with the same shapes in absolute coordinates (after placement and
orientation), and the layout has no other south pin. The north pins may
move with the north edge and shift along it, but must be the same set in the
same order from west to east. Pins on the east and west edges are held in
the same way, from south to north. The die must keep the reference's south
edge, both in y and in its x extent.

Supply pins (USE POWER or GROUND) carry the grid's straps over the whole
die, whose height changes with the outline, so they are left out and only
listed. Coordinates are compared exactly, in microns from each DEF's units.

Exit status 0 on a pass, 1 on a miss, 2 if a DEF cannot be read, has no
PINS section, or the reference has no south pin.
"""

import argparse
import re
import sys
from fractions import Fraction

EDGES = ("south", "north", "west", "east")
SUPPLY = ("POWER", "GROUND")
SHOWN = 20
TOKEN = re.compile(r"[();]|[^\s();]+")
FIGURES = ("south_pins", "south_pins_off", "north_pins", "north_order_misses", "side_pins", "side_order_misses",
           "die_height_um", "reference_die_height_um", "north_edge_move_um")

# Pin shapes turn about the placement point, with no shift.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


# ============================================================================
# DEF
# ============================================================================

def read_def(path):
    """Units, die box and the PINS statements' tokens, read up to END PINS."""
    units = die = None
    statements = []
    declared = None
    tokens = []
    in_pins = False
    try:
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0]
                words = line.split()
                if not words:
                    continue
                if in_pins:
                    if words[:2] == ["END", "PINS"]:
                        in_pins = False
                        break
                    for token in TOKEN.findall(line):
                        if token == ";":
                            statements.append(tokens)
                            tokens = []
                        else:
                            tokens.append(token)
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) < 4 or len(numbers) % 2:
                        raise Unreadable(f"{path}: DIEAREA unreadable")
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    in_pins = True
                    declared = int(words[1])
                elif words[0] == "NETS" or (words[0] == "END" and words[1:2] == ["DESIGN"]):
                    break
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        raise Unreadable(f"{path}: {error}")
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if declared is None:
        raise Unreadable(f"{path}: no PINS section")
    if in_pins or tokens:
        raise Unreadable(f"{path}: PINS section not closed by END PINS")
    if len(statements) != declared:
        raise Unreadable(f"{path}: PINS declares {declared} pins, {len(statements)} found")
    scale = Fraction(1, units)
    die = tuple(value * scale for value in die)
    return die, [parse_pin(path, tokens, scale) for tokens in statements]


def numbers(path, name, tokens, count, scale):
    """count points ( x y ) from the front of tokens, in microns."""
    points = []
    for _ in range(count):
        if len(tokens) < 4 or tokens[0] != "(" or tokens[3] != ")":
            raise Unreadable(f"{path}: pin {name}: point expected at {' '.join(tokens[:4])}")
        try:
            points.append((int(tokens[1]) * scale, int(tokens[2]) * scale))
        except ValueError:
            raise Unreadable(f"{path}: pin {name}: point {' '.join(tokens[:4])}")
        del tokens[:4]
    return points


def parse_pin(path, tokens, scale):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"{path}: PINS statement {' '.join(tokens[:6])}")
    name = tokens[1]
    pin = {"name": name, "use": "SIGNAL", "ports": []}
    groups = []
    for token in tokens[2:]:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            raise Unreadable(f"{path}: pin {name}: {token} outside of a + group")

    def port():
        if not pin["ports"]:
            pin["ports"].append({"shapes": [], "place": None})
        return pin["ports"][-1]

    for group in groups:
        keyword, rest = group[0], group[1:]
        if keyword == "USE" and rest:
            pin["use"] = rest[0]
        elif keyword == "PORT":
            pin["ports"].append({"shapes": [], "place": None})
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            what = rest.pop(0) if rest else None
            while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                del rest[:2]
            if what is None:
                raise Unreadable(f"{path}: pin {name}: {keyword} without a name")
            if keyword == "LAYER":
                points = numbers(path, name, rest, 2, scale)
            elif keyword == "VIA":
                points = numbers(path, name, rest, 1, scale)
            else:
                points = numbers(path, name, rest, len(rest) // 4, scale)
                if len(points) < 3:
                    raise Unreadable(f"{path}: pin {name}: POLYGON with {len(points)} points")
            if rest:
                raise Unreadable(f"{path}: pin {name}: {' '.join(rest)} after {keyword} {what}")
            port()["shapes"].append((keyword, what, points))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            (point,) = numbers(path, name, rest, 1, scale)
            if len(rest) != 1 or rest[0] not in ORIENTATIONS:
                raise Unreadable(f"{path}: pin {name}: orientation {' '.join(rest)}")
            port()["place"] = (point, rest[0])
    return pin


# ============================================================================
# Geometry
# ============================================================================

def absolute(shape, place):
    """The shape after placement and orientation, rectangles normalized."""
    kind, what, points = shape
    (x, y), orient = place
    turn = ORIENTATIONS[orient]
    moved = [(x + dx, y + dy) for dx, dy in (turn(*point) for point in points)]
    if kind == "LAYER":
        (ax, ay), (bx, by) = moved
        moved = [(min(ax, bx), min(ay, by)), (max(ax, bx), max(ay, by))]
    return kind, what, tuple(moved)


def edge_of(point, die):
    x, y = point
    x0, y0, x1, y1 = die
    if y == y0 and x0 <= x <= x1:
        return "south"
    if y == y1 and x0 <= x <= x1:
        return "north"
    if x == x0 and y0 <= y <= y1:
        return "west"
    if x == x1 and y0 <= y <= y1:
        return "east"
    return None


def um(value):
    return f"{float(value):.3f}"


def shape_text(shape):
    kind, what, points = shape
    coords = " ".join(f"{um(x)} {um(y)}" for x, y in points)
    return f"{what} ({coords})" if kind != "VIA" else f"via {what} at ({coords})"


class Layout:
    def __init__(self, path):
        self.path = path
        self.die, pins = read_def(path)
        self.supply = sorted(pin["name"] for pin in pins if pin["use"] in SUPPLY)
        self.pins = {}
        self.edge = {}
        self.unplaced = []
        for pin in pins:
            if pin["use"] in SUPPLY:
                continue
            places = [port["place"] for port in pin["ports"] if port["place"]]
            if not places:
                self.unplaced.append(pin["name"])
                continue
            edges = {edge_of(point, self.die) for point, _ in places}
            pin["x"] = tuple(sorted(point[0] for point, _ in places))
            pin["y"] = tuple(sorted(point[1] for point, _ in places))
            pin["layers"] = tuple(sorted({shape[1] for port in pin["ports"] for shape in port["shapes"]
                                          if shape[0] != "VIA"}))
            pin["shapes"] = sorted(absolute(shape, port["place"]) for port in pin["ports"] if port["place"]
                                   for shape in port["shapes"])
            self.pins[pin["name"]] = pin
            self.edge[pin["name"]] = edges.pop() if len(edges) == 1 else None
        self.on = {edge: {name for name, where in self.edge.items() if where == edge} for edge in EDGES}
        self.off_edge = sorted(name for name, where in self.edge.items() if where is None)

    @property
    def height(self):
        return self.die[3] - self.die[1]

    @property
    def width(self):
        return self.die[2] - self.die[0]

    def order(self, edge):
        """Pins of an edge from west to east, or from south to north."""
        along = "x" if edge in ("south", "north") else "y"
        return sorted(self.on[edge], key=lambda name: (self.pins[name][along], name))

    def summary(self):
        counts = ", ".join(f"{len(self.on[edge])} {edge}" for edge in EDGES)
        supply = f", supply pins {' '.join(self.supply)} left out" if self.supply else ""
        return f"die {um(self.width)} x {um(self.height)} um, pins {counts}{supply}"


# ============================================================================
# Checks
# ============================================================================

def edge_sets(layout, reference):
    failures = []
    for name in sorted(set(reference.pins) - set(layout.pins)):
        failures.append(f"{name}: missing, the reference has it on the {reference.edge[name] or 'no'} edge")
    for name in sorted(set(layout.pins) - set(reference.pins)):
        failures.append(f"{name}: on the {layout.edge[name] or 'no'} edge, not in the reference")
    for name in sorted(set(layout.pins) & set(reference.pins)):
        if layout.edge[name] != reference.edge[name]:
            failures.append(f"{name}: on the {layout.edge[name] or 'no'} edge, "
                            f"the reference has it on the {reference.edge[name] or 'no'} edge")
    for name in layout.unplaced:
        failures.append(f"{name}: not placed")
    for name in reference.unplaced:
        failures.append(f"{name}: not placed in the reference")
    for name in sorted(set(layout.off_edge) & set(reference.off_edge)):
        failures.append(f"{name}: placed on no edge, in the reference too")
    return failures


def south_geometry(layout, reference):
    """(failures, pins off) for the south pins of the reference that stayed south."""
    failures = []
    off = set(reference.on["south"] - layout.on["south"])
    for name in sorted(reference.on["south"] & layout.on["south"]):
        new, old = layout.pins[name], reference.pins[name]
        changes = []
        if new["layers"] != old["layers"]:
            changes.append(f"layer {' '.join(new['layers'])}, reference {' '.join(old['layers'])}")
        if new["x"] != old["x"]:
            changes.append(f"x {' '.join(map(um, new['x']))}, reference {' '.join(map(um, old['x']))}")
        if new["shapes"] != old["shapes"]:
            moved = [shape for shape in new["shapes"] if shape not in old["shapes"]]
            kept = [shape for shape in old["shapes"] if shape not in new["shapes"]]
            changes.append(f"shape {', '.join(map(shape_text, moved)) or 'none'}, "
                           f"reference {', '.join(map(shape_text, kept)) or 'none'}")
        if changes:
            off.add(name)
            failures.append(f"{name}: south pin {', '.join(changes)}")
    return failures, off


def order_misses(layout, reference, edge):
    """Neighbours of the reference's order that the layout turns round or stacks."""
    along = "x" if edge in ("south", "north") else "y"
    common = layout.on[edge] & reference.on[edge]
    wanted = [name for name in reference.order(edge) if name in common]
    failures = []
    for first, second in zip(wanted, wanted[1:]):
        a, b = layout.pins[first][along], layout.pins[second][along]
        if a < b:
            continue
        how = "out of order" if a > b else "at the same position"
        failures.append(f"{first} and {second}: {edge} pins {how}, {along} {' '.join(map(um, a))} "
                        f"and {' '.join(map(um, b))} (reference {' '.join(map(um, reference.pins[first][along]))} "
                        f"and {' '.join(map(um, reference.pins[second][along]))})")
    return failures


def outline(layout, reference):
    failures = []
    if layout.die[1] != reference.die[1]:
        failures.append(f"die: south edge at y {um(layout.die[1])}, reference {um(reference.die[1])}")
    if (layout.die[0], layout.die[2]) != (reference.die[0], reference.die[2]):
        failures.append(f"die: south edge from x {um(layout.die[0])} to {um(layout.die[2])}, "
                        f"reference {um(reference.die[0])} to {um(reference.die[2])}")
    return failures


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout to check")
    parser.add_argument("--reference", required=True, help="DEF whose pins the layout must keep")
    args = parser.parse_args()

    figures = dict.fromkeys(FIGURES)
    try:
        reference = Layout(args.reference)
        figures["reference_die_height_um"] = um(reference.height)
        if not reference.on["south"]:
            raise Unreadable(f"{args.reference}: no south pin")
        layout = Layout(args.layout)
    except Unreadable as error:
        print(f"pin_check: {error}")
        for name in FIGURES:
            print(f"FIGURE {name} {figures[name] or 'unreadable'}")
        print("PIN CHECK FAIL: a layout could not be read")
        return 2

    failures = outline(layout, reference) + edge_sets(layout, reference)
    south_failures, south_off = south_geometry(layout, reference)
    failures += south_failures
    north_failures = order_misses(layout, reference, "north")
    side_failures = order_misses(layout, reference, "west") + order_misses(layout, reference, "east")
    failures += north_failures + side_failures

    move = layout.die[3] - reference.die[3]
    side_pins = len(reference.on["west"]) + len(reference.on["east"])
    print(f"Reference {args.reference}: {reference.summary()}")
    print(f"Layout    {args.layout}: {layout.summary()}")
    print(f"North edge moved by {um(move)} um, from y {um(reference.die[3])} to {um(layout.die[3])}")
    print(f"South pins held in layer, shape and x: {len(reference.on['south']) - len(south_off)} "
          f"of {len(reference.on['south'])}")
    print(f"North pins in the reference's order: {len(reference.on['north'])}, "
          f"{len(north_failures)} neighbours out of order")
    print(f"East and west pins in the reference's order: {side_pins}, "
          f"{len(side_failures)} neighbours out of order")
    for failure in failures[:SHOWN]:
        print(f"FAIL {failure}")
    if len(failures) > SHOWN:
        print(f"FAIL ... and {len(failures) - SHOWN} more")

    figures.update(south_pins=len(reference.on["south"]), south_pins_off=len(south_off),
                   north_pins=len(reference.on["north"]), north_order_misses=len(north_failures),
                   side_pins=side_pins, side_order_misses=len(side_failures),
                   die_height_um=um(layout.height), north_edge_move_um=um(move))
    for name in FIGURES:
        print(f"FIGURE {name} {figures[name]}")
    if failures:
        print(f"PIN CHECK FAIL: {len(failures)} miss{'es' if len(failures) > 1 else ''} against {args.reference}")
        return 1
    print(f"PIN CHECK PASS: south pins, north order and side order of {args.reference} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
