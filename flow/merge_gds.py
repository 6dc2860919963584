"""Stream the final DEF to GDS with the layouts of the kit's cells and SRAMs."""
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a prefix")
parser.add_argument("def_file")
parser.add_argument("out_file")
args = parser.parse_args()

# The technology names its layer map and LEF files relative to the DEF's
# folder; they are made absolute here, or the vias are lost with only a warning
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
layer_map = options.lefdef_config.map_file
if layer_map and not os.path.isabs(layer_map):
    options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), layer_map)
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# Keep only what the top cell uses
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(args.top).copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not (args.allow_empty and cell.name.startswith(args.allow_empty)):
        print(f"merge: cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"merge: orphan cell {cell.name}")
        errors += 1
output.write(args.out_file)
print(f"merge: wrote {args.out_file}, {output.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
