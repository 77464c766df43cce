#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_xor.py  Layers that differ between two layouts
# ----------------------------------------------------------------------------
"""Compares two GDS files layer by layer by an XOR of their flattened
shapes, and of their labels. Each layer is named from the kit's layer
properties. The comparison fails when a layer outside the allowed list
differs, or when no layer differs at all.
"""

import argparse
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--layer-names", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--allowed", nargs="+", required=True, help="layers that may differ, such as M1 V1")
parser.add_argument("--top", required=True)
parser.add_argument("--out")
args = parser.parse_args()

# ============================================================================
# Layer names
# ============================================================================

names = {}
with open(args.layer_names) as handle:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", handle.read()):
        names[(int(match.group(1)), int(match.group(2)))] = (match.group(3), match.group(4))
if not names:
    sys.exit(f"gds_xor: no layer names read from {args.layer_names}")


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_xor: no cell {args.top} in {path}")
    layers = {(info.layer, info.datatype): index
              for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}
    return layout, top, layers


started = time.time()
before, before_top, before_layers = read(args.before)
after, after_top, after_layers = read(args.after)
if before.dbu != after.dbu:
    sys.exit(f"gds_xor: database units differ ({before.dbu} and {after.dbu})")

# ============================================================================
# Comparison
# ============================================================================


def shapes(layout, top, layers, key):
    if key not in layers:
        return db.Region(), set()
    region = db.Region(top.begin_shapes_rec(layers[key]))
    labels = set()
    iterator = top.begin_shapes_rec(layers[key])
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            labels.add((text.string, text.x, text.y))
        iterator.next()
    return region, labels


rows = []
unnamed = []
for key in sorted(set(before_layers) | set(after_layers)):
    region_before, labels_before = shapes(before, before_top, before_layers, key)
    region_after, labels_after = shapes(after, after_top, after_layers, key)
    difference = region_before ^ region_after
    labels_changed = len(labels_before ^ labels_after)
    if difference.is_empty() and labels_changed == 0:
        continue
    if key not in names:
        unnamed.append(key)
    layer, purpose = names.get(key, (f"{key[0]}/{key[1]}", "unnamed"))
    area = difference.area() * before.dbu * before.dbu
    rows.append((layer, purpose, key, difference.count(), area, labels_changed))

# ============================================================================
# Report
# ============================================================================

lines = [f"Layers that differ between {args.before} and {args.after}", ""]
lines.append(f"{'layer':8s} {'purpose':10s} {'gds':>8s} {'polygons':>9s} {'area um2':>10s} {'labels':>7s}  verdict")
base = []
for layer, purpose, key, count, area, labels in rows:
    allowed = layer in args.allowed
    if not allowed:
        base.append(f"{layer} {purpose}")
    lines.append(f"{layer:8s} {purpose:10s} {key[0]:>4d}/{key[1]:<3d} {count:9d} {area:10.3f} {labels:7d}  "
                 f"{'metal or via' if allowed else 'BASE LAYER'}")
lines.append("")
if not rows:
    lines.append("FAIL: no layer differs")
elif base:
    lines.append(f"FAIL: {len(base)} layers outside {' '.join(args.allowed)} differ: {', '.join(base)}")
else:
    lines.append(f"PASS: {len(rows)} layers differ, all of them metal or via layers")
lines.append(f"compared in {time.time() - started:.0f} s")

text = "\n".join(lines)
print(text)
if args.out:
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
sys.exit(0 if rows and not base else 1)
