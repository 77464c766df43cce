#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_report.py  Standard-cell power by group, clock region and threshold
# ----------------------------------------------------------------------------
"""Standard-cell power of a layout at SS by group, clock region and threshold,
or of a layout against a base layout and the power targets of a release.

Each layout's netlist runs the bench's idle and workload runs as for the idle
ratio (scripts/idle_ratio.py): each run's measurement window is traced, and
the router times the window on the layout and its parasitics at the slow
corner and writes the power of every cell and the pins of every net
(scripts/power_detail.tcl). The script sorts the standard cells into
registers, clock tree and logic, traces each clock from its source port
through the root muxes, buffers and clock gates to find the clock region of
every register and clock cell, and counts the clock edges that the clock
gates remove. Macros are left out, and spare cells are counted apart.

With --base-netlist and --base-def, the base layout runs the same bench runs
(the same bench files, plusargs and windows) with the same Liberty, and the
script prints both with the change and judges the targets. With
--beside-netlist and --beside-def as well, a third layout is measured in the
same way and shown beside the new one, which is judged against the base
alone. With --idle-ratio-only the comparison publishes the same figures and
changes but judges no cut, only the new layout's idle ratio. Exit status 0
only if every file is read, every run passes and is annotated, the windows
agree and, in a comparison, every target judged is met.
"""

import argparse
import copy
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import idle_ratio  # noqa: E402
from idle_ratio import Unreadable, rst_table, wrap  # noqa: E402

REGIONS = ("intake", "size_table", "window", "return", "axi")
REGION_GATE = re.compile(r"u_clocking\.u_(\w+?)_gate\.u_cell")
GROUPS = ("registers", "clock", "logic")
GROUP_NAMES = {"registers": "Registers", "clock": "Clock tree", "logic": "Logic"}
THRESHOLDS = ("SLVT", "LVT", "RVT", "other")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
THRESHOLD_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
POWER_PARTS = ("internal", "switching", "leakage", "total")
# The cells' sum is held to the timer's groups within this share.
SUM_TOLERANCE = 1e-3
# Rows kept for logic that reaches no register, and registers no clock reaches
OUTPUTS = "outputs only"
UNCLOCKED = "unclocked"


def domain_of(clock):
    return clock[4:] if clock.startswith("clk_") else clock


def ungated(domain):
    return f"{domain} ungated"


def threshold_of(ref):
    match = THRESHOLD.search(ref)
    return THRESHOLD_NAMES[match.group(1)] if match else "other"


# ============================================================================
# Router output
# ============================================================================

def read_cells(path, macros, spare_pattern):
    """Every cell of the layout: master, kind and power parts in W."""
    cells = {}
    try:
        with open(path) as handle:
            for line in handle:
                parts = line.rstrip("\n").split("\t")
                if len(parts) != 11:
                    raise Unreadable(f"{path}: line '{line.strip()}'")
                name, ref = parts[0], parts[1]
                sequential, gate, _, _, memory = (part == "1" for part in parts[2:7])
                power = dict(zip(POWER_PARTS, map(float, parts[7:11])))
                if ref in macros or memory:
                    kind = "macro"
                elif fnmatch.fnmatchcase(name, spare_pattern):
                    kind = "spare"
                elif ref.startswith(PHYSICAL):
                    kind = "physical"
                elif gate:
                    kind = "gate"
                elif sequential:
                    kind = "register"
                else:
                    kind = "comb"
                cells[name] = {"ref": ref, "kind": kind, "power": power}
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if not cells:
        raise Unreadable(f"{path}: no cells")
    return cells


def read_nets(path):
    """Pins of each net as (pin, direction, register clock pin, toggle
    density per s, duty, origin); a port is a pin without an instance."""
    nets = defaultdict(list)
    try:
        with open(path) as handle:
            for line in handle:
                parts = line.rstrip("\n").split("\t")
                if len(parts) != 7:
                    raise Unreadable(f"{path}: line '{line.strip()}'")
                net, pin, direction, register_clock, density, duty, origin = parts
                nets[net].append((pin, direction, register_clock == "1", float(density), float(duty), origin))
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if not nets:
        raise Unreadable(f"{path}: no nets")
    return nets


def read_clocks(path):
    try:
        with open(path) as handle:
            clocks = [tuple(line.split()) for line in handle if line.strip()]
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not clocks or any(len(clock) != 2 for clock in clocks):
        raise Unreadable(f"{path}: no clock, or a line not of a clock and its source")
    return clocks


# ============================================================================
# Clock trace
# ============================================================================

class Layout:
    """Cells, nets and clocks of one timed window, with the clock trace."""

    def __init__(self, cells, nets, clocks):
        self.cells = cells
        self.nets = nets
        self.clocks = clocks
        self.pins = {}
        self.instance_pins = defaultdict(list)
        self.outputs = defaultdict(list)
        self.ports = {}
        for net, pins in nets.items():
            for pin, direction, register_clock, density, duty, origin in pins:
                if direction.startswith("port_"):
                    self.ports[pin] = (net, direction, density, duty, origin)
                    continue
                instance = pin.rpartition("/")[0]
                if instance not in cells:
                    raise Unreadable(f"pin {pin} of net {net}: no such cell")
                self.pins[pin] = (net, direction, register_clock, density, duty, origin)
                self.instance_pins[instance].append(pin)
                if direction == "output":
                    self.outputs[instance].append(net)
        self.domains = []
        for clock, source in clocks:
            if source not in self.ports:
                raise Unreadable(f"clock {clock}: source {source} is not a port on a net")
            if domain_of(clock) not in self.domains:
                self.domains.append(domain_of(clock))
        self.regions = list(REGIONS) + [ungated(domain) for domain in self.domains]
        self.trace()

    def trace(self):
        """Region of each clock cell and register: that of the region gate
        whose clock reaches it, through buffers, inverters, root muxes and
        leaf gates, else the ungated branch of the source's domain. A region
        gate is reached by the ungated clock and belongs to that branch; a
        leaf gate belongs to the region whose clock reaches it."""
        self.region = {}
        self.domain = {}
        self.leaf = {}
        self.clock_cells = set()
        self.registers = set()
        self.register_pin = {}
        self.macro_clocks = defaultdict(set)
        self.leaf_gates = {}
        self.region_gates = {}
        self.anomalies = []
        seen = {}
        queue = deque()
        for clock, source in self.clocks:
            domain = domain_of(clock)
            queue.append((self.ports[source][0], ungated(domain), None, domain))
        while queue:
            net, label, leaf, domain = queue.popleft()
            if net in seen:
                if seen[net] != (label, leaf, domain):
                    self.anomalies.append(f"net {net} reached from {seen[net][0]} and from {label}")
                continue
            seen[net] = (label, leaf, domain)
            for pin, direction, register_clock, *_ in self.nets[net]:
                if direction != "input":
                    continue
                instance, _, pin_name = pin.rpartition("/")
                kind = self.cells[instance]["kind"]
                if kind == "macro":
                    self.macro_clocks[instance].add(label)
                    continue
                if kind in ("spare", "physical"):
                    self.anomalies.append(f"the {label} clock reaches {kind} cell {instance}")
                    continue
                if kind == "register":
                    if register_clock:
                        if self.place(instance, label, leaf, domain):
                            self.registers.add(instance)
                            self.register_pin[instance] = pin
                    else:
                        self.anomalies.append(f"the {label} clock reaches data pin {pin}")
                    continue
                if kind == "gate" and pin_name != "CLK":
                    self.anomalies.append(f"the {label} clock reaches gate pin {pin}")
                    continue
                if not self.place(instance, label, leaf, domain):
                    continue
                self.clock_cells.add(instance)
                after, after_leaf = label, leaf
                if kind == "gate":
                    region_gate = REGION_GATE.fullmatch(instance)
                    if region_gate:
                        after, after_leaf = region_gate.group(1), None
                        self.region_gates[after] = instance
                        if after not in REGIONS:
                            self.anomalies.append(f"region gate {instance} of no known region")
                            self.regions.append(after)
                    else:
                        after_leaf = instance
                        self.leaf_gates[instance] = label
                for net_out in self.outputs[instance]:
                    queue.append((net_out, after, after_leaf, domain))
        if not self.registers:
            raise Unreadable("no clock reaches a register")

    def place(self, instance, label, leaf, domain):
        if instance in self.region:
            if (self.region[instance], self.leaf[instance]) != (label, leaf):
                self.anomalies.append(f"{instance} reached from {self.region[instance]} and from {label}")
            return False
        self.region[instance] = label
        self.leaf[instance] = leaf
        self.domain[instance] = domain
        return True

    def group(self, instance):
        kind = self.cells[instance]["kind"]
        if kind in ("macro", "spare"):
            return kind
        if instance in self.clock_cells or kind == "gate":
            return "clock"
        if kind == "register":
            return "registers"
        return "logic"

    def logic_regions(self):
        """Regions of the registers that each logic cell drives, through
        other logic: a register's data pin counts for the register's
        region, a clock cell's other pins (gate enables, mux selects) for
        that cell's region, a macro for the regions of its clocks, and an
        output port as OUTPUTS."""
        memo = {}

        def loads(instance):
            found, later = set(), []
            for net in self.outputs[instance]:
                for pin, direction, *_ in self.nets[net]:
                    if direction == "port_output":
                        found.add(OUTPUTS)
                    elif direction == "input":
                        load = pin.rpartition("/")[0]
                        group = self.group(load)
                        if group == "macro":
                            found |= self.macro_clocks.get(load, set())
                        elif group in ("registers", "clock"):
                            found.add(self.region.get(load, UNCLOCKED))
                        elif group == "logic":
                            later.append(load)
            return found, later

        for start in self.cells:
            if start in memo or self.group(start) != "logic":
                continue
            # Depth first, each cell once; a loop is cut where it closes.
            stack = [(start, None)]
            while stack:
                instance, pending = stack.pop()
                if pending is None:
                    if instance in memo:
                        continue
                    memo[instance] = frozenset()
                    found, later = loads(instance)
                    stack.append((instance, (found, later)))
                    stack.extend((load, None) for load in later if load not in memo)
                else:
                    found, later = pending
                    for load in later:
                        found |= memo.get(load, frozenset())
                    memo[instance] = frozenset(found)
        return memo


# ============================================================================
# Figures of one window
# ============================================================================

def zero_parts():
    return dict.fromkeys(POWER_PARTS, 0.0)


def add_parts(total, power):
    for part in POWER_PARTS:
        total[part] += power[part]


def window_figures(layout, timer, window_ns):
    """Power by group, region and threshold, and the clock edges, of one
    window. The cells' sum is held to the timer's groups."""
    groups = {group: zero_parts() for group in GROUPS}
    spare, macro, physical = zero_parts(), zero_parts(), zero_parts()
    rows = layout.regions + [OUTPUTS, UNCLOCKED]
    regions = {region: dict.fromkeys(GROUPS, 0.0) for region in rows}
    leakage = {group: dict.fromkeys(THRESHOLDS, 0.0) for group in GROUPS}
    counts = {group: dict.fromkeys(THRESHOLDS, 0) for group in GROUPS}
    spare_leakage = dict.fromkeys(THRESHOLDS, 0.0)
    logic_regions = layout.logic_regions()
    shared_logic = 0.0
    for name, cell in layout.cells.items():
        group = layout.group(name)
        power = cell["power"]
        if group == "macro":
            add_parts(macro, power)
            continue
        threshold = threshold_of(cell["ref"])
        if group == "spare":
            add_parts(spare, power)
            spare_leakage[threshold] += power["leakage"]
            continue
        add_parts(groups[group], power)
        if cell["kind"] == "physical":
            add_parts(physical, power)
        else:
            counts[group][threshold] += 1
        leakage[group][threshold] += power["leakage"]
        if group == "logic":
            reached = set(logic_regions.get(name, ()))
            if len(reached) > 1:
                reached.discard(OUTPUTS)
            reached = reached or {OUTPUTS}
            if len(reached) > 1:
                shared_logic += power["total"]
            for region in reached:
                regions.setdefault(region, dict.fromkeys(GROUPS, 0.0))[group] += power["total"] / len(reached)
        else:
            region = layout.region.get(name, UNCLOCKED)
            regions.setdefault(region, dict.fromkeys(GROUPS, 0.0))[group] += power["total"]

    counted = sum(groups[group]["total"] for group in GROUPS) + spare["total"]
    timer_cells = sum(timer["cells"].values())
    if abs(counted - timer_cells) > SUM_TOLERANCE * max(timer_cells, 1e-9):
        raise Unreadable(f"the cells sum to {counted * 1e3:.4f} mW, the timer's standard-cell groups to "
                         f"{timer_cells * 1e3:.4f} mW")
    if abs(macro["total"] - timer["macros"]) > SUM_TOLERANCE * max(timer["macros"], 1e-9):
        raise Unreadable(f"the macros sum to {macro['total'] * 1e3:.4f} mW, the timer's group to "
                         f"{timer['macros'] * 1e3:.4f} mW")
    return {
        "window_ns": list(window_ns),
        "pins": list(timer["pins"]),
        "timer": dict(timer["cells"]),
        "groups": groups,
        "standard": {part: sum(groups[group][part] for group in GROUPS) for part in POWER_PARTS},
        "spare": spare,
        "spare_leakage": spare_leakage,
        "macro": macro,
        "physical": physical,
        "regions": regions,
        "shared_logic": shared_logic,
        "leakage": leakage,
        "counts": counts,
        "edges": clock_edges(layout, window_ns),
    }


def clock_edges(layout, window_ns):
    """Rising clock edges of the window at the registers' clock pins, per
    region: those of the domain's source (as if ungated), those that pass
    the region gate (at the leaf gate's clock input, or at the register if
    it has no leaf gate) and those that reach the register. Each is half
    the toggles that the trace gives the pin, its toggle density times the
    window."""
    seconds = (window_ns[1] - window_ns[0]) * 1e-9
    # Up to the root mux the timer takes the clock's definition; the
    # domain's ungated edges are those that the trace gives the outputs of
    # its ungated clock cells, the root mux first among them.
    source = {}
    for cell in layout.clock_cells:
        domain = layout.domain[cell]
        if layout.region[cell] != ungated(domain):
            continue
        for pin in layout.instance_pins[cell]:
            data = layout.pins[pin]
            if data[1] == "output" and data[5] == "vcd":
                source[domain] = max(source.get(domain, 0.0), data[3])
    for domain in layout.domains:
        if domain not in source:
            raise Unreadable(f"no clock cell of the {domain} domain's ungated branch has activity from the trace")
    edges = {region: {"registers": 0, "behind_leaf": 0, "ungated": 0.0, "passed": 0.0, "reached": 0.0}
             for region in layout.regions}
    unannotated = []
    for register in sorted(layout.registers):
        data = layout.pins[layout.register_pin[register]]
        leaf = layout.leaf[register]
        passed = data
        if leaf:
            passed = layout.pins.get(f"{leaf}/CLK")
        if data[5] != "vcd" or passed is None or passed[5] != "vcd":
            unannotated.append(register)
            continue
        row = edges.setdefault(layout.region[register],
                               {"registers": 0, "behind_leaf": 0, "ungated": 0.0, "passed": 0.0, "reached": 0.0})
        row["registers"] += 1
        row["behind_leaf"] += 1 if leaf else 0
        row["ungated"] += source[layout.domain[register]] * seconds / 2
        row["passed"] += passed[3] * seconds / 2
        row["reached"] += data[3] * seconds / 2
    if unannotated:
        raise Unreadable(f"the clock pins of {len(unannotated)} registers or their leaf gates have no activity "
                         f"from the trace, such as {unannotated[0]}")
    return edges


def structure(layout):
    """Counts of the layout's cells by region, which the windows share."""
    rows = {region: {"registers": 0, "clock_cells": 0, "leaf_gates": 0, "behind_leaf": 0}
            for region in layout.regions + [UNCLOCKED]}
    for register in layout.registers:
        row = rows[layout.region[register]]
        row["registers"] += 1
        row["behind_leaf"] += 1 if layout.leaf[register] else 0
    for cell in layout.clock_cells:
        rows[layout.region[cell]]["clock_cells"] += 1
    for gate, region in layout.leaf_gates.items():
        rows[region]["leaf_gates"] += 1
    unclocked = sorted(name for name, cell in layout.cells.items()
                       if cell["kind"] == "register" and name not in layout.registers)
    rows[UNCLOCKED]["registers"] = len(unclocked)
    spares = sum(1 for cell in layout.cells.values() if cell["kind"] == "spare")
    leaf_sizes = defaultdict(int)
    for gate in layout.leaf_gates:
        leaf_sizes[layout.cells[gate]["ref"]] += 1
    return {"regions": rows, "unclocked": unclocked[:10], "anomalies": layout.anomalies,
            "spare_cells": spares, "leaf_sizes": dict(sorted(leaf_sizes.items())),
            "region_gates": layout.region_gates}


# ============================================================================
# One layout
# ============================================================================

def spef_source(path):
    """The extractor named in a SPEF header."""
    fields = {}
    try:
        with open(path) as handle:
            for _ in range(20):
                match = re.match(r"^\*(VENDOR|PROGRAM|VERSION)\s+(.*)$", handle.readline().strip())
                if match:
                    fields[match.group(1)] = match.group(2).strip('"')
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if "PROGRAM" not in fields:
        raise Unreadable(f"{path}: no *PROGRAM line in the header")
    return " ".join(fields.get(key, "?") for key in ("VENDOR", "PROGRAM", "VERSION"))


def measure(args, layout_args, label):
    """Both windows of one layout."""
    for option, path in (("netlist", layout_args.netlist), ("layout", layout_args.def_path),
                         ("parasitics", layout_args.spef), ("constraints", layout_args.sdc)):
        if path and not os.path.isfile(path):
            raise Unreadable(f"{label}: no {option} {path}")
    macros = {os.path.splitext(os.path.basename(path))[0] for path in args.macro_models}
    file_list = idle_ratio.prepare(layout_args)
    runs = {}
    layout = None
    for name in idle_ratio.RUNS:
        window, trace, figures = idle_ratio.trace_run(layout_args, file_list, name)
        cells, macro_power, pins, gates = idle_ratio.power(layout_args, name, trace)
        report = os.path.join(layout_args.work, f"{name}_power.json")
        layout = Layout(read_cells(report + ".cells", macros, args.spare_cells), read_nets(report + ".nets"),
                        read_clocks(report + ".clocks"))
        runs[name] = window_figures(layout, {"cells": cells, "macros": macro_power, "pins": pins}, window)
        runs[name]["bench"] = figures
        runs[name]["trace"] = trace
        runs[name]["region_gates"] = gates
        standard = runs[name]["standard"]["total"]
        print(f"{label:<8} {name:<9} {window[0]:>8.0f} to {window[1]:>8.0f} ns  standard cells "
              f"{standard * 1e3:.4f} mW (leakage {runs[name]['standard']['leakage'] * 1e3:.4f}, spare cells "
              f"{runs[name]['spare']['total'] * 1e3:.4f} apart, macros {macro_power * 1e3:.3f} not counted), "
              f"{pins[0]} pins annotated", flush=True)
    if runs["workload"]["standard"]["total"] <= 0:
        raise Unreadable(f"{label}: no workload power")
    result = {
        "label": label,
        "netlist": layout_args.netlist,
        "def": layout_args.def_path,
        "spef": layout_args.spef,
        "sdc": layout_args.sdc,
        "extractor": spef_source(layout_args.spef) if layout_args.spef else "placement estimate",
        "runs": runs,
        "structure": structure(layout),
        "idle_ratio_pct": 100.0 * runs["idle"]["standard"]["total"] / runs["workload"]["standard"]["total"],
    }
    with open(os.path.join(layout_args.work, "power_report.json"), "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    return result


# ============================================================================
# Figures
# ============================================================================

def mw(value):
    return f"{value * 1e3:.4f}"


def fixed(value, places=2):
    """A number without a minus sign on a rounded zero."""
    return f"{round(value, places) + 0.0:.{places}f}"


def pct(value):
    return "-" if value is None else f"{value:.1f}%"


def share(part, whole):
    return None if whole <= 0 else 100.0 * part / whole


def edge_totals(edges):
    total = {"registers": 0, "behind_leaf": 0, "ungated": 0.0, "passed": 0.0, "reached": 0.0}
    for row in edges.values():
        for key in total:
            total[key] += row[key]
    return total


def removed(row):
    """Shares of the ungated edges removed by the region gates, by the leaf
    gates and in all."""
    return (share(row["ungated"] - row["passed"], row["ungated"]),
            share(row["passed"] - row["reached"], row["ungated"]),
            share(row["ungated"] - row["reached"], row["ungated"]))


def figures(result, regions, thresholds):
    """Figures of a layout for the comparison table, in the order of the
    table: name, unit, value. Regions and thresholds are those of the rows,
    so that both layouts have the same."""
    idle, load = result["runs"]["idle"], result["runs"]["workload"]
    rows = [("Standard cells, workload", "mW", load["standard"]["total"] * 1e3)]
    rows += [(f"{GROUP_NAMES[group]}, workload", "mW", load["groups"][group]["total"] * 1e3) for group in GROUPS]
    rows += [(f"Region {region}, workload", "mW", sum(load["regions"].get(region, {}).values()) * 1e3)
             for region in regions]
    rows += [("Standard cells, idle", "mW", idle["standard"]["total"] * 1e3)]
    rows += [(f"{GROUP_NAMES[group]}, idle", "mW", idle["groups"][group]["total"] * 1e3) for group in GROUPS]
    rows += [("Idle ratio", "%", result["idle_ratio_pct"])]
    rows += [("Leakage, workload window", "mW", load["standard"]["leakage"] * 1e3)]
    rows += [(f"Leakage, {threshold}", "mW", sum(load["leakage"][group][threshold] for group in GROUPS) * 1e3)
             for threshold in thresholds]
    rows += [(f"Leakage, {GROUP_NAMES[group].lower()}", "mW", sum(load["leakage"][group].values()) * 1e3)
             for group in GROUPS]
    rows += [("Leakage, idle window", "mW", idle["standard"]["leakage"] * 1e3)]
    rows += [("Spare cells (apart), workload", "mW", load["spare"]["total"] * 1e3),
             ("Macros (not counted), workload", "mW", load["macro"]["total"] * 1e3)]
    regions = result["structure"]["regions"]
    rows += [("Registers", "", sum(row["registers"] for name, row in regions.items() if name != UNCLOCKED)),
             ("Clock tree cells", "", sum(row["clock_cells"] for row in regions.values())),
             ("Leaf clock gates", "", sum(row["leaf_gates"] for row in regions.values())),
             ("Registers behind leaf gates", "", sum(row["behind_leaf"] for row in regions.values()))]
    by_region, by_leaf, in_all = removed(edge_totals(load["edges"]))
    rows += [("Register clock edges removed by region gates, workload", "%", by_region),
             ("Register clock edges removed by leaf gates, workload", "%", by_leaf),
             ("Register clock edges removed, workload", "%", in_all)]
    return rows


def region_rows(*results):
    """Regions of the layouts in report order; outputs only and unclocked
    only where they hold power."""
    rows = []
    for result in results:
        for row in result["runs"]["workload"]["regions"]:
            if row in rows:
                continue
            held = any(result["runs"][run]["regions"].get(row, {}).get(group)
                       for run in result["runs"] for group in GROUPS)
            if row not in (OUTPUTS, UNCLOCKED) or held:
                rows.append(row)
    return rows


def threshold_rows(*results):
    return [threshold for threshold in THRESHOLDS if threshold != "other" or any(
        result["runs"]["workload"]["leakage"][group][threshold] for result in results for group in GROUPS)]


# ============================================================================
# Record of one layout
# ============================================================================

def record(args, result):
    idle, load = result["runs"]["idle"], result["runs"]["workload"]
    label = result["label"]
    out = [f"Standard-cell power of {label}", "=" * len(f"Standard-cell power of {label}"), ""]
    parasitics = (f"the parasitics ``{result['spef']}`` ({result['extractor']})" if result["spef"]
                  else "placement estimates of the parasitics")
    out += wrap(f"Generated by scripts/power_report.py from the bench runs idle (+test=idle, window "
                f"{idle['window_ns'][0]:.0f} to {idle['window_ns'][1]:.0f} ns) and workload (+test=workload, "
                f"window {load['window_ns'][0]:.0f} to {load['window_ns'][1]:.0f} ns) on the netlist "
                f"``{result['netlist']}``, with the layout ``{result['def']}``, {parasitics} and the "
                f"constraints ``{result['sdc']}``. Power is the router's report_power at SS per cell, with "
                "each window's traced activity. Macros are not counted, and spare cells (names "
                f"``{args.spare_cells}``) are counted apart: they are in no figure of the standard cells.") + [""]
    out += wrap("Registers are the flip-flops. The clock tree is every cell through which a clock passes on "
                "its way from its source port to the registers: the root muxes, clock buffers and inverters, "
                "and the region and leaf clock gates. Logic is every other cell, tie cells and hold buffers "
                "among them. A register's clock pin is counted with the register, as in the timer's "
                "Sequential group.") + [""]

    rows = []
    for group in GROUPS:
        rows.append([GROUP_NAMES[group], mw(idle["groups"][group]["total"]),
                     *(mw(load["groups"][group][part]) for part in POWER_PARTS)])
    rows.append(["Standard cells", mw(idle["standard"]["total"]),
                 *(mw(load["standard"][part]) for part in POWER_PARTS)])
    rows.append(["Spare cells, apart", mw(idle["spare"]["total"]), *(mw(load["spare"][part]) for part in POWER_PARTS)])
    rows.append(["Macros, not counted", mw(idle["macro"]["total"]), *(mw(load["macro"][part]) for part in POWER_PARTS)])
    out += wrap("Power by group, in mW, with the parts of the workload's figure:") + [""]
    out += rst_table(["Group", "Idle", "Workload internal", "switching", "leakage", "total"], rows) + [""]
    timer = ", ".join(f"{group} {mw(load['timer'][group])} mW" for group in load["timer"])
    out += wrap(f"Idle standard-cell power is {result['idle_ratio_pct']:.2f}% of the workload's. The timer's own "
                f"groups on the workload, spare cells included, are {timer}; its Clock group holds the cells "
                "whose outputs drive only clock nets.") + [""]
    if load["physical"]["total"] or idle["physical"]["total"]:
        out += wrap(f"Physical cells (fillers, taps) draw {mw(load['physical']['total'])} mW on the workload, "
                    "counted as logic.") + [""]

    regions = result["structure"]["regions"]
    rows = []
    for region in region_rows(result):
        load_row, idle_row = load["regions"].get(region, {}), idle["regions"].get(region, {})
        count = regions.get(region, {})
        rows.append([region, *(mw(load_row.get(group, 0.0)) for group in GROUPS),
                     mw(sum(load_row.values())), mw(sum(idle_row.values())),
                     count.get("registers", 0), count.get("clock_cells", 0), count.get("leaf_gates", 0)])
    out += wrap("Power by clock region, in mW. A register or clock cell belongs to the region of the region "
                "gate (u_clocking.u_<region>_gate.u_cell) whose clock reaches it, traced from the clock's "
                "source port through the root mux, buffers, inverters and leaf clock gates; cells that no "
                "region gate's clock reaches are in the ungated branch of their clock's domain, the region "
                "gates themselves among them. A logic cell belongs to the regions of the registers that it "
                "drives, through other logic, a macro counting for the regions of its clocks and a clock "
                "gate's enable for the gate's region. Logic that drives registers of several regions is "
                f"split evenly among them ({mw(load['shared_logic'])} mW on the workload); logic that drives "
                f"no register but only output ports is in '{OUTPUTS}'.") + [""]
    out += rst_table(["Region", "Registers", "Clock tree", "Logic", "Workload", "Idle", "Registers (count)",
                      "Clock cells", "Leaf gates"], rows) + [""]

    rows = []
    for group in GROUPS:
        rows.append([GROUP_NAMES[group], *(f"{mw(load['leakage'][group][threshold])} "
                                            f"({load['counts'][group][threshold]})" for threshold in THRESHOLDS),
                     mw(sum(load["leakage"][group].values()))])
    rows.append(["Standard cells", *(mw(sum(load["leakage"][group][threshold] for group in GROUPS))
                                     for threshold in THRESHOLDS), mw(load["standard"]["leakage"])])
    rows.append(["Spare cells, apart", *(mw(load["spare_leakage"][threshold]) for threshold in THRESHOLDS),
                 mw(load["spare"]["leakage"])])
    out += wrap("Leakage at SS in the workload window, in mW, by threshold (the master's suffix _SL, _L or _R; "
                "other for cells without one), with the number of cells in brackets. Leakage depends a little "
                f"on the cells' states: in the idle window the standard cells leak {mw(idle['standard']['leakage'])} "
                "mW.") + [""]
    out += rst_table(["Group", *THRESHOLDS, "Total"], rows) + [""]

    rows = []
    for region in result["structure"]["regions"]:
        edges = load["edges"].get(region)
        count = regions[region]
        if region == UNCLOCKED or edges is None:
            continue
        by_region, by_leaf, in_all = removed(edges)
        rows.append([region, count["leaf_gates"], count["registers"], count["behind_leaf"],
                     f"{edges['ungated'] / 1e3:.1f}", f"{edges['reached'] / 1e3:.1f}", pct(by_region),
                     pct(by_leaf), pct(in_all)])
    total = edge_totals(load["edges"])
    by_region, by_leaf, in_all = removed(total)
    rows.append(["all", sum(row["leaf_gates"] for row in regions.values()), total["registers"],
                 total["behind_leaf"], f"{total['ungated'] / 1e3:.1f}", f"{total['reached'] / 1e3:.1f}",
                 pct(by_region), pct(by_leaf), pct(in_all)])
    out += wrap("Leaf clock gates (ICG cells not under u_clocking, spare cells left out) and the register clock "
                "edges of the workload. The rising edges at a clock pin are half the toggles that the trace "
                "records there in the window (the router's toggle density of the pin times the window). For "
                "each register the edges it would get ungated are those of its domain's source port, those "
                "that pass the region gate are taken at its leaf gate's clock input (or at the register if it "
                "has none), and those that reach it at its clock pin; the shares removed are summed over the "
                "registers, against the ungated edges. Edges are in thousands.") + [""]
    out += rst_table(["Region", "Leaf gates", "Registers", "Behind leaf gates", "Ungated edges",
                      "Reaching edges", "Removed by region gate", "Removed by leaf gates", "Removed in all"],
                     rows) + [""]
    if result["structure"]["leaf_sizes"]:
        out += wrap("Leaf gate masters: " + ", ".join(f"{ref} {count}" for ref, count in
                                                      result["structure"]["leaf_sizes"].items()) + ".") + [""]
    notes = []
    if result["structure"]["unclocked"]:
        notes.append(f"{regions[UNCLOCKED]['registers']} registers that no clock reaches, such as "
                     f"{result['structure']['unclocked'][0]}")
    if result["structure"]["anomalies"]:
        notes.append(f"{len(result['structure']['anomalies'])} odd points in the clock trace: "
                     + "; ".join(result["structure"]["anomalies"][:5]))
    out += wrap(("Clock trace notes: " + "; ".join(notes) + ".") if notes else
                "Every register is reached by one clock, and the trace met no clock on a data pin, spare cell "
                "or gate enable.") + [""]
    out += wrap(f"The layout holds {result['structure']['spare_cells']} spare cells.")
    return "\n".join(out)


# ============================================================================
# Comparison
# ============================================================================

def change(base, new):
    return None if base == 0 else 100.0 * (new - base) / base


def must_change(what, base, new):
    if base <= 0:
        raise Unreadable(f"the base's {what} is {base}")
    return change(base, new)


def targets(args, base, new):
    """The four targets: name, figure name, figure, figure text, met.
    Leakage is judged in the workload window, where the power is; the idle
    window's is told beside it."""
    base_load, new_load = base["runs"]["workload"], new["runs"]["workload"]
    base_idle, new_idle = base["runs"]["idle"], new["runs"]["idle"]
    power_cut = -must_change("workload power", base_load["standard"]["total"], new_load["standard"]["total"])
    leakage_cut = -must_change("leakage", base_load["standard"]["leakage"], new_load["standard"]["leakage"])
    idle_leakage_cut = -must_change("idle leakage", base_idle["standard"]["leakage"], new_idle["standard"]["leakage"])
    idle_change = must_change("idle power", base_idle["standard"]["total"], new_idle["standard"]["total"])
    return [
        (f"Workload standard-cell power at least {args.power_cut:g}% below {base['label']}'s",
         "power_workload_cut_pct", power_cut, f"{mw(base_load['standard']['total'])} to "
         f"{mw(new_load['standard']['total'])} mW, {fixed(power_cut)}% lower", power_cut >= args.power_cut),
        (f"Standard-cell leakage at least {args.leakage_cut:g}% below {base['label']}'s",
         "power_leakage_cut_pct", leakage_cut, f"{mw(base_load['standard']['leakage'])} to "
         f"{mw(new_load['standard']['leakage'])} mW, {fixed(leakage_cut)}% lower (idle window "
         f"{fixed(idle_leakage_cut)}% lower)", leakage_cut >= args.leakage_cut),
        (f"Idle standard-cell power no higher than {base['label']}'s",
         "power_idle_change_pct", idle_change, f"{mw(base_idle['standard']['total'])} to "
         f"{mw(new_idle['standard']['total'])} mW, {'+' if round(idle_change, 2) > 0 else ''}"
         f"{fixed(idle_change)}%", idle_change <= 0),
    ] + idle_ratio_target(args, new)


def idle_ratio_target(args, new):
    ratio = new["idle_ratio_pct"]
    return [(f"Idle ratio at most {args.limit:g}%", "power_idle_ratio_pct", ratio, f"{ratio:.2f}%",
             ratio <= args.limit)]


def power_changes(base, new):
    """Change of the new layout's standard-cell power against the base's,
    in percent, for a comparison that judges no cut."""
    base_load, new_load = base["runs"]["workload"], new["runs"]["workload"]
    base_idle, new_idle = base["runs"]["idle"], new["runs"]["idle"]
    return {
        "power_workload_change_pct": must_change("workload power", base_load["standard"]["total"],
                                                 new_load["standard"]["total"]),
        "power_leakage_change_pct": must_change("leakage", base_load["standard"]["leakage"],
                                                new_load["standard"]["leakage"]),
        "power_idle_change_pct": must_change("idle power", base_idle["standard"]["total"],
                                             new_idle["standard"]["total"]),
    }


def compare_record(args, base, new, verdicts, notes, beside=None):
    title = f"Power of {new['label']} {'beside' if args.idle_ratio_only else 'against'} {base['label']}"
    shown = [base, new]
    layouts = "Both layouts"
    changes = "Change is new against base."
    if beside:
        title += f", with {beside['label']} beside"
        shown = [base, beside, new]
        layouts = "The three layouts"
        changes = f"Change is new against base, and the last column new against {beside['label']}."
    out = [title, "=" * len(title), ""]
    extractors = "; ".join(f"{result['label']}: {result['extractor']}" for result in shown)
    out += wrap(f"{layouts} ran the same bench runs (idle and workload, bench files "
                f"{' '.join(args.bench)}, plusargs {' '.join(args.plusargs) or 'none'}) with the same windows, "
                f"and were timed at SS with the same Liberty, each on its own parasitics ({extractors}). "
                f"Standard cells leave out the macros and the spare cells, which are shown apart. {changes}") + [""]

    def value_text(value, unit):
        if value is None:
            return "-"
        return f"{value:.4f}" if unit == "mW" else f"{value:.2f}" if unit == "%" else f"{value:,}"

    def change_text(before, after, unit):
        if unit == "%":
            return "-" if before is None or after is None else f"{after - before:+.2f} points"
        moved = change(before, after)
        return "-" if moved is None else f"{moved:+.1f}%"

    rows = []
    regions, thresholds = region_rows(*shown), threshold_rows(*shown)
    for line in zip(*(figures(result, regions, thresholds) for result in shown)):
        name, unit, _ = line[0]
        values = [value for _, _, value in line]
        row = [name + (f" ({unit})" if unit else ""), *(value_text(value, unit) for value in values),
               change_text(values[0], values[-1], unit)]
        if beside:
            row.append(change_text(values[1], values[-1], unit))
        rows.append(row)
    header = ["Figure", *(result["label"] for result in shown), "Change"]
    if beside:
        header.append(f"Change against {beside['label']}")
    out += rst_table(header, rows) + [""]
    if args.idle_ratio_only:
        out += wrap(f"No cut against {base['label']} is aimed at, so the changes are published without a "
                    f"verdict, and the only target is the idle ratio of {new['label']}.") + [""]
    out += rst_table(["Target", "Figure", "Verdict"],
                     [[name, text, "PASS" if met else "FAIL"] for name, _, _, text, met in verdicts]) + [""]
    if notes:
        out += wrap("Notes: " + "; ".join(notes) + ".") + [""]
    return "\n".join(out)


def compare_runs(base, *others):
    """The windows must agree with the base's; other bench figures that
    differ from the base's are noted."""
    notes = []
    for other in others:
        for name in idle_ratio.RUNS:
            base_run, other_run = base["runs"][name], other["runs"][name]
            if base_run["window_ns"] != other_run["window_ns"]:
                raise Unreadable(f"{name}: window {base_run['window_ns']} ns on {base['label']}, "
                                 f"{other_run['window_ns']} ns on {other['label']}")
            differing = sorted(key for key in set(base_run["bench"]) | set(other_run["bench"])
                               if base_run["bench"].get(key) != other_run["bench"].get(key))
            if differing:
                notes.append(f"the {name} run's figures " + ", ".join(
                    f"{key} ({base_run['bench'].get(key)} on {base['label']}, {other_run['bench'].get(key)} on "
                    f"{other['label']})" for key in differing) + " differ")
    return notes


# ============================================================================
# Main
# ============================================================================

LAYOUT_FIGURES = ("power_workload_mw", "power_idle_mw", "power_leakage_mw", "power_idle_ratio_pct")


def layout_figures(result):
    if not result:
        return {}
    load, idle = result["runs"]["workload"], result["runs"]["idle"]
    return {"power_workload_mw": load["standard"]["total"] * 1e3,
            "power_idle_mw": idle["standard"]["total"] * 1e3,
            "power_leakage_mw": load["standard"]["leakage"] * 1e3,
            "power_idle_ratio_pct": result["idle_ratio_pct"]}


def print_layout_figures(values, prefix=""):
    for name in LAYOUT_FIGURES:
        print(f"FIGURE {prefix}{name} {f'{values[name]:.4f}' if name in values else 'unreadable'}")


def layout_namespace(args, netlist, def_path, spef, sdc, work):
    layout_args = copy.copy(args)
    layout_args.netlist, layout_args.def_path, layout_args.spef, layout_args.sdc = netlist, def_path, spef, sdc
    layout_args.work = work
    return layout_args


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="netlist of the layout, the new one in a comparison")
    parser.add_argument("--def", dest="def_path", required=True, help="layout of the same netlist")
    parser.add_argument("--spef", help="parasitics; placement estimates without it")
    parser.add_argument("--sdc", help="constraints of the layout; SDC_FILE without it")
    parser.add_argument("--label", default="layout", help="name of the layout in the record")
    parser.add_argument("--base-netlist", help="netlist of the base layout; a comparison with it")
    parser.add_argument("--base-def", help="layout of the base netlist")
    parser.add_argument("--base-spef", help="parasitics of the base layout")
    parser.add_argument("--base-sdc", help="constraints of the base layout; SDC_FILE without it")
    parser.add_argument("--base-label", default="base")
    parser.add_argument("--beside-netlist", help="netlist of a layout shown beside the new one in a comparison")
    parser.add_argument("--beside-def", help="layout of the beside netlist")
    parser.add_argument("--beside-spef", help="parasitics of the beside layout")
    parser.add_argument("--beside-sdc", help="constraints of the beside layout; SDC_FILE without it")
    parser.add_argument("--beside-label", help="name of the beside layout; beside without it")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty for the models")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="files of the top-level bench, for every layout")
    parser.add_argument("--harness", default="tb/power_trace_tb.sv")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs of every run, such as clock periods")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--pnr", required=True, help="layout tool command")
    parser.add_argument("--power-script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                               "power_detail.tcl"))
    parser.add_argument("--spare-cells", default=os.environ.get("SPARE_CELLS", "spare_*"),
                        help="pattern of the spare cells' names, counted apart")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=float, default=15.0, help="idle ratio limit, percent")
    parser.add_argument("--power-cut", type=float, default=20.0, help="workload power cut aimed at, percent")
    parser.add_argument("--leakage-cut", type=float, default=25.0, help="leakage cut aimed at, percent")
    parser.add_argument("--idle-ratio-only", action="store_true",
                        help="in a comparison, publish the changes and judge only the idle ratio")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a step")
    args = parser.parse_args()
    compare = any((args.base_netlist, args.base_def, args.base_spef))
    beside = any((args.beside_netlist, args.beside_def, args.beside_spef, args.beside_sdc, args.beside_label))
    args.sdc = args.sdc or os.environ.get("SDC_FILE")
    args.base_sdc = args.base_sdc or os.environ.get("SDC_FILE")
    args.beside_sdc = args.beside_sdc or os.environ.get("SDC_FILE")
    args.beside_label = args.beside_label or "beside"

    status = 1
    verdicts = None
    result = None
    beside_result = None
    base = new = None
    moved = {}
    try:
        os.makedirs(args.work, exist_ok=True)
        if not args.sdc:
            raise Unreadable("no constraints: --sdc or SDC_FILE")
        if compare:
            if not (args.base_netlist and args.base_def):
                raise Unreadable("a comparison needs --base-netlist and --base-def")
            if bool(args.spef) != bool(args.base_spef):
                raise Unreadable("one layout has parasitics and the other placement estimates")
            if args.spef and spef_source(args.spef) != spef_source(args.base_spef):
                raise Unreadable(f"the parasitics come from different extractors: {spef_source(args.base_spef)} "
                                 f"and {spef_source(args.spef)}")
            if beside:
                if not (args.beside_netlist and args.beside_def):
                    raise Unreadable("a layout beside needs --beside-netlist and --beside-def")
                if bool(args.spef) != bool(args.beside_spef):
                    raise Unreadable("the layout beside and the new one differ, one with parasitics and the other "
                                     "with placement estimates")
                if args.spef and spef_source(args.spef) != spef_source(args.beside_spef):
                    raise Unreadable(f"the parasitics beside come from another extractor: "
                                     f"{spef_source(args.beside_spef)} against {spef_source(args.spef)}")
                # The record's columns are named by label.
                if len({args.base_label, args.beside_label, args.label}) < 3:
                    raise Unreadable(f"the labels {args.base_label}, {args.beside_label} and {args.label} "
                                     "are not distinct")
            base = measure(args, layout_namespace(args, args.base_netlist, args.base_def, args.base_spef,
                                                  args.base_sdc, os.path.join(args.work, "base")), args.base_label)
            if beside:
                beside_result = measure(args, layout_namespace(args, args.beside_netlist, args.beside_def,
                                                               args.beside_spef, args.beside_sdc,
                                                               os.path.join(args.work, "beside")),
                                        args.beside_label)
            new = measure(args, layout_namespace(args, args.netlist, args.def_path, args.spef, args.sdc,
                                                 os.path.join(args.work, "new")), args.label)
            notes = compare_runs(base, new, *([beside_result] if beside else []))
            if args.idle_ratio_only:
                moved = power_changes(base, new)
                verdicts = idle_ratio_target(args, new)
            else:
                verdicts = targets(args, base, new)
            texts = [record(args, base)] + ([record(args, beside_result)] if beside else [])
            texts += [record(args, new), compare_record(args, base, new, verdicts, notes, beside_result)]
            record_name = "power_beside.rst" if args.idle_ratio_only else "power_targets.rst"
            with open(os.path.join(args.work, record_name), "w") as handle:
                handle.write("\n\n".join(texts) + "\n")
            print()
            print("\n\n".join(texts))
            print()
            for name, _, _, text, met in verdicts:
                print(f"{'PASS' if met else 'FAIL'}  {name}: {text}")
            status = 0 if all(met for *_, met in verdicts) else 1
        else:
            if beside:
                raise Unreadable("a layout beside needs a comparison with a base layout")
            if args.idle_ratio_only:
                raise Unreadable("--idle-ratio-only needs a comparison with a base layout")
            result = measure(args, layout_namespace(args, args.netlist, args.def_path, args.spef, args.sdc,
                                                    args.work), args.label)
            text = record(args, result)
            with open(os.path.join(args.work, "power_report.rst"), "w") as handle:
                handle.write(text + "\n")
            print()
            print(text)
            status = 0
    except (Unreadable, cell_models.Unreadable, OSError) as error:
        print(f"power_report: {error}")
        status = 1
        verdicts = verdicts if compare else None
    if compare and args.idle_ratio_only:
        print_layout_figures(layout_figures(new))
        print_layout_figures(layout_figures(base), "base_")
        for name in ("power_workload_change_pct", "power_leakage_change_pct", "power_idle_change_pct"):
            print(f"FIGURE {name} {fixed(moved[name]) if name in moved else 'unreadable'}")
    elif compare:
        names = ("power_workload_cut_pct", "power_leakage_cut_pct", "power_idle_change_pct", "power_idle_ratio_pct")
        values = {name: value for _, name, value, _, _ in verdicts or []}
        for name in names:
            print(f"FIGURE {name} {fixed(values[name]) if name in values else 'unreadable'}")
    else:
        print_layout_figures(layout_figures(result))
    if beside:
        print_layout_figures(layout_figures(beside_result), "beside_")
    return status


if __name__ == "__main__":
    sys.exit(main())
