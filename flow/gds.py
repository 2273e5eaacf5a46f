import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
def_file = os.environ["DEF_FILE"]
gds_out = os.environ["GDS_OUT"]
allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "")

# READER
# The technology's LEF list counts from the DEF's folder, so the LEFs are named here
# by their full paths, and the cells take their layout from the GDS files.
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in os.environ["LEF_FILES"].split()]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(gds) for gds in os.environ["GDS_FILES"].split()]
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {design}")

# EMPTY CELLS
# Every cell that the design places must have a layout, but for those that the
# settings list as shipping none.
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if allow_empty and re.fullmatch(allow_empty, cell.name):
            continue
        missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for " + " ".join(sorted(missing)))

# The other top cells of the macro files stay out of the stream.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_out)
print(f"gds: {design} written to {gds_out}, {layout.cells()} cells")
