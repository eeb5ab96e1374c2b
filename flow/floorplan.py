#!/usr/bin/env python3
"""Floorplan of one level: outline, macro places, blockages and pins for the router."""

import argparse
import fnmatch
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

FLOW = Path(__file__).resolve().parent
# A grade or revision with settings of its own names their folder here.
SETTINGS = Path(os.environ.get("FLOW_SETTINGS_DIR") or FLOW / "settings")

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# ASAP7 routing tracks: (offset, pitch) across the layer's direction
TRACKS = {
    "M3": (0.009, 0.036),
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}


def load_settings(level, path=None):
    with open(path or SETTINGS / f"{level}.toml", "rb") as handle:
        return tomllib.load(handle)


def snap_up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(round(value / grid, 6)) * grid, 4)


def snap_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def macro_size(lef_path, master):
    text = Path(lef_path).read_text()
    match = re.search(rf"MACRO\s+{re.escape(master)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"floorplan: no SIZE for {master} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def read_ports(netlist, top):
    """Ports of the top module in declaration order, as (name, direction, width, lowest bit)."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports.append((name, direction, width, int(lsb) if lsb else 0))
    return ports


def port_bits(ports, patterns):
    """Bit names of the ports that match the patterns, in the order of the patterns."""
    bits = []
    taken = set()
    for pattern in patterns:
        for name, _, width, lsb in ports:
            if name in taken or not fnmatch.fnmatchcase(name, pattern):
                continue
            taken.add(name)
            if width == 1:
                bits.append(name)
            else:
                bits.extend(f"{name}[{index}]" for index in range(lsb + width - 1, lsb - 1, -1))
    return bits, taken


def centred(bits, names):
    """The clock goes to the middle of its group, where its tree starts best."""
    for name in names:
        if name in bits:
            bits.remove(name)
            bits.insert(len(bits) // 2, name)
    return bits


def transform(orient, x, y, width, height):
    """Point of a block of this size in the frame of its parent, before the origin is added."""
    table = {
        "R0": (x, y),
        "MX": (x, height - y),
        "MY": (width - x, y),
        "R180": (width - x, height - y),
    }
    if orient not in table:
        sys.exit(f"floorplan: orientation {orient} is not used for blocks")
    return table[orient]


class Plan:
    def __init__(self, level, settings):
        self.level = level
        self.settings = settings
        outline = settings["outline"]
        self.width = outline["width"]
        self.height = outline["height"]
        margin = outline.get("core_margin", 0.0)
        self.core = (
            snap_up(margin, SITE_WIDTH),
            snap_up(margin, ROW_HEIGHT),
            snap_down(self.width - margin, SITE_WIDTH),
            snap_down(self.height - margin, ROW_HEIGHT),
        )
        self.macros = []
        self.blockages = []
        self.pins = []

    # Macros

    def place_macro_slots(self, macro_width, macro_height):
        macro = self.settings["macros"]
        gap = macro["pair_gap"]
        left, bottom, right, top = self.core
        if macro["arrangement"] == "outer_edge_pairs":
            # Two facing pairs stacked against the outer edge, pins toward each other.
            if macro["outer_edge"] != "west":
                sys.exit("floorplan: outer_edge_pairs is written for a west outer edge")
            first = left
            second = left + macro_width + gap
            for y in (top - macro_height, bottom):
                self.macros.append((first, y, "MY"))
                self.macros.append((second, y, "R0"))
        elif macro["arrangement"] == "end_pairs":
            # One facing pair at each end, the gap between them open to the middle.
            middle = (left + right) / 2
            first = middle - gap / 2 - macro_width
            second = middle + gap / 2
            for y in (top - macro_height, bottom):
                self.macros.append((first, y, "MY"))
                self.macros.append((second, y, "R0"))
        else:
            sys.exit(f"floorplan: unknown macro arrangement {macro['arrangement']}")
        # Pins of the memory sit on a 0.144 um grid from y = 0.06; a y on the
        # M4 track pitch puts every one of them on a track.
        pitch = TRACKS["M4"][1]
        self.macros = [(snap_down(x, SITE_WIDTH),
                        snap_down(y, pitch) if y > bottom else snap_up(y, pitch),
                        orient)
                       for x, y, orient in self.macros]

    # Blockages

    def keepouts(self):
        for blockage in self.settings.get("blockage", []):
            if "corner" in blockage:
                vertical, horizontal = blockage["corner"].split("-")
                width, height = blockage["width"], blockage["height"]
                x0 = 0.0 if horizontal == "west" else self.width - width
                y0 = 0.0 if vertical == "south" else self.height - height
            else:
                centre_x = blockage["centre_x_fraction"] * self.width
                centre_y = blockage["centre_y_fraction"] * self.height
                width, height = blockage["width"], blockage["height"]
                x0, y0 = centre_x - width / 2, centre_y - height / 2
            self.blockages.append({
                "name": blockage["name"],
                "box": [round(x0, 3), round(y0, 3), round(x0 + width, 3), round(y0 + height, 3)],
                "layers": blockage["layers"],
            })

    def top_keepouts(self, top_plan, instance):
        """The part of the top's keep-outs that falls on this partition, in its own coordinates."""
        place = top_plan.partition_place(instance)
        if place["orient"] != "R0":
            sys.exit(f"floorplan: keep-outs of {instance} need orientation R0, not {place['orient']}")
        top_plan.keepouts()
        for blockage in top_plan.blockages:
            x0, y0, x1, y1 = blockage["box"]
            x0, x1 = max(x0 - place["x"], 0.0), min(x1 - place["x"], self.width)
            y0, y1 = max(y0 - place["y"], 0.0), min(y1 - place["y"], self.height)
            if x1 - x0 <= 0.0 or y1 - y0 <= 0.0:
                continue
            self.blockages.append({
                "name": blockage["name"],
                "box": [round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)],
                "layers": blockage["layers"],
            })

    # Pins

    def spread(self, bits, edge, start, end, layers):
        """Even spacing over [start, end] along an edge, alternating layers."""
        if not bits:
            return
        step = (end - start) / len(bits)
        used = set()
        for index, bit in enumerate(bits):
            layer = layers[index % len(layers)]
            along = snap_track(start + step * (index + 0.5), layer)
            offset, pitch = TRACKS[layer]
            while (layer, along) in used:
                along = round(along + pitch, 4)
            used.add((layer, along))
            self.add_pin(bit, edge, along, layer)

    def add_pin(self, bit, edge, along, layer):
        x, y = {
            "west": (0.0, along),
            "east": (self.width, along),
            "south": (along, 0.0),
            "north": (along, self.height),
        }[edge]
        self.pins.append({"name": bit, "edge": edge, "layer": layer, "x": x, "y": y})

    def edge_span(self, edge):
        margin = self.settings["pins"].get("end_margin", 1.0)
        length = self.height if edge in ("east", "west") else self.width
        return margin, length - margin

    def partition_pins(self, ports):
        pins = self.settings["pins"]
        edge = pins["edge"]
        bits, taken = port_bits(ports, pins["order"])
        missing = [name for name, *_ in ports if name not in taken]
        if missing:
            sys.exit(f"floorplan: ports of {self.level} with no pin group: {', '.join(missing)}")
        start, end = self.edge_span(edge)
        clearance = pins.get("corner_clearance", 0.0)
        for blockage in self.blockages:
            x0, y0, x1, y1 = blockage["box"]
            touches = (x1 >= self.width) if edge == "east" else (x0 <= 0.0)
            if edge in ("east", "west") and touches:
                if y0 <= 0.0:
                    start = max(start, y1 + clearance)
                if y1 >= self.height:
                    end = min(end, y0 - clearance)
        # Pins run from north to south in the order of the groups.
        ordered = centred(list(reversed(bits)), pins.get("centre", []))
        self.spread(ordered, edge, start, end, pins["layers"])

    def scheduler_pins(self, ports, top_plan, bank_pins):
        """Bank pins face their banks across the channel; the rest go north and south."""
        pins = self.settings["pins"]
        sched = top_plan.partition_place("u_sched")
        used = set()
        taken = set()
        for bank, edge in pins["facing"].items():
            place = top_plan.partition_place(f"u_{bank}")
            bank_plan = top_plan.partitions[f"u_{bank}"]
            prefix = f"{bank}_"
            for name, _, width, lsb in ports:
                if not name.startswith(prefix):
                    continue
                taken.add(name)
                inner = name[len(prefix):]
                names = [inner] if width == 1 else [f"{inner}[{i}]" for i in range(lsb, lsb + width)]
                for bank_bit in names:
                    if bank_bit not in bank_pins:
                        sys.exit(f"floorplan: {bank} has no pin {bank_bit} to face")
                    pin = bank_pins[bank_bit]
                    _, y = transform(place["orient"], pin["x"], pin["y"],
                                     bank_plan["width"], bank_plan["height"])
                    along = snap_track(place["y"] + y - sched["y"], pin["layer"])
                    offset, pitch = TRACKS[pin["layer"]]
                    while (pin["layer"], along) in used:
                        along = round(along + pitch, 4)
                    used.add((pin["layer"], along))
                    sched_bit = prefix + bank_bit
                    self.add_pin(sched_bit, edge, along, pin["layer"])
        for edge in ("north", "south"):
            bits, group = port_bits([p for p in ports if p[0] not in taken], pins[edge])
            taken |= group
            start, end = self.edge_span(edge)
            self.spread(centred(bits, pins.get("centre", [])), edge, start, end, pins["vertical_layers"])
        missing = [name for name, *_ in ports if name not in taken]
        if missing:
            sys.exit(f"floorplan: ports of {self.level} with no pin group: {', '.join(missing)}")

    def write_tcl(self, path):
        lines = [f"# floorplan of {self.level}, written by flow/floorplan.py",
                 f"set plan_die {{0 0 {self.width} {self.height}}}",
                 "set plan_core {%s}" % " ".join(f"{v:.3f}" for v in self.core),
                 "set plan_macros {"]
        for x, y, orient in self.macros:
            lines.append(f"  {{{x:.3f} {y:.3f} {orient}}}")
        lines.append("}")
        lines.append("set plan_blockages {")
        for blockage in self.blockages:
            box = " ".join(f"{v:.3f}" for v in blockage["box"])
            lines.append(f"  {{{blockage['name']} {{{box}}} {{{' '.join(blockage['layers'])}}}}}")
        lines.append("}")
        lines.append("set plan_pins {")
        for pin in self.pins:
            lines.append(f"  {{{{{pin['name']}}} {pin['layer']} {pin['x']:.3f} {pin['y']:.3f}}}")
        lines.append("}")
        lines.extend(self.settings_tcl())
        Path(path).write_text("\n".join(lines) + "\n")

    def settings_tcl(self):
        settings = self.settings
        grid = settings["grid"]
        scan = settings["scan"]
        lines = [
            f"set plan_halo {settings.get('macros', {}).get('halo', 1.0)}",
            f"set plan_density {settings['outline']['place_density']}",
            f"set plan_signal_layers {settings['routing']['signal']}",
            f"set plan_clock_layers {settings['routing']['clock']}",
            f"set plan_rail_layers {{{' '.join(grid['rail_layers'])}}}",
            f"set plan_supply_pin_layer {{{grid.get('pin_layer', '')}}}",
            "set plan_straps {",
        ]
        for key in sorted(k for k in grid if k.startswith("strap_")):
            strap = grid[key]
            layer = key.split("_")[1].upper()
            lines.append(f"  {{{layer} {strap['width']} {strap['spacing']} {strap['pitch']} {strap['offset']}}}")
        lines.append("}")
        lines += [
            f"set plan_scan_chains {scan['chains']}",
            f"set plan_scan_enable {scan['enable']}",
            f"set plan_scan_in {scan['scan_in']}",
            f"set plan_scan_out {scan['scan_out']}",
        ]
        if "port_clock" in scan:
            lines.append(f"set plan_scan_port_clock {scan['port_clock']}")
        lines.append(f"set plan_slew_margin {settings['repair']['slew_margin']}")
        if "setup_margin" in settings.get("repair", {}):
            lines.append(f"set plan_setup_margin {settings['repair']['setup_margin']}")
        if settings.get("repair", {}).get("remap"):
            lines.append("set plan_remap 1")
        if settings.get("repair", {}).get("hold_port_buffers"):
            lines.append("set plan_hold_port_buffers 1")
        if settings.get("region"):
            lines.append("set plan_regions {")
            for region in settings["region"]:
                box = " ".join(f"{v:.3f}" for v in region["box"])
                lines.append(f"  {{{region['name']} {region['cells']} {{{box}}}}}")
            lines.append("}")
        if settings.get("clock_delay"):
            lines.append("set plan_clock_delays {")
            for delay in settings["clock_delay"]:
                lines.append(f"  {{{delay['name']} {delay['cells']} {delay['buffer']}}}")
            lines.append("}")
        if "effort" in settings.get("repair", {}):
            lines.append(f"set plan_effort {settings['repair']['effort']}")
        if "routed_setup_margin" in settings.get("repair", {}):
            lines.append(f"set plan_routed_setup_margin {settings['repair']['routed_setup_margin']}")
        if "vt_swap_margin" in settings.get("repair", {}):
            lines.append(f"set plan_vt_swap_margin {settings['repair']['vt_swap_margin']}")
        return lines

    def write_json(self, path):
        data = {
            "level": self.level,
            "die": [0.0, 0.0, self.width, self.height],
            "core": list(self.core),
            "macros": self.macros,
            "blockages": self.blockages,
            "pins": {pin["name"]: pin for pin in self.pins},
        }
        Path(path).write_text(json.dumps(data, indent=1) + "\n")


class TopPlan(Plan):
    def __init__(self, settings):
        super().__init__("occ_top", settings)
        self.partitions = {}
        self.places = {}
        outline = settings["outline"]
        channel = outline["channel"]
        south = outline["south_strip"]
        sizes = {}
        for partition in settings["partition"]:
            block = load_settings(partition["master"])["outline"]
            sizes[partition["instance"]] = (block["width"], block["height"])
            self.partitions[partition["instance"]] = {"width": block["width"], "height": block["height"]}
        columns = {"west": [], "middle": [], "east": []}
        for partition in settings["partition"]:
            columns[partition["column"]].append(partition)
        column_width = {name: max(sizes[p["instance"]][0] for p in members)
                        for name, members in columns.items()}
        total = column_width["west"] + column_width["middle"] + column_width["east"] + 2 * channel
        left = (self.width - total) / 2
        column_x = {
            "west": left,
            "middle": left + column_width["west"] + channel,
            "east": left + column_width["west"] + channel + column_width["middle"] + channel,
        }
        for partition in settings["partition"]:
            width, height = sizes[partition["instance"]]
            x = column_x[partition["column"]]
            if partition["column"] == "east":
                x += column_width["east"] - width
            if partition.get("row") == "north":
                lower = next(p for p in columns[partition["column"]] if p.get("row") == "south")
                y = south + sizes[lower["instance"]][1] + channel
            else:
                y = south
            # Pins of a block stay on the top's tracks only if the block sits on
            # the track pitch, counted from its mirrored edge where it is flipped.
            # A south block snaps up, off the strip, and a north one snaps
            # down, so that the channel between them stays at most 12 um.
            pitch = TRACKS["M4"][1]
            snap = snap_up if partition.get("row") == "south" else snap_down
            if partition["orient"] in ("MX", "R180"):
                shift = (height - 2 * TRACKS["M4"][0]) % pitch
                y = snap(y + shift, pitch) - shift
            else:
                y = snap(y, pitch)
            self.places[partition["instance"]] = {
                "x": round(snap_down(x, pitch), 3),
                "y": round(y, 3),
                "orient": partition["orient"],
                "master": partition["master"],
            }
        self.column_x = column_x
        self.column_width = column_width

    def partition_place(self, instance):
        return self.places[instance]

    def span(self, edge, name):
        outline = self.settings["outline"]
        margin = self.settings["pins"].get("end_margin", 1.0)
        if name == "north_strip":
            return self.height - outline["north_strip"] + margin, self.height - margin
        if name == "south_strip":
            return margin, outline["south_strip"] - margin
        x = self.column_x[name]
        return x + margin, x + self.column_width[name] - margin

    def top_pins(self, ports):
        pins = self.settings["pins"]
        if "table" in pins:
            self.table_pins(ports, pins["table"])
            return
        taken = set()
        for group in pins["group"]:
            bits, matched = port_bits([p for p in ports if p[0] not in taken], group["ports"])
            taken |= matched
            edge = group["edge"]
            layers = pins["layers"] if edge in ("east", "west") else pins["vertical_layers"]
            start, end = self.span(edge, group["span"])
            if edge in ("west", "east"):
                bits = list(reversed(bits))
            self.spread(centred(bits, pins.get("centre", [])), edge, start, end, layers)
        missing = [name for name, *_ in ports if name not in taken]
        if missing:
            sys.exit(f"floorplan: ports of occ_top with no pin group: {', '.join(missing)}")

    def table_pins(self, ports, table):
        """Every pin where a table read off a routed top puts it (flow/pin_table.py)."""
        bits, _ = port_bits(ports, ["*"])
        placed = {}
        for line in Path(table).read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            name, layer, x, y = line.split()
            placed[name] = (layer, float(x), float(y))
        missing = sorted(set(bits) - set(placed))
        extra = sorted(set(placed) - set(bits))
        if missing or extra:
            sys.exit(f"floorplan: pin table {table} lacks {missing[:5]} and names {extra[:5]} that occ_top has not")
        for bit in bits:
            layer, x, y = placed[bit]
            edge = ("west" if x <= 0 else "east" if x >= self.width else
                    "south" if y <= 0 else "north" if y >= self.height else None)
            if edge is None:
                sys.exit(f"floorplan: pin {bit} of the table is inside the die")
            self.pins.append({"name": bit, "edge": edge, "layer": layer, "x": x, "y": y})

    def write_tcl(self, path):
        super().write_tcl(path)
        lines = ["set plan_partitions {"]
        for instance, place in self.places.items():
            lines.append(f"  {{{instance} {place['master']} {place['x']:.3f} {place['y']:.3f} {place['orient']}}}")
        lines.append("}")
        with open(path, "a") as handle:
            handle.write("\n".join(lines) + "\n")

    def write_json(self, path):
        super().write_json(path)
        data = json.loads(Path(path).read_text())
        data["partitions"] = self.places
        Path(path).write_text(json.dumps(data, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro-lef", help="LEF of the level's memory macro")
    parser.add_argument("--bank-plan", help="plan.json of the bank, for the scheduler's pins")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--settings", help="settings file in place of flow/settings/LEVEL.toml")
    args = parser.parse_args()

    settings = load_settings(args.level, args.settings)
    ports = read_ports(args.netlist, args.level)

    if args.level == "occ_top":
        plan = TopPlan(settings)
        plan.keepouts()
        plan.top_pins(ports)
    else:
        plan = Plan(args.level, settings)
        if "macros" in settings:
            plan.place_macro_slots(*macro_size(args.macro_lef, settings["macros"]["master"]))
        plan.keepouts()
        if args.level == "occ_sched":
            if not args.bank_plan:
                sys.exit("floorplan: the scheduler's pins need --bank-plan")
            bank_pins = json.loads(Path(args.bank_plan).read_text())["pins"]
            top_plan = TopPlan(load_settings("occ_top"))
            plan.top_keepouts(top_plan, "u_sched")
            plan.scheduler_pins(ports, top_plan, bank_pins)
        else:
            plan.partition_pins(ports)

    plan.write_tcl(args.tcl)
    plan.write_json(args.json)
    print(f"floorplan: {args.level} die {plan.width} x {plan.height} um, "
          f"{len(plan.macros)} macro places, {len(plan.pins)} pins")


if __name__ == "__main__":
    main()
