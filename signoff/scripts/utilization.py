#!/usr/bin/env python3
"""Partition utilization, channels between partitions and the die's shape."""

import argparse
from pathlib import Path

from checks import (PARTITIONS, PHYSICAL_ONLY, TOP, Def, Results, guarded, kit_lefs, lef_sizes, level_file, oriented,
                    partition_lefs)

TARGETS = {"occ_bank": 0.54, "occ_sched": 0.50}
TOLERANCE = 0.02
CHANNEL_UM = 12.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05


def utilization(design, sizes):
    """Cells, taps and macros over the core (the rows' extent), as sign-off counts it; fill and decap aside."""
    area = 0.0
    for master, *_ in design.components.values():
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        if PHYSICAL_ONLY.match(master) and not master.startswith("TAPCELL"):
            continue
        width, height, _ = sizes[master]
        area += width * height
    if not design.rows:
        raise ValueError("no rows")
    boxes = []
    for site, x, y, count, step in design.rows:
        width, height, _ = sizes[site]
        boxes.append((x, y, x + (count - 1) * step + width, y + height))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return area / core_area, area, core_area


def channels(boxes):
    """Gaps between partitions that face each other with no partition between them."""
    found = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                if a[axis + 2] > b[axis] + 1e-6:
                    continue
                low, high = max(a[other], b[other]), min(a[other + 2], b[other + 2])
                if high - low <= 1e-6:
                    continue
                between = [name for name, c in boxes.items() if name not in (first, second)
                           and c[axis] < b[axis] and c[axis + 2] > a[axis + 2]
                           and min(c[other + 2], high) - max(c[other], low) > 1e-6]
                if not between:
                    found.append((first, second, "east-west" if axis == 0 else "north-south", b[axis] - a[axis + 2]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("final", "placed"), default="final")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH",
                        help="DEF of a level in place of the stage's")
    args = parser.parse_args()
    overrides = dict(entry.split("=", 1) for entry in args.defs)
    results = Results("utilization")

    def body():
        lefs = kit_lefs() + partition_lefs()
        if not results.need("LEF views", *lefs):
            return
        sizes = lef_sizes(lefs)

        for level, target in TARGETS.items():
            path = Path(overrides.get(level, level_file(level, "def", args.stage)))
            item = f"{level} utilization"
            if not results.need(item, path):
                continue
            try:
                share, area, core_area = utilization(Def(path), sizes)
            except ValueError as error:
                results.fail(item, f"{path}: {error}")
                continue
            results.check(item, abs(share - target) <= TOLERANCE + 1e-9,
                          f"{share:.1%} = {area:,.0f} / {core_area:,.0f} um2, target {target:.0%} "
                          f"+/- {TOLERANCE * 100:.0f} points", figure=round(share * 100, 2))

        # Partitions stand at the top by their own layouts' outlines; a view
        # of another size means that the top was placed with a stale one.
        outlines = {}
        for master in sorted(set(PARTITIONS.values())):
            path = Path(overrides.get(master, level_file(master, "def", args.stage)))
            if not results.need(f"{master} layout", path):
                return
            die = Def(path).die
            outlines[master] = (die[2] - die[0], die[3] - die[1])
            view = sizes[master][:2]
            results.check(f"{master} view matches its layout", all(abs(a - b) < 1e-3 for a, b in zip(view, outlines[master])),
                          f"view {view[0]} x {view[1]} um, layout {outlines[master][0]} x {outlines[master][1]} um")

        path = Path(overrides.get(TOP, level_file(TOP, "def", args.stage)))
        if not results.need("top layout", path):
            return
        top = Def(path)
        boxes = {}
        for name, (master, status, position, orient) in top.components.items():
            if master in outlines:
                if position is None:
                    results.fail(f"{name} placement", "not placed")
                    continue
                width, height = oriented(*outlines[master], orient)
                boxes[name] = (position[0], position[1], position[0] + width, position[1] + height)
        if not results.check("partitions at the top", len(boxes) == len(PARTITIONS), ", ".join(sorted(boxes))):
            return
        found = channels(boxes)
        for first, second, direction, gap in found:
            results.check(f"channel {first} to {second}", 0.0 <= gap <= CHANNEL_UM + 1e-6,
                          f"{gap:.3f} um {direction}, limit {CHANNEL_UM:.0f} um")
        results.check("channels found", len(found) >= 4, f"{len(found)} between the five partitions")

        width, height = top.width(), top.height()
        ratio = width / height
        results.check("die aspect ratio", abs(ratio - ASPECT) <= ASPECT_TOLERANCE,
                      f"{width:.1f} x {height:.1f} um = {ratio:.3f} to 1, wanted {ASPECT} +/- {ASPECT_TOLERANCE}")
        results.check("long edges north and south", width > height,
                      f"{width:.1f} um east-west, {height:.1f} um north-south")

    guarded(results, body)


if __name__ == "__main__":
    main()
