#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_check_cases.py  Bad layouts that the layout check must reject
# ----------------------------------------------------------------------------
"""Derives faulty copies of a good layout and runs the layout check on each.

A case passes when the check exits non-zero and names the expected miss.
"""

import argparse
import fnmatch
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


def nets_start(text):
    match = re.search(r"^NETS \d+ ;", text, re.M)
    assert match, "NETS"
    return match.start()


def move_connection(text, instance, pin, source, target):
    """Moves one pin connection from net source to net target."""
    token = f"( {instance} {pin} )"

    def edit(net, change):
        nonlocal text
        match = re.compile(r"^(\s*- " + re.escape(net) + r" .*?;)", re.M | re.S).search(text, nets_start(text))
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


def add_net(text, net, connections):
    statement = f"    - {net} " + " ".join(f"( {i} {p} )" for i, p in connections) + " + USE SIGNAL ;\n"
    end = text.index("\nEND NETS") + 1
    text = text[:end] + statement + text[end:]
    return re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;", text, count=1, flags=re.M)


def rename_instance(text, old, new):
    """Renames one instance in COMPONENTS and NETS."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    components = text[start:end]
    assert components.count(f"- {old} ") == 1, old
    text = text[:start] + components.replace(f"- {old} ", f"- {new} ") + text[end:]
    start = nets_start(text)
    return text[:start] + text[start:].replace(f"( {old} ", f"( {new} ")


def name_matching(pattern, stem):
    """An instance name that the fnmatch pattern matches."""
    name = pattern.replace("*", stem, 1).replace("*", "").replace("?", "x")
    return name if fnmatch.fnmatchcase(name, pattern) else None


def spare_in_chain(text, design, masters, pattern):
    """Puts a spare flop into the middle of chain 0, or renames a chain flop as one."""
    netlist = check_floorplan.Netlist(design, masters)
    chain, _ = check_floorplan.trace_chain(netlist, design["pins"]["scan_in[0]"]["net"])
    after = chain[len(chain) // 2]
    spares = sorted(name for name, component in design["components"].items()
                    if component["master"].startswith("SDF")
                    and any(fnmatch.fnmatchcase(name, p) for p in pattern.split()))

    # No spare flops placed: a chain flop takes a spare name
    if not spares:
        new = name_matching(pattern.split()[0], "case_flop")
        assert new and new not in design["components"], f"no spare name from {pattern}"
        print(f"      {after} of chain 0 renamed {new}")
        return rename_instance(text, after, new)

    # Spare flop stitched in ahead of a chain flop
    spare = spares[0]
    link = netlist.pins_of[after]["SI"]
    spare_in = netlist.pins_of[spare].get("SI")
    spare_out = netlist.pins_of[spare].get("QN")
    assert spare_in, f"{spare} has no SI net"
    text = move_connection(text, spare, "SI", spare_in, link)
    if spare_out:
        text = move_connection(text, after, "SI", link, spare_out)
    else:
        text = add_net(text, "case_spare_out", [(spare, "QN")])
        text = move_connection(text, after, "SI", link, "case_spare_out")
    print(f"      {spare} stitched into chain 0 ahead of {after}")
    return text


def top_row_removed(text):
    """Drops every row segment at the top of the core."""
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)\s", text, re.M)
    top = max(int(y) for y in rows)
    text, count = re.subn(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+" + str(top) + r"\s.*\n", "", text, flags=re.M)
    assert count, "no top row"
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
    parser.add_argument("--spare-cells", metavar="PATTERN")
    parser.add_argument("--core-area", metavar="'X0 Y0 X1 Y1'")
    parser.add_argument("--utilization-target", metavar="PCT")
    parser.add_argument("--south-macro-lift", metavar="UM")
    parser.add_argument("--work", required=True, help="folder for the faulty copies")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    passed_on = []
    for option in ("spare_cells", "core_area", "utilization_target", "south_macro_lift"):
        if getattr(args, option) is not None:
            passed_on += ["--" + option.replace("_", "-"), getattr(args, option)]

    placed = open(args.placed_def).read()
    settings = open(args.settings).read()
    masters = check_floorplan.read_lefs(args.lef)
    design = check_floorplan.read_def(args.placed_def)
    size_ram = sorted(n for n, c in design["components"].items() if c["master"] == "fakeram_256x64")[0]

    # The outline case holds the good layout's own core where no core area is given
    dbu = design["dbu"]
    core = check_floorplan.core_box(design, masters)
    core_area = args.core_area or " ".join(f"{v / dbu:g}" for v in core)
    row = check_floorplan.row_boxes(design, masters)[0]
    row_height = (row[3] - row[1]) / dbu

    def spare_case():
        if not args.spare_cells:
            return None
        return spare_in_chain(placed, design, masters, args.spare_cells), settings, []

    cases = [
        ("size RAM turned R180", "macro orientation",
         lambda: (set_orient(placed, size_ram, "S"), settings, [])),
        ("ret_valid and axi_rvalid pins swapped", "south pin order",
         lambda: (swap_pins(placed, "ret_valid", "axi_rvalid"), settings, [])),
        ("clk_mc chain ends on a synchronizer", "chain 7 end",
         lambda: (chain_ends_on_synchronizer(placed, design, masters), settings, [])),
        ("signals allowed up to M8", "signal routing layers",
         lambda: (placed, re.sub(r"(MAX_ROUTING_LAYER\s*=\s*)M7", r"\1M8", settings), [])),
        ("placed DEF cut short", "cannot decide",
         lambda: (placed[:len(placed) // 2], settings, [])),
        ("spare flop inside a scan chain", "spare flops inside a chain", spare_case),
        (f"core one row ({row_height:g} um) shorter than {core_area}", "outline",
         lambda: (top_row_removed(placed), settings, ["--core-area", core_area])),
    ]

    def run_check(def_path, settings_path, options):
        result = subprocess.run(
            [sys.executable, CHECK, "--scan-def", args.scan_def, "--placed-def", def_path,
             "--settings", settings_path, "--lef", *args.lef, *options],
            capture_output=True, text=True)
        return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("MISS")]

    # A case proves nothing if the good layout misses as well
    passed = failed = 0
    returncode, misses = run_check(args.placed_def, args.settings, passed_on)
    print("reference: the good layout")
    if returncode == 0:
        print("  passes")
    else:
        failed += 1
        print(f"  FAILS (exit {returncode}, misses: {misses[:3]})")

    for index, (title, expected, make) in enumerate(cases):
        print(f"case {index}: {title}")
        made = make()
        if made is None:
            failed += 1
            print("  NOT run: needs --spare-cells")
            continue
        bad_def, bad_settings, extra = made
        def_path = os.path.join(args.work, f"case{index}.def")
        settings_path = os.path.join(args.work, f"case{index}.mk")
        open(def_path, "w").write(bad_def)
        open(settings_path, "w").write(bad_settings)
        returncode, misses = run_check(def_path, settings_path, passed_on + extra)
        named = any(expected in line for line in misses)
        if returncode != 0 and named:
            passed += 1
            print(f"  rejected: {next(line for line in misses if expected in line)}"
                  + (f" ({len(misses)} misses in all)" if len(misses) > 1 else ""))
        else:
            failed += 1
            print(f"  NOT rejected as expected (exit {returncode}, misses: {misses[:3]})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
