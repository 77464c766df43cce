#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# leaf_gate_banks.py  Register banks with and without leaf clock gates
# ----------------------------------------------------------------------------
"""Sorts the registers of a synthesized netlist into banks that share a load
enable, and tells for each bank whether a leaf clock gate drives it.

The banks are read from a stage netlist of synthesis taken before the gates
are built, where each register is a generic flop with its clock and enable
nets. A register is behind a leaf gate when its clock pin is on the gated
clock output of a gate cell outside the region gates. Every bank of at
least --min-bits registers that is left wholly or partly ungated is listed
with its reason, and each --count prefix gets its gated and ungated count.
Exit status 0 only if both netlists are read, hold the same registers and
the netlist holds at least one leaf gate.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from idle_ratio import rst_table  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z_\\][^\s(]*)\s+(#\(.*?\)\s+)?(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                      re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")


class Unreadable(Exception):
    pass


def plain(name):
    """Name without the escape, its closing space and the space before an index."""
    return name.strip().lstrip("\\").replace(" [", "[").replace(" ", "")


def instances(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for match in INSTANCE.finditer(text):
        cell, parameters, name, body = match.groups()
        yield plain(cell), parameters or "", plain(name), {pin: plain(net) for pin, net in PIN.findall(body)}


# ============================================================================
# Netlists
# ============================================================================

def read_stage(path):
    """Clock, enable and enable polarity of every register of the stage."""
    registers = {}
    for cell, parameters, _, pins in instances(path):
        if cell not in ("$dff", "$dffe"):
            continue
        if "Q" not in pins or "CLK" not in pins:
            raise Unreadable(f"{path}: a {cell} without Q or CLK")
        if not re.search(r"WIDTH\(32'd1\)", parameters):
            raise Unreadable(f"{path}: register {pins['Q']} is not a single bit")
        enable = polarity = None
        if cell == "$dffe":
            enable = pins.get("EN")
            polarity = re.search(r"EN_POLARITY\(1'h([01])\)", parameters)
            if enable is None or polarity is None:
                raise Unreadable(f"{path}: no enable or enable polarity for register {pins['Q']}")
            polarity = polarity.group(1)
        registers[pins["Q"]] = (pins["CLK"], enable, polarity)
    if not registers:
        raise Unreadable(f"{path}: no $dff or $dffe register")
    return registers


def read_netlist(path, gate_cell, region_gates):
    """Clock net of every register, and the leaf gates with their gated
    clock nets."""
    registers = {}
    gates = {}
    for cell, _, name, pins in instances(path):
        if fnmatch.fnmatchcase(cell, gate_cell):
            if not fnmatch.fnmatchcase(name, region_gates):
                if "GCLK" not in pins:
                    raise Unreadable(f"{path}: gate {name} without GCLK")
                gates[pins["GCLK"]] = name
            continue
        if REGISTER_SUFFIX.search(name) and "CLK" in pins:
            registers[REGISTER_SUFFIX.sub("", name)] = pins["CLK"]
    if not registers:
        raise Unreadable(f"{path}: no register instances")
    if not gates:
        raise Unreadable(f"{path}: no leaf gate of cell {gate_cell} outside {region_gates}")
    return registers, gates


# ============================================================================
# Banks
# ============================================================================

def excepted(name, patterns):
    base = TRAILING_INDEX.sub("", name)
    for pattern in patterns:
        if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern):
            return pattern
    return None


def describe(names, limit=3):
    """The registers of a bank by their names less the last index."""
    bases = []
    for name in sorted(names):
        base = re.sub(r"\[\d+\]$", "", name)
        if base not in bases:
            bases.append(base)
    shown = ", ".join(bases[:limit])
    return shown + (f" and {len(bases) - limit} more" if len(bases) > limit else "")


def banks(stage, netlist, gates, patterns, min_bits):
    grouped = defaultdict(list)
    for name, (clock, enable, polarity) in stage.items():
        if enable is not None:
            grouped[(clock, enable, polarity)].append(name)
    rows = []
    for (_, enable, polarity), names in grouped.items():
        gated = [name for name in names if netlist[name] in gates]
        ungated = [name for name in names if netlist[name] not in gates]
        found = {excepted(name, patterns) for name in ungated}
        if not ungated:
            reason = "gated"
        elif None not in found:
            reason = "LEAF_GATE_EXCEPT " + " ".join(sorted(found))
        elif len(names) < min_bits:
            reason = f"fewer than {min_bits} registers"
        elif gated:
            reason = "rest of a gated bank"
        else:
            reason = "left ungated by synthesis"
        rows.append({"enable": ("~" if polarity == "0" else "") + enable, "names": names, "gated": len(gated),
                     "gates": len({gates[netlist[name]] for name in gated}), "reason": reason})
    return rows


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist with the leaf gates")
    parser.add_argument("--stage", required=True, help="stage netlist of synthesis with enabled flops")
    parser.add_argument("--gate-cell", default="ICG*", help="pattern of the gate cell")
    parser.add_argument("--region-gates", default="u_clocking.*", help="pattern of gates that are not leaf gates")
    parser.add_argument("--except", dest="patterns", nargs="*", default=[], help="registers kept ungated")
    parser.add_argument("--min-bits", type=int, default=8, help="smallest bank that gets a gate")
    parser.add_argument("--count", nargs="*", default=[], help="name prefixes to count gated and ungated")
    args = parser.parse_args()

    try:
        stage = read_stage(args.stage)
        netlist, gates = read_netlist(args.netlist, args.gate_cell, args.region_gates)
        missing = sorted(set(stage) - set(netlist))
        extra = sorted(set(netlist) - set(stage))
        if missing or extra:
            raise Unreadable(f"the netlists differ: {len(missing)} stage registers not in the netlist "
                             f"{missing[:2]}, {len(extra)} netlist registers not in the stage {extra[:2]}")
    except Unreadable as error:
        print(f"leaf_gate_banks: {error}")
        return 1

    rows = banks(stage, netlist, gates, args.patterns, args.min_bits)
    behind = sum(1 for clock in netlist.values() if clock in gates)
    enabled = sum(len(row["names"]) for row in rows)
    print(f"{len(netlist)} registers, {enabled} with a load enable in {len(rows)} banks; "
          f"{len(gates)} leaf gates with {behind} registers behind them")

    by_reason = defaultdict(lambda: [0, 0])
    for row in rows:
        by_reason[row["reason"]][0] += 1
        by_reason[row["reason"]][1] += len(row["names"]) - row["gated"]
    print()
    print("\n".join(rst_table(["Banks", "Count", "Ungated registers"],
                              [[reason, count, registers] for reason, (count, registers) in
                               sorted(by_reason.items())])))

    listed = sorted((row for row in rows if len(row["names"]) >= args.min_bits and row["gated"] < len(row["names"])),
                    key=lambda row: (row["reason"], min(row["names"])))
    print()
    print(f"Banks of at least {args.min_bits} registers left wholly or partly ungated: {len(listed)}")
    print()
    print("\n".join(rst_table(["Registers", "Bank", "Gated", "Reason"],
                              [[describe(row["names"]), len(row["names"]), row["gated"], row["reason"]]
                               for row in listed])))

    for prefix in args.count:
        names = [name for name in netlist if name.startswith(prefix)]
        gated = sum(1 for name in names if netlist[name] in gates)
        used = {gates[netlist[name]] for name in names if netlist[name] in gates}
        print()
        print(f"{prefix}: {len(names)} registers, {gated} behind {len(used)} leaf gates, {len(names) - gated} without")
    return 0


if __name__ == "__main__":
    sys.exit(main())
