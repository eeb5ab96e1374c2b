# GDS of the routed top with the cells' and the partitions' layouts, run by
# KLayout (klayout -zz -r flow/gds_top.py)

import fnmatch
import os
import sys

import pya

tech = pya.Technology()
tech.load(os.environ["FLOW_LYT"])
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in os.environ["FLOW_LEFS"].split()]
lefdef.read_lef_with_def = False
# Cells and partitions stay empty here and are filled from their own GDS.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.abspath(os.environ["FLOW_DEF"]), options)
top = layout.top_cell()
empty = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}

# Cell layouts first, then the partitions, whose copies of the same cells
# are skipped so that every cell is drawn once.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in os.environ["FLOW_GDS"].split():
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

allowed = os.environ.get("FLOW_GDS_ALLOW_EMPTY", "").split()
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.is_ghost_cell() or (cell.name in empty and cell.is_empty()))
missing = [name for name in missing if not any(fnmatch.fnmatchcase(name, p) for p in allowed)]
if missing:
    # KLayout ends with status 0 and no message on sys.exit with a text.
    print(f"gds: no layout for {', '.join(missing)}", flush=True)
    sys.exit(1)

layout.write(os.environ["FLOW_OUT"])
print(f"gds: {top.name}, {layout.cells()} cells, written to {os.environ['FLOW_OUT']}")
