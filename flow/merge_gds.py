"""Streams the final DEF to GDS with the layouts of the kit's cells."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF with the LEFs named here. The technology's own LEF list is relative to the DEF's
# folder, and a LEF that is not found there drops the signal vias with a warning only.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# Cell layouts
for path in args.gds:
    layout.read(path)

allowed = re.compile(args.allow_empty)
used = set(top.called_cells())
empty = [layout.cell(index).name for index in used if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()]
missing = [name for name in empty if not allowed.match(name)]
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
for index in used:
    if layout.cell(index).is_ghost_cell():
        layout.cell(index).ghost_cell = False

# Pins
# The DEF's pins come in on the .PIN datatype alone; they are drawn metal too.
pin_datatype = lefdef.pins_datatype
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    top.shapes(drawn).insert(top.shapes(layout.layer(info)))

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"{args.out}: {len(used)} cells under {args.top}, {len(empty)} without layout ({', '.join(sorted(empty))})")
