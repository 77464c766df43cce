#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# open_clock_gates.py  Faulty netlist copy: every clock gate enabled
# ----------------------------------------------------------------------------
"""Writes a copy of a netlist whose regional clock gates have their enable
tied high.

The idle ratio check must reject the copy, because the regions are then
clocked while idle. Leaf clock gates (release 1.3) stay as they are, since
they stand for their registers' load enables and the copy must still work.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: open_clock_gates.py NETLIST COPY")
        return 1
    text = open(sys.argv[1]).read()
    gates = 0

    def tie_enable(match):
        nonlocal gates
        if not match.group(1).lstrip("\\").startswith("u_clocking."):
            return match.group(0)
        gates += 1
        return re.sub(r"\.ENA\s*\([^)]*\)", ".ENA(1'b1)", match.group(0))

    text = re.sub(r"^\s*ICG\w+\s+(\S+).*?;", tie_enable, text, flags=re.M | re.S)
    if gates == 0:
        print(f"open_clock_gates: no regional clock gate in {sys.argv[1]}")
        return 1
    open(sys.argv[2], "w").write(text)
    print(f"open_clock_gates: {gates} regional clock gates tied open in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
