#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_wrong_region.py  A layout copy with one register in the wrong region
# ----------------------------------------------------------------------------
"""Copies a DEF and moves the clock pin of one register of the window region
to a clock net of the return region, for the clock report to fail on.

With leaf clock gates (ICG* outside u_clocking and the spare cells), the
register is taken from the bank of a leaf gate whose registers all belong to
the window region (units u_window and u_issue) and put on the output net of
a leaf gate whose registers all belong to the return region (u_return).
Without leaf gates, from a clock net whose loads are all window registers
to one whose loads are all return registers. The first of each by name is
taken. Prints the moved pin and writes it alone to --pin-file.

With --port-register, a register on a port path of the return region
(u_return.ret_data, the first by name) is moved instead onto the bank of a
return-region leaf gate, which the report must fail as a gated port
register; a layout without leaf gates gives exit status 3.
"""

import argparse
import re
import sys

UNITS = {"u_window": "window", "u_issue": "window", "u_return": "return"}
NOT_REGISTERS = ("ICG", "BUF", "INV", "CKINV", "HB")
NET = re.compile(r"^(\s*-\s+(\S+))(.*?;)\s*$", re.M | re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, name):
    start = text.index(f"\n{name} ") + 1
    end = text.index(f"\nEND {name}", start)
    return start, end


def unit_region(inst):
    match = re.match(r"(u_[a-z_]+)[./]", inst)
    return UNITS.get(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--pin-file", help="file to write the moved pin to")
    parser.add_argument("--port-register", action="store_true",
                        help="move a return port register behind a return leaf gate")
    args = parser.parse_args()

    text = open(args.def_in).read()
    start, end = section(text, "COMPONENTS")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M))
    start, end = section(text, "NETS")
    nets = text[start:end]

    def leaf_gate(inst):
        return (masters.get(inst, "").startswith("ICG") and not inst.startswith("u_clocking.")
                and not inst.startswith("spare_"))

    # Clock nets: name -> (match, leaf gate driving it or None, register clock pins)
    candidates = {"window": [], "return": []}
    any_leaf = any(leaf_gate(inst) for inst in masters)
    for match in NET.finditer(nets):
        name, body = match.group(2), match.group(3)
        head = body.split("+", 1)[0]
        pins = CONNECTION.findall(head)
        driver = [inst for inst, pin in pins if pin == "GCLK" and leaf_gate(inst)]
        if any_leaf and not driver:
            continue
        loads = [(inst, pin) for inst, pin in pins if pin == "CLK" and inst not in driver]
        if not loads or any(masters.get(inst, "").startswith(NOT_REGISTERS) for inst, _ in loads):
            continue
        if not any_leaf and "USE CLOCK" not in body:
            continue
        regions = {unit_region(inst) for inst, _ in loads}
        if len(regions) == 1 and None not in regions:
            candidates[regions.pop()].append((name, match, driver[0] if driver else None, loads))
    if args.port_register:
        if not any_leaf:
            print(f"{args.def_in}: no leaf clock gate")
            return 3
        target = min(candidates["return"], key=lambda item: item[0])
        ports = sorted(inst for inst in masters if inst.startswith("u_return.ret_data"))
        source = None
        for match in NET.finditer(nets):
            pins = CONNECTION.findall(match.group(3).split("+", 1)[0])
            if ports and (ports[0], "CLK") in pins:
                source = (match.group(2), match, None, [(ports[0], "CLK")])
                break
        if source is None:
            sys.exit(f"{args.def_in}: no clock net of a u_return.ret_data register")
    else:
        if not candidates["window"] or not candidates["return"]:
            sys.exit(f"{args.def_in}: no clock net of window registers or of return registers")
        source = min(candidates["window"], key=lambda item: item[0])
        target = min(candidates["return"], key=lambda item: item[0])
    inst = min(inst for inst, _ in source[3])
    pin = f"{inst}/CLK"

    # Take the pin off the window net and put it on the return net.
    source_text = source[1].group(0)
    moved, count = re.subn(rf"\(\s*{re.escape(inst)}\s+CLK\s*\)\s*", "", source_text, count=1)
    if count != 1:
        sys.exit(f"{args.def_in}: {pin} not found on {source[0]}")
    target_text = target[1].group(0)
    head = target[1].group(1)
    joined = head + f" ( {inst} CLK )" + target_text[len(head):]
    pieces = sorted([(source[1].start(), source[1].end(), moved), (target[1].start(), target[1].end(), joined)])
    out = nets
    for begin, finish, replacement in reversed(pieces):
        out = out[:begin] + replacement + out[finish:]
    text = text[:start] + out + text[end:]
    with open(args.def_out, "w") as handle:
        handle.write(text)

    def named(entry):
        return f"{entry[0]}" + (f" (leaf gate {entry[2]})" if entry[2] else "")

    kind = "port register" if args.port_register else f"{len(source[3])} window registers"
    print(f"{args.def_out}: {pin} moved from {named(source)}, {kind}, "
          f"to {named(target)}, {len(target[3])} return registers")
    if args.pin_file:
        with open(args.pin_file, "w") as handle:
            handle.write(pin + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
