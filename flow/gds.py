# Stream a routed level to GDS, run by KLayout (klayout -zz -r flow/gds.py)
#
# The DEF gives the placement and the wires; the cells' own layouts replace
# the outlines that their LEF views leave behind.

import os
import re
import sys

import pya

level = os.environ["FLOW_LEVEL"]
allow_empty = re.compile(os.environ.get("FLOW_GDS_ALLOW_EMPTY", "^$"))

technology = pya.Technology()
technology.load(os.environ["FLOW_LYT"])
options = technology.load_layout_options
# The platform's technology file names its LEF relative to where the DEF
# lies, and a missing one costs the vias with a warning only, so every LEF
# is given by its full path.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["FLOW_LEFS"].split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["FLOW_DEF"], options)
top = layout.cell(level)
if top is None:
    sys.exit(f"gds: no cell {level} in {os.environ['FLOW_DEF']}")

# Keep the vias that the DEF reader made and drop the LEF outlines of the
# cells, which the kit's layouts then fill.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["FLOW_CELL_GDS"].split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(level)
merged_top.copy_tree(top)

faults = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: {cell.name} has no layout")
            faults += 1
    elif cell.name != level and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is placed nowhere")
        faults += 1
if faults:
    sys.exit(f"gds: {faults} faults")

merged.write(os.environ["FLOW_GDS"])
print(f"gds: {os.environ['FLOW_GDS']}, {sum(1 for _ in merged.each_cell())} cells")
