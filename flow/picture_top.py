# Picture of a routed level from its GDS, run by KLayout (klayout -zz -r flow/picture_top.py)
#
# At the top the partitions are drawn with their own cells and memories inside.
# Standard cells are merged into filled areas, so the picture stays small.

import os
import re

import pya

longest = int(os.environ.get("FLOW_IMAGE_SIZE", "700"))
partition_names = set(os.environ.get("FLOW_PARTITIONS", "occ_bank occ_sched").split())
supplies = set(os.environ.get("FLOW_SUPPLIES", "VDD VSS").split())
memory_lef = os.environ.get("FLOW_MEMORY_LEF",
                            os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"))
physical_prefixes = ("FILLER", "DECAP", "TAPCELL", "VIA")

layout = pya.Layout()
layout.read(os.environ["FLOW_GDS"])
top = layout.top_cell()
dbu = layout.dbu

# The memory's GDS cell is empty, so its outline comes from its LEF.
memories = {}
with open(memory_lef) as handle:
    for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S | re.M):
        memories[name] = pya.Box(0, 0, round(float(width) / dbu), round(float(height) / dbu))


def contents(cell):
    """Logic cells merged into areas, and memory outlines, in the cell's own coordinates."""
    cells, blocks = pya.Region(), pya.Region()
    for instance in cell.each_inst():
        name = instance.cell.name
        if name in memories:
            blocks.insert(pya.Polygon(memories[name]).transformed(instance.cplx_trans))
        elif name not in partition_names and not name.startswith(physical_prefixes):
            cells.insert(instance.bbox())
    cells.merge()
    return cells, blocks


cells, blocks = contents(top)
outlines = pya.Region()
inside = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name not in partition_names:
        continue
    if name not in inside:
        inside[name] = contents(instance.cell)
    for kind, region in zip((cells, blocks), inside[name]):
        kind.insert(region.transformed(instance.cplx_trans))
    outlines.insert(instance.bbox())


# The level's own signal wires on M5 to M7, by the net names that the GDS keeps
def wires(numbers):
    region = pya.Region()
    for number in numbers:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.property(1) not in supplies:
                region.insert(shape.polygon)
    return region


# Keep-outs from the DEF, where one is given
keepouts = pya.Region()
if os.environ.get("FLOW_DEF"):
    with open(os.environ["FLOW_DEF"]) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for corners in re.findall(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                              section.group(1) if section else ""):
        keepouts.insert(pya.Box(*(round(int(value) / units / dbu) for value in corners)))

# Spare cells from each level's DEF (FLOW_SPARES holds CELL=DEF pairs),
# grown so that a module shows at the picture's scale
def spare_region(path):
    region = pya.Region()
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    grow = round(1.5 / dbu)
    for x, y in re.findall(r"^\s*- spare_\d+_\w+ \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M):
        corner = pya.Point(round(int(x) / units / dbu), round(int(y) / units / dbu))
        region.insert(pya.Box(corner, corner).enlarged(grow, grow))
    return region.merged()


spares = pya.Region()
for entry in os.environ.get("FLOW_SPARES", "").split():
    cell_name, path = entry.split("=", 1)
    region = spare_region(path)
    if cell_name == top.name:
        spares.insert(region)
    for instance in top.each_inst():
        if instance.cell.name == cell_name:
            spares.insert(region.transformed(instance.cplx_trans))

die = top.bbox()
kinds = [
    ("die", pya.Region(die), 0x808080, 0x808080, 1),
    ("wires", wires([50, 60, 70]) if outlines else pya.Region(), 0x806020, 0x806020, 0),
    ("cells", cells, 0x3a78c8, 0x3a78c8, 0),
    ("memories", blocks, 0xa0d070, 0x507030, 0),
    ("partitions", outlines, 0xc0c0c0, 0xc0c0c0, 1),
    ("keep-outs", keepouts, 0xd04040, 0xd04040, 1),
    ("spares", spares, 0xf0d020, 0xf0d020, 0),
]

picture = pya.Layout()
picture.dbu = dbu
view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
cellview = view.active_cellview()
cellview.layout().assign(picture)
target = cellview.layout()
canvas = target.create_cell("routed")
cellview.cell = canvas
for number, (name, region, fill, frame, hollow) in enumerate(kinds):
    layer = target.layer(pya.LayerInfo(number + 1, 0, name))
    canvas.shapes(layer).insert(region)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_box(die.to_dtype(dbu).enlarged(1.0, 1.0))
scale = longest / max(die.width(), die.height())
view.save_image(os.environ["FLOW_IMAGE"], int(die.width() * scale), int(die.height() * scale))
