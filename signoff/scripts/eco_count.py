#!/usr/bin/env python3
"""Cells that an ECO added, removed, moved or resized, from the routed DEFs of the base and the ECO."""

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
# clock pins of flops and memories, the leaves of a tree
SINK_PINS = ("CLK", "CLKN", "rclk", "wclk")


def wire_shapes(routing):
    """The shapes of a net's routing as a set, so that a net written again
    in another order reads as unchanged."""
    shapes = set()
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        words = [word for word in statement.replace("(", " ( ").replace(")", " ) ").split() if word != ";"]
        if not words:
            continue
        layer, rest = words[0], words[1:]
        extension = []
        while rest and rest[0] not in ("(", "RECT", "VIRTUAL"):
            extension.append(rest.pop(0))
        points, tail, x, y = [], [], None, None
        index = 0
        while index < len(rest):
            word = rest[index]
            if word == "(" and (index == 0 or rest[index - 1] not in ("RECT",)) and rest[index + 3] == ")":
                x = x if rest[index + 1] == "*" else int(rest[index + 1])
                y = y if rest[index + 2] == "*" else int(rest[index + 2])
                points.append((x, y))
                index += 4
            else:
                tail.append(word)
                index += 1
        if len(points) >= 2:
            for a, b in zip(points, points[1:]):
                shapes.add((layer, *extension, *sorted((a, b)), *tail))
        else:
            shapes.add((layer, *extension, *points, *tail))
    return frozenset(shapes)


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    return text[start:text.index(f"\nEND {name}", start)]


def read_def(path):
    text = Path(path).read_text()
    die = tuple(int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    cells = {}
    for block in re.split(r"\n\s*- ", section(text, "COMPONENTS"))[1:]:
        fields = block.split()
        place = re.search(r"\+ (PLACED|FIXED|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        cells[fields[0]] = {"master": fields[1], "place": place.groups()[1:] if place else None}

    # Signal pins with their edge, place along it and shape
    pins = {}
    for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
        if "+ SPECIAL" in block or re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        edge, along = ("east", y) if x >= die[2] else ("west", y) if x <= die[0] else \
            ("north", x) if y >= die[3] else ("south", x) if y <= die[1] else ("inside", x)
        shape = " ".join(re.findall(r"\+ LAYER (\w+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", block))
        pins[block.split()[0]] = {"edge": edge, "along": along, "shape": f"{shape} at {x} {y}"}

    # Wiring of each net, to find the clock nets that were routed again
    nets = {}
    for block in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
        name = block.split()[0]
        routing = block.split("+ ROUTED", 1)[1] if "+ ROUTED" in block else ""
        head = block.split("+ ROUTED", 1)[0]
        nets[name] = {"clock": "+ USE CLOCK" in block,
                      "pins": re.findall(r"\( (\S+) (\S+) \)", head),
                      "wires": wire_shapes(routing)}
    return cells, nets, pins


def pin_order(pins, names):
    """Names in order along each edge."""
    edges = {}
    for name in sorted(names, key=lambda n: pins[n]["along"]):
        edges.setdefault(pins[name]["edge"], []).append(name)
    return edges


def logic(cells):
    return {name: cell for name, cell in cells.items() if not FILL.match(cell["master"])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="added and moved cells, in percent of the base")
    parser.add_argument("--blocks", nargs="*", default=[], help="masters of the hardened partitions, not counted")
    parser.add_argument("--list", type=Path, help="file that gets every changed cell")
    parser.add_argument("--keep-pins", action="store_true",
                        help="fail on an old pin that moved, changed shape or left its order; new pins may stand between")
    args = parser.parse_args()

    base_cells, base_nets, base_pins = read_def(args.base)
    eco_cells, eco_nets, eco_pins = read_def(args.eco)
    base = {n: c for n, c in logic(base_cells).items() if c["master"] not in args.blocks}
    eco = {n: c for n, c in logic(eco_cells).items() if c["master"] not in args.blocks}

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    common = sorted(set(base) & set(eco))
    moved = [n for n in common if base[n]["place"] != eco[n]["place"]]
    resized = [n for n in common if base[n]["master"] != eco[n]["master"]]
    counted = sum(1 for c in base.values() if not TAP.match(c["master"]))
    limit = int(counted * args.limit_pct / 100.0)

    # Clock tree: the buffers and gates that drive the base's clock nets, and
    # the nets' pins and wires. Flops on existing leaves may be added or
    # removed, and a leaf that gains or loses one is routed again.
    clock_nets = sorted(n for n, net in base_nets.items() if net["clock"])
    tree = {inst for n in clock_nets for inst, pin in base_nets[n]["pins"] if inst != "PIN" and pin not in SINK_PINS}
    clock_cells = sorted(tree & (set(removed) | set(moved) | set(resized)))
    new_clock_nets = sorted(n for n, net in eco_nets.items() if net["clock"] and n not in base_nets)
    for n, net in eco_nets.items():
        if net["clock"]:
            clock_cells += [inst for inst, pin in net["pins"] if inst in added and pin not in SINK_PINS]
    sinks_moved = []
    for n in clock_nets:
        if n not in eco_nets:
            continue
        before, after = set(base_nets[n]["pins"]), set(eco_nets[n]["pins"])
        sinks_moved += [f"{inst}/{pin}" for inst, pin in after - before if inst not in added or pin not in SINK_PINS]
        sinks_moved += [f"{inst}/{pin}" for inst, pin in before - after if inst not in removed or pin not in SINK_PINS]
    clock_pins = {(inst, pin): n for n, net in eco_nets.items() for inst, pin in net["pins"] if pin in SINK_PINS}
    off_leaf = sorted(inst for inst in added for pin in SINK_PINS
                      if (inst, pin) in clock_pins and clock_pins[(inst, pin)] not in clock_nets)
    touched = set(added) | set(removed)
    rerouted_clocks = [n for n in clock_nets if n not in eco_nets or (
        eco_nets[n]["wires"] != base_nets[n]["wires"]
        and not any(inst in touched for inst, _ in set(eco_nets[n]["pins"]) ^ set(base_nets[n]["pins"])))]
    rerouted = sum(1 for n, net in base_nets.items() if n in eco_nets and eco_nets[n]["wires"] != net["wires"])
    leaves = sorted({clock_pins[(inst, pin)] for inst in added for pin in SINK_PINS if (inst, pin) in clock_pins})

    # Pins: the old ones keep their shapes, and their order along each edge;
    # new ones may stand between them.
    pins_added = sorted(set(eco_pins) - set(base_pins))
    pins_removed = sorted(set(base_pins) - set(eco_pins))
    pins_changed = sorted(n for n in set(base_pins) & set(eco_pins) if base_pins[n]["shape"] != eco_pins[n]["shape"])
    kept = set(base_pins) & set(eco_pins)
    order_changed = sorted(edge for edge, names in pin_order(base_pins, kept).items()
                           if pin_order(eco_pins, kept).get(edge) != names)

    print(f"{args.level}: {counted} cells in the base (taps and fill aside)")
    print(f"{args.level}: added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
    print(f"{args.level}: added and moved {len(added) + len(moved)}, at most {limit} ({args.limit_pct:g}%)")
    print(f"{args.level}: nets routed again {rerouted}, clock nets among them {len(rerouted_clocks)} of {len(clock_nets)}"
          f" without a flop added or removed")
    print(f"{args.level}: clock tree cells {len(tree)}, changed {len(clock_cells)}; flops added on {len(leaves)} existing clock nets")
    print(f"{args.level}: pins {len(base_pins)} in the base, added {len(pins_added)}, removed {len(pins_removed)}, "
          f"changed {len(pins_changed)}; order of the old pins {'changed on ' + ' '.join(order_changed) if order_changed else 'kept'}")
    for name in pins_added:
        pin = eco_pins[name]
        order = pin_order(eco_pins, kept | {name})[pin["edge"]]
        index = order.index(name)
        neighbours = " and ".join(order[i] for i in (index - 1, index + 1) if 0 <= i < len(order))
        print(f"{args.level}: new pin {name} on the {pin['edge']} edge between {neighbours}")
    if args.list:
        lines = [f"added {n} {eco[n]['master']}" for n in added]
        lines += [f"removed {n} {base[n]['master']}" for n in removed]
        lines += [f"moved {n} {base[n]['place']} {eco[n]['place']}" for n in moved]
        lines += [f"resized {n} {base[n]['master']} {eco[n]['master']}" for n in resized]
        lines += [f"clock_net_rerouted {n}" for n in rerouted_clocks]
        lines += [f"clock_net_new {n}" for n in new_clock_nets]
        lines += [f"clock_sink_moved {pin}" for pin in sinks_moved]
        lines += [f"pin_added {n} {eco_pins[n]['edge']} {eco_pins[n]['shape']}" for n in pins_added]
        lines += [f"pin_removed {n}" for n in pins_removed]
        lines += [f"pin_changed {n} {base_pins[n]['shape']} {eco_pins[n]['shape']}" for n in pins_changed]
        args.list.write_text("\n".join(lines) + "\n")

    failures = []
    if len(added) + len(moved) > limit:
        failures.append(f"{len(added) + len(moved)} cells added or moved, over {limit}")
    if clock_cells:
        failures.append(f"{len(clock_cells)} clock tree cells changed: {' '.join(clock_cells[:10])}")
    if rerouted_clocks:
        failures.append(f"clock nets routed again: {' '.join(rerouted_clocks[:10])}")
    if new_clock_nets:
        failures.append(f"{len(new_clock_nets)} new clock nets: {' '.join(new_clock_nets[:10])}")
    if sinks_moved:
        failures.append(f"{len(sinks_moved)} clock pins joined or left a clock net: {' '.join(sinks_moved[:10])}")
    if off_leaf:
        failures.append(f"{len(off_leaf)} new cells clocked off the base's clock nets: {' '.join(off_leaf[:10])}")
    if pins_removed and args.keep_pins:
        failures.append(f"{len(pins_removed)} pins removed: {' '.join(pins_removed[:10])}")
    if pins_changed and args.keep_pins:
        failures.append(f"{len(pins_changed)} pins moved or reshaped: {' '.join(pins_changed[:10])}")
    if order_changed and args.keep_pins:
        failures.append(f"order of the old pins changed on the {' and '.join(order_changed)} edge")
    for failure in failures:
        print(f"{args.level}: FAIL, {failure}")
    if not failures:
        print(f"{args.level}: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
