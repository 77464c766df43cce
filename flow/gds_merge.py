# ----------------------------------------------------------------------------
# gds_merge.py  Final GDS from the DEF and the cells' layouts
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The kit's technology gives the layer map. Its LEF paths are relative to
# the DEF's folder, so the LEFs are named here in full.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

library = db.Layout()
for path in args.cells:
    library.read(path)

# Cells placed in the top, by name
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)

allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
replaced = 0
empty = []
missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    source = library.cell(name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif name.startswith("VIA") or "_VIA" in name:
        continue
    elif allow_empty and allow_empty.fullmatch(name):
        empty.append(name)
    else:
        missing.append(name)

if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Cells that nothing places any more
for cell_index in list(layout.each_top_cell()):
    if cell_index != top.cell_index():
        layout.delete_cell_rec(cell_index)

layout.write(args.out)
print(f"{args.out}: {replaced} cells from their layouts, {len(empty)} left empty "
      f"({' '.join(empty)})")
