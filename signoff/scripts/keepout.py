#!/usr/bin/env python3
"""The process monitor's keep-out, clear of cells and of M1 to M4 wires and pins at every level."""

import argparse
from pathlib import Path

import klayout.db as db

from checks import PARTITIONS, TOP, Def, Results, guarded, kit_lefs, lef_sizes, level_file, oriented, partition_lefs

SIZE_UM = 18.0
CENTRE = (0.35, 0.5)
LAYERS = ("M1", "M2", "M3", "M4")


def read_layout(path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    layout = db.Layout()
    layout.read(str(path), options)
    return layout


def layer(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


class Level:
    """Cells, wires and pins of one level's layout as regions in its own coordinates."""

    def __init__(self, path, lefs, sizes):
        self.layout = read_layout(path, lefs)
        self.top = self.layout.top_cell()
        dbu = self.layout.dbu
        self.cells = db.Region()
        for master, status, position, orient in Def(path).components.values():
            if master in PARTITIONS.values() or position is None:
                continue
            width, height = oriented(*sizes[master][:2], orient)
            self.cells.insert(db.Box(round(position[0] / dbu), round(position[1] / dbu),
                                     round((position[0] + width) / dbu), round((position[1] + height) / dbu)))
        self.macro_cells = [self.layout.cell(name).cell_index() for name in sizes
                            if self.layout.cell(name) and name != self.top.name]
        self.wires = {name: self.shapes(name) for name in LAYERS}
        self.pins = {name: self.shapes(f"{name}.PIN") for name in LAYERS}

    def shapes(self, name):
        """Shapes on a layer in the top cell and its vias, never inside a cell or partition."""
        index = layer(self.layout, name)
        if index is None:
            return db.Region()
        shapes = self.layout.begin_shapes(self.top, index)
        shapes.unselect_cells(self.macro_cells)
        return db.Region(shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("final", "placed"), default="final")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH",
                        help="DEF of a level in place of the stage's")
    args = parser.parse_args()
    overrides = dict(entry.split("=", 1) for entry in args.defs)
    results = Results("keepout")

    def body():
        paths = {level: Path(overrides.get(level, level_file(level, "def", args.stage)))
                 for level in (TOP, "occ_bank", "occ_sched")}
        lefs = kit_lefs() + partition_lefs()
        if not results.need("layouts and views", *paths.values(), *lefs):
            return
        sizes = lef_sizes(lefs)

        top = Level(paths[TOP], lefs, sizes)
        dbu = top.layout.dbu
        top_def = Def(paths[TOP])
        x0, y0, x1, y1 = top_def.die
        centre_x = x0 + CENTRE[0] * (x1 - x0)
        centre_y = y0 + CENTRE[1] * (y1 - y0)
        half = SIZE_UM / 2
        keepout = db.Box(round((centre_x - half) / dbu), round((centre_y - half) / dbu),
                         round((centre_x + half) / dbu), round((centre_y + half) / dbu))
        print(f"      keep-out ({centre_x - half:.3f}, {centre_y - half:.3f}) to "
              f"({centre_x + half:.3f}, {centre_y + half:.3f}) um on a {x1 - x0:.1f} x {y1 - y0:.1f} um die")
        area = db.Region(keepout)

        # Partitions moved into the top
        placed = {}
        for name, master in PARTITIONS.items():
            component = top_def.components.get(name)
            if component and component[0] == master and component[2] is not None:
                placed[name] = (round(component[2][0] / dbu), round(component[2][1] / dbu), component[3])
        if not results.check("partitions at the top", len(placed) == len(PARTITIONS), ", ".join(sorted(placed))):
            return
        levels = {master: Level(paths[master], kit_lefs(), sizes) for master in set(PARTITIONS.values())}
        moved = {}
        for name, (x, y, orient) in placed.items():
            master = PARTITIONS[name]
            die = Def(paths[master]).die
            width, height = round((die[2] - die[0]) / dbu), round((die[3] - die[1]) / dbu)
            corner = die[:2]
            if levels[master].layout.dbu != dbu or corner != (0.0, 0.0):
                results.fail(f"{name} frame", f"{master} has its die at {corner} in units of {levels[master].layout.dbu}")
                continue
            trans = {"N": db.Trans(db.Trans.R0, x, y), "FS": db.Trans(db.Trans.M0, x, y + height),
                     "FN": db.Trans(db.Trans.M90, x + width, y), "S": db.Trans(db.Trans.R180, x + width, y + height)}
            if orient not in trans:
                results.fail(f"{name} orientation", f"{orient} is not read")
                continue
            moved[name] = trans[orient]

        def inside(region):
            return (region & area).merged()

        def describe(found):
            return "; ".join(f"{source}: {count} shapes within {extent}" for source, count, extent in found) or "none"

        def collect(pick):
            found = []
            sources = [(TOP, pick(top))] + [(name, pick(levels[PARTITIONS[name]]).transformed(trans))
                                            for name, trans in sorted(moved.items())]
            for source, region in sources:
                hits = inside(region)
                if not hits.is_empty():
                    box = hits.bbox().to_dtype(dbu)
                    found.append((source, hits.count(),
                                  f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})"))
            return found

        found = collect(lambda level: level.cells)
        results.check("no cell in the keep-out", not found, describe(found))
        for name in LAYERS:
            found = collect(lambda level: level.wires[name])
            results.check(f"no {name} wire or via in the keep-out", not found, describe(found))
            found = collect(lambda level: level.pins[name])
            results.check(f"no {name} pin in the keep-out", not found, describe(found))

    guarded(results, body)


if __name__ == "__main__":
    main()
