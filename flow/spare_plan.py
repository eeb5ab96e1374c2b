#!/usr/bin/env python3
"""Sites of the spare-cell fabric in a routed level, taken from its fill."""

import argparse
import gzip
import math
import re
import sys
from pathlib import Path

import numpy as np

MODULE = [
    ("flop_a", "SDFHx1"),
    ("flop_b", "SDFHx1"),
    ("xor2", "XOR2x2"),
    ("aoi22", "AOI22x1"),
    ("oai22", "OAI22x1"),
    ("buf_b", "BUFx4"),
    ("nand2", "NAND2x1"),
    ("nor2", "NOR2x1"),
    ("inv_b", "INVx4"),
    ("buf_a", "BUFx2"),
    ("inv_a", "INVx2"),
    ("tie", "TIELOx1"),
]
FLAVOUR = "_ASAP7_75t_L"
FILL = re.compile(r"^FILLER(xp5)?_ASAP7_75t_(R|L|SL)$")
DECAP = re.compile(r"^DECAPx\d+_ASAP7_75t_(R|L|SL)$")
DECAP_WIDTHS = [("DECAPx10", 22), ("DECAPx6", 14), ("DECAPx4", 10), ("DECAPx2", 6), ("DECAPx1", 4)]
FILL_WIDTHS = [("FILLER", 2), ("FILLERxp5", 1)]
ROW_ORIENT = {"N": "R0", "FS": "MX"}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        macro = None
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    rows, components, blockages = [], [], []
    units, die = 1000, None
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                rows.append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                             "count": int(words[7]), "step": int(words[11])})
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.startswith("BLOCKAGES"):
                section = "blockages"
            elif line.startswith("END BLOCKAGES"):
                section = None
            elif line.startswith("NETS"):
                break
            elif section == "components":
                match = component.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
            elif section == "blockages" and "PLACEMENT" in line:
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                blockages.append(numbers[:4])
    if die is None or not rows or not components:
        sys.exit(f"spare_plan: {path} has no die area, rows or components")
    return units, die, rows, components, blockages


def port_wires(path, layers=("M1", "M2"), vias=("VIA12", "VIA23")):
    """Boxes of the ports' nets on the low metals, from the DEF's routing."""
    boxes = []
    in_nets = False
    port_net = False
    layer = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                port_net = "( PIN " in line
                layer = None
            if not port_net:
                continue
            if "ROUTED" in words or "NEW" in words:
                key = "ROUTED" if "ROUTED" in words else "NEW"
                layer = words[words.index(key) + 1]
                body = line.split(layer, 1)[1]
                coordinates = []
                x = y = None
                for match in point.finditer(body):
                    x = x if match.group(1) == "*" else int(match.group(1))
                    y = y if match.group(2) == "*" else int(match.group(2))
                    coordinates.append((x, y))
                if not coordinates:
                    continue
                if layer in layers and len(coordinates) >= 2:
                    xs = [c[0] for c in coordinates]
                    ys = [c[1] for c in coordinates]
                    boxes.append((min(xs) - 60, min(ys) - 60, max(xs) + 60, max(ys) + 60))
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", body)
                if rect and layer in layers:
                    x0, y0 = coordinates[-1]
                    dx0, dy0, dx1, dy1 = (int(v) for v in rect.groups())
                    boxes.append((x0 + dx0 - 40, y0 + dy0 - 40, x0 + dx1 + 40, y0 + dy1 + 40))
                if any(via in body for via in vias):
                    x0, y0 = coordinates[-1]
                    boxes.append((x0 - 120, y0 - 120, x0 + 120, y0 + 120))
    return boxes


class Sites:
    """Free and taken sites of every row, with the fill that holds each."""

    FREE, TAKEN, BLOCKED = 0, 1, 2

    def __init__(self, rows, step):
        self.step = step
        self.rows = {}
        for row in rows:
            line = self.rows.setdefault(row["y"], {"orient": row["orient"], "spans": []})
            line["spans"].append(row)
        for y, line in self.rows.items():
            start = min(r["x"] for r in line["spans"])
            end = max(r["x"] + r["count"] * r["step"] for r in line["spans"])
            line["x0"] = start
            count = (end - start) // step
            line["state"] = bytearray([self.BLOCKED]) * count
            for span in line["spans"]:
                first = (span["x"] - start) // step
                line["state"][first:first + span["count"]] = bytes(span["count"])
            line["fill"] = [None] * count
        self.ys = sorted(self.rows)
        self.height = self.ys[1] - self.ys[0] if len(self.ys) > 1 else 270

    def mark(self, x0, y0, x1, y1, state, fill=None):
        for y in self.ys:
            if y + self.height <= y0 or y >= y1:
                continue
            line = self.rows[y]
            first = max(0, (x0 - line["x0"]) // self.step)
            last = min(len(line["state"]), -(-(x1 - line["x0"]) // self.step))
            for site in range(first, last):
                if fill is None:
                    if state == self.BLOCKED or line["state"][site] != self.BLOCKED:
                        line["state"][site] = state
                        line["fill"][site] = None
                else:
                    line["fill"][site] = fill

    def runs(self, y, width_sites, first, last):
        """Starts of free runs in row y, between two sites, wide enough for a cell."""
        line = self.rows[y]
        state = line["state"]
        first = max(0, first)
        last = min(len(state), last)
        run = 0
        for site in range(first, last):
            run = run + 1 if state[site] == self.FREE else 0
            if run >= width_sites:
                yield site - width_sites + 1


def spread_points(cells, candidates, count=None, radius=None):
    """Farthest-first module points: each new one goes to the free site
    nearest the cell that is farthest from every point so far, until there
    are count points or every cell is within radius."""
    cells = np.array(cells)
    candidates = np.array(candidates)
    centre = cells.mean(axis=0)
    first = int(np.argmin(((candidates - centre) ** 2).sum(axis=1)))
    chosen = [candidates[first]]
    distance = np.hypot(*(cells - candidates[first]).T)
    taken = {first}
    # A cell whose nearest free site already holds a point is as near as it
    # can get, and is left out of the search.
    settled = np.zeros(len(cells), dtype=bool)
    while True:
        open_distance = np.where(settled, -1.0, distance)
        far = int(np.argmax(open_distance))
        if open_distance[far] < 0:
            break
        if count is not None and len(chosen) >= count:
            break
        if radius is not None and distance[far] <= radius:
            break
        nearest = int(np.argmin(((candidates - cells[far]) ** 2).sum(axis=1)))
        if nearest in taken:
            settled[far] = True
            continue
        taken.add(nearest)
        point = candidates[nearest]
        chosen.append(point)
        distance = np.minimum(distance, np.hypot(*(cells - point).T))
    if count is not None and len(chosen) < count:
        sys.exit(f"spare_plan: only {len(chosen)} module sites for {count} modules")
    return [(float(x), float(y)) for x, y in chosen], float(distance.max())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--halo", type=float, default=1.0, help="um around every macro and partition")
    parser.add_argument("--edge", type=float, default=6.0, help="um along the pin edges kept free for the port nets")
    parser.add_argument("--pin-edges", default="", help="edges with pins, such as west:east")
    parser.add_argument("--modules", type=int, help="module count on a grid (partitions)")
    parser.add_argument("--share", type=float, help="module count as this share of the level's cells")
    parser.add_argument("--cover", type=float, help="radius in um of a greedy cover of the cells (top)")
    parser.add_argument("--decap-free", action="store_true", help="decap cells count as free sites too (the top)")
    parser.add_argument("--limit", type=float,
                        help="um from any cell's centre to a module's cells, as the coverage check measures it")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, rows, components, blockages = read_def(args.def_path)
    step = rows[0]["step"]
    sites = Sites(rows, step)

    # Taken sites, fill, keep-outs
    fill_at = {}
    keepouts = []
    cells = []
    measured = []
    halo = round(args.halo * units)
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"spare_plan: no LEF size for {master}")
        width = round(sizes[master][0] * units)
        height = round(sizes[master][1] * units)
        if FILL.match(master) or (args.decap_free and DECAP.match(master)):
            fill_at[name] = (master, x, y, width)
            sites.mark(x, y, x + width, y + height, Sites.FREE, fill=name)
        elif height > sites.height:
            sites.mark(x - halo, y - halo, x + width + halo, y + height + halo, Sites.BLOCKED)
            keepouts.append(((x - halo) / units, (y - halo) / units, (x + width + halo) / units,
                             (y + height + halo) / units))
        else:
            sites.mark(x, y, x + width, y + height, Sites.TAKEN)
            if not master.startswith("TAPCELL"):
                cells.append(((x + width / 2) / units, (y + height / 2) / units))
            if not master.startswith("TAPCELL") and not DECAP.match(master):
                measured.append(((x + width / 2) / units, (y + height / 2) / units))
    for x0, y0, x1, y1 in blockages:
        sites.mark(x0, y0, x1, y1, Sites.BLOCKED)
        keepouts.append((x0 / units, y0 / units, x1 / units, y1 / units))

    # The router leaves a port's net open at its pin once it takes its wire
    # up, so no spare goes under a port's net on M1 or M2.
    port_boxes = port_wires(args.def_path)
    for box in port_boxes:
        sites.mark(*box, Sites.BLOCKED)

    # The pins' nets crowd M1 and M2 along the edges, where a spare's pins
    # left the router knots that it could not undo.
    edge = round(args.edge * units)
    dx0, dy0, dx1, dy1 = die
    edges = {"west": (dx0, dy0, dx0 + edge, dy1), "east": (dx1 - edge, dy0, dx1, dy1),
             "south": (dx0, dy0, dx1, dy0 + edge), "north": (dx0, dy1 - edge, dx1, dy1)}
    for side in filter(None, args.pin_edges.split(":")):
        sites.mark(*edges[side], Sites.BLOCKED)

    # Module points, on free runs wide enough for a flop
    candidates = []
    for y in sites.ys[::4]:
        line = sites.rows[y]
        state = line["state"]
        for site in range(0, len(state) - 30, 20):
            if all(value == Sites.FREE for value in state[site:site + 30]):
                candidates.append(((line["x0"] + (site + 15) * step) / units, (y + sites.height / 2) / units))
    if not candidates:
        sys.exit("spare_plan: no free run of 30 sites in the level")
    if args.cover:
        points, farthest = spread_points(cells, candidates, radius=args.cover)
    else:
        count = args.modules or math.ceil(args.share * len(cells) / len(MODULE))
        points, farthest = spread_points(cells, candidates, count=count)

    # Cells of each module, largest first, each in the nearest free run
    placed, removed, refilled = [], set(), []
    width_sites = {master: round(sizes[master + FLAVOUR][0] * units) // step for _, master in MODULE}

    def place_module(index, px, py):
        for kind, master in MODULE:
            need = width_sites[master]
            best = None
            for y in sites.ys:
                dy = abs((y + sites.height / 2) / units - py)
                if dy > 6.0:
                    continue
                line = sites.rows[y]
                centre = round((px * units - line["x0"]) / step)
                window = round(10.0 * units / step)
                for site in sites.runs(y, need, centre - window, centre + window):
                    x = (line["x0"] + site * step) / units
                    cost = dy + abs(x + need * step / 2 / units - px)
                    if best is None or cost < best[0]:
                        best = (cost, y, site)
            if best is None:
                sys.exit(f"spare_plan: no free run of {need} sites near ({px:.1f}, {py:.1f})")
            _, y, site = best
            line = sites.rows[y]
            for s in range(site, site + need):
                line["state"][s] = Sites.TAKEN
                if line["fill"][s]:
                    removed.add(line["fill"][s])
            x = line["x0"] + site * step
            placed.append((f"spare_{index:03d}_{kind}", master + FLAVOUR, x, y, ROW_ORIENT[line["orient"]]))

    def largest_distance():
        boxes = {}
        for name, master, x, y, _ in placed:
            index = int(name.split("_")[1])
            width, height = sizes[master]
            box = boxes.setdefault(index, [math.inf, math.inf, -math.inf, -math.inf])
            box[:] = [min(box[0], x / units), min(box[1], y / units),
                      max(box[2], x / units + width), max(box[3], y / units + height)]
        box = np.array(list(boxes.values()))
        centres = np.array(measured)
        dx = np.maximum(np.maximum(box[:, 0][None, :] - centres[:, :1], 0), centres[:, :1] - box[:, 2][None, :])
        dy = np.maximum(np.maximum(box[:, 1][None, :] - centres[:, 1:], 0), centres[:, 1:] - box[:, 3][None, :])
        distance = (dx + dy).min(axis=1)
        worst = int(np.argmax(distance))
        return float(distance[worst]), measured[worst]

    for index, (px, py) in enumerate(points):
        place_module(index, px, py)

    # A spread by count can leave a cell beyond the coverage limit (release
    # 1.6 run: a scheduler output 20.3 um from its nearest module), so the
    # farthest cell takes a module at the free run nearest to it until every
    # cell is within the limit.
    added_for_limit = 0
    largest = largest_distance()[0] if measured else 0.0
    while args.limit is not None and measured and largest > args.limit:
        cx, cy = largest_distance()[1]
        # Free runs of a flop's width in every row, as the site map stands now
        free = []
        for y in sites.ys:
            line = sites.rows[y]
            for site in sites.runs(y, 30, 0, len(line["state"])):
                free.append(((line["x0"] + (site + 15) * step) / units, (y + sites.height / 2) / units))
        nearest = min(free, key=lambda c: abs(c[0] - cx) + abs(c[1] - cy), default=None)
        if nearest is None or abs(nearest[0] - cx) + abs(nearest[1] - cy) >= largest:
            sys.exit(f"spare_plan: ({cx:.1f}, {cy:.1f}) is {largest:.1f} um from a module, and no free site is nearer")
        points.append(nearest)
        place_module(len(points) - 1, *nearest)
        added_for_limit += 1
        largest = largest_distance()[0]

    # Sites of removed fill that no spare covers get fill back, widest first,
    # decap where decap was taken out
    taken = {}
    for name, master, x, y, _ in placed:
        width = round(sizes[master][0] * units)
        for s in range(x, x + width, step):
            taken[(s, y)] = name
    for name in sorted(removed):
        master, x, y, width = fill_at[name]
        flavour = master.rsplit("_", 1)[1]
        widths = DECAP_WIDTHS + FILL_WIDTHS if DECAP.match(master) else FILL_WIDTHS
        gap = []
        for s in list(range(x, x + width, step)) + [None]:
            if s is not None and (s, y) not in taken:
                gap.append(s)
                continue
            while gap:
                for cell, sites_wide in widths:
                    if sites_wide <= len(gap):
                        refilled.append((f"spare_fill_{len(refilled)}", f"{cell}_ASAP7_75t_{flavour}", gap[0], y,
                                         ROW_ORIENT[sites.rows[y]["orient"]]))
                        gap = gap[sites_wide:]
                        break
    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by flow/spare_plan.py from {args.def_path}\n")
        handle.write("set spare_modules {\n")
        for index, (px, py) in enumerate(points):
            handle.write(f"  {{{index:03d} {px:.3f} {py:.3f}}}\n")
        handle.write("}\nset spare_cells {\n")
        for entry in placed:
            handle.write("  {" + " ".join(str(v) for v in entry) + "}\n")
        handle.write("}\nset spare_fill_removed {\n")
        for name in sorted(removed):
            handle.write(f"  {name}\n")
        handle.write("}\nset spare_fill_added {\n")
        for entry in refilled:
            handle.write("  {" + " ".join(str(v) for v in entry) + "}\n")
        handle.write("}\n")

    spread = 0.0
    for name, master, x, y, _ in placed:
        index = int(name.split("_")[1])
        px, py = points[index]
        spread = max(spread, math.hypot(x / units - px, y / units - py))
    with open(args.report, "w") as handle:
        handle.write(f"modules {len(points)}\n")
        handle.write(f"spare_cells {len(placed)}\n")
        handle.write(f"level_cells {len(cells)}\n")
        handle.write(f"share_pct {100.0 * len(placed) / max(1, len(cells)):.2f}\n")
        handle.write(f"fill_removed {len(removed)}\n")
        handle.write(f"fill_added {len(refilled)}\n")
        handle.write(f"largest_cell_offset_um {spread:.2f}\n")
        handle.write(f"farthest_cell_to_point_um {farthest:.2f}\n")
        handle.write(f"largest_distance_um {largest:.2f}\n")
        handle.write(f"modules_for_limit {added_for_limit}\n")
    print(f"spare_plan: {len(points)} modules, {len(placed)} cells ({100.0 * len(placed) / max(1, len(cells)):.2f}% "
          f"of {len(cells)}), {len(removed)} fillers out, {len(refilled)} back, {len(port_boxes)} port-net shapes kept clear"
          + (f", {added_for_limit} modules for the {args.limit:g} um limit" if added_for_limit else ""))


if __name__ == "__main__":
    main()
