#!/usr/bin/env python3
"""New places of the ports that an ECO moves to another edge of a routed top."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

EDGES = ("north", "east", "south", "west")


def read_def(path):
    text = Path(path).read_text()
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    # Tracks across each horizontal or vertical layer
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
        tracks[(axis, layer)] = (int(start), int(step), int(count))

    pins = {}
    body = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for block in re.split(r"\n\s*- ", body)[1:]:
        if "+ SPECIAL" in block:
            continue
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\w+)", block).group(1)
        x, y = (int(value) for value in re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block).groups())
        pins[name] = {"layer": layer, "x": x, "y": y}

    components = []
    body = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"\n\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", body):
        components.append((name, master, int(x), int(y), orient))
    return {"die": die, "dbu": dbu, "tracks": tracks, "pins": pins, "components": components}


def block_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            if re.search(r"^\s*CLASS BLOCK", body, re.M):
                width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
                sizes[name] = (float(width), float(height))
    return sizes


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    if pin["y"] >= y1:
        return "north"
    if pin["x"] >= x1:
        return "east"
    if pin["y"] <= y0:
        return "south"
    if pin["x"] <= x0:
        return "west"
    return None


def strip_span(design, sizes, edge, corner, margin):
    """Stretch of the edge between the corner and the nearest partition."""
    x0, y0, x1, y1 = design["die"]
    dbu = design["dbu"]
    boxes = []
    for _, master, x, y, orient in design["components"]:
        if master in sizes:
            width, height = (round(value * dbu) for value in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        sys.exit("eco_pins: no partition found in the DEF")
    if edge in ("east", "west"):
        low, high, lowest, highest = y0, y1, min(box[1] for box in boxes), max(box[3] for box in boxes)
    else:
        low, high, lowest, highest = x0, x1, min(box[0] for box in boxes), max(box[2] for box in boxes)
    if corner == high:
        return highest + margin, high - margin
    return low + margin, lowest - margin


def snap(value, track):
    start, step, _ = track
    return start + round((value - start) / step) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the base")
    parser.add_argument("--lef", nargs="+", required=True, help="abstracts of the partitions")
    parser.add_argument("--ports", nargs="+", required=True, help="name patterns of the ports that move")
    parser.add_argument("--edge", choices=EDGES, required=True)
    parser.add_argument("--layers", nargs="+", default=["M4", "M6"])
    parser.add_argument("--margin", type=float, default=1.0, help="um kept free at each end of the span")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    design = read_def(args.def_path)
    dbu = design["dbu"]
    moving = sorted(name for name in design["pins"] if any(fnmatch.fnmatchcase(name, p) for p in args.ports))
    if not moving:
        sys.exit("eco_pins: no port matches " + " ".join(args.ports))
    edges = {edge_of(design["pins"][name], design["die"]) for name in moving}
    if len(edges) != 1:
        sys.exit(f"eco_pins: the ports lie on more than one edge: {sorted(map(str, edges))}")
    old_edge = edges.pop()
    others = [name for name, pin in design["pins"].items() if edge_of(pin, design["die"]) == args.edge]
    if others:
        sys.exit(f"eco_pins: the {args.edge} edge already holds {len(others)} pins")

    # Folded round the shared corner, so that no two wires cross: the pin
    # nearest the corner on the old edge goes nearest it on the new one.
    x0, y0, x1, y1 = design["die"]
    corner_x = {"east": x1, "west": x0}.get(args.edge, {"east": x1, "west": x0}.get(old_edge))
    corner_y = {"north": y1, "south": y0}.get(args.edge, {"north": y1, "south": y0}.get(old_edge))
    if corner_x is None or corner_y is None:
        sys.exit(f"eco_pins: {old_edge} to {args.edge} is not a move round one corner")
    if old_edge in ("north", "south"):
        moving.sort(key=lambda name: abs(corner_x - design["pins"][name]["x"]))
    else:
        moving.sort(key=lambda name: abs(corner_y - design["pins"][name]["y"]))

    axis = "Y" if args.edge in ("east", "west") else "X"
    corner = corner_y if axis == "Y" else corner_x
    sizes = block_sizes(args.lef)
    start, end = strip_span(design, sizes, args.edge, corner, round(args.margin * dbu))
    corner_end = abs(end - corner) < abs(start - corner)
    step = (end - start) / len(moving)
    used = set()
    placed = []
    for index, name in enumerate(moving):
        layer = args.layers[index % len(args.layers)]
        track = design["tracks"][(axis, layer)]
        offset = (index + 0.5) * step
        along = snap(end - offset if corner_end else start + offset, track)
        while (layer, along) in used:
            along += -track[1] if corner_end else track[1]
        used.add((layer, along))
        if not start <= along <= end:
            sys.exit(f"eco_pins: {name} falls outside the span on {layer}")
        x, y = {"east": (x1, along), "west": (x0, along), "north": (along, y1), "south": (along, y0)}[args.edge]
        placed.append((name, layer, x / dbu, y / dbu))

    lines = [f"# {len(placed)} pins from the {old_edge} edge to the {args.edge} edge, from {args.def_path}",
             "set eco_pins {"]
    lines += [f"  {{{name} {layer} {x:.3f} {y:.3f}}}" for name, layer, x, y in placed]
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"eco_pins: {len(placed)} pins to the {args.edge} edge, {start / dbu:.3f} to {end / dbu:.3f} um")


if __name__ == "__main__":
    main()
