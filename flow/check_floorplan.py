#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets.

Utilization counts cells, taps and macros over the core, as sign-off does. At
placement it must lie between 8 points under the level's target and 3 points
over it: the clock tree, hold buffers and repair still to come take about 6
points, and a level that is already over its target will not route. At most
32% of the cells may be SLVT.
"""

import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

FLOW = Path(__file__).resolve().parent
ROOT = FLOW.parent

UTILIZATION_BELOW = 0.08
UTILIZATION_ABOVE = 0.03
SLVT_SHARE = 0.32
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SYNC_FIRST_STAGE = re.compile(r"(^|[./])stage1(\$|\\|$)")


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.units for v in box.groups())
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s+- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                self.section(text, "COMPONENTS"), re.M):
            self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
        self.unplaced = len(re.findall(r"\+ UNPLACED", self.section(text, "COMPONENTS")))
        self.pins = {}
        self.supply_pins = {}
        for entry in self.section(text, "PINS").split(";"):
            name = re.search(r"- (\S+) \+ NET", entry)
            if name and re.search(r"\+ USE (POWER|GROUND)", entry):
                self.supply_pins[name.group(1)] = set(re.findall(r"\+ LAYER (\S+)", entry))
                continue
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            if name and place and layer:
                self.pins[name.group(1)] = (layer.group(1), int(place.group(1)) / self.units,
                                            int(place.group(2)) / self.units)
        self.blockages = []
        for kind, x0, y0, x1, y1 in re.findall(
                r"- (PLACEMENT|LAYER \S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                self.section(text, "BLOCKAGES")):
            self.blockages.append((kind, tuple(int(v) / self.units for v in (x0, y0, x1, y1))))
        self.nets = {}
        self.pin_net = {}
        for entry in self.section(text, "NETS").split(";"):
            name = re.search(r"^\s*- (\S+)", entry)
            if not name:
                continue
            members = re.findall(r"\( (\S+) (\S+) \)", entry)
            self.nets[name.group(1)] = members
            for member in members:
                self.pin_net[member] = name.group(1)
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", self.section(text, "SPECIALNETS")))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""


def lef_macros(paths):
    """Size and pin boxes of every macro in the LEF files."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                if "USE POWER" in pin_body or "USE GROUND" in pin_body:
                    continue
                rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                if rects:
                    pins[pin] = [tuple(map(float, rect)) for rect in rects]
            macros[name] = {"size": tuple(map(float, size.groups())), "pins": pins,
                            "block": "CLASS BLOCK" in body}
    return macros


def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def pin_side(macro, orient):
    """The macro's edge that holds its signal pins, after orientation."""
    width, height = macro["size"]
    xs = [(r[0] + r[2]) / 2 for rects in macro["pins"].values() for r in rects]
    ys = [(r[1] + r[3]) / 2 for rects in macro["pins"].values() for r in rects]
    distances = {"west": sum(xs) / len(xs), "east": width - sum(xs) / len(xs),
                 "south": sum(ys) / len(ys), "north": height - sum(ys) / len(ys)}
    side = min(distances, key=distances.get)
    flips = {
        "N": {}, "FN": {"east": "west", "west": "east"},
        "FS": {"north": "south", "south": "north"},
        "S": {"north": "south", "south": "north", "east": "west", "west": "east"},
    }
    if orient not in flips:
        return None
    return flips[orient].get(side, side)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer, slack=1e-3):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def edge_of(x, y, die, slack=0.05):
    x0, y0, x1, y1 = die
    for edge, distance in (("west", x - x0), ("east", x1 - x), ("south", y - y0), ("north", y1 - y)):
        if abs(distance) <= slack:
            return edge
    return None


def bus_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


class Checker:
    def __init__(self, level, design, plan_settings, macros):
        self.level = level
        self.design = design
        self.settings = plan_settings
        self.macros = macros
        self.failures = []
        self.figures = {}

    def fail(self, message):
        self.failures.append(message)

    def check_outline(self):
        outline = self.settings["outline"]
        width, height = self.design.die[2] - self.design.die[0], self.design.die[3] - self.design.die[1]
        if abs(width - outline["width"]) > 0.01 or abs(height - outline["height"]) > 0.01:
            self.fail(f"die is {width} x {height} um, the settings give {outline['width']} x {outline['height']}")

    def check_utilization(self, core):
        area = 0.0
        for master, *_ in self.design.components.values():
            if master not in self.macros:
                self.fail(f"no LEF for {master}")
                return
            width, height = self.macros[master]["size"]
            area += width * height
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = area / core_area
        self.figures["utilization"] = f"{utilization:.3f}"
        target = self.settings["outline"].get("utilization")
        if target is None:
            return
        low, high = target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE
        if not low <= utilization <= high:
            self.fail(f"placed utilization {utilization:.3f} is outside {low:.2f} to {high:.2f} "
                      f"(target {target:.2f})")

    def check_placed(self):
        if self.design.unplaced:
            self.fail(f"{self.design.unplaced} components are not placed")
        cells = [master for master, *_ in self.design.components.values()
                 if master.endswith(("_R", "_L", "_SL")) and not master.startswith("TAPCELL")]
        share = sum(master.endswith("_SL") for master in cells) / max(len(cells), 1)
        self.figures["cells"] = len(cells)
        self.figures["slvt"] = f"{share:.3f}"
        if share > SLVT_SHARE:
            self.fail(f"{share:.1%} of the cells are SLVT, over {SLVT_SHARE:.0%}")

    def check_keepouts(self, boxes):
        """Each keep-out blocks placement and its layers, and no cell stands in it."""
        for name, box, layers in boxes:
            kinds = {kind for kind, blocked in self.design.blockages if inside(box, blocked)}
            if "PLACEMENT" not in kinds:
                self.fail(f"keep-out {name} has no placement blockage")
            for layer in layers:
                if f"LAYER {layer}" not in kinds:
                    self.fail(f"keep-out {name} does not block {layer}")
            for cell, (master, x, y, orient) in self.design.components.items():
                macro = self.macros.get(master)
                if macro is None or macro["block"]:
                    continue
                width, height = oriented_size(macro["size"], orient)
                if overlaps((x, y, x + width, y + height), box):
                    self.fail(f"cell {cell} stands in keep-out {name}")
                    break

    def check_pins(self, expected_edge, excluded=()):
        """Every pin on the edge that the settings give it, none in an excluded span."""
        wrong = []
        for pin, (layer, x, y) in self.design.pins.items():
            edge = edge_of(x, y, self.design.die)
            want = expected_edge(pin)
            if want is None:
                wrong.append(f"{pin} has no edge in the settings")
            elif edge != want:
                wrong.append(f"{pin} on {edge}, wanted {want}")
            for box in excluded:
                if box[0] - 0.5 <= x <= box[2] + 0.5 and box[1] - 0.5 <= y <= box[3] + 0.5:
                    wrong.append(f"{pin} lies at the keep-out corner")
        if wrong:
            self.fail(f"{len(wrong)} pins out of place, such as " + "; ".join(wrong[:3]))
        self.figures["pins"] = len(self.design.pins)

    def check_layers(self, limits):
        """Routing layers of the settings and pins within the sign-off limits."""
        routing = self.settings["routing"]
        top = limits["routing"]["top_layer"]
        supply = limits["routing"]["top_supply_layer"]
        for kind in ("signal", "clock"):
            highest = routing[kind].split("-")[1]
            if LAYERS.index(highest) > LAYERS.index(top):
                self.fail(f"{kind} routing reaches {highest}, above {top}")
        for pin, (layer, *_) in self.design.pins.items():
            if LAYERS.index(layer) > LAYERS.index(top):
                self.fail(f"pin {pin} on {layer}, above {top}")
                break
        high = [layer for layer in self.design.supply_layers if LAYERS.index(layer) > LAYERS.index(supply)]
        if high:
            self.fail(f"supply wires on {', '.join(sorted(high))}, above {supply}")
        pin_layer = self.settings["grid"].get("pin_layer")
        if pin_layer and pin_layer != supply:
            self.fail(f"supply pins on {pin_layer}, sign-off expects {supply}")
        for pin, layers in self.design.supply_pins.items():
            if pin_layer and layers != {pin_layer}:
                self.fail(f"supply pin {pin} on {', '.join(sorted(layers))}, wanted {pin_layer}")

    def trace_chains(self, chains, scan_in, scan_out):
        """Follow every chain from its input port through shift inputs to an output port.

        Buffers that repair put on the way are passed through; only shift
        inputs, lockup latches, partition scan inputs and scan output ports
        count as the next link."""
        design = self.design
        scan_cells = {name for name, (master, *_) in design.components.items() if master.startswith("SDFH")}

        def next_link(net):
            queue, visited = [net], set()
            while queue:
                current = queue.pop(0)
                if current in visited or current is None:
                    continue
                visited.add(current)
                for inst, pin in design.nets.get(current, []):
                    master = design.components.get(inst, ("",))[0]
                    if inst == "PIN" and pin.startswith(scan_out + "["):
                        return ("port", pin)
                    if pin == "SI" and inst in scan_cells:
                        return ("flop", inst)
                    if pin == "D" and master.startswith("DLL"):
                        return ("lockup", inst)
                    if pin.startswith(scan_in + "[") and self.macros.get(master, {}).get("block"):
                        return ("block", inst, re.search(r"\[(\d+)\]", pin).group(1))
                for inst, pin in design.nets.get(current, []):
                    master = design.components.get(inst, ("",))[0]
                    if pin == "A" and master.startswith("BUF") and len(visited) < 256:
                        queue.append(design.pin_net.get((inst, "Y")))
            return None

        seen = set()
        lengths = []
        for index in range(chains):
            net = design.pin_net.get(("PIN", f"{scan_in}[{index}]"))
            count, last = 0, None
            for _ in range(len(design.components) + 8):
                link = next_link(net)
                if link is None:
                    self.fail(f"chain {index} breaks after {last or 'its input'}")
                    break
                if link[0] == "port":
                    lengths.append(count)
                    if last and SYNC_FIRST_STAGE.search(last):
                        self.fail(f"chain {index} ends on the synchronizer stage {last}")
                    break
                if link[0] == "flop":
                    if link[1] in seen:
                        self.fail(f"chain {index} meets {link[1]} a second time")
                        break
                    seen.add(link[1])
                    count += 1
                    last = link[1]
                    net = design.pin_net.get((link[1], "QN"))
                elif link[0] == "lockup":
                    net = design.pin_net.get((link[1], "Q"))
                else:
                    net = design.pin_net.get((link[1], f"{scan_out}[{link[2]}]"))
        unstitched = scan_cells - seen
        if unstitched:
            self.fail(f"{len(unstitched)} scan flops are on no chain, such as {sorted(unstitched)[0]}")
        plain = [name for name, (master, *_) in design.components.items() if re.match(r"DFF", master)]
        if plain:
            self.fail(f"{len(plain)} flops have no scan twin, such as {plain[0]}")
        if len(lengths) != chains:
            self.fail(f"{len(lengths)} of {chains} chains reach an output port")
        self.figures["chains"] = "/".join(str(n) for n in lengths)


def check_partition(checker, plan):
    design = checker.design
    settings = checker.settings
    checker.check_outline()
    checker.check_placed()
    checker.check_utilization(plan["core"])
    boxes = [(b["name"], tuple(b["box"]), b["layers"]) for b in plan["blockages"]]
    checker.check_keepouts(boxes)

    if checker.level == "occ_bank":
        edge = settings["pins"]["edge"]
        checker.check_pins(lambda pin: edge, [box for _, box, _ in boxes])
    else:
        pins = settings["pins"]
        facing = pins["facing"]

        def sched_edge(pin):
            for bank, edge in facing.items():
                if pin.startswith(bank + "_"):
                    return edge
            for edge in ("north", "south"):
                if any(re.fullmatch(p.replace("*", ".*"), bus_name(pin)) for p in pins[edge]):
                    return edge
            return None
        checker.check_pins(sched_edge)

    # Memories: their pin edge faces logic, never the outline or another memory.
    core = plan["core"]
    memories = [(name, c) for name, c in design.components.items() if checker.macros.get(c[0], {}).get("block")]
    if len(memories) != len(plan["macros"]):
        checker.fail(f"{len(memories)} memories for {len(plan['macros'])} places")
    boxes = {}
    for name, (master, x, y, orient) in memories:
        width, height = oriented_size(checker.macros[master]["size"], orient)
        boxes[name] = (x, y, x + width, y + height)
    for name, (master, x, y, orient) in memories:
        side = pin_side(checker.macros[master], orient)
        x0, y0, x1, y1 = boxes[name]
        reach = settings["macros"]["halo"] + 2.0
        front = {"west": (x0 - reach, y0, x0, y1), "east": (x1, y0, x1 + reach, y1),
                 "south": (x0, y0 - reach, x1, y0), "north": (x0, y1, x1, y1 + reach)}.get(side)
        if front is None:
            checker.fail(f"memory {name} is turned to {orient}")
            continue
        if not inside(front, core):
            checker.fail(f"memory {name} turns its pins ({side}) to the outline")
        for other, box in boxes.items():
            if other != name and overlaps(front, box):
                checker.fail(f"memory {name} turns its pins ({side}) to {other}")
    if settings["macros"]["arrangement"] == "outer_edge_pairs":
        outer = settings["macros"]["outer_edge"]
        touching = [n for n, b in boxes.items() if outer == "west" and b[0] - core[0] < 0.1]
        if len(touching) != len(boxes) // 2:
            checker.fail(f"{len(touching)} memories against the {outer} edge, wanted {len(boxes) // 2}")


def check_top(checker, plan):
    design = checker.design
    settings = checker.settings
    checker.check_outline()
    checker.check_placed()
    checker.check_utilization(plan["core"])
    boxes = [(b["name"], tuple(b["box"]), b["layers"]) for b in plan["blockages"]]
    checker.check_keepouts(boxes)

    # A top whose pins come from a table keeps each pin on the table's edge.
    pin_edges = {}
    for group in settings["pins"].get("group", []):
        for pattern in group["ports"]:
            pin_edges.setdefault(pattern, group["edge"])
    table_edges = {name: pin["edge"] for name, pin in plan["pins"].items()} if "table" in settings["pins"] else None

    def top_edge(pin):
        if table_edges is not None:
            return table_edges.get(pin)
        for pattern, edge in pin_edges.items():
            if re.fullmatch(pattern.replace("*", ".*"), bus_name(pin)):
                return edge
        return None
    checker.check_pins(top_edge)

    # Partitions: orientation, pins toward the scheduler, channels, keep-out corners
    flips = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
    places = {}
    for partition in settings["partition"]:
        name = partition["instance"]
        if name not in design.components:
            checker.fail(f"partition {name} is missing")
            continue
        master, x, y, orient = design.components[name]
        if orient != flips[partition["orient"]]:
            checker.fail(f"{name} is turned {orient}, the settings give {partition['orient']}")
        width, height = checker.macros[master]["size"]
        places[name] = (x, y, x + width, y + height)
        side = pin_side(checker.macros[master], orient)
        if master == "occ_bank":
            sched = plan["partitions"]["u_sched"]
            want = "east" if x < sched["x"] else "west"
            if side != want:
                checker.fail(f"{name} has its pins on the {side}, away from the scheduler")
    names = sorted(places)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = places[first], places[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x < 0 and gap_y < 0:
                checker.fail(f"{first} overlaps {second}")
            elif (gap_y < 0 and 0 <= gap_x < 20) or (gap_x < 0 and 0 <= gap_y < 20):
                if max(gap_x, gap_y) > settings["outline"]["channel"] + 0.1:
                    checker.fail(f"channel between {first} and {second} is {max(gap_x, gap_y):.1f} um")
    bank = load_settings("occ_bank")
    bank_plan_path = Path(checker.plan_path).parent.parent / "occ_bank" / "plan.json"
    bank_boxes = []
    if bank_plan_path.exists():
        bank_boxes = [tuple(b["box"]) for b in json.loads(bank_plan_path.read_text())["blockages"]]
    for name, box, _ in boxes:
        for partition, place in places.items():
            if not overlaps(box, place) or design.components[partition][0] != "occ_bank":
                continue
            master, x, y, orient = design.components[partition]
            width, height = bank["outline"]["width"], bank["outline"]["height"]
            covered = False
            for local in bank_boxes:
                corners = [transform(orient, px, py, width, height) for px, py in
                           ((local[0], local[1]), (local[2], local[3]))]
                shown = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                         x + max(c[0] for c in corners), y + max(c[1] for c in corners))
                reach = (max(box[0], place[0]), max(box[1], place[1]), min(box[2], place[2]), min(box[3], place[3]))
                covered = covered or inside(reach, shown)
            if not covered:
                checker.fail(f"keep-out {name} reaches into {partition} beyond its corner blockage")


def transform(orient, x, y, width, height):
    """A point of a block in its parent's frame, before the origin is added."""
    return {"N": (x, y), "FS": (x, height - y), "FN": (width - x, y), "S": (width - x, height - y)}[orient]


def load_settings(level):
    with open(Path(os.environ.get("FLOW_SETTINGS_DIR") or FLOW / "settings") / f"{level}.toml", "rb") as handle:
        return tomllib.load(handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="plan.json of the level's floorplan stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", help="the level's sign-off limits; default signoff/LEVEL.limits.toml")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    settings = load_settings(args.level)
    limits_path = Path(args.limits) if args.limits else ROOT / "signoff" / f"{args.level}.limits.toml"
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)

    checker = Checker(args.level, Def(args.def_path), settings, lef_macros(args.lef))
    checker.plan_path = args.plan
    if args.level == "occ_top":
        check_top(checker, plan)
    else:
        check_partition(checker, plan)
    checker.check_layers(limits)
    checker.trace_chains(settings["scan"]["chains"], settings["scan"]["scan_in"], settings["scan"]["scan_out"])

    figures = " ".join(f"{key} {value}" for key, value in checker.figures.items())
    for failure in checker.failures:
        print(f"{args.level}: FAIL {failure}")
    print(f"{args.level}: {figures}")
    print(f"{args.level}: floorplan {'FAIL' if checker.failures else 'PASS'}")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
