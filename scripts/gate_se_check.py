#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_se_check.py  Every clock gate's SE pin on scan_en
# ----------------------------------------------------------------------------
"""Checks that the SE pin of every clock gate of a flat netlist is driven by
the scan enable port, directly or through non-inverting buffers.

A clock gate is an instance of a cell whose name matches --gates (ICG*).
Each SE net is followed back to its driver: a cell whose output function is
one of its inputs (a buffer or a hold delay cell) passes it on, and so does
an inverter, counted; the port named by --port ends the walk, and passes the
gate if it was inverted an even number of times. Timing repair buffers
scan_en with pairs of inverters as well as buffers (release 1.2's tree
starts with one), so a pair counts as one non-inverting buffer. Anything
else fails the gate: an odd number of inverters, a tie or a constant, any
other logic, another port, an open or undriven SE, or more than one driver.
Cell functions come from Liberty.

Spare cells (--spare, the pattern of the spare cells) stay out of the check
while their gated clock is open: their SE is tied with their other inputs,
since they carry no clock and shift nothing until a metal fix takes them.
A spare gate whose GCLK drives a load has been taken, and is checked like
any other.

Exit status 1 if a gate fails or the inputs cannot be read. Prints
FIGURE gates_checked N and FIGURE gates_failed N either way.
"""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import scan_shift  # noqa: E402

Unreadable = (cell_models.Unreadable, scan_shift.Unreadable)
CONSTANT = re.compile(r"^(\d*'[bh][01x]+|[01])$", re.I)


# ============================================================================
# Netlist and cells
# ============================================================================

def ports(path, direction):
    """Names of the top module's ports of one direction, bus bits expanded."""
    text = open(path).read()
    names = set()
    for match in re.finditer(rf"^\s*{direction}\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        high, low, rest = match.groups()
        for name in rest.replace(",", " ").split():
            if high is None:
                names.add(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                names.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
    return names


def cell_functions(liberty, instances):
    """Cell -> {output pin: Verilog function or None} for every cell with a connection."""
    used = {cell for cell, pins in instances.values() if pins and cell != scan_shift.ASSIGN_CELL}
    cells = cell_models.read_cells(liberty, used)
    missing = sorted(used - set(cells))
    if missing:
        raise cell_models.Unreadable(f"no Liberty for {', '.join(missing[:5])}"
                                     + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
    functions = {cell: cell_models.cell_pins(record)[1] for cell, record in cells.items()}
    functions[scan_shift.ASSIGN_CELL] = {"Y": "A"}
    return functions


def net_drivers(instances, functions, inputs):
    """Net -> list of drivers, each (instance, pin) or ('port', name)."""
    drivers = {}
    for port in inputs:
        drivers.setdefault(port, []).append(("port", port))
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net and pin in functions.get(cell, {}):
                drivers.setdefault(net, []).append((name, pin))
    return drivers


def net_loads(instances, functions):
    """Net -> number of input pins on it."""
    loads = {}
    for cell, pins in instances.values():
        outputs = functions.get(cell, {})
        for pin, net in pins.items():
            if net and pin not in outputs:
                loads[net] = loads.get(net, 0) + 1
    return loads


# ============================================================================
# Trace
# ============================================================================

def trace(net, port, instances, functions, drivers):
    """(reason or None, cells on the way) for the walk from an SE net back to port."""
    cells = []
    inverted = 0
    seen = set()
    while True:
        if not net:
            return "SE is open", cells
        if CONSTANT.match(net):
            return f"SE is tied to the constant {net}", cells
        if net in seen:
            return f"the walk back loops at net {net}", cells
        seen.add(net)
        found = drivers.get(net, [])
        if not found:
            return f"net {net} has no driver", cells
        if len(found) > 1:
            return f"net {net} has {len(found)} drivers", cells
        name, pin = found[0]
        if name == "port":
            if pin != port:
                return f"net {net} comes from the port {pin}, not {port}", cells
            if inverted % 2:
                return f"{port} arrives inverted, through {inverted} inverter{'s' if inverted > 1 else ''}", cells
            return None, cells
        cell, pins = instances[name]
        function = functions[cell].get(pin)
        inputs = [p for p in pins if p not in functions[cell]]
        where = f"{name} ({cell}) drives net {net}"
        if function is None:
            return f"{where} with no function", cells
        bare = re.sub(r"[()\s]", "", function)
        if CONSTANT.match(bare):
            return f"{where} with the constant {bare}: SE is tied", cells
        if bare in inputs:
            cells.append(name)
        elif bare.startswith("~") and bare[1:] in inputs and len(inputs) == 1:
            cells.append(name)
            inverted += 1
            bare = bare[1:]
        else:
            return f"{where} as {function}", cells
        net = pins[bare]


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist (final.v, 7_cts.v)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every cell of the netlist")
    parser.add_argument("--port", default="scan_en", help="scan enable port")
    parser.add_argument("--gates", default="ICG*", help="pattern of the clock gate cells")
    parser.add_argument("--se-pin", default="SE")
    parser.add_argument("--gclk-pin", default="GCLK")
    parser.add_argument("--spare", default="", help="pattern of the spare cells' instance names")
    args = parser.parse_args()

    checked = failed = None
    try:
        instances = scan_shift.read_netlist(args.netlist)
        inputs = ports(args.netlist, "input")
        if args.port not in inputs:
            raise cell_models.Unreadable(f"{args.netlist}: no input port {args.port}")
        functions = cell_functions(args.liberty, instances)
        drivers = net_drivers(instances, functions, inputs)
        loads = net_loads(instances, functions)

        gates = sorted(name for name, (cell, _) in instances.items() if fnmatch.fnmatchcase(cell, args.gates))
        if not gates:
            raise cell_models.Unreadable(f"{args.netlist}: no instance of {args.gates}")
        inverting = {cell for cell, outputs in functions.items()
                     if len(outputs) == 1 and re.fullmatch(r"~\(?\w+\)?", re.sub(r"\s", "", str(*outputs.values())))}
        checked = failed = 0
        spares = []
        failures = []
        depths = []
        inverters = 0
        for name in gates:
            cell, pins = instances[name]
            if args.spare and fnmatch.fnmatchcase(name, args.spare):
                gclk = pins.get(args.gclk_pin, "")
                if not gclk or loads.get(gclk, 0) == 0:
                    spares.append(name)
                    continue
            checked += 1
            reason, buffers = trace(pins.get(args.se_pin, ""), args.port, instances, functions, drivers)
            if reason:
                failed += 1
                failures.append((name, cell, reason, buffers))
            else:
                depths.append(len(buffers))
                inverters += any(instances[b][0] in inverting for b in buffers)
    except Unreadable + (OSError,) as error:
        print(f"gate_se_check: {error}")
        print(f"FIGURE gates_checked {'unreadable' if checked is None else checked}")
        print(f"FIGURE gates_failed {'unreadable' if failed is None else failed}")
        return 1

    print(f"Clock gates in {args.netlist}: {len(gates)} instances of {args.gates}")
    print(f"  left out: {len(spares)} spare gates (names {args.spare or '-'}) with open {args.gclk_pin}")
    print(f"  checked: {checked}, {args.se_pin} on {args.port}: {checked - failed}"
          + (f", through {min(depths)} to {max(depths)} cells, {inverters} of them with inverter pairs"
             if depths else ""))
    for name, cell, reason, buffers in failures:
        way = f" (walked back through {', '.join(buffers)})" if buffers else ""
        print(f"  FAIL {name} ({cell}): {reason}{way}")
    print(f"FIGURE gates_checked {checked}")
    print(f"FIGURE gates_failed {failed}")
    if failed:
        print(f"GATE SE CHECK FAIL: {failed} of {checked} clock gates not on {args.port}")
        return 1
    print(f"GATE SE CHECK PASS: every checked clock gate has {args.se_pin} on {args.port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
