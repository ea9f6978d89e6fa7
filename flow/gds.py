import os
import re
import sys

import pya

# klayout -rd sets these
technology_file = globals()["technology"]
def_file = globals()["def_file"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
top_name = globals()["top"]
output = globals()["output"]
allow_empty = re.compile(globals()["allow_empty"])

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
# The technology file names its LEF from the folder that wrote it, and a via
# that the reader can't find is dropped with a warning only. Every LEF is given
# here by its full path instead.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {top_name} is not in {def_file}")

# cells from their own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top_name).copy_tree(top)

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        if allow_empty.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is placed nowhere")
        errors += 1

vias = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA_") or "via" in cell.name.lower())
print(f"gds: {streamed.cells()} cells, {vias} via cells")
if errors:
    sys.exit(1)
streamed.write(output)
