#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py  Zero-delay Verilog models from Liberty functions
# ----------------------------------------------------------------------------
"""Writes a Verilog model of every standard cell that a netlist uses.

Exit status 1 if a cell is missing from the Liberty files or holds a
construct that this reader does not translate.
"""

import argparse
import gzip
import re
import sys


class Unreadable(Exception):
    pass


# ============================================================================
# Liberty reader
# ============================================================================

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^",)]*)"?\s*(?:,\s*"?([^")]*)"?\s*)?\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
KEPT_GROUPS = {"cell", "pin", "ff", "latch", "statetable"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(paths, wanted):
    """Pins, registers and state tables of the wanted cells."""
    cells = {}
    for path in paths:
        try:
            handle = open_text(path)
        except OSError as error:
            raise Unreadable(f"Liberty {path}: {error}")
        with handle:
            lines = iter(handle)
            stack = []
            cell = None
            for line in lines:
                while line.rstrip().endswith("\\"):
                    line = line.rstrip()[:-1] + " " + next(lines, "")
                group = GROUP.match(line)
                if group:
                    kind, first, second = group.groups()
                    skipped = stack and stack[-1] is None
                    if kind == "cell":
                        cell = None
                        if first in wanted and first not in cells:
                            cell = {"pins": {}, "ff": [], "latch": [], "statetable": [], "attributes": {}}
                            cells[first] = cell
                        stack.append(cell and {"kind": "cell"})
                    elif cell is not None and not skipped and kind in KEPT_GROUPS:
                        record = {"kind": kind, "names": [first, second], "attributes": {}}
                        if kind == "pin":
                            cell["pins"][first] = record
                        else:
                            cell[kind].append(record)
                        stack.append(record)
                    else:
                        stack.append(None)
                    rest = line[line.index("{") + 1:]
                    attribute = ATTRIBUTE.match(rest)
                    if attribute and stack[-1] is not None and stack[-1]["kind"] != "cell":
                        stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
                    if line.count("{") == line.count("}"):
                        stack.pop()
                    continue
                attribute = ATTRIBUTE.match(line)
                if attribute and stack and stack[-1] is not None:
                    name, value = attribute.groups()
                    target = stack[-1]
                    if target["kind"] == "cell":
                        cell["attributes"][name] = value.strip()
                    else:
                        target["attributes"][name] = value.strip()
                opened = line.count("{")
                closed = line.count("}")
                if opened > closed:
                    stack.extend([None] * (opened - closed))
                for _ in range(closed - opened):
                    if stack:
                        stack.pop()
    return cells


# ============================================================================
# Boolean functions
# ============================================================================

TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def translate(function, names):
    """Liberty boolean function as a Verilog expression over names."""
    tokens = [m.group(1) or m.group(2) for m in TOKEN.finditer(function) if (m.group(1) or m.group(2)).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise Unreadable(f"function ends early: {function}")
        if token == "!":
            take()
            return f"~{primary()}"
        if token == "(":
            take()
            inner = expression()
            if take() != ")":
                raise Unreadable(f"unbalanced function: {function}")
            value = f"({inner})"
        elif token in ("0", "1"):
            take()
            value = f"1'b{token}"
        elif re.fullmatch(r"\w+", token):
            take()
            if token not in names:
                raise Unreadable(f"function names unknown {token}: {function}")
            value = token
        else:
            raise Unreadable(f"function has {token}: {function}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def term():
        value = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                value = f"{value} & {primary()}"
            elif token is not None and (token in ("!", "(") or re.fullmatch(r"\w+", token)):
                value = f"{value} & {primary()}"
            else:
                return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = f"{value} ^ {term()}"
        return f"({value})" if "^" in value else value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = f"{value} | {xor_term()}"
        return value

    result = expression()
    if position != len(tokens):
        raise Unreadable(f"function has trailing text: {function}")
    return result


# ============================================================================
# Verilog writer
# ============================================================================

def edge_of(clock, names):
    """always-block event of a Liberty clocked_on or enable expression."""
    clock = clock.strip()
    match = re.fullmatch(r"!\s*(\w+)|(\w+)\s*'|(\w+)", clock)
    if not match:
        raise Unreadable(f"clock expression {clock}")
    negative = match.group(3) is None
    name = match.group(1) or match.group(2) or match.group(3)
    if name not in names:
        raise Unreadable(f"clock {name} is no pin")
    return name, negative


def statetable_body(table, names):
    """Rows of a one-output state table as an if-else chain."""
    inputs = table["names"][0].split()
    outputs = (table["names"][1] or "").split()
    if len(outputs) != 1:
        raise Unreadable("state table with several outputs")
    state = outputs[0]
    rows = [row.strip() for row in table["attributes"].get("table", "").split(",") if row.strip()]
    levels = {"L": "1'b0", "H": "1'b1"}
    branches = []
    for row in rows:
        fields = [part.split() for part in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise Unreadable(f"state table row {row}")
        terms = []
        for pin, value in zip(inputs, fields[0]):
            if value in levels:
                terms.append(f"{pin} === {levels[value]}")
            elif value != "-":
                raise Unreadable(f"state table value {value}")
        result = fields[2][0]
        if result == "N":
            action = f"{state} <= {state};"
        elif result in levels:
            action = f"{state} <= {levels[result]};"
        else:
            raise Unreadable(f"state table result {result}")
        branches.append((" && ".join(terms) or "1'b1", action))
    text = []
    for index, (condition, action) in enumerate(branches):
        keyword = "if" if index == 0 else "else if"
        text.append(f"    {keyword} ({condition}) {action}")
    return state, inputs, text


def write_model(name, cell, random_start=False):
    pins = cell["pins"]
    inputs = [p for p, r in pins.items() if r["attributes"].get("direction") == "input"]
    outputs = [p for p, r in pins.items() if r["attributes"].get("direction") == "output"]
    internal = [p for p, r in pins.items() if r["attributes"].get("direction") == "internal"]
    names = set(inputs) | set(outputs) | set(internal)
    body = []

    for register in cell["ff"]:
        state, inverse = register["names"]
        attributes = register["attributes"]
        if set(attributes) & {"clear", "preset"}:
            raise Unreadable(f"{name}: asynchronous clear or preset")
        clock, negative = edge_of(attributes["clocked_on"], names)
        names |= {state, inverse}
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        if random_start:
            body.append(f"  initial {state} = $urandom_range(1);")
        body.append(f"  always @({'negedge' if negative else 'posedge'} {clock})")
        body.append(f"    {state} <= {translate(attributes['next_state'], names)};")

    for register in cell["latch"]:
        state, inverse = register["names"]
        attributes = register["attributes"]
        if set(attributes) & {"clear", "preset"}:
            raise Unreadable(f"{name}: asynchronous clear or preset")
        enable, negative = edge_of(attributes["enable"], names)
        names |= {state, inverse}
        data = translate(attributes["data_in"], names)
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        if random_start:
            body.append(f"  initial {state} = $urandom_range(1);")
        body.append("  always @*")
        body.append(f"    if ({enable} === 1'b{0 if negative else 1})")
        body.append(f"      {state} <= {data};")

    for table in cell["statetable"]:
        state, table_inputs, branches = statetable_body(table, names)
        body.append(f"  reg {state};")
        if random_start:
            body.append(f"  initial {state} = $urandom_range(1);")
        body.append(f"  always @({' or '.join(table_inputs)})")
        body.extend(branches)
    declared_states = {r["names"][0] for r in cell["ff"] + cell["latch"]}
    declared_states |= {t["names"][1] for t in cell["statetable"]}

    for pin in outputs + internal:
        attributes = pins[pin]["attributes"]
        function = attributes.get("function") or attributes.get("state_function")
        if pin in declared_states:
            continue
        if function is None:
            if pin in internal:
                continue
            raise Unreadable(f"{name}: output {pin} has no function")
        body.append(f"  assign {pin} = {translate(function, names)};")

    ports = outputs + inputs
    text = [f"module {name} ({', '.join(ports)});"]
    if outputs:
        text.append(f"  output {', '.join(outputs)};")
    if inputs:
        text.append(f"  input  {', '.join(inputs)};")
    text.extend(body)
    text.append("endmodule")
    return "\n".join(text) + "\n"


# ============================================================================
# Main
# ============================================================================

def used_cells(paths):
    """Cell names instantiated in the netlists, with whether any pin is bound."""
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.?)", re.M)
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"netlist {path}: {error}")
        for match in instance.finditer(text):
            cell, _, first = match.groups()
            if cell in ("module", "input", "output", "wire", "assign", "reg", "inout", "endmodule"):
                continue
            cells[cell] = cells.get(cell, False) or first not in (")", "")
    return cells


def cell_pins(cell):
    """Input pins and output functions (Verilog) of one cell."""
    pins = cell["pins"]
    inputs = [p for p, r in pins.items() if r["attributes"].get("direction") == "input"]
    outputs = {}
    for pin, record in pins.items():
        if record["attributes"].get("direction") == "output":
            function = record["attributes"].get("function")
            outputs[pin] = translate(function, set(pins) | {"IQ", "IQN", "IQNN"}) if function else None
    return inputs, outputs


def write_models(liberty, netlists, skip, out, random_start=False):
    """Models of the netlists' cells into out; returns the cells read.

    With random_start every register and latch starts at a random value
    instead of X, as a powered-up chip does.
    """
    used = used_cells(netlists)
    wanted = {cell for cell in used if cell not in skip}
    cells = read_cells(liberty, wanted)
    models = []
    for name in sorted(wanted):
        if name in cells:
            models.append(write_model(name, cells[name], random_start))
        elif not used[name]:
            models.append(f"module {name} ();\nendmodule\n")
        else:
            raise Unreadable(f"{name} is in no Liberty file")
    with open(out, "w") as handle:
        handle.write("// Generated by scripts/cell_models.py from the kit's Liberty functions\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write("".join(models))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells with models of their own")
    parser.add_argument("--out", required=True)
    parser.add_argument("--random-start", action="store_true", help="registers start at random values")
    args = parser.parse_args()

    try:
        cells = write_models(args.liberty, args.netlist, args.skip, args.out,
                             args.random_start)
    except (Unreadable, OSError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1
    print(f"cell_models: {len(cells)} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
