# Picture of a placed level, run by KLayout (klayout -zz -r flow/picture.py)
#
# Standard cells are merged into filled areas, so the picture shows where the
# logic sits and stays small; macros, keep-outs and pins are drawn on top.

import os
import sys

import pya

lefs = os.environ["FLOW_LEFS"].split()
image = os.environ["FLOW_IMAGE"]
longest = int(os.environ.get("FLOW_IMAGE_SIZE", "700"))

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def, lef_macros, oriented_size  # noqa: E402

design = Def(os.environ["FLOW_DEF"])
masters = lef_macros(lefs)
dbu = 0.001


def box(x0, y0, x1, y1):
    return pya.Box(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu)))


# Placed partitions of the top, drawn inside their outlines
partitions = {}
for entry in os.environ.get("FLOW_PARTITION_DEFS", "").split():
    name, path = entry.split("=")
    if os.path.exists(path):
        partitions[name] = Def(path)

placements = {
    "N": lambda x, y, w, h: pya.Trans(pya.Trans.R0, x, y),
    "FS": lambda x, y, w, h: pya.Trans(pya.Trans.M0, x, y + h),
    "FN": lambda x, y, w, h: pya.Trans(pya.Trans.M90, x + w, y),
    "S": lambda x, y, w, h: pya.Trans(pya.Trans.R180, x + w, y + h),
}


def regions(level):
    """Standard cells merged into areas, macros and placement blockages."""
    cells, macros, blockages = pya.Region(), pya.Region(), pya.Region()
    for master, x, y, orient in level.components.values():
        width, height = oriented_size(masters[master]["size"], orient)
        shape = box(x, y, x + width, y + height)
        if master in partitions:
            inner = partitions[master]
            moved = placements[orient](int(round(x / dbu)), int(round(y / dbu)),
                                       int(round(width / dbu)), int(round(height / dbu)))
            for kind, region in zip((cells, macros, blockages), regions(inner)):
                kind.insert(region.transformed(moved))
            outlines.insert(shape)
        elif masters[master]["block"]:
            macros.insert(shape)
        else:
            cells.insert(shape)
    for kind, (x0, y0, x1, y1) in level.blockages:
        if kind == "PLACEMENT":
            blockages.insert(box(x0, y0, x1, y1))
    cells.merge()
    return cells, macros, blockages


outlines = pya.Region()
cells, macros, blockages = regions(design)

pins = pya.Region()
for layer, x, y in design.pins.values():
    pins.insert(box(x - 0.4, y - 0.4, x + 0.4, y + 0.4))
die = box(*design.die)

# A flat layout of the four kinds
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("placed")
kinds = [
    ("die", pya.Region(die), 0x202020, 0x808080),
    ("partitions", outlines, 0x101010, 0xc0c0c0),
    ("cells", cells, 0x3070c0, 0x3070c0),
    ("macros", macros, 0xa0d070, 0x507030),
    ("blockages", blockages, 0xd04040, 0xd04040),
    ("pins", pins, 0xf0c030, 0xf0c030),
]
view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
cellview = view.active_cellview()
cellview.layout().assign(picture)
layout = cellview.layout()
cellview.cell = layout.cell("placed")
for number, (name, region, fill, frame) in enumerate(kinds):
    layer = layout.layer(pya.LayerInfo(number + 1, 0, name))
    layout.cell("placed").shapes(layer).insert(region)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_box(die.to_dtype(dbu).enlarged(2.0, 2.0))
scale = longest / max(die.width(), die.height())
view.save_image(image, max(1, int(die.width() * scale)), max(1, int(die.height() * scale)))
