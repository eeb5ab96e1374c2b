# Picture of the routed top from its GDS, run by KLayout (klayout -zz -r flow/picture_top.py)
#
# Partitions are drawn as plain blocks and the top's cells as merged areas,
# so that the top's own wiring in the channels and strips stands out.

import os

import pya

longest = int(os.environ.get("FLOW_IMAGE_SIZE", "700"))

layout = pya.Layout()
layout.read(os.environ["FLOW_GDS"])
top = layout.top_cell()
partition_names = set(os.environ.get("FLOW_PARTITIONS", "occ_bank occ_sched").split())

partitions, cells = pya.Region(), pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name in partition_names:
        partitions.insert(box)
    elif not instance.cell.name.startswith(("FILLER", "DECAP", "TAPCELL", "VIA")):
        cells.insert(box)
cells.merge()


# Supply wires apart from signal wires, by the net names that the GDS keeps
supplies = set(os.environ.get("FLOW_SUPPLIES", "VDD VSS").split())


def wires(numbers, supply):
    region = pya.Region()
    for number in numbers:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if (shape.property(1) in supplies) == supply:
                region.insert(shape.polygon)
    return region


kinds = [
    ("partitions", partitions, 0x303848, 0x8090a8),
    ("mesh", wires([80, 90], True), 0x603030, 0x603030),
    ("cells", cells, 0x4a8ada, 0x4a8ada),
    ("lower signals", wires([20, 30, 40], False), 0x40b060, 0x40b060),
    ("upper signals", wires([50, 60, 70], False), 0xe0b030, 0xe0b030),
]

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("routed")
view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
cellview = view.active_cellview()
cellview.layout().assign(picture)
target = cellview.layout()
cellview.cell = target.cell("routed")
for number, (name, region, fill, frame) in enumerate(kinds):
    layer = target.layer(pya.LayerInfo(number + 1, 0, name))
    target.cell("routed").shapes(layer).insert(region)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    # The mesh covers the whole die, so only its outlines are drawn.
    properties.dither_pattern = 1 if name == "mesh" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

die = top.bbox()
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_box(die.to_dtype(layout.dbu).enlarged(1.0, 1.0))
scale = longest / max(die.width(), die.height())
view.save_image(os.environ["FLOW_IMAGE"], int(die.width() * scale), int(die.height() * scale))
