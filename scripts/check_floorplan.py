#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Floorplan, pin and scan chain check of the layout
# ----------------------------------------------------------------------------
"""Checks a placed ananke_rbs layout against its floorplan and scan targets.

Exit status 0 only if every check passes; 1 on any miss, and also on any
input that cannot be read or any figure that cannot be decided.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

# ============================================================================
# Targets
# ============================================================================

SOUTH_GROUPS = [
    ("req", ["req_valid", "req_ready", "req_data"]),
    ("ret", ["ret_valid", "ret_ready", "ret_data", "ret_streams", "ret_slot",
             "ret_tile", "ret_beat", "ret_last", "ret_error"]),
    ("axi R", ["axi_rvalid", "axi_rready", "axi_rdata", "axi_rresp", "axi_rlast"]),
    ("axi AR", ["axi_arvalid", "axi_arready", "axi_araddr", "axi_arlen",
                "axi_arsize", "axi_arburst"]),
]
NORTH_PORTS = ["clk_core", "scan_clk", "clk_mc", "rst_core_n", "rst_mc_n",
               "scan_mode", "scan_en", "scan_in", "scan_out", "irq_error"]
CLOCK_PORTS = ["clk_core", "scan_clk", "clk_mc"]
ASYNC_INPUTS = {"rst_core_n", "rst_mc_n"}

M4_PITCH = 0.048                # um, the macros' origin grid

# Macro role, instance name pattern, count, core edge it abuts. Roles go by
# instance, since the queue RAM and the FIFO RAMs may share a master.
MACROS = {
    "queue RAM": ("*u_queue_ram*", 1, "west"),
    "size RAMs": ("*u_size_ram*", 4, "north"),
    "FIFO RAMs": ("*u_fifo_ram*", 4, "south"),
}
ALLOWED_ORIENTS = {"N": "R0", "FN": "MY"}

CORE_CHAINS = 7
MC_CHAINS = 1
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

UTILIZATION_TOLERANCE = 1.5     # points
CHAIN_BALANCE = 0.02            # share of the mean chain length
CLOCK_PIN_SPREAD = 3.0          # um between the outer clock pins
CLOCK_PIN_FROM_MIDDLE = 0.25    # share of the die width
CONE_LIMIT = 200000             # nets in a fanin cone before giving up


class Unreadable(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_settings(path):
    """Plain `NAME = value` settings of the make include."""
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    try:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match and "$(" not in match.group(2):
                    settings[match.group(1)] = match.group(2)
    except OSError as error:
        raise Unreadable(f"settings {path}: {error}")
    return settings


def read_lefs(paths):
    """Size, class and pins of every macro in the LEF files."""
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error}")
        master = pin = None
        layer = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "SITE" and len(words) == 2:
                master = {"size": None, "class": "SITE", "pins": {}}
                masters["SITE " + words[1]] = master
                pin = None
            elif key == "MACRO":
                master = {"size": None, "class": "", "pins": {}}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif key == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and pin is None:
                master["class"] = " ".join(w for w in words[1:] if w != ";")
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None:
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif key == "END" and pin is not None and len(words) > 1 and words[1] in master["pins"]:
                pin = None
            elif key == "OBS":
                pin = None
    return masters


def def_statements(text, section):
    """Statements of one DEF section, each as a list of words."""
    match = re.search(rf"^{section}\b.*?;\s*$(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    statements = []
    for chunk in body.split(";"):
        words = chunk.split()
        if words and words[0] == "-":
            statements.append(words[1:])
    return statements


def points(words):
    """Coordinate pairs in parentheses, in order."""
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            try:
                found.append((int(words[index + 1]), int(words[index + 2])))
            except ValueError:
                pass
            index += 4
        else:
            index += 1
    return found


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error}")
    design = {"path": path}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match or not die:
        raise Unreadable(f"DEF {path}: no units or die area")
    design["dbu"] = int(match.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    design["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                           text, re.M):
        site = row.group(1)
        x, y, count, step = map(int, row.groups()[1:])
        design["rows"].append((site, x, y, x + count * step))

    components = def_statements(text, "COMPONENTS")
    pins = def_statements(text, "PINS")
    nets = def_statements(text, "NETS")
    if components is None or pins is None or nets is None:
        raise Unreadable(f"DEF {path}: COMPONENTS, PINS or NETS missing")

    design["components"] = {}
    for words in components:
        status = next((w for w in ("PLACED", "FIXED", "FIRM", "COVER") if w in words), None)
        place = points(words)
        orient = None
        if status and place:
            orient = words[words.index(status) + 5]
        design["components"][words[0]] = {
            "master": words[1], "status": status,
            "origin": place[0] if place else None, "orient": orient}

    design["pins"] = {}
    for words in pins:
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "origin": None, "rects": []}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                pin["rects"].append(tuple(points(words[index + 2:index + 10])[:2]))
            elif word in ("PLACED", "FIXED", "FIRM"):
                pin["origin"] = points(words[index + 1:index + 5])[0]
        design["pins"][words[0]] = pin

    design["nets"] = {}
    design["net_layers"] = {}
    for words in nets:
        connections = []
        index = 1
        while index < len(words) and words[index] != "+":
            if words[index] == "(" and index + 3 < len(words):
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        design["nets"][words[0]] = connections
        design["net_layers"][words[0]] = {w for w in words[index:] if re.fullmatch(r"M\d+", w)}

    design["blockages"] = []
    for words in def_statements(text, "BLOCKAGES") or []:
        if words[0] == "PLACEMENT":
            density = float(words[words.index("PARTIAL") + 1]) if "PARTIAL" in words else 100.0
            corners = points(words)
            if len(corners) >= 2:
                design["blockages"].append((density, (*corners[0], *corners[1])))

    design["regions"] = {}
    for words in def_statements(text, "REGIONS") or []:
        corners = points(words)
        boxes = [(*corners[i], *corners[i + 1]) for i in range(0, len(corners) - 1, 2)]
        kind = words[words.index("TYPE") + 1] if "TYPE" in words else "FENCE"
        design["regions"][words[0]] = (kind, boxes)
    return design


# ============================================================================
# Geometry helpers
# ============================================================================

def transform(rect, size, orient):
    """A LEF rectangle (um) of a master placed with orient, from its origin."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("N", None):
        return (x0, y0, x1, y1)
    if orient == "FN":
        return (width - x1, y0, width - x0, y1)
    if orient == "S":
        return (width - x1, height - y1, width - x0, height - y0)
    if orient == "FS":
        return (x0, height - y1, x1, height - y0)
    raise ValueError(orient)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered_share(box, covers):
    """Share of box covered by the union of covers (covers may overlap)."""
    xs = sorted({box[0], box[2], *[c[0] for c in covers], *[c[2] for c in covers]})
    ys = sorted({box[1], box[3], *[c[1] for c in covers], *[c[3] for c in covers]})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cell = (xs[i], ys[j], xs[i + 1], ys[j + 1])
            if cell[0] < box[0] or cell[2] > box[2] or cell[1] < box[1] or cell[3] > box[3]:
                continue
            if any(c[0] <= cell[0] and cell[2] <= c[2] and c[1] <= cell[1] and cell[3] <= c[3] for c in covers):
                area += (cell[2] - cell[0]) * (cell[3] - cell[1])
    total = (box[2] - box[0]) * (box[3] - box[1])
    return area / total if total else 0.0


def port_bits(pins, base):
    bits = []
    for name in pins:
        if name == base:
            bits.append((-1, name))
        else:
            match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
            if match:
                bits.append((int(match.group(1)), name))
    return [name for _, name in sorted(bits)]


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.misses = 0
        self.passes = 0

    def check(self, ok, name, detail):
        print(f"{'PASS' if ok else 'MISS'}  {name:<28} {detail}")
        if ok:
            self.passes += 1
        else:
            self.misses += 1


def row_boxes(design, masters):
    boxes = []
    for site, x0, y0, x1 in design["rows"]:
        size = masters.get("SITE " + site, {}).get("size")
        if size is None:
            raise Unreadable(f"no LEF size for site {site}")
        boxes.append((x0, y0, x1, y0 + round(size[1] * design["dbu"])))
    return boxes


def core_box(design, masters):
    rows = row_boxes(design, masters)
    if not rows:
        raise Unreadable(f"{design['path']}: no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def macro_boxes(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']}")
        if master["class"].startswith("BLOCK"):
            if component["origin"] is None:
                raise Unreadable(f"macro {name} is not placed")
            dbu = design["dbu"]
            width, height = (round(v * dbu) for v in master["size"])
            x, y = component["origin"]
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def check_utilization(report, scan_design, masters, settings, target):
    dbu = scan_design["dbu"]
    core = core_box(scan_design, masters)
    area = 0.0
    for name, component in scan_design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Unreadable(f"no LEF size for {component['master']}")
        area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = 100.0 * area / core_area
    if target is None:
        target = float(settings.get("CORE_UTILIZATION", "nan"))
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                 f"{utilization:.1f}% of {core_area:.0f} um2 (cells, taps, macros of the scan netlist), "
                 f"target {target:g} +- {UTILIZATION_TOLERANCE}")


def check_ratio(report, scan_design, masters):
    dbu = scan_design["dbu"]
    core = core_box(scan_design, masters)
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    report.check(abs(width / height - 2.0) < 0.02, "outline 2:1", f"core {width:.2f} x {height:.2f} um")


def check_outline(report, designs, masters, settings, core_area):
    """Core rows and die of every DEF exactly on the given core box."""
    if "CORE_MARGIN" not in settings:
        raise Unreadable("no CORE_MARGIN in the settings")
    margin = float(settings["CORE_MARGIN"])
    wanted_core = tuple(core_area)
    wanted_die = (core_area[0] - margin, core_area[1] - margin, core_area[2] + margin, core_area[3] + margin)
    def corners(box):
        return " ".join(f"{v:g}" for v in box)

    misses = []
    for design in designs:
        dbu = design["dbu"]
        core = tuple(v / dbu for v in core_box(design, masters))
        die = tuple(v / dbu for v in design["die"])
        for kind, found, wanted in (("core", core, wanted_core), ("die", die, wanted_die)):
            if any(round(a * dbu) != round(b * dbu) for a, b in zip(found, wanted)):
                misses.append(f"{os.path.basename(design['path'])} {kind} {corners(found)} um, "
                              f"{corners(wanted)} wanted")
    width = wanted_core[2] - wanted_core[0]
    height = wanted_core[3] - wanted_core[1]
    detail = (f"core {width:.2f} x {height:.2f} um at {corners(wanted_core)}, "
              f"die {wanted_die[2] - wanted_die[0]:.2f} x {wanted_die[3] - wanted_die[1]:.2f} um")
    if misses:
        detail = misses[0] + (f", {len(misses) - 1} more" if len(misses) > 1 else "")
    report.check(not misses, "outline", detail)


def check_macros(report, design, scan_design, masters, settings, south_lift=0.0):
    dbu = design["dbu"]
    core = core_box(design, masters)
    boxes = macro_boxes(design, masters)
    halo = float(settings.get("MACRO_PLACE_HALO", "nan").split()[0]) * dbu

    for role, (pattern, count, edge) in MACROS.items():
        names = [name for name in boxes if fnmatch.fnmatchcase(name, pattern)]
        report.check(len(names) == count, f"macros {role}", f"{len(names)} placed, {count} planned")
        for name in names:
            component = design["components"][name]
            master = component["master"]
            box = boxes[name]
            report.check(component["orient"] in ALLOWED_ORIENTS, "macro orientation",
                         f"{name} {component['orient']}")
            # A lifted row stands on the M4 pitch nearest the lift, half a
            # pitch either way.
            lift = box[1] - core[1]
            lifted = south_lift > 0 and abs(lift - south_lift * dbu) <= M4_PITCH / 2 * dbu + 1
            # Macro origins keep to the M4 pitch, so a north row may end up
            # to half a pitch short of the core's edge.
            edges = {"west": box[0] == core[0], "east": box[2] == core[2],
                     "south": box[1] == core[1] or lifted,
                     "north": 0 <= core[3] - box[3] <= M4_PITCH / 2 * dbu + 1}
            where = f"{name} on the {edge} edge"
            if edge == "south" and lifted:
                where += f", {lift / dbu:.3f} um above it"
            report.check(edges[edge], "macro abuts core edge",
                         where if edges[edge] else f"{name} not on the {edge} edge")

            # Pins on M4 reach their tracks only from an origin on the pitch.
            on_pitch = box[1] % round(M4_PITCH * dbu) == 0
            report.check(on_pitch, "macro on the M4 pitch",
                         f"{name} origin y {box[1] / dbu:.3f} um"
                         + ("" if on_pitch else f", not a multiple of {M4_PITCH} um"))

            # Pin edges and their channels
            size = masters[master]["size"]
            pin_edges = set()
            for pin in masters[master]["pins"].values():
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                for layer, *rect in pin["rects"]:
                    x0, y0, x1, y1 = transform(rect, size, component["orient"])
                    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
                    distances = {"west": centre[0], "east": size[0] - centre[0],
                                 "south": centre[1], "north": size[1] - centre[1]}
                    pin_edges.add(min(distances, key=distances.get))
            for side in sorted(pin_edges):
                strip = {"west": (box[0] - halo, box[1], box[0], box[3]),
                         "east": (box[2], box[1], box[2] + halo, box[3]),
                         "south": (box[0], box[1] - halo, box[2], box[1]),
                         "north": (box[0], box[3], box[2], box[3] + halo)}[side]
                inside = core[0] <= strip[0] and strip[2] <= core[2] and core[1] <= strip[1] and strip[3] <= core[3]
                blocked = [other for other, obox in boxes.items() if other != name and overlaps(strip, obox)]
                report.check(inside and not blocked, "pin channel",
                             f"{name} {side} pins face {halo / dbu:.1f} um of core"
                             + ("" if inside else ", outside the core")
                             + (f", blocked by {blocked[0]}" if blocked else ""))
                partial = [rect for density, rect in scan_design["blockages"] if density < 100.0]
                share = covered_share(tuple(int(v) for v in strip), partial)
                report.check(share > 0.99, "pin channel keep-out",
                             f"{name} {side} channel {100 * share:.0f}% under partial blockage")

    # Rows stay clear of every macro
    hits = [(name, row) for name, box in boxes.items() for row in row_boxes(design, masters) if overlaps(box, row)]
    report.check(not hits, "rows clear of macros",
                 "no row under a macro" if not hits else f"{len(hits)} rows under macros, first under {hits[0][0]}")
    return boxes


def check_pins(report, design, boxes):
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    die = design["die"]
    dbu = design["dbu"]
    unplaced = [name for name, pin in pins.items() if pin["origin"] is None]
    report.check(not unplaced, "pins placed", f"{len(pins) - len(unplaced)} of {len(pins)}")
    if unplaced:
        return

    def side(pin):
        x, y = pin["origin"]
        return {die[1]: "south", die[3]: "north"}.get(y) or {die[0]: "west", die[2]: "east"}.get(x) or "inside"

    expected_south = []
    groups = {}
    for group, bases in SOUTH_GROUPS:
        names = [bit for base in bases for bit in port_bits(pins, base)]
        groups[group] = names
        expected_south += names
    south = sorted((pin["origin"][0], name) for name, pin in pins.items() if side(pin) == "south")
    actual_south = [name for _, name in south]
    first_wrong = next((i for i, (a, b) in enumerate(zip(actual_south, expected_south)) if a != b), None)
    ok = actual_south == expected_south
    detail = f"{len(actual_south)} pins req, ret, axi R, axi AR west to east in bit order"
    if not ok:
        if first_wrong is None:
            detail = f"{len(actual_south)} south pins, {len(expected_south)} expected"
        else:
            detail = f"position {first_wrong}: {actual_south[first_wrong]} where {expected_south[first_wrong]} belongs"
    report.check(ok, "south pin order", detail)

    north_expected = {bit for base in NORTH_PORTS for bit in port_bits(pins, base)}
    north = sorted((pin["origin"][0], name) for name, pin in pins.items() if side(pin) == "north")
    north_names = [name for _, name in north]
    stray = sorted(north_expected - set(north_names)) + sorted(set(north_names) - north_expected)
    report.check(not stray, "north control pins",
                 f"{len(north_names)} pins" if not stray else f"misplaced: {' '.join(stray[:4])}")
    others = [name for name, pin in pins.items() if side(pin) in ("east", "west", "inside")]
    report.check(not others, "no pins east or west", "none" if not others else " ".join(others[:4]))

    positions = [north_names.index(c) for c in CLOCK_PORTS if c in north_names]
    if len(positions) == len(CLOCK_PORTS):
        xs = [pins[c]["origin"][0] for c in CLOCK_PORTS]
        adjacent = max(positions) - min(positions) == len(CLOCK_PORTS) - 1
        spread = (max(xs) - min(xs)) / dbu
        offset = abs((max(xs) + min(xs)) / 2 - (die[0] + die[2]) / 2) / (die[2] - die[0])
        report.check(adjacent and spread <= CLOCK_PIN_SPREAD and offset <= CLOCK_PIN_FROM_MIDDLE,
                     "clock pins together", f"spread {spread:.2f} um, {100 * offset:.0f}% of the width "
                     f"from the middle{'' if adjacent else ', not adjacent'}")
    else:
        report.check(False, "clock pins together", "clock pins not on the north edge")

    # FIFO RAMs between the ret and axi R pins
    fifos = [box for name, box in boxes.items() if fnmatch.fnmatchcase(name, MACROS["FIFO RAMs"][0])]
    if fifos and groups["ret"] and groups["axi R"]:
        ret_east = max(pins[n]["origin"][0] for n in groups["ret"])
        axi_west = min(pins[n]["origin"][0] for n in groups["axi R"])
        ok = ret_east < min(b[0] for b in fifos) and max(b[2] for b in fifos) < axi_west
        report.check(ok, "FIFO RAMs between pins", f"ret pins end at {ret_east / dbu:.1f} um, "
                     f"FIFO RAMs {min(b[0] for b in fifos) / dbu:.1f} to {max(b[2] for b in fifos) / dbu:.1f}, "
                     f"axi R pins from {axi_west / dbu:.1f}")

    layers = {layer for pin in pins.values() for layer in pin["layers"]}
    report.check(layers <= set(SIGNAL_LAYERS), "pin layers", " ".join(sorted(layers)))


def check_layers(report, design, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    report.check(ok, "signal routing layers", f"{low} to {high}, allowed M1 to M7")
    above = sorted(net for net, layers in design["net_layers"].items() if layers - set(SIGNAL_LAYERS))
    report.check(not above, "signal wires below M8", "none above M7" if not above else f"{above[0]} and {len(above) - 1} more")


# ============================================================================
# Scan chains
# ============================================================================

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pins_of = defaultdict(dict)       # instance -> pin -> net
        self.driver = {}                       # net -> (instance, pin) or ("PIN", port)
        self.loads = defaultdict(list)         # net -> [(instance, pin)]
        self.ports = defaultdict(list)         # net -> [port]
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.ports[net].append(pin)
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pins_of[instance][pin] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        component = self.design["components"].get(instance)
        if component is None:
            raise Unreadable(f"net names unknown instance {instance}")
        return component["master"]

    def direction(self, instance, pin):
        master = self.masters.get(self.master(instance))
        if master is None or pin not in master["pins"]:
            raise Unreadable(f"no LEF pin {pin} of {self.master(instance)}")
        return master["pins"][pin]["direction"]

    def is_flop(self, instance):
        return self.master(instance).startswith(("SDF", "DFF"))

    def inputs(self, instance):
        return [net for pin, net in self.pins_of[instance].items()
                if self.direction(instance, pin) == "INPUT"]

    def single_input(self, instance):
        master = self.masters[self.master(instance)]
        signal_inputs = [p for p, d in master["pins"].items()
                         if d["direction"] == "INPUT" and d["use"] not in ("POWER", "GROUND")]
        return len(signal_inputs) == 1 and not self.is_flop(instance) and not master["class"].startswith("BLOCK")

    def clock_ports(self, net):
        ports, seen, stack = set(), set(), [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            instance, pin = driver
            if instance == "PIN":
                ports.add(pin)
            elif self.master(instance).startswith("ICG"):
                stack.append(self.pins_of[instance].get("CLK"))
            elif not self.is_flop(instance):
                stack.extend(self.inputs(instance))
        return ports

    def foreign_fanin(self, flop, domain_of):
        """True if the flop's data comes from the other domain or an asynchronous input."""
        domain = domain_of[flop]
        seen, stack = set(), [self.pins_of[flop].get("D")]
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if len(seen) > CONE_LIMIT:
                raise Unreadable(f"fanin cone of {flop} too large to decide")
            driver = self.driver.get(net)
            if driver is None:
                continue
            instance, pin = driver
            if instance == "PIN":
                if pin in ASYNC_INPUTS:
                    return True
            elif instance in domain_of:
                if domain_of[instance] != domain:
                    return True
            elif not self.masters[self.master(instance)]["class"].startswith("BLOCK"):
                stack.extend(self.inputs(instance))
        return False


def trace_chain(netlist, start_net):
    """Flops from a scan input to the scan output it reaches, through buffers."""
    chain, seen = [], set()
    net = start_net
    while True:
        frontier, shift_ins, outputs = [net], [], []
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            outputs += [p for p in netlist.ports.get(current, []) if p.startswith("scan_out")]
            for instance, pin in netlist.loads.get(current, []):
                if pin == "SI" and netlist.master(instance).startswith("SDF"):
                    shift_ins.append(instance)
                elif netlist.single_input(instance):
                    frontier += [n for p, n in netlist.pins_of[instance].items()
                                 if netlist.direction(instance, p) == "OUTPUT"]
        if len(shift_ins) > 1:
            return chain, f"net {net} shifts into {len(shift_ins)} flops"
        if shift_ins:
            flop = shift_ins[0]
            if flop in seen:
                return chain, f"loop at {flop}"
            seen.add(flop)
            chain.append(flop)
            net = netlist.pins_of[flop].get("QN")
            if net is None:
                return chain, f"{flop} has no QN net"
            continue
        if len(outputs) == 1:
            return chain, outputs[0]
        return chain, f"ends at net {net} without a scan output"


def check_scan(report, design, masters, settings, spare_pattern):
    netlist = Netlist(design, masters)
    every_flop = [name for name, c in design["components"].items() if c["master"].startswith(("SDF", "DFF"))]
    plain = [name for name in every_flop if not design["components"][name]["master"].startswith("SDF")]
    report.check(not plain, "scan flops only",
                 f"{len(every_flop)} flops" if not plain else f"{len(plain)} plain flops")

    # Spare flops, left out of domains and chains
    patterns = spare_pattern.split() if spare_pattern else []
    spares = {name for name in every_flop if any(fnmatch.fnmatchcase(name, p) for p in patterns)}
    flops = [name for name in every_flop if name not in spares]
    if not patterns:
        domain_note = chain_note = ""
    elif spares:
        domain_note = f", {len(spares)} spare flops left out"
        chain_note = f", {len(spares)} spare flops outside by design"
    else:
        domain_note = chain_note = f", no flop matches {spare_pattern}"

    domain_of = {}
    undecided = []
    for flop in flops:
        ports = netlist.clock_ports(netlist.pins_of[flop].get("CLK"))
        core, mc = "clk_core" in ports, "clk_mc" in ports
        if core == mc:
            undecided.append(flop)
        else:
            domain_of[flop] = "clk_core" if core else "clk_mc"
    report.check(not undecided, "clock domain of flops",
                 f"{sum(v == 'clk_core' for v in domain_of.values())} clk_core, "
                 f"{sum(v == 'clk_mc' for v in domain_of.values())} clk_mc"
                 + (f", {len(undecided)} undecided such as {undecided[0]}" if undecided else "")
                 + domain_note)

    chains_wanted = int(settings.get("SCAN_CHAINS_CORE", CORE_CHAINS)) + int(settings.get("SCAN_CHAINS_MC", MC_CHAINS))
    report.check(chains_wanted == CORE_CHAINS + MC_CHAINS, "chain settings",
                 f"{settings.get('SCAN_CHAINS_CORE')} clk_core + {settings.get('SCAN_CHAINS_MC')} clk_mc")
    in_chains = []
    lengths = {}
    for index in range(CORE_CHAINS + MC_CHAINS):
        port = f"scan_in[{index}]"
        net = design["pins"].get(port, {}).get("net")
        if net is None or net not in design["nets"]:
            report.check(False, f"chain {index}", f"{port} drives nothing")
            continue
        chain, end = trace_chain(netlist, net)
        in_chains += chain
        lengths[index] = len(chain)
        wanted = "clk_core" if index < CORE_CHAINS else "clk_mc"
        domains = {domain_of.get(flop, "spare" if flop in spares else None) for flop in chain}
        report.check(end == f"scan_out[{index}]" and domains == {wanted}, f"chain {index}",
                     f"{len(chain)} flops on {' '.join(sorted(str(d) for d in domains))}, ends at {end}")
        if chain:
            last = chain[-1]
            first_stage = netlist.foreign_fanin(last, domain_of) if last in domain_of else True
            report.check(not first_stage, f"chain {index} end", f"{last}"
                         + (" takes data from another domain or a reset input" if first_stage else ""))

    core_lengths = [lengths[i] for i in range(CORE_CHAINS) if i in lengths]
    if core_lengths:
        mean = sum(core_lengths) / len(core_lengths)
        report.check(max(core_lengths) - min(core_lengths) <= max(2, CHAIN_BALANCE * mean), "chain balance",
                     f"clk_core chains {min(core_lengths)} to {max(core_lengths)} flops")
    stitched_spares = [flop for flop in in_chains if flop in spares]
    in_chains = [flop for flop in in_chains if flop not in spares]
    missing = set(flops) - set(in_chains)
    repeated = len(in_chains) - len(set(in_chains))
    if stitched_spares:
        chain_note = (f", {len(set(stitched_spares))} of {len(spares)} spare flops inside a chain"
                      f" such as {stitched_spares[0]}")
    report.check(not missing and not repeated and not stitched_spares, "every flop in one chain",
                 f"{len(set(in_chains))} of {len(flops)}" + (f", {repeated} repeated" if repeated else "")
                 + chain_note)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--scan-def", required=True, help="scan netlist on the floorplan, with taps")
    parser.add_argument("--placed-def", required=True, help="placed design with stitched chains")
    parser.add_argument("--settings", required=True, help="make include with the flow's settings")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--spare-cells", metavar="PATTERN",
                        help="instance name patterns of spare cells, whose flops stay out of the chains")
    parser.add_argument("--core-area", metavar="'X0 Y0 X1 Y1'",
                        help="core box in um, held exactly in place of the 2:1 outline")
    parser.add_argument("--south-macro-lift", type=float, default=0.0, metavar="UM",
                        help="height above the core's south edge at which the south macro row stands")
    parser.add_argument("--utilization-target", type=float, metavar="PCT",
                        help="utilization target in percent, CORE_UTILIZATION of the settings by default")
    args = parser.parse_args()
    core_area = None
    if args.core_area is not None:
        try:
            core_area = [float(value) for value in args.core_area.split()]
        except ValueError:
            core_area = []
        if len(core_area) != 4 or not (core_area[0] < core_area[2] and core_area[1] < core_area[3]):
            parser.error(f"--core-area takes X0 Y0 X1 Y1 in um, not '{args.core_area}'")

    report = Report()
    try:
        settings = read_settings(args.settings)
        masters = read_lefs(args.lef)
        scan_design = read_def(args.scan_def)
        design = read_def(args.placed_def)
        check_utilization(report, scan_design, masters, settings, args.utilization_target)
        if core_area is None:
            check_ratio(report, scan_design, masters)
        else:
            check_outline(report, [scan_design, design], masters, settings, core_area)
        boxes = check_macros(report, design, scan_design, masters, settings, args.south_macro_lift)
        check_pins(report, design, boxes)
        check_layers(report, design, settings)
        check_scan(report, design, masters, settings, args.spare_cells)
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"MISS  cannot decide: {error}")
        report.misses += 1
    print(f"{report.passes} passed, {report.misses} failed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
