#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ar_wake_net.py  Nets of a netlist that carry the AR FIFO's wake
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys

# ============================================================================
# Liberty functions
# ============================================================================

def liberty_functions(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth, index = 1, match.end()
            start = index
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_depth, pin_index = 1, pin.end()
                while pin_depth and pin_index < len(body):
                    if body[pin_index] == "{":
                        pin_depth += 1
                    elif body[pin_index] == "}":
                        pin_depth -= 1
                    pin_index += 1
                pin_body = body[pin.end():pin_index]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", body))
            cells.setdefault(name, (pins, sequential))
    return cells

def evaluate(expression, values, mask):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = mask ^ primary()
        elif token == "(":
            value = either()
            take()
        elif token in ("1", "0"):
            value = mask if token == "1" else 0
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = mask ^ value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    return either()

# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances

# ============================================================================
# Search
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=8)
    arguments = parser.parse_args()

    cells = liberty_functions(arguments.liberty)
    instances = read_netlist(arguments.netlist)

    def register(prefix):
        found = [name for name in instances if name.startswith(prefix + "$")]
        if len(found) != 1:
            sys.exit("%d registers named %s, one expected" % (len(found), prefix))
        return found[0]

    # Eight variables: the read pointer's and the synchronized write
    # pointer's bits, each known at its flop's QN as its complement.
    bits = 8
    size = 1 << bits
    mask = (1 << size) - 1
    variable = [sum(1 << row for row in range(size) if row >> index & 1) for index in range(bits)]
    known = {}
    for bit in range(4):
        for index, prefix in ((bit, "u_axi.ar_rptr_gray[%d]" % bit),
                              (4 + bit, "u_axi.u_write_pointer_sync.data_out[%d]" % bit)):
            master, pins = instances[register(prefix)]
            if "QN" not in pins:
                sys.exit("%s has no QN" % prefix)
            known[pins["QN"]] = mask ^ variable[index]

    wake = 0
    for bit in range(4):
        wake |= variable[bit] ^ variable[4 + bit]

    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    frontier = list(known)
    for _ in range(arguments.depth):
        following = []
        for net in frontier:
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if master not in cells or cells[master][1]:
                    continue
                lib_pins = cells[master][0]
                inputs = [p for p, (direction, _) in lib_pins.items() if direction == "input"]
                if any(pins.get(p) not in known for p in inputs):
                    continue
                values = {p: known[pins[p]] for p in inputs}
                for p, (direction, function) in lib_pins.items():
                    if direction == "output" and function and p in pins and pins[p] not in known:
                        known[pins[p]] = evaluate(function, values, mask)
                        following.append(pins[p])
        frontier = following

    for net, table in known.items():
        if table == wake:
            print("wake %s" % net)
        elif table == mask ^ wake:
            print("empty %s" % net)

if __name__ == "__main__":
    main()
