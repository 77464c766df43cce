#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_check_cases.py  Bad layouts that the layout check must reject
# ----------------------------------------------------------------------------
"""Derives faulty copies of a good layout and runs the layout check on each.

A case passes when the check exits non-zero and names the expected miss.
"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "check_floorplan.py")
sys.path.insert(0, os.path.dirname(CHECK))
import check_floorplan  # noqa: E402


# ============================================================================
# DEF edits
# ============================================================================

def set_orient(text, instance, orient):
    pattern = re.compile(r"^(\s*- " + re.escape(instance) + r" \S+ .*?\+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )\S+",
                         re.M)
    text, count = pattern.subn(lambda m: m.group(1) + orient, text)
    assert count == 1, instance
    return text


def swap_pins(text, first, second):
    places = {}
    for name in (first, second):
        match = re.search(r"^\s*- " + re.escape(name) + r" \+ NET .*?\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \))",
                          text, re.M | re.S)
        assert match, name
        places[name] = match
    a, b = places[first], places[second]
    if a.start(1) > b.start(1):
        a, b = b, a
    return text[:a.start(1)] + b.group(1) + text[a.end(1):b.start(1)] + a.group(1) + text[b.end(1):]


def move_connection(text, instance, pin, source, target):
    """Moves one pin connection from net source to net target."""
    token = f"( {instance} {pin} )"

    def edit(net, change):
        nonlocal text
        match = re.search(r"^(\s*- " + re.escape(net) + r" .*?;)", text, re.M | re.S)
        assert match, net
        text = text[:match.start(1)] + change(match.group(1)) + text[match.end(1):]

    edit(source, lambda statement: statement.replace(" " + token, "", 1))
    edit(target, lambda statement: re.sub(r"^(\s*- \S+)", lambda m: m.group(1) + " " + token, statement, 1))
    return text


def chain_ends_on_synchronizer(text, design, masters):
    """Moves a first synchronizer stage of the clk_mc chain to its end."""
    netlist = check_floorplan.Netlist(design, masters)
    index = 7
    chain, end = check_floorplan.trace_chain(netlist, design["pins"][f"scan_in[{index}]"]["net"])
    domain_of = {}
    for flop in chain:
        domain_of[flop] = "clk_mc"
    for name, component in design["components"].items():
        if component["master"].startswith("SDF") and name not in domain_of:
            domain_of[name] = "clk_core"
    stage = next(flop for flop in chain[1:-1] if netlist.foreign_fanin(flop, domain_of))
    position = chain.index(stage)
    before, after, last = chain[position - 1], chain[position + 1], chain[-1]
    stage_in = netlist.pins_of[stage]["SI"]
    stage_out = netlist.pins_of[stage]["QN"]
    last_out = netlist.pins_of[last]["QN"]

    text = move_connection(text, after, "SI", stage_out, stage_in)
    text = move_connection(text, stage, "SI", stage_in, last_out)
    towards_port = [(instance, pin) for instance, pin in netlist.loads[last_out]
                    if netlist.single_input(instance) and pin != "SI"
                    and any(f"scan_out[{index}]" in netlist.ports.get(net, [])
                            for p, net in netlist.pins_of[instance].items()
                            if netlist.direction(instance, p) == "OUTPUT")]
    if towards_port:
        instance, pin = towards_port[0]
        text = move_connection(text, instance, pin, last_out, stage_out)
    else:
        text = move_connection(text, "PIN", f"scan_out[{index}]", last_out, stage_out)
    print(f"      {stage} moved behind {last}, after {before}")
    return text


# ============================================================================
# Cases
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--scan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder for the faulty copies")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    placed = open(args.placed_def).read()
    settings = open(args.settings).read()
    masters = check_floorplan.read_lefs(args.lef)
    design = check_floorplan.read_def(args.placed_def)
    size_ram = sorted(n for n, c in design["components"].items() if c["master"] == "fakeram_256x64")[0]

    cases = [
        ("size RAM turned R180", "macro orientation",
         lambda: (set_orient(placed, size_ram, "S"), settings)),
        ("ret_valid and axi_rvalid pins swapped", "south pin order",
         lambda: (swap_pins(placed, "ret_valid", "axi_rvalid"), settings)),
        ("clk_mc chain ends on a synchronizer", "chain 7 end",
         lambda: (chain_ends_on_synchronizer(placed, design, masters), settings)),
        ("signals allowed up to M8", "signal routing layers",
         lambda: (placed, re.sub(r"(MAX_ROUTING_LAYER\s*=\s*)M7", r"\1M8", settings))),
        ("placed DEF cut short", "cannot decide",
         lambda: (placed[:len(placed) // 2], settings)),
    ]

    passed = failed = 0
    for index, (title, expected, make) in enumerate(cases):
        print(f"case {index}: {title}")
        bad_def, bad_settings = make()
        def_path = os.path.join(args.work, f"case{index}.def")
        settings_path = os.path.join(args.work, f"case{index}.mk")
        open(def_path, "w").write(bad_def)
        open(settings_path, "w").write(bad_settings)
        result = subprocess.run(
            [sys.executable, CHECK, "--scan-def", args.scan_def, "--placed-def", def_path,
             "--settings", settings_path, "--lef", *args.lef],
            capture_output=True, text=True)
        misses = [line for line in result.stdout.splitlines() if line.startswith("MISS")]
        named = any(expected in line for line in misses)
        if result.returncode != 0 and named:
            passed += 1
            print(f"  rejected: {next(line for line in misses if expected in line)}")
        else:
            failed += 1
            print(f"  NOT rejected as expected (exit {result.returncode}, misses: {misses[:3]})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
