# GDS stream of the routed block
import os
import re
import sys

import pya

# Read the arguments that klayout -rd passes
def argument(name):
    value = globals().get(name)
    if not value:
        sys.exit(f"stream.py: missing -rd {name}")
    return value

design = argument("design")
def_file = argument("def_file")
out_file = argument("out_file")
tech_file = argument("tech_file")
map_file = argument("map_file")
lef_files = argument("lef_files").split()
gds_files = argument("gds_files").split()
for path in [def_file, tech_file, map_file] + lef_files + gds_files:
    if not os.path.isfile(path):
        sys.exit(f"stream.py: {path} is missing")

# Read the DEF with every LEF named by its full path
# The technology file would otherwise look for its LEFs beside the DEF and drop the vias without an error.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream.py: no cell {design} in {def_file}")
print(f"read {def_file}")

# Replace the LEF abstracts by the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)
    print(f"merged {path}")

# Keep the top cell's tree only
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(layout.cell(design))

# Every cell needs its layout, except the empty placeholders that the kit's SRAMs contain
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)$")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(f"stream.py: {errors} errors")

merged.write(out_file)
print(f"wrote {out_file} with {merged.cells()} cells")
