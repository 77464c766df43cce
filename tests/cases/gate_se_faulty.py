#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_se_faulty.py  A netlist copy with one leaf clock gate off scan_en
# ----------------------------------------------------------------------------
"""Copies a flat netlist and takes the SE pin of one leaf clock gate off
scan_en, for scripts/gate_se_check.py to fail on.

A leaf gate is a clock gate (ICG*) that is neither a regional gate
(u_clocking.*) nor a spare (spare_*); the first by name is taken, or the
one named by --gate. A netlist without leaf gates (before release 1.3)
gives its first regional gate instead. With --fault tie its SE is tied to 1'b0; with --fault
invert an inverter is put between its SE net and its SE pin. The gate's
name is printed.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(ICG\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
SE = re.compile(r"\.SE\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--fault", choices=("tie", "invert"), required=True)
    parser.add_argument("--gate", help="instance name, as written in the netlist")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    args = parser.parse_args()

    text = open(args.netlist).read()
    leaf = []
    regional = []
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\").strip()
        if args.gate:
            if name == args.gate.lstrip("\\"):
                leaf.append((name, match))
        elif name.startswith("u_clocking."):
            regional.append((name, match))
        elif not name.startswith("spare_"):
            leaf.append((name, match))
    kind = "leaf gate"
    if not leaf and not args.gate:
        leaf = regional
        kind = "no leaf gate, regional gate"
    if not leaf:
        sys.exit(f"{args.netlist}: no leaf clock gate" + (f" named {args.gate}" if args.gate else ""))
    name, match = sorted(leaf, key=lambda item: item[0])[0]
    body = match.group(3)
    se = SE.search(body)
    if not se:
        sys.exit(f"{args.netlist}: {name} has no SE connection")
    net = se.group(1).strip()

    if args.fault == "tie":
        new_body = body[:se.start()] + ".SE(1'b0)" + body[se.end():]
        wire = extra = ""
        what = f"SE tied to 1'b0 (was {net})"
    else:
        inverted = "gate_se_faulty_inverted"
        new_body = body[:se.start()] + f".SE({inverted})" + body[se.end():]
        wire = f" wire {inverted};\n"
        extra = (f" {args.inverter} gate_se_faulty_inverter (.A({net if not net.startswith(chr(92)) else net + ' '}),\n"
                 f"    .Y({inverted}));\n")
        what = f"SE driven by {args.inverter} gate_se_faulty_inverter from {net}"
    start, end = match.span(3)
    text = text[:start] + new_body + text[end:]
    at = text.rindex("endmodule")
    text = text[:at] + extra + text[at:]
    at = text.index("\n wire ") + 1 if "\n wire " in text else text.index(";") + 2
    text = text[:at] + wire + text[at:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: {kind} {name}, {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
