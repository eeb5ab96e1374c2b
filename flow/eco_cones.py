#!/usr/bin/env python3
"""Functional ECO of a routed partition from a new synthesized netlist.

We simulate the new netlist and the routed design on the same random
patterns, with registers, ports and memories cut open, and every end whose
function differs takes the new logic: first through patch points, where a
routed net takes the function that its fanout needs and the logic behind it
stays, else by copying its cone, reusing the routed nets that already carry
a function. Gates left without a load are swept, new flops join the nearest
leaf of their own clock and a scan chain there, new ports get pins beside
their neighbours, and the edits go to the router as a Tcl list.
"""

import argparse
import gzip
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

FLOP = re.compile(r"^(DFFHQN|SDFH)x(\d)_ASAP7_75t_(\w+)$")
TIE = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d)x")
INVERTER = re.compile(r"^INVx")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SINK_CLOCK_PINS = {"CLK", "rclk", "wclk"}
FILL = re.compile(r"^(FILLER|DECAP)")
PORT_BUFFER = "BUFx2_ASAP7_75t_R"
# Clock gates have no function in the Liberty files, and only clock pins read them.
CLOCK_GATE = re.compile(r"^ICGx")


def read_lef_directions(paths, sizes=None):
    outputs = defaultdict(set)
    for path in paths:
        macro, pin = None, None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and sizes is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def register_key(name):
    """Name of a register without escapes and the synthesis suffix."""
    return REGISTER_SUFFIX.sub("", name.replace("\\", ""))


def odb_name(verilog):
    """Instance or net name as the router keeps it, from a Verilog identifier or bit."""
    if verilog.startswith("\\"):
        body, _, select = verilog[1:].partition(" ")
        return body.replace("[", "\\[").replace("]", "\\]") + select.strip()
    return verilog


# Verilog netlists as written by synthesis


class Netlist:
    def __init__(self, path, outputs):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        header_end = text.index(";")
        body = text[header_end + 1:text.rindex("endmodule")]
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in self.statements(body):
            match = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
            if match:
                kind, _, high, low, names = match.groups()
                for name in self.identifiers(names):
                    if high is not None:
                        self.widths[name] = (int(high), int(low))
                    if kind != "wire":
                        self.ports[name] = kind
                continue
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if match:
                sys.exit(f"eco_cones: {path}: assignments are not expected ({statement})")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                sys.exit(f"eco_cones: {path}: can't read '{statement[:80]}'")
            master, name, connections = match.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                pins[pin] = self.bits(expression) if expression else []
            self.instances[name] = (master, pins)
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    where = (name, pin, len(bits) - 1 - index if len(bits) > 1 else None)
                    if pin in outputs.get(master, ()):
                        self.driver[bit] = where
                    else:
                        self.loads[bit].append(where)
        self.port_bits = {}
        for port, kind in self.ports.items():
            for bit in self.expand(port):
                self.port_bits[bit] = kind

    @staticmethod
    def statements(body):
        current = []
        for token in re.split(r"(\\\S+\s|;)", body):
            if token == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(token)

    @staticmethod
    def identifiers(text):
        return [name.strip() for name in re.findall(r"\\\S+\s|[^\s,]+", text) if name.strip() not in ("", ",")]

    def expand(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            gap = " " if name.startswith("\\") else ""
            return [f"{name}{gap}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in re.findall(r"\\\S+\s(?:\[\d+\])?|[^\s,{}]+", expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_]+)", expression)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            value = int(digits, 2 if base == "b" else 16)
            return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
        sliced = re.fullmatch(r"(\\\S+ |[^\\\s]\S*?)\s*\[(\d+):(\d+)\]", expression)
        if sliced:
            name, high, low = sliced.group(1), int(sliced.group(2)), int(sliced.group(3))
            step = -1 if high >= low else 1
            gap = " " if name.startswith("\\") else ""
            return [f"{name.strip()}{gap}[{i}]" for i in range(high, low + step, step)]
        bit = re.fullmatch(r"(\\\S+)\s+\[(\d+)\]", expression)
        if bit:
            return [f"{bit.group(1)} [{bit.group(2)}]"]
        return self.expand(expression)


def pin_label(pin, index):
    return pin if index is None else f"{pin}[{index}]"


def read_liberty_functions(paths):
    """Output functions of each cell as Python expressions on bit-parallel integers."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell, pin = None, None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = re.sub(r"!\s*(\w+)", r"(MASK ^ \1)", expression)
                    expression = re.sub(r"!\s*\(", "MASK ^ (", expression)
                    expression = expression.replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


class Stimulus:
    """Random values of the leaves, the same for both netlists. In half of the
    patterns the bits of one bus share a value drawn from a few related
    numbers, so that equal and adjacent values meet often. In the other half
    every bit is drawn alone with a bias that changes from pattern to
    pattern, so that wide fields are often equal too."""

    def __init__(self, patterns, seed):
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.random = np.random.default_rng(seed)
        self.anchor = self.random.integers(0, 1 << 62, patterns, dtype=np.uint64)
        self.bias = self.random.choice([0.02, 0.1, 0.5, 0.9, 0.98], patterns)
        self.biased = self.random.random(patterns) < 0.5
        self.buses = {}
        self.values = {}

    def bus(self, name):
        if name not in self.buses:
            choice = self.random.integers(0, 8, self.patterns)
            own = self.random.integers(0, 1 << 62, self.patterns, dtype=np.uint64)
            pool = [self.anchor, self.anchor + np.uint64(1), self.anchor - np.uint64(1), np.zeros_like(own),
                    np.full_like(own, (1 << 62) - 1), self.anchor + np.uint64(2), own, own ^ self.anchor]
            self.buses[name] = np.choose(choice, pool)
        return self.buses[name]

    def leaf(self, key):
        if key not in self.values:
            match = re.fullmatch(r"(.*)\[(\d+)\](:\w+)?", key)
            name, bit = (match.group(1), int(match.group(2))) if match else (key, 0)
            bits = ((self.bus(name) >> np.uint64(bit % 62)) & np.uint64(1)).astype(bool)
            alone = self.random.random(self.patterns) < self.bias
            bits = np.where(self.biased, alone, bits).astype(np.uint8)
            self.values[key] = int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little")
        return self.values[key]


def simulate(netlist, macros, functions, stimulus):
    """Value of every net over the patterns, registers, ports and macros cut open as leaves."""
    mask = stimulus.mask
    values = {"1'b0": 0, "1'b1": mask}
    compiled = {}

    def leaf_or_parts(net):
        if net in values:
            return values[net], None
        if net not in netlist.driver:
            if netlist.port_bits.get(net) == "input":
                return stimulus.leaf("P:" + odb_name(net)), None
            sys.exit(f"eco_cones: net {net} has no driver")
        name, pin, index = netlist.driver[net]
        master, pins = netlist.instances[name]
        if FLOP.match(master):
            return stimulus.leaf("R:" + register_key(name)), None
        if master in macros:
            return stimulus.leaf(f"M:{odb_name(name)}:{pin_label(pin, index)}"), None
        if TIE.match(master):
            return (mask if TIE.match(master).group(1) == "HI" else 0), None
        if CLOCK_GATE.match(master):
            return stimulus.leaf(f"G:{odb_name(name)}"), None
        if master not in functions or pin not in functions[master]:
            sys.exit(f"eco_cones: no function for {master} {pin}")
        return None, (master, pin, pins)

    for start in list(netlist.driver) + list(netlist.loads):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            value, parts = leaf_or_parts(net)
            if parts is None:
                values[net] = value
                stack.pop()
                continue
            master, pin, pins = parts
            inputs = {p: bits[0] for p, bits in pins.items() if p not in netlist_outputs[master]}
            missing = [b for b in inputs.values() if b not in values]
            if missing:
                if len(stack) > 200000:
                    sys.exit("eco_cones: combinational loop")
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile(functions[master][pin], key[0], "eval")
            scope = {p: values[b] for p, b in inputs.items()}
            scope["MASK"] = mask
            values[net] = eval(compiled[key], {}, scope) & mask
            stack.pop()
    return values


def cone_reads(netlist, macros, registers):
    """Nets whose combinational cone reads one of the given registers."""
    reads = {}
    for start in list(netlist.driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in reads:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                reads[net] = False
                stack.pop()
                continue
            name, _, _ = driver
            master, pins = netlist.instances[name]
            if FLOP.match(master):
                reads[net] = register_key(name) in registers
                stack.pop()
                continue
            if master in macros:
                reads[net] = False
                stack.pop()
                continue
            inputs = [bits[0] for p, bits in pins.items() if p not in netlist_outputs[master] and bits]
            missing = [b for b in inputs if b not in reads]
            if missing:
                stack.extend(missing)
                continue
            reads[net] = any(reads[b] for b in inputs)
            stack.pop()
    return reads


def endpoints(netlist, macros):
    """(kind, key) -> net of every register D, output port bit and macro input bit."""
    ends = {}
    for name, (master, pins) in netlist.instances.items():
        if FLOP.match(master):
            ends[("register", register_key(name))] = pins["D"][0]
        elif master in macros:
            for pin, bits in pins.items():
                if pin in netlist_outputs[master] or pin in SINK_CLOCK_PINS:
                    continue
                for index, bit in enumerate(bits):
                    label = pin_label(pin, len(bits) - 1 - index if len(bits) > 1 else None)
                    ends[("macro", f"{odb_name(name)}:{label}")] = bit
    for bit, kind in netlist.port_bits.items():
        if kind == "output":
            ends[("port", odb_name(bit))] = bit
    return ends


# The routed design, from its DEF


class Routed:
    def __init__(self, path, outputs):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = tuple(int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
        self.tracks = {}
        for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
            self.tracks[(axis, layer)] = (int(start), int(step), int(count))
        self.cells = {}
        for block in re.split(r"\n\s*- ", self.section(text, "COMPONENTS"))[1:]:
            fields = block.split()
            place = re.search(r"\+ (PLACED|FIXED|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
            x, y = (int(place.group(2)), int(place.group(3))) if place else (0, 0)
            self.cells[fields[0]] = {"master": fields[1], "x": x, "y": y}
        self.pins = {}
        for block in re.split(r"\n\s*- ", self.section(text, "PINS"))[1:]:
            name = block.split()[0]
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            net = re.search(r"\+ NET (\S+)", block)
            direction = re.search(r"\+ DIRECTION (\w+)", block)
            layer = re.search(r"\+ LAYER (\w+)", block)
            if place and net:
                self.pins[name] = {"x": int(place.group(1)), "y": int(place.group(2)), "net": net.group(1),
                                   "direction": direction.group(1) if direction else "",
                                   "layer": layer.group(1) if layer else ""}
        self.net_pins = {}
        self.clock_nets = set()
        self.pin_net = {}
        self.inst_pins = defaultdict(dict)
        for block in re.split(r"\n\s*- ", self.section(text, "NETS"))[1:]:
            name = block.split()[0]
            head = block.split("+", 1)[0]
            members = re.findall(r"\( (\S+) (\S+) \)", head)
            self.net_pins[name] = list(members)
            if "+ USE CLOCK" in block:
                self.clock_nets.add(name)
            for inst, pin in members:
                self.pin_net[(inst, pin)] = name
                self.inst_pins[inst][pin] = name
        self.outputs = outputs

    @staticmethod
    def section(text, name):
        start = text.find(f"\n{name} ")
        if start < 0:
            sys.exit(f"eco_cones: no {name} section in the DEF")
        return text[start:text.index(f"\nEND {name}", start)]

    def is_output(self, inst, pin):
        if inst == "PIN":
            return False
        return re.sub(r"\[\d+\]$", "", pin) in self.outputs.get(self.cells[inst]["master"], ())

    def driver(self, net):
        for inst, pin in self.net_pins.get(net, []):
            if inst == "PIN":
                continue
            if self.is_output(inst, pin):
                return inst, pin
        return None

    def loads(self, net):
        result = []
        for inst, pin in self.net_pins.get(net, []):
            if inst == "PIN" or not self.is_output(inst, pin):
                result.append((inst, pin))
        return result

    def location(self, inst, pin=None):
        if inst == "PIN":
            return self.pins[pin]["x"], self.pins[pin]["y"]
        cell = self.cells[inst]
        return cell["x"], cell["y"]


def routed_clock_source(routed, net):
    """Port or clock gate at the root of a clock net, up through the tree's buffers."""
    for _ in range(64):
        ports = [pin for inst, pin in routed.net_pins.get(net, []) if inst == "PIN"]
        if ports:
            return "port " + ports[0]
        driver = routed.driver(net)
        if driver is None:
            return None
        inst = driver[0]
        if not BUFFER.match(routed.cells[inst]["master"]):
            return "cell " + inst
        net = routed.inst_pins[inst].get("A")
    return None


def netlist_clock_source(netlist, bit):
    for _ in range(64):
        driver = netlist.driver.get(bit)
        if driver is None:
            return "port " + odb_name(bit) if netlist.port_bits.get(bit) == "input" else None
        name, _, _ = driver
        master, pins = netlist.instances[name]
        if not BUFFER.match(master):
            return "cell " + odb_name(name)
        bit = pins["A"][0]
    return None


# Pins of new ports


def pin_edge(routed, pin):
    x0, y0, x1, y1 = routed.die
    if pin["x"] >= x1:
        return "east"
    if pin["x"] <= x0:
        return "west"
    if pin["y"] >= y1:
        return "north"
    if pin["y"] <= y0:
        return "south"
    return None


def edge_point(routed, edge, along):
    x0, y0, x1, y1 = routed.die
    return {"east": (x1, along), "west": (x0, along), "north": (along, y1), "south": (along, y0)}[edge]


def neighbours(routed, new, name):
    """Pins of the ports on either side of a new port in the port list."""
    order = [odb_name(bit) for port in new.ports for bit in new.expand(port)]
    index = order.index(name)
    before = next((n for n in reversed(order[:index]) if n in routed.pins), None)
    after = next((n for n in order[index + 1:] if n in routed.pins), None)
    if before is None or after is None:
        sys.exit(f"eco_cones: {name} has no pin on both sides in the port list")
    edge = pin_edge(routed, routed.pins[before])
    layer = routed.pins[before]["layer"]
    if pin_edge(routed, routed.pins[after]) != edge or routed.pins[after]["layer"] != layer:
        sys.exit(f"eco_cones: the neighbours of {name}, {before} and {after}, are not on one edge and layer")
    return before, after, edge, layer


def free_track(routed, name, before, after, edge, layer, target):
    """The free track between two pins that lies nearest the target, ties
    going to the first pin's side, so that the old pins keep their order."""
    axis = "Y" if edge in ("east", "west") else "X"
    coordinate = lambda pin: pin["y"] if axis == "Y" else pin["x"]
    start, step, count = routed.tracks[(axis, layer)]
    low, high = sorted((coordinate(routed.pins[before]), coordinate(routed.pins[after])))
    taken = {coordinate(pin) for pin in routed.pins.values() if pin.get("layer") == layer and pin_edge(routed, pin) == edge}
    free = [start + step * k for k in range(count) if low < start + step * k < high and start + step * k not in taken]
    if not free:
        sys.exit(f"eco_cones: no free {layer} track between {before} and {after} for {name}")
    first = coordinate(routed.pins[before])
    return min(free, key=lambda track: (abs(track - target), abs(track - first)))


def add_pin(routed, placed, name, edge, layer, along, beside):
    x, y = edge_point(routed, edge, along)
    placed[name] = {"x": x, "y": y, "layer": layer, "edge": edge, "beside": beside}
    routed.pins[name] = {"x": x, "y": y, "net": name, "layer": layer, "direction": ""}


def pins_beside(routed, new, names):
    """Each new pin takes the free track nearest the middle between the pins
    of its neighbours in the port list, on their edge and layer."""
    placed = {}
    order = [odb_name(bit) for port in new.ports for bit in new.expand(port)]
    for name in [n for n in order if n in names]:
        before, after, edge, layer = neighbours(routed, new, name)
        axis = "y" if edge in ("east", "west") else "x"
        middle = (routed.pins[before][axis] + routed.pins[after][axis]) / 2
        along = free_track(routed, name, before, after, edge, layer, middle)
        add_pin(routed, placed, name, edge, layer, along, (before, after))
    return placed


def pins_facing(routed, new, names, bank_def):
    """Each new pin bank<k>_NAME of the scheduler faces pin NAME of bank k
    across the channel, on the top's tracks, as the floorplan placed the
    scheduler's other bank pins. Where that track is taken, the pin takes
    the nearest free track between the pins of its neighbours."""
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import floorplan
    bank = Routed(bank_def, {})
    top = floorplan.TopPlan(floorplan.load_settings("occ_top"))
    scheduler = top.partition_place("u_sched")
    dbu = routed.dbu
    placed = {}
    for name in sorted(names):
        match = re.fullmatch(r"(bank\d+)_(.+)", name)
        if not match or match.group(2) not in bank.pins:
            sys.exit(f"eco_cones: {name} faces no bank pin")
        bank_name, bank_bit = match.groups()
        pin = bank.pins[bank_bit]
        place = top.partition_place(f"u_{bank_name}")
        size = top.partitions[f"u_{bank_name}"]
        _, y = floorplan.transform(place["orient"], pin["x"] / bank.dbu, pin["y"] / bank.dbu, size["width"], size["height"])
        facing = round(floorplan.snap_track(place["y"] + y - scheduler["y"], pin["layer"]) * dbu)
        before, after, edge, layer = neighbours(routed, new, name)
        along = free_track(routed, name, before, after, edge, layer, facing)
        add_pin(routed, placed, name, edge, layer, along, (before, after, f"facing {bank_name} {bank_bit} at {facing / dbu:.3f}"))
    return placed


def simulate_routed(routed, macros, functions, stimulus, override=None):
    """Value of every signal net of the routed design, cut open as the new netlist is."""
    mask = stimulus.mask
    values = dict(override or {})
    compiled = {}
    for start in routed.net_pins:
        if start in routed.clock_nets:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = routed.driver(net)
            if driver is None:
                ports = [pin for inst, pin in routed.net_pins.get(net, []) if inst == "PIN"
                         and routed.pins.get(pin, {}).get("direction") == "INPUT"]
                values[net] = stimulus.leaf("P:" + ports[0]) if ports else 0
                stack.pop()
                continue
            inst, pin = driver
            master = routed.cells[inst]["master"]
            if FLOP.match(master):
                values[net] = stimulus.leaf("R:" + register_key(inst))
            elif master in macros:
                values[net] = stimulus.leaf(f"M:{inst}:{pin}")
            elif TIE.match(master):
                values[net] = mask if TIE.match(master).group(1) == "HI" else 0
            elif CLOCK_GATE.match(master):
                values[net] = stimulus.leaf(f"G:{inst}")
            else:
                inputs = {p: n for p, n in routed.inst_pins[inst].items() if p not in netlist_outputs[master]}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    if len(stack) > 400000:
                        sys.exit("eco_cones: combinational loop in the routed design")
                    stack.extend(missing)
                    continue
                key = (master, pin)
                if key not in compiled:
                    if master not in functions or pin not in functions[master]:
                        sys.exit(f"eco_cones: no function for {master} {pin}")
                    compiled[key] = compile(functions[master][pin], master, "eval")
                scope = {p: values[n] for p, n in inputs.items()}
                scope["MASK"] = mask
                values[net] = eval(compiled[key], {}, scope) & mask
            stack.pop()
    return values


def routed_endpoints(routed, macros):
    """(kind, key) -> net of every register D, output port bit and macro input of the routed design."""
    ends = {}
    for name, cell in routed.cells.items():
        master = cell["master"]
        if FLOP.match(master):
            if "D" in routed.inst_pins[name]:
                ends[("register", register_key(name))] = routed.inst_pins[name]["D"]
        elif master in macros:
            for pin, net in routed.inst_pins[name].items():
                if re.sub(r"\[\d+\]$", "", pin) in netlist_outputs[master] or pin in SINK_CLOCK_PINS:
                    continue
                ends[("macro", f"{name}:{pin}")] = net
    for name, pin in routed.pins.items():
        if pin["direction"] == "OUTPUT":
            ends[("port", name)] = pin["net"]
    return ends


def combinational(routed, macros, inst):
    master = routed.cells[inst]["master"]
    return not (FLOP.match(master) or master in macros or TIE.match(master) or CLOCK_GATE.match(master))


class Evaluator:
    """The routed design's gates in topological order, each compiled to a
    function of the net values, so that the fanout of one net can be
    evaluated again under other values."""

    def __init__(self, routed, macros, functions, values, mask):
        self.routed = routed
        self.nets = list(routed.net_pins)
        self.index = {net: i for i, net in enumerate(self.nets)}
        self.values = [values.get(net, 0) for net in self.nets]
        gates = [inst for inst in routed.inst_pins if inst in routed.cells and combinational(routed, macros, inst)]
        inputs = {}
        for inst in gates:
            master = routed.cells[inst]["master"]
            inputs[inst] = {p: n for p, n in routed.inst_pins[inst].items() if p not in netlist_outputs[master]}
        order, seen = [], set()
        for start in gates:
            stack = [(start, False)]
            while stack:
                inst, done = stack.pop()
                if done:
                    order.append(inst)
                    continue
                if inst in seen:
                    continue
                seen.add(inst)
                stack.append((inst, True))
                for net in inputs[inst].values():
                    driver = routed.driver(net)
                    if driver and driver[0] in inputs and driver[0] not in seen:
                        stack.append((driver[0], False))
        self.position = {inst: k for k, inst in enumerate(order)}
        self.code = {}
        self.readers = defaultdict(list)
        makers = {}
        for inst in order:
            master = routed.cells[inst]["master"]
            outputs = []
            for pin in sorted(netlist_outputs[master]):
                net = routed.inst_pins[inst].get(pin)
                if net is None:
                    continue
                expression = functions[master][pin]
                for name, source in sorted(inputs[inst].items(), key=lambda item: -len(item[0])):
                    expression = re.sub(rf"\b{name}\b", f"v[{self.index[source]}]", expression)
                if expression not in makers:
                    makers[expression] = eval(f"lambda MASK: lambda v: ({expression}) & MASK")(mask)
                outputs.append((self.index[net], makers[expression]))
            self.code[inst] = outputs
            for net in set(inputs[inst].values()):
                self.readers[self.index[net]].append(inst)

    def region(self, net):
        """Gates in the fanout of a net up to registers, macros and ports, in order, and the nets they drive."""
        seen, stack, gates = set(), [self.index[net]], set()
        while stack:
            index = stack.pop()
            if index in seen:
                continue
            seen.add(index)
            for inst in self.readers.get(index, ()):
                if inst not in gates:
                    gates.add(inst)
                    stack.extend(out for out, _ in self.code[inst])
        return sorted(gates, key=self.position.get), seen

    def evaluate(self, gates, forced):
        values = self.values[:]
        for index, value in forced.items():
            values[index] = value
        for inst in gates:
            for out, function in self.code[inst]:
                if out not in forced:
                    values[out] = function(values)
        return values


def resubstitute(routed, new, search, full, macros):
    """Patch points by simulation: each net of the base that carries a
    function the new netlist lacks is tried at 0 and at 1 under every
    pattern, which tells where the ends in its fanout need which value. A
    net of the new netlist, or of the base outside that fanout, that fits
    every such pattern takes its place, the cheapest first. Nets are taken
    from the inputs towards the ends, and each choice must leave fewer ends
    wrong and none that was right. The search runs on few patterns, and each
    choice is checked on all of them before it is taken.

    search and full are (evaluator, new values, mask, patterns) on the two
    sets of patterns; the evaluators' values follow the choices."""

    def words(value, patterns):
        return np.frombuffer(value.to_bytes(patterns // 8, "little"), dtype=np.uint64)

    def needs(evaluator, new_value, mask, ends, gates, i):
        low = evaluator.evaluate(gates, {i: 0})
        high = evaluator.evaluate(gates, {i: mask})
        good_low = good_high = mask
        for want_net, base_net in ends:
            want = new_value[want_net]
            good_low &= ~(low[base_net] ^ want)
            good_high &= ~(high[base_net] ^ want)
        return good_low & ~good_high & mask, good_high & ~good_low & mask

    evaluator, new_value, mask, patterns = search
    full_evaluator, full_new, full_mask, _ = full
    index = evaluator.index
    ends_at = defaultdict(list)
    for want_net, base_net in full_evaluator.ends:
        ends_at[base_net].append((want_net, base_net))
    new_set = set(new_value.values())
    base_set = set(evaluator.values)

    candidates = defaultdict(list)
    for net, value in new_value.items():
        if new.driver.get(net) is not None or new.port_bits.get(net) == "input":
            candidates[value].append(("new", net))
    for net, i in index.items():
        value = evaluator.values[i]
        if value not in candidates and net not in routed.clock_nets and routed.driver(net) is not None:
            candidates[value].append(("base", net))
    values = list(candidates)
    table = np.stack([words(value, patterns) for value in values])
    inverse = ~table

    # Functions that a copy may read at a patch point: those of nets that no
    # choice has changed, and the present ones of nets ahead of the point.
    unchanged = Counter(evaluator.values)
    ahead = {}
    for n, value in enumerate(evaluator.values):
        driver = routed.driver(evaluator.nets[n])
        place = evaluator.position.get(driver[0], -1) if driver else -1
        if place < ahead.get(value, math.inf):
            ahead[value] = place

    def readable(value, limit):
        return unchanged.get(value, 0) > 0 or ahead.get(value, math.inf) < limit

    def cost(net, taken, limit):
        seen, stack, count = set(), [net], 0
        while stack:
            net = stack.pop()
            if net in seen or net in taken or readable(new_value.get(net), limit):
                continue
            seen.add(net)
            driver = new.driver.get(net)
            if driver is None:
                continue
            master, pins = new.instances[driver[0]]
            if FLOP.match(master) or master in macros:
                continue
            count += 1
            stack.extend(bits[0] for pin, bits in pins.items() if pin not in netlist_outputs[master] and bits)
        return count, seen

    def value_of(spec, evaluator, new_value, mask):
        kind, source, invert = spec
        value = new_value[source] if kind == "new" else evaluator.values[index[source]]
        return value ^ (mask if invert else 0)

    wrong_ends = {base_net for want_net, base_net in full_evaluator.ends
                  if full_evaluator.values[base_net] != full_new[want_net]}
    cone = set()
    stack = [evaluator.nets[n] for n in wrong_ends]
    while stack:
        net = stack.pop()
        if net in cone or net in routed.clock_nets:
            continue
        cone.add(net)
        driver = routed.driver(net)
        if driver and driver[0] in evaluator.code:
            master = routed.cells[driver[0]]["master"]
            stack.extend(n for p, n in routed.inst_pins[driver[0]].items() if p not in netlist_outputs[master])
    order = sorted((net for net in cone if routed.driver(net) and routed.driver(net)[0] in evaluator.position),
                   key=lambda net: evaluator.position[routed.driver(net)[0]])

    substitutes, taken, used_base, changed_nets = {}, set(), set(), set()
    estimate = 0
    for net in order:
        i = index[net]
        if evaluator.values[i] in new_set:
            continue
        gates, nets = evaluator.region(net)
        if nets & used_base:
            continue
        ends = [end for n in nets for end in ends_at.get(n, ())]
        if not any(full_evaluator.values[base_net] != full_new[want_net] for want_net, base_net in ends):
            continue
        limit = evaluator.position[routed.driver(net)[0]]
        need_low, need_high = needs(evaluator, new_value, mask, ends, gates, i)
        if not (need_low | need_high):
            continue
        low_words, high_words = words(need_low, patterns), words(need_high, patterns)
        choices = []
        for rows, invert in ((np.nonzero(~((table & low_words).any(axis=1) | (inverse & high_words).any(axis=1)))[0], False),
                             (np.nonzero(~((inverse & low_words).any(axis=1) | (table & high_words).any(axis=1)))[0], True)):
            for row in rows:
                for kind, source in candidates[values[row]]:
                    if kind == "base" and (index[source] in nets or source in changed_nets):
                        continue
                    count, copied = cost(source, taken, limit) if kind == "new" else (0, set())
                    choices.append((count + invert, kind != "base", source, (kind, source, invert), copied))
        if not choices:
            continue
        full_low, full_high = needs(full_evaluator, full_new, full_mask, ends, gates, i)
        before = sum((full_evaluator.values[base_net] ^ full_new[want_net]).bit_count() for want_net, base_net in ends)
        for count, _, _, spec, copied in sorted(choices)[:20]:
            value = value_of(spec, full_evaluator, full_new, full_mask)
            if value & full_low or full_high & ~value:
                continue
            after_values = full_evaluator.evaluate(gates, {i: value})
            after = sum((after_values[base_net] ^ full_new[want_net]).bit_count() for want_net, base_net in ends)
            broken = any(full_evaluator.values[base_net] == full_new[want_net] and after_values[base_net] != full_new[want_net]
                         for want_net, base_net in ends)
            if after >= before or broken:
                continue
            substitutes[net] = spec
            estimate += count
            taken |= copied
            if spec[0] == "base":
                used_base.add(index[spec[1]])
            changed_nets |= {evaluator.nets[n] for n in nets}
            search_values = evaluator.evaluate(gates, {i: value_of(spec, evaluator, new_value, mask)})
            for n in nets:
                if evaluator.values[n] != search_values[n]:
                    unchanged[evaluator.values[n]] -= 1
                    driver = routed.driver(evaluator.nets[n])
                    place = evaluator.position.get(driver[0], -1) if driver else -1
                    if place < ahead.get(search_values[n], math.inf):
                        ahead[search_values[n]] = place
                evaluator.values[n] = search_values[n]
                full_evaluator.values[n] = after_values[n]
            break
    print(f"eco_cones: {len(substitutes)} patch points chosen, about {estimate} gates to copy for them")
    return substitutes


class Editor:
    """The routed design's connectivity with the edits applied, and the list of edits."""

    def __init__(self, routed):
        self.routed = routed
        self.edits = []
        self.new_cells = {}
        self.new_nets = set()
        self.removed = []
        self.touched = set()
        self.count = 0

    def net_of(self, inst, pin):
        return self.routed.pin_net.get((inst, pin))

    def connect(self, inst, pin, net):
        old = self.net_of(inst, pin)
        if old == net:
            return
        if old is not None:
            self.disconnect(inst, pin)
        self.routed.pin_net[(inst, pin)] = net
        self.routed.inst_pins[inst][pin] = net
        self.routed.net_pins.setdefault(net, []).append((inst, pin))
        self.edits.append(("connect", inst, pin, net))
        self.touched.add(net)

    def disconnect(self, inst, pin):
        net = self.routed.pin_net.pop((inst, pin))
        del self.routed.inst_pins[inst][pin]
        self.routed.net_pins[net].remove((inst, pin))
        self.edits.append(("disconnect", inst, pin))
        self.touched.add(net)
        return net

    def create_net(self, hint="net"):
        self.count += 1
        name = f"timer_{hint}_{self.count}"
        self.routed.net_pins[name] = []
        self.new_nets.add(name)
        self.edits.append(("net", name))
        return name

    def create_port(self, name, direction):
        self.routed.net_pins[name] = [("PIN", name)]
        self.routed.pin_net[("PIN", name)] = name
        self.new_nets.add(name)
        self.edits.append(("net", name))
        self.edits.append(("port", name, direction, name))

    def create_cell(self, name, master):
        if name in self.routed.cells:
            sys.exit(f"eco_cones: {name} exists already")
        self.routed.cells[name] = {"master": master, "x": None, "y": None}
        self.new_cells[name] = master
        self.edits.append(("cell", name, master))

    def destroy_cell(self, name):
        for pin in list(self.routed.inst_pins[name]):
            self.disconnect(name, pin)
        self.removed.append((name, self.routed.cells[name]["master"]))
        del self.routed.cells[name]
        self.edits.append(("destroy", name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new-synth", help="synthesized netlist of the new RTL")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the base")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", help="Liberty files for the cells' functions")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns that compare the cones")
    parser.add_argument("--search-patterns", type=int, default=2048, help="random patterns of the patch point search")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch-points", type=int, default=1, help="0 copies every changed end's whole cone")
    parser.add_argument("--rounds", type=int, default=4, help="rounds of the check before the script gives up")
    parser.add_argument("--force", type=Path, help="ends (kind, name) copied whole, with no net reused")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--density", type=float, default=0.6, help="most cell area in a square that takes new cells")
    parser.add_argument("--bin-um", type=float, default=4.32, help="side of those squares")
    parser.add_argument("--leaf-limit", type=int, default=40, help="most clock pins on a leaf with new flops")
    parser.add_argument("--pins-beside", action="store_true", help="new pins between their neighbours in the port list")
    parser.add_argument("--pins-facing", help="routed DEF of the bank, whose pins the scheduler's new pins face")
    parser.add_argument("--gate", action="append",
                        help="PORT:OTHER:CELL, the loads of PORT move behind CELL, which also reads OTHER")
    parser.add_argument("--tcl", type=Path)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--scan-tables", help="routed DEF whose scan chains and flops go to the two tables")
    parser.add_argument("--cells-table", type=Path)
    parser.add_argument("--chains-table", type=Path)
    args = parser.parse_args()

    if args.scan_tables:
        if not (args.cells_table and args.chains_table):
            parser.error("--scan-tables needs --cells-table and --chains-table")
        scan_tables(args)
        return
    if not (args.new_synth and args.def_file and args.lib and args.tcl and args.report):
        parser.error("the edits need --new-synth, --def, --lib, --tcl and --report")

    # Ends that the check finds wrong are copied in the next round, and nets
    # of the base that it finds to differ from their new ones are not reused.
    forced = set()
    if args.force:
        forced = {tuple(line.split()[:2]) for line in args.force.read_text().splitlines() if line.strip()}
    banned = set()
    for round in range(args.rounds):
        wrong, misled = run(args, forced, banned)
        if not wrong:
            return
        print(f"eco_cones: {len(wrong)} ends differ from the new netlist after the edits, first {wrong[0]}; "
              f"{len(misled)} reused nets differ from their new ones")
        forced |= set(wrong)
        banned |= set(misled)
    sys.exit(f"eco_cones: ends still differ after {args.rounds} rounds")


def scan_tables(args):
    """Scan flops with their places and clocks, and each chain from its input
    to its output, in the tables that the flow writes after stitching."""
    sizes = {}
    outputs = read_lef_directions(args.lef, sizes)
    routed = Routed(args.scan_tables, outputs)
    dbu = routed.dbu

    def centre(name):
        width, height = sizes[routed.cells[name]["master"]]
        cell = routed.cells[name]
        return cell["x"] / dbu + width / 2, cell["y"] / dbu + height / 2

    def clock_port(net):
        for _ in range(64):
            ports = [pin for inst, pin in routed.net_pins.get(net, []) if inst == "PIN"]
            if ports:
                return ports[0]
            driver = routed.driver(net)
            if driver is None:
                return "-"
            inst = driver[0]
            master = routed.cells[inst]["master"]
            net = routed.inst_pins[inst].get("CLK" if master.startswith("ICG") else "A")
        return "-"

    number = lambda value: f"{round(value, 4):g}"
    scan_flops = [name for name, cell in routed.cells.items() if cell["master"].startswith("SDFH")]
    with open(args.cells_table, "w") as handle:
        handle.write("name\tx\ty\tclock\n")
        for name in scan_flops:
            x, y = centre(name)
            handle.write(f"{name}\t{number(x)}\t{number(y)}\t{clock_port(routed.inst_pins[name]['CLK'])}\n")

    inputs = sorted((name for name in routed.pins if name.startswith(args.scan_in + "[")),
                    key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    rows = []
    seen = set()
    for scan_in in inputs:
        net = routed.pins[scan_in]["net"]
        point = (routed.pins[scan_in]["x"] / dbu, routed.pins[scan_in]["y"] / dbu)
        members, wire, end = [], 0.0, None
        while end is None:
            # the next scan input or output port, through buffers and inverters
            queue, visited, found = [net], set(), None
            while queue and found is None:
                current = queue.pop(0)
                if current is None or current in visited:
                    continue
                visited.add(current)
                for inst, pin in routed.loads(current):
                    if inst == "PIN" and pin.startswith(args.scan_out + "["):
                        found = ("port", pin)
                    elif inst != "PIN" and pin == "SI":
                        found = ("flop", inst)
                    if found:
                        break
                    if inst != "PIN" and pin == "A" and re.match(r"^(BUF|HB\d|INV)x", routed.cells[inst]["master"]):
                        queue.append(routed.inst_pins[inst].get("Y"))
            if found is None:
                sys.exit(f"eco_cones: the chain from {scan_in} breaks at net {net}")
            kind, name = found
            if kind == "port":
                end = name
                continue
            if name in seen:
                sys.exit(f"eco_cones: {name} is met twice in the chains")
            seen.add(name)
            members.append(name)
            x, y = centre(name)
            wire += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            net = routed.inst_pins[name].get("QN")
        pin = routed.pins[end]
        wire += abs(pin["x"] / dbu - point[0]) + abs(pin["y"] / dbu - point[1])
        rows.append((scan_in, len(members), round(wire), members[0], members[-1]))
    missing = [name for name in scan_flops if name not in seen]
    if missing:
        sys.exit(f"eco_cones: {len(missing)} scan flops on no chain, first {missing[0]}")
    with open(args.chains_table, "w") as handle:
        handle.write("chain\tflops\tlockups\twire_um\tfirst\tlast\n")
        for scan_in, count, wire, first, last in rows:
            handle.write(f"{scan_in}\t{count}\t0\t{wire}\t{first}\t{last}\n")
    print(f"eco_cones: {len(seen)} scan flops in {len(rows)} chains ("
          + ", ".join(str(row[1]) for row in rows) + ")")


def run(args, forced, banned):
    """Edits for one set of ends that must take their whole cones; returns the ends still wrong."""

    global netlist_outputs
    sizes = {}
    netlist_outputs = read_lef_directions(args.lef, sizes)
    macros = {m for m in netlist_outputs if m.startswith("fakeregfile")}

    functions = read_liberty_functions(args.lib)
    new = Netlist(args.new_synth, netlist_outputs)
    routed = Routed(args.def_file, netlist_outputs)
    stimulus = Stimulus(args.patterns, args.seed)
    new_value = simulate(new, macros, functions, stimulus)
    base_value = simulate_routed(routed, macros, functions, stimulus)
    new_ends = endpoints(new, macros)
    base_ends = routed_endpoints(routed, macros)
    flops = {}
    for name, cell in routed.cells.items():
        if FLOP.match(cell["master"]):
            flops[register_key(name)] = name

    # Random patterns can miss a change that shows only on a rare value, so
    # every end whose cone reads a new register counts as changed too, and
    # no net that reads one is taken for a net of the base.
    new_keys = {register_key(name) for name, (master, _) in new.instances.items() if FLOP.match(master)}
    reads_new = cone_reads(new, macros, new_keys - set(flops))
    # Ports that the routed design lacks become new pins.
    directions = {odb_name(bit): kind for bit, kind in new.port_bits.items()}
    new_pins = {name: kind for name, kind in directions.items()
                if name not in routed.pins and not name.startswith(args.scan_out + "[")}
    if new_pins and args.pins_facing:
        pin_places = pins_facing(routed, new, new_pins, args.pins_facing)
    elif new_pins and args.pins_beside:
        pin_places = pins_beside(routed, new, new_pins)
    elif new_pins:
        sys.exit(f"eco_cones: new ports {' '.join(sorted(new_pins))} and no rule for their pins")
    else:
        pin_places = {}
    for name, place in pin_places.items():
        routed.pins[name]["direction"] = new_pins[name].upper()
    unmatched = sorted(key for key in new_ends if key[0] != "register" and key not in base_ends
                       and not (key[0] == "port" and key[1] in new_pins))
    if unmatched:
        sys.exit(f"eco_cones: ends of the new netlist missing in the routed design: {unmatched[:5]}")
    # The scan outputs are tied in the RTL and driven by the chains in the layout.
    for ends in (new_ends, base_ends):
        for key in [k for k in ends if k[0] == "port" and k[1].startswith(args.scan_out + "[")]:
            del ends[key]
    changed = sorted(key for key, net in new_ends.items()
                     if key in forced or key not in base_ends or reads_new.get(net)
                     or base_value[base_ends[key]] != new_value[net])
    added_registers = sorted(key for kind, key in new_ends if kind == "register" and ("register", key) not in base_ends)
    removed_registers = sorted(key for kind, key in base_ends if kind == "register" and ("register", key) not in new_ends)

    editor = Editor(routed)
    for name in sorted(new_pins):
        editor.create_port(name, new_pins[name].upper())

    # Functions that the routed design has already: every net of a class
    # carries the same one, so a new load can take the nearest.
    reuse = defaultdict(list)
    for net, value in base_value.items():
        if value in (0, stimulus.mask) or net in routed.clock_nets:
            continue
        driver = routed.driver(net)
        if driver is None:
            continue
        master = routed.cells[driver[0]]["master"]
        if not FLOP.match(master) and master not in macros and not TIE.match(master):
            reuse[value].append(net)

    # The net behind each input port's buffer, so new loads stay off the pin.
    # A new input gets a buffer of its own.
    input_buffers = {}

    def port_net(bit):
        net = routed.pins[bit]["net"]
        if bit in new_pins:
            if bit not in input_buffers:
                cell = f"timer_input_{len(input_buffers) + 1}"
                editor.create_cell(cell, PORT_BUFFER)
                editor.connect(cell, "A", net)
                input_buffers[bit] = editor.create_net("in")
                editor.connect(cell, "Y", input_buffers[bit])
            return input_buffers[bit]
        loads = [(inst, pin) for inst, pin in routed.loads(net) if inst != "PIN"]
        if len(loads) == 1 and BUFFER.match(routed.cells[loads[0][0]]["master"]):
            return routed.pin_net.get((loads[0][0], "Y"), net)
        # an inverter pair in the buffer's place
        if len(loads) == 1 and INVERTER.match(routed.cells[loads[0][0]]["master"]):
            middle = routed.pin_net.get((loads[0][0], "Y"))
            second = [(inst, pin) for inst, pin in routed.loads(middle) if inst != "PIN"] if middle else []
            if len(second) == 1 and INVERTER.match(routed.cells[second[0][0]]["master"]):
                return routed.pin_net.get((second[0][0], "Y"), net)
        return net

    # Gates that the change names: every load of a port moves behind a new
    # two-input cell that also reads another port. The ends are then judged
    # again on the edited design, so only what the gates leave wrong is
    # copied. The gate starts beside the port's own repeater, whose place it
    # may not take, and the other port keeps a buffer of its own, which
    # sign-off's port buffer rule asks for.
    gate_places = {}
    for number, spec in enumerate(args.gate or [], 1):
        port, other, master = spec.split(":")
        if port not in routed.pins or other not in directions:
            sys.exit(f"eco_cones: gate {spec} names a port that is missing")
        cell = f"timer_gate_{number}"
        pin_loads = [inst for inst, pin in routed.loads(routed.pins[port]["net"]) if inst != "PIN"]
        if len(pin_loads) == 1:
            gate_places[cell] = routed.location(pin_loads[0])
        source = port_net(port)
        loads = [(inst, pin) for inst, pin in routed.loads(source) if inst != "PIN"]
        editor.create_cell(cell, master)
        gated = editor.create_net("gated")
        for inst, pin in loads:
            editor.connect(inst, pin, gated)
        editor.connect(cell, "A", source)
        editor.connect(cell, "B", port_net(other))
        editor.connect(cell, "Y", gated)
    if args.gate:
        base_value = simulate_routed(routed, macros, functions, stimulus)
        changed = sorted(key for key, net in new_ends.items()
                         if key in forced or key not in base_ends or reads_new.get(net)
                         or base_value[base_ends[key]] != new_value[net])
        reuse = defaultdict(list)
        for net, value in base_value.items():
            if value in (0, stimulus.mask) or net in routed.clock_nets:
                continue
            driver = routed.driver(net)
            if driver is None:
                continue
            master = routed.cells[driver[0]]["master"]
            if not FLOP.match(master) and master not in macros and not TIE.match(master):
                reuse[value].append(net)
        print(f"eco_cones: {len(args.gate)} gates leave {len(changed)} ends changed")

    # New flops first, so that their outputs exist for every cone
    new_flop_names = {}
    for key in added_registers:
        name = next(n for n, (m, _) in new.instances.items() if FLOP.match(m) and register_key(n) == key)
        size, flavour = FLOP.match(new.instances[name][0]).group(2, 3)
        routed_name = odb_name(name)
        editor.create_cell(routed_name, f"SDFHx{size}_ASAP7_75t_{flavour}")
        editor.connect(routed_name, "QN", editor.create_net("q"))
        new_flop_names[key] = routed_name
        flops[key] = routed_name

    # Patch points
    # Where the base's logic first meets the change, a net takes the new
    # function that its fanout needs and the logic behind it is kept (see
    # resubstitute). Ends that are still wrong take their whole cones.
    loads_of = defaultdict(list)
    for net, members in routed.net_pins.items():
        for inst, pin in members:
            if inst != "PIN" and not routed.is_output(inst, pin):
                loads_of[net].append(inst)

    def fanout(nets):
        seen, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst in loads_of.get(net, []):
                master = routed.cells[inst]["master"]
                if FLOP.match(master) or master in macros:
                    continue
                stack.extend(n for p, n in routed.inst_pins[inst].items() if p in netlist_outputs[master])
        return seen

    substitutes = {}
    fixed = set()
    if args.patch_points:
        # The search runs on fewer patterns, and each choice is checked on all.
        search = Stimulus(args.search_patterns, args.seed + 2)
        search_new = simulate(new, macros, functions, search)
        search_evaluator = Evaluator(routed, macros, functions, simulate_routed(routed, macros, functions, search),
                                     search.mask)
        full_evaluator = Evaluator(routed, macros, functions, base_value, stimulus.mask)
        full_evaluator.ends = [(new_ends[key], full_evaluator.index[base_ends[key]])
                               for key in new_ends if key in base_ends]
        substitutes = resubstitute(routed, new, (search_evaluator, search_new, search.mask, args.search_patterns),
                                   (full_evaluator, new_value, stimulus.mask, args.patterns), macros)
        fixed = {key for key in changed if key in base_ends and key not in forced
                 and full_evaluator.values[full_evaluator.index[base_ends[key]]] == new_value[new_ends[key]]}
    changing = fanout(substitutes)
    for value in list(reuse):
        reuse[value] = [n for n in reuse[value] if n not in changing]
        if not reuse[value]:
            del reuse[value]

    # Nets behind the patch points carry their new functions once the edits
    # are in. A copy may read such a net only if its driver comes before the
    # patch point that the copy serves, in the order of the gates, so no
    # loop can close; copies for the ends may read any of them.
    patched = defaultdict(list)
    if substitutes:
        for net in changing - set(substitutes):
            driver = routed.driver(net)
            if driver is None or driver[0] not in full_evaluator.position or net in routed.clock_nets:
                continue
            patched[full_evaluator.values[full_evaluator.index[net]]].append((full_evaluator.position[driver[0]], net))
        for value in patched:
            patched[value].sort()

    copied = {}
    built = {}
    depths = {}
    reused = set()

    def build(net, own, limit=math.inf):
        """Routed net carrying the function of a net of the new netlist,
        reading no net behind a patch point from limit on."""
        if (net, own) in built and built[(net, own)][1] < limit:
            return built[(net, own)][0]
        if (net, own) in built:
            own = (own, limit)
            if (net, own) in built:
                return built[(net, own)][0]
        depth = -1
        driver = new.driver.get(net)
        if driver is None:
            if new.port_bits.get(net) != "input":
                sys.exit(f"eco_cones: a constant or undriven net {net} reaches a copied cone")
            result = port_net(odb_name(net))
        else:
            name, pin, index = driver
            master, pins = new.instances[name]
            if FLOP.match(master):
                flop = flops[register_key(name)]
                result = editor.net_of(flop, "QN")
                if result is None:
                    result = editor.create_net("q")
                    editor.connect(flop, "QN", result)
            elif master in macros:
                result = routed.pin_net[(odb_name(name), pin_label(pin, index))]
            elif not reads_new.get(net) and net not in banned and new_value[net] in reuse:
                result = reuse[new_value[net]][0]
                reused.add(result)
            elif net not in banned and patched.get(new_value[net]) and patched[new_value[net]][0][0] < limit:
                depth, result = patched[new_value[net]][0]
                reused.add(result)
            else:
                cell = copied.get((name, own))
                if cell is None:
                    cell = f"timer_cell_{len(copied) + 1}"
                    copied[(name, own)] = cell
                    editor.create_cell(cell, master)
                    for input_pin, bits in pins.items():
                        if input_pin in netlist_outputs[master]:
                            continue
                        if len(bits) != 1:
                            sys.exit(f"eco_cones: {name} pin {input_pin} is not one bit")
                        editor.connect(cell, input_pin, build(bits[0], own, limit))
                        depth = max(depth, depths.get(editor.net_of(cell, input_pin), -1))
                result = editor.net_of(cell, pin)
                if result is None:
                    result = editor.create_net()
                    editor.connect(cell, pin, result)
        depths[result] = max(depth, depths.get(result, -1))
        built[(net, own)] = (result, depths[result])
        return result

    # Patch points take the new functions; the old drivers are swept later
    left = []
    rewired = []
    ordered = sorted(substitutes.items(), key=lambda item: full_evaluator.position[routed.driver(item[0])[0]])
    for old, (kind, source, invert) in ordered:
        position = full_evaluator.position[routed.driver(old)[0]]
        target = build(source, False, position) if kind == "new" else source
        if invert:
            cell = f"timer_cell_{len(copied) + 1}"
            copied[(source, "invert")] = cell
            editor.create_cell(cell, "INVx1_ASAP7_75t_R")
            editor.connect(cell, "A", target)
            target = editor.create_net()
            editor.connect(cell, "Y", target)
        for inst, pin in [(i, p) for i, p in routed.net_pins.get(old, []) if i != "PIN" and not routed.is_output(i, p)]:
            editor.connect(inst, pin, target)
            rewired.append(("patch", old, inst, pin))
        left.append(old)
        # Later copies may read the patch point's new net as they would the point.
        patched[full_evaluator.values[full_evaluator.index[old]]].append((position, target))
        patched[full_evaluator.values[full_evaluator.index[old]]].sort()
    copied_for_points = len(copied)

    # Changed ends take the new cones
    for kind, key in changed:
        if (kind, key) in fixed:
            continue
        net = new_ends[(kind, key)]
        target = build(net, False)
        if kind == "register":
            inst, pin = flops[key], "D"
        elif kind == "macro":
            inst, pin = key.rsplit(":", 1)
        elif key in new_pins:
            inst, pin = f"timer_output_{len(editor.new_cells) + 1}", "A"
            editor.create_cell(inst, PORT_BUFFER)
            editor.connect(inst, "Y", routed.pins[key]["net"])
        else:
            port = routed.pins[key]["net"]
            driver = routed.driver(port)
            if driver is None or not BUFFER.match(routed.cells[driver[0]]["master"]):
                sys.exit(f"eco_cones: output {key} has no port buffer to take the new cone")
            inst, pin = driver[0], "A"
        old = editor.net_of(inst, pin)
        if old == target:
            continue
        if old is not None:
            left.append(old)
        editor.connect(inst, pin, target)
        rewired.append((kind, key, inst, pin))

    # Removed registers leave the chain, their neighbours joined
    for key in removed_registers:
        flop = flops[key]
        scan_in = editor.net_of(flop, "SI")
        scan_out = editor.net_of(flop, "QN")
        for inst, pin in list(routed.net_pins.get(scan_out, [])):
            if pin == "SI":
                editor.connect(inst, pin, scan_in)
        left.append(editor.net_of(flop, "D"))
        editor.destroy_cell(flop)

    # Sweep the gates that drive nothing now
    clock_cells = {inst for net in routed.clock_nets for inst, pin in routed.net_pins[net]
                   if inst != "PIN" and pin not in SINK_CLOCK_PINS}
    swept = []
    work = list(left)
    while work:
        net = work.pop()
        if net not in routed.net_pins or routed.loads(net):
            continue
        driver = routed.driver(net)
        if driver is None:
            continue
        inst = driver[0]
        master = routed.cells[inst]["master"]
        if FLOP.match(master) or master in macros or inst in clock_cells or inst in editor.new_cells:
            continue
        outputs = [routed.pin_net.get((inst, p)) for p in netlist_outputs[master]]
        if any(o is not None and routed.loads(o) for o in outputs):
            continue
        inputs = list(routed.inst_pins[inst].values())
        swept.append((inst, master))
        editor.destroy_cell(inst)
        work.extend(n for n in inputs if n is not None)
    dead_nets = sorted(n for n, members in routed.net_pins.items() if not members and n not in editor.new_nets)
    for net in dead_nets:
        editor.edits.append(("destroy_net", net))
        del routed.net_pins[net]

    # Places of the new cells: the mean of what they connect to, a few rounds
    place = {}
    for name in editor.new_cells:
        place[name] = gate_places.get(name)
    for _ in range(20):
        for name in editor.new_cells:
            if name in gate_places:
                continue
            points = []
            for net in routed.inst_pins[name].values():
                for other, other_pin in routed.net_pins.get(net, []):
                    if other == name:
                        continue
                    if other == "PIN":
                        points.append(routed.location("PIN", other_pin))
                    elif other in editor.new_cells:
                        if place.get(other):
                            points.append(place[other])
                    elif net not in routed.clock_nets:
                        points.append(routed.location(other))
            if points:
                place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    missing = [name for name, point in place.items() if point is None]
    if missing:
        sys.exit(f"eco_cones: no place for {' '.join(missing[:5])}")
    # The new cells spread out from there over squares of the die whose
    # cells fill at most the density limit, so that their wires find room.
    dbu = routed.dbu
    step = round(args.bin_um * dbu)
    fill = defaultdict(float)
    for name, cell in routed.cells.items():
        if FILL.match(cell["master"]) or name in editor.new_cells:
            continue
        width, height = sizes.get(cell["master"], (0.0, 0.0))
        x0, y0 = cell["x"], cell["y"]
        x1, y1 = x0 + round(width * dbu), y0 + round(height * dbu)
        for bx in range(x0 // step, (x1 - 1) // step + 1):
            for by in range(y0 // step, (y1 - 1) // step + 1):
                overlap = (min(x1, (bx + 1) * step) - max(x0, bx * step)) * (min(y1, (by + 1) * step) - max(y0, by * step))
                fill[(bx, by)] += overlap
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", Path(args.def_file).read_text(errors="replace")[:100000])
    columns, rows = int(die.group(3)) // step, int(die.group(4)) // step
    room = args.density * step * step
    for name in sorted(editor.new_cells, key=lambda n: (not FLOP.match(editor.new_cells[n]), n)):
        width, height = sizes[editor.new_cells[name]]
        area = width * height * dbu * dbu
        x, y = place[name]
        home = (int(x // step), int(y // step))
        best = None
        for radius in range(0, max(columns, rows) + 1):
            for bx in range(home[0] - radius, home[0] + radius + 1):
                for by in range(home[1] - radius, home[1] + radius + 1):
                    if max(abs(bx - home[0]), abs(by - home[1])) != radius:
                        continue
                    if not (0 <= bx < columns and 0 <= by < rows) or fill[(bx, by)] + area > room:
                        continue
                    cx = min(max(x, bx * step), (bx + 1) * step - 1)
                    cy = min(max(y, by * step), (by + 1) * step - 1)
                    distance = abs(cx - x) + abs(cy - y)
                    if best is None or distance < best[0]:
                        best = (distance, (bx, by), (cx, cy))
            if best is not None and best[0] <= radius * step:
                break
        if best is None:
            sys.exit(f"eco_cones: no room under {args.density:.0%} for {name}")
        fill[best[1]] += area
        place[name] = best[2]

    # Each new load on a function that the base has on several nets takes
    # the net whose driver stands nearest, so loads spread over the base's
    # own fan-out trees.
    spots = {}
    for index, edit in enumerate(editor.edits):
        if edit[0] != "connect" or edit[1] not in editor.new_cells or edit[3] not in reused:
            continue
        members = [m for m in reuse.get(base_value.get(edit[3]), [])
                   if m in routed.net_pins and routed.driver(m) is not None]
        if len(members) < 2:
            continue
        x, y = place[edit[1]]
        for member in members:
            if member not in spots:
                spots[member] = routed.location(routed.driver(member)[0])
        nearest = min(members, key=lambda m: abs(spots[m][0] - x) + abs(spots[m][1] - y))
        if nearest != edit[3]:
            editor.edits[index] = (edit[0], edit[1], edit[2], nearest)
            editor.touched.add(nearest)
            reused.add(nearest)

    # Clock leaves and scan neighbours of the new flops
    leaves = {}
    for net in routed.clock_nets:
        sinks = [inst for inst, pin in routed.net_pins[net] if pin == "CLK" and inst != "PIN"
                 and FLOP.match(routed.cells[inst]["master"])]
        if sinks:
            leaves[net] = sinks
    if not leaves:
        sys.exit("eco_cones: no clock leaf with flops in the DEF")
    scan_enable = routed.pins[args.scan_enable]["net"] if args.scan_enable in routed.pins else None
    # A new flop takes only a leaf of its own clock, so a flop of the free
    # clock never lands behind a clock gate.
    sources = {net: routed_clock_source(routed, net) for net in leaves}
    chain_joins = []
    for key in added_registers:
        flop = new_flop_names[key]
        x, y = place[flop]
        name = next(n for n in new.instances if odb_name(n) == flop)
        source = netlist_clock_source(new, new.instances[name][1]["CLK"][0])
        choices = []
        for net, sinks in leaves.items():
            if len(sinks) >= args.leaf_limit or sources[net] != source:
                continue
            points = [place[s] if s in place else routed.location(s) for s in sinks]
            cx = sum(p[0] for p in points) / len(points)
            cy = sum(p[1] for p in points) / len(points)
            choices.append((abs(cx - x) + abs(cy - y), net))
        if not choices:
            sys.exit(f"eco_cones: every clock leaf of {source} holds {args.leaf_limit} flops")
        leaf = min(choices)[1]
        # behind the nearest old flop of that leaf that has a successor in its chain
        best = None
        for sink in leaves[leaf]:
            if sink in editor.new_cells:
                continue
            successor = [(i, p) for i, p in routed.net_pins.get(editor.net_of(sink, "QN"), []) if p == "SI"]
            if not successor:
                continue
            distance = abs(routed.cells[sink]["x"] - x) + abs(routed.cells[sink]["y"] - y)
            if best is None or distance < best[0]:
                best = (distance, sink, successor[0])
        if best is None:
            sys.exit(f"eco_cones: no chain flop on {leaf} for {flop}")
        _, previous, (next_inst, next_pin) = best
        editor.connect(flop, "CLK", leaf)
        leaves[leaf].append(flop)
        editor.connect(flop, "SE", editor.net_of(previous, "SE") or scan_enable)
        editor.connect(next_inst, next_pin, editor.net_of(flop, "QN"))
        editor.connect(flop, "SI", editor.net_of(previous, "QN"))
        chain_joins.append((flop, leaf, previous, next_inst))

    # The edited design is simulated against the new netlist on patterns of
    # another seed, and any end that differs stops the script.
    check = Stimulus(args.patterns, args.seed + 1)
    new_check = simulate(new, macros, functions, check)
    edited = simulate_routed(routed, macros, functions, check)
    edited_ends = routed_endpoints(routed, macros)
    for key in [k for k in edited_ends if k[0] == "port" and k[1].startswith(args.scan_out + "[")]:
        del edited_ends[key]
    wrong = sorted(key for key, net in new_ends.items()
                   if key not in edited_ends or edited[edited_ends[key]] != new_check[net])

    # Tcl edits
    with open(args.tcl, "w") as handle:
        handle.write("set eco_edits {\n")
        for edit in editor.edits:
            handle.write("  {" + " ".join("{%s}" % item for item in edit) + "}\n")
        handle.write("}\n")
        handle.write("set eco_places {\n")
        for name, (x, y) in sorted(place.items()):
            handle.write(f"  {{{{{name}}} {x / dbu:.3f} {y / dbu:.3f}}}\n")
        handle.write("}\n")
        touched = sorted((editor.touched | editor.new_nets) - set(dead_nets))
        handle.write("set eco_pins {\n")
        for name, pin in sorted(pin_places.items()):
            handle.write(f"  {{{{{name}}} {pin['layer']} {pin['x'] / dbu:.3f} {pin['y'] / dbu:.3f}}}\n")
        handle.write("}\n")
        handle.write("set eco_nets {\n")
        for net in touched:
            if net in routed.net_pins:
                handle.write(f"  {{{net}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write(f"ends changed {len(changed)}\n")
        for kind in ("register", "port", "macro"):
            handle.write(f"ends changed {kind} {sum(1 for k, _ in changed if k == kind)}\n")
        handle.write(f"registers added {len(added_registers)}\n")
        handle.write(f"registers removed {len(removed_registers)}\n")
        handle.write(f"patch points {len(substitutes)}\n")
        handle.write(f"ends set right by patch points {len(fixed)}\n")
        handle.write(f"cells copied {len(copied)}\n")
        handle.write(f"cells copied for patch points {copied_for_points}\n")
        handle.write(f"cells swept {len(swept)}\n")
        handle.write(f"nets reused {len(reused)}\n")
        handle.write(f"ends wrong after the edits {len(wrong)}\n")
        for kind, key in wrong:
            handle.write(f"wrong {kind} {key}\n")
        for kind, key in changed:
            handle.write(f"changed {kind} {key}\n")
        for name, pin in sorted(pin_places.items()):
            handle.write(f"pin {name} {pin['edge']} {pin['layer']} {pin['x'] / dbu:.3f} {pin['y'] / dbu:.3f}"
                         f" beside {' '.join(pin['beside'])}\n")
        for flop, leaf, previous, successor in chain_joins:
            handle.write(f"joined {flop} {leaf} after {previous} before {successor}\n")
        for name, master in swept:
            handle.write(f"swept {name} {master}\n")
        for name, master in sorted(editor.new_cells.items()):
            handle.write(f"added {name} {master}\n")
    print(f"eco_cones: {len(substitutes)} patch points set {len(fixed)} ends right")
    print(f"eco_cones: {len(changed)} ends changed, {len(added_registers)} registers added, "
          f"{len(removed_registers)} removed, {len(copied)} gates copied, {len(swept)} swept")
    misled = sorted(net for (net, _), (result, _) in built.items()
                    if result in reused and result in edited and edited[result] != new_check[net])
    return wrong, misled


if __name__ == "__main__":
    main()
