#!/usr/bin/env python3
"""T13 fix of the scheduler as a metal-only ECO on the spare revision.

We find the patch points of the eight table entries and the timeout copy in
the routed netlist by structure, check the few nets whose meaning we rely on
by simulating their cones, and build the fix from the spares' cell families.
Each new gate takes the nearest free spare of its kind, and the edits come
out in the form that flow/metal_eco.tcl applies."""

import argparse
import gzip
import math
import random
import re
import sys
from collections import Counter, defaultdict

ENTRIES = 8
BITS = 24
WIDTH = 256
MASK = (1 << WIDTH) - 1

SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")
# Spare kinds that serve each role, the first preferred
KINDS = {
    "INV": ["inv_a", "inv_b"],
    "BUF": ["buf_b", "buf_a"],
    "NAND2": ["nand2", "oai22"],
    "NOR2": ["nor2", "aoi22"],
    "AOI22": ["aoi22"],
    "OAI22": ["oai22"],
    "XOR2": ["xor2"],
    "FLOP": ["flop_a", "flop_b"],
}
FABRIC = {"inv_a": "INV", "inv_b": "INV", "buf_a": "BUF", "buf_b": "BUF", "nand2": "NAND2", "nor2": "NOR2",
          "aoi22": "AOI22", "oai22": "OAI22", "xor2": "XOR2", "flop_a": "FLOP", "flop_b": "FLOP"}
# Pins of a role on each kind; a NOR2 on an AOI22 and a NAND2 on an OAI22
# take each input on both pins of a pair
PINS = {
    ("INV", "inv_a"): {"A": ["A"]}, ("INV", "inv_b"): {"A": ["A"]},
    ("BUF", "buf_a"): {"A": ["A"]}, ("BUF", "buf_b"): {"A": ["A"]},
    ("NAND2", "nand2"): {"A": ["A"], "B": ["B"]}, ("NAND2", "oai22"): {"A": ["A1", "A2"], "B": ["B1", "B2"]},
    ("NOR2", "nor2"): {"A": ["A"], "B": ["B"]}, ("NOR2", "aoi22"): {"A": ["A1", "A2"], "B": ["B1", "B2"]},
    ("AOI22", "aoi22"): {p: [p] for p in ("A1", "A2", "B1", "B2")},
    ("OAI22", "oai22"): {p: [p] for p in ("A1", "A2", "B1", "B2")},
    ("XOR2", "xor2"): {"A": ["A"], "B": ["B"]},
    ("FLOP", "flop_a"): {"D": ["D"]}, ("FLOP", "flop_b"): {"D": ["D"]},
}


def fail(message):
    sys.exit(f"metal_patch: {message}")


# Library

def read_libs(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}, "seq": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch)\s*\(", line):
                    cell["seq"] = True
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    if match.group(1) == "input":
                        cell["inputs"].add(pin)
                    else:
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
    return cells


def python_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, "<lib>", "eval")


# Netlist and places

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    insts = {}
    for match in statement.finditer(body):
        master, name, conns = match.groups()
        if master in ("wire", "input", "output", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*([^()]*?)\s*\)", conns):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2)
        insts[name.strip()] = (master, pins)
    return text, insts


def read_places(path):
    places = {}
    units = 1000
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("END COMPONENTS"):
                break
            match = component.match(line)
            if match:
                name, master, x, y = match.groups()
                if not master.startswith(("FILLER", "TAPCELL", "DECAP")):
                    places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


class Design:
    def __init__(self, insts, cells):
        self.insts = insts
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in insts.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.insts[name][0]

    def pins(self, name):
        return self.insts[name][1]

    def family(self, name):
        return re.sub(r"x\d+\w*_ASAP7_75t_\w+$", "", self.master(name))

    def drive(self, net):
        if net not in self.driver:
            fail(f"net {net} has no cell driving it")
        return self.driver[net][0]

    def find(self, pattern):
        found = [name for name in self.insts if re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail(f"{len(found)} instances match {pattern}")
        return found[0]

    def through_buffers(self, net):
        """The net ahead of a chain of buffers, and the buffers' input pins."""
        chain = []
        while self.family(self.drive(net)) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            buffer = self.drive(net)
            chain.append(buffer)
            net = self.pins(buffer)["A"]
        return net, chain

    # Cone simulation, cut at registers and ports
    def simulate(self, nets, cut):
        values = dict(cut)
        order, stack = [], list(nets)
        seen = set(values)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            if net not in self.driver:
                fail(f"cone of {nets[0]} reaches {net}, outside the cut")
            name, pin = self.driver[net]
            cell = self.cells[self.master(name)]
            if cell["seq"]:
                fail(f"cone of {nets[0]} reaches register {name}, outside the cut")
            inputs = [self.pins(name)[p] for p in cell["inputs"] if p in self.pins(name)]
            pending = [n for n in inputs if n not in seen]
            if pending:
                stack.append(net)
                stack.extend(pending)
                continue
            scope = {p: values[self.pins(name)[p]] for p in cell["inputs"] if p in self.pins(name)}
            values[net] = eval(python_function(cell["outputs"][pin]), {}, scope) & MASK
            seen.add(net)
        return [values[net] for net in nets]


def check_equal(design, net, cut, expected, what):
    value = design.simulate([net], cut)[0]
    if value != expected & MASK:
        fail(f"{net} is not {what}")


def random_word(generator):
    return generator.getrandbits(WIDTH)


# Patch points

def sinks(design, net):
    """Loads of a net, looking through buffers."""
    found = []
    for name, pin in design.loads[net]:
        if design.family(name) == "BUF":
            found.extend(sinks(design, design.pins(name)["Y"]))
        else:
            found.append((name, pin))
    return found


def support(design, net, limit=4000):
    """Registers and ports in the cone of a net."""
    seen, stack, ends = set(), [net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > limit:
            return None
        if net not in design.driver:
            ends.add(net)
            continue
        name, pin = design.driver[net]
        cell = design.cells[design.master(name)]
        if cell["seq"]:
            ends.add(name)
            continue
        stack.extend(design.pins(name)[p] for p in cell["inputs"] if p in design.pins(name))
    return ends


def find_entry(design, entry, not_rst, generator):
    flop = design.find(rf"\\u_table\.entry_expiring\[{entry}\]\$\S+")
    expiring_bar = design.pins(flop)["QN"]

    # The expiring flop's next state is an AO32, alone or under the reset's AND
    next_gate = design.drive(design.pins(flop)["D"])
    if design.family(next_gate).startswith("AND"):
        inner = [design.drive(net) for pin, net in design.pins(next_gate).items()
                 if pin != "Y" and net in design.driver and design.family(design.drive(net)) == "AO32"
]
        if len(inner) != 1:
            fail(f"entry {entry}: no single AO32 under the expiring flop's {design.master(next_gate)}")
        next_gate = inner[0]
    if design.family(next_gate) != "AO32":
        fail(f"entry {entry}: the expiring flop's D comes from {design.master(next_gate)}, not an AO32")
    pins = design.pins(next_gate)
    expiring = pins["B1"]
    inverter = design.drive(expiring)
    if design.family(inverter) != "INV" or design.pins(inverter)["A"] != expiring_bar:
        fail(f"entry {entry}: {expiring} on the AO32's B1 is not the inverse of the expiring flop")

    # The timer hit (or hit | expiring) reaches only the AO32 and the due gate.
    candidates = []
    for pin in ("A1", "A2", "A3"):
        source, chain = design.through_buffers(pins[pin])
        gates = {name for name, _ in sinks(design, source)}
        others = gates - {next_gate}
        if len(gates) == 2 and len(others) == 1:
            other = others.pop()
            if design.family(other) not in ("INV", "BUF") and source not in [c[0] for c in candidates]:
                candidates.append((source, other))
    if len(candidates) > 1:
        candidates = [c for c in candidates if c[1] in {name for name, _ in sinks(design, expiring)}] or candidates
    if len(candidates) != 1:
        fail(f"entry {entry}: {len(candidates)} timer hit candidates on {next_gate}: {candidates}")
    hit, due_gate = candidates[0]
    hit_loads = list(design.loads[hit])

    # Loads of the expiring net: the AO32 and the due gate change, the timer's stay
    expiring_loads = design.loads[expiring]
    patched = [(name, pin) for name, pin in expiring_loads if name in (next_gate, due_gate)]
    kept = [(name, pin) for name, pin in expiring_loads if name not in (next_gate, due_gate)]
    if not any(name == next_gate for name, pin in patched):
        fail(f"entry {entry}: expiring net {expiring} misses the AO32")

    valid_flop = design.find(rf"\\u_table\.entry_valid\[{entry}\]\$\S+")
    valid_bar = design.pins(valid_flop)["QN"]

    # The arrival miss: the widest net near the next state whose cone is this
    # entry's slot against the banks' arrivals, and mostly 1 on random inputs
    near = set()
    frontier = [net for pin, net in design.pins(next_gate).items() if pin != "Y"]
    frontier += [net for pin, net in design.pins(due_gate).items() if pin != "Y"]
    for _ in range(3):
        step = []
        for net in frontier:
            if net in near or net not in design.driver:
                continue
            near.add(net)
            name, pin = design.driver[net]
            if not design.cells[design.master(name)]["seq"]:
                step.extend(v for p, v in design.pins(name).items() if p in design.cells[design.master(name)]["inputs"])
        frontier = step
    best = None
    for net in sorted(near):
        ends = support(design, net)
        if not ends:
            continue
        slots = [end for end in ends if re.match(r"\\u_table\.entry_slot\[(\d+)\]", end)
                 and int(re.match(r"\\u_table\.entry_slot\[(\d+)\]", end).group(1)) // 10 == entry]
        rest = [end for end in ends if end not in slots and not re.match(r"bank\d_arr_(slot|valid|raise)", end)]
        if len(slots) == 10 and not rest and (best is None or len(ends) > best[1]):
            best = (net, len(ends))
    if best is None:
        fail(f"entry {entry}: no arrival compare of the entry's slot near its next state")
    arrival_miss = best[0]
    cut = {}
    for end in support(design, arrival_miss):
        cut[design.pins(end)["QN"] if end in design.insts else end] = random_word(generator)
    value = design.simulate([arrival_miss], cut)[0]
    ones = bin(value).count("1")
    if WIDTH // 4 < ones < WIDTH * 3 // 4:
        fail(f"entry {entry}: {arrival_miss} is neither a miss nor a hit of the arrival on random slots")
    arrival_hit = ones <= WIDTH // 4
    return {
        "flop": flop, "expiring_bar": expiring_bar, "next_gate": next_gate, "due_gate": due_gate,
        "hit": hit, "hit_loads": hit_loads, "patched": patched, "kept": kept, "not_rst": not_rst,
        "valid_bar": valid_bar, "arrival_miss": arrival_miss, "arrival_hit": arrival_hit,
    }


def find_shared(design, generator):
    rst_buffer = [name for name, pin in design.loads["rst"]]
    if len(rst_buffer) != 1:
        fail("rst has more than its input buffer")
    rst_net = design.pins(rst_buffer[0])["Y"]

    # ~rst, the widest inverse of the reset through its buffer tree
    rst_value = random_word(generator)
    tree, stack, inverses = set(), [rst_net], []
    while stack:
        net = stack.pop()
        for name, pin in design.loads[net]:
            if design.family(name) in ("INV", "BUF"):
                out = design.pins(name)["Y"]
                if out not in tree:
                    tree.add(out)
                    stack.append(out)
    for net in tree:
        if design.simulate([net], {rst_net: rst_value})[0] == ~rst_value & MASK:
            inverses.append((len(design.loads[net]), net))
    if not inverses:
        fail("no inverse of rst in its buffer tree")
    not_rst = max(inverses)[1]

    timeout_bar, config = [], []
    for bit in range(BITS):
        flop = design.find(rf"\\timeout\[{bit}\]\$\S+")
        port = f"cfg_timeout[{bit}]"
        buffers = [name for name, pin in design.loads[port]]
        if len(buffers) != 1 or design.family(buffers[0]) != "BUF":
            fail(f"{port} has no lone input buffer")
        config_net = design.pins(buffers[0])["Y"]
        # The copy flop takes cfg_timeout under the reset, so its QN is ~timeout.
        rst_value, config_value = random_word(generator), random_word(generator)
        reset_value = MASK if "PP1" in flop else 0
        expected = (rst_value & reset_value) | (~rst_value & config_value)
        check_equal(design, design.pins(flop)["D"], {"rst": rst_value, f"cfg_timeout[{bit}]": config_value},
                    expected, f"the reset copy of cfg_timeout[{bit}]")
        timeout_bar.append((flop, design.pins(flop)["QN"]))
        config.append((buffers[0], config_net))

    # timeout_on is the OR of the copy, found among the copy's fan-out cones
    cut_values = [random_word(generator) for _ in range(BITS)]
    cut = {net: value for (flop, net), value in zip(timeout_bar, cut_values)}
    wanted = 0
    for value in cut_values:
        wanted |= ~value & MASK
    frontier = {net for flop, net in timeout_bar}
    timeout_on = None
    for _ in range(8):
        step = set()
        for net in frontier:
            for name, pin in design.loads[net]:
                cell = design.cells.get(design.master(name))
                if cell and not cell["seq"]:
                    step.update(design.pins(name)[p] for p in cell["outputs"] if p in design.pins(name))
        candidates = []
        for net in sorted(step):
            try:
                if design.simulate([net], cut)[0] == wanted:
                    candidates.append(net)
            except SystemExit:
                pass
        if candidates:
            timeout_on = candidates[0]
            break
        frontier |= step
    if timeout_on is None:
        fail("no net of the timeout copy's fan-out is the OR of the copy")
    return rst_net, not_rst, timeout_bar, config, timeout_on


# Fix

class Fix:
    def __init__(self):
        self.gates = []

    def gate(self, role, name, inputs, group, near):
        """A new gate: role, its output net, the role's input nets, its group and the instances it sits by."""
        self.gates.append({"role": role, "name": name, "inputs": inputs, "group": group, "near": list(near)})
        return name


def build_fix(design, shared, entries):
    rst_net, not_rst, timeout_bar, config, timeout_on = shared
    fix = Fix()
    copy_flops = [flop for flop, net in timeout_bar]

    # Change detect
    level = []
    for bit in range(BITS):
        flop, bar = timeout_bar[bit]
        buffer, config_net = config[bit]
        level.append(fix.gate("XOR2", f"t13_same_{bit}", {"A": config_net, "B": bar}, "change", [flop, buffer]))
    inverted = False
    depth = 0
    while len(level) > 1:
        role = "NOR2" if inverted else "NAND2"
        pairs = [level[i:i + 2] for i in range(0, len(level), 2)]
        nxt = []
        for index, pair in enumerate(pairs):
            if len(pair) == 1:
                carried = fix.gate("INV", f"t13_change_{depth}_{index}", {"A": pair[0]}, "change", [pair[0]])
                nxt.append(carried)
                continue
            nxt.append(fix.gate(role, f"t13_change_{depth}_{index}", {"A": pair[0], "B": pair[1]}, "change", pair))
        level = nxt
        inverted = not inverted
        depth += 1
    # 24 leaves give five levels, so the root is the OR of the differences.
    if not inverted:
        fail("the change tree ends in the wrong polarity")
    change = fix.gate("BUF", "t13_timeout_change", {"A": level[0]}, "change", [level[0]])
    change_bar = fix.gate("INV", "t13_timeout_change_n", {"A": level[0]}, "change", [level[0]])

    # Count of cycles since a change, held as change_count in the flops' QN
    count_change = [fix.gate("BUF", f"t13_count_change_{g}", {"A": change}, "count", copy_flops) for g in range(3)]
    count_keep = [fix.gate("BUF", f"t13_count_keep_{g}", {"A": change_bar}, "count", copy_flops) for g in range(3)]
    count = [f"t13_count_{bit}" for bit in range(BITS)]
    zeros_below = {1: fix.gate("INV", "t13_count_zero_1", {"A": count[0]}, "count", copy_flops)}
    any_below = {1: count[0]}
    for bit in range(1, BITS - 1):
        zeros_below[bit + 1] = fix.gate("NOR2", f"t13_count_zero_{bit + 1}",
                                        {"A": any_below[bit], "B": count[bit]}, "count", [zeros_below[bit]])
        if bit + 1 < BITS - 1:
            any_below[bit + 1] = fix.gate("INV", f"t13_count_any_{bit + 1}", {"A": zeros_below[bit + 1]},
                                          "count", [zeros_below[bit + 1]])
    decrement = {0: zeros_below[1]}
    for bit in range(1, BITS):
        decrement[bit] = fix.gate("XOR2", f"t13_count_less_{bit}", {"A": count[bit], "B": zeros_below[bit]},
                                  "count", [zeros_below[bit]])
    for bit in range(BITS):
        group = bit // 8
        load = fix.gate("AOI22", f"t13_count_load_{bit}",
                        {"A1": count_change[group], "A2": config[bit][1], "B1": count_keep[group], "B2": decrement[bit]},
                        "count", [config[bit][0], timeout_bar[bit][0]])
        fix.gate("FLOP", count[bit], {"D": load}, "count", [load])

    # change_due = timeout_on & (change_count == 1)
    level = [zeros_below[1]] + count[1:]
    inverted = False
    depth = 0
    while len(level) > 3:
        role = "NAND2" if inverted else "NOR2"
        nxt = []
        for index in range(0, len(level), 2):
            pair = level[index:index + 2]
            nxt.append(fix.gate(role, f"t13_count_one_{depth}_{index // 2}", {"A": pair[0], "B": pair[1]}, "count", pair))
        level = nxt
        inverted = not inverted
        depth += 1
    # Three ANDs of the bits are left.
    if len(level) != 3 or inverted is not True:
        fail("the count compare ends in an unexpected shape")
    upper = fix.gate("NAND2", "t13_count_one_high", {"A": level[0], "B": level[1]}, "count", level[:2])
    lower = fix.gate("NAND2", "t13_count_one_low", {"A": level[2], "B": timeout_on}, "count", [level[2]])
    change_due = fix.gate("NOR2", "t13_change_due", {"A": upper, "B": lower}, "count", [upper, lower])

    # Entries
    for entry, points in enumerate(entries):
        group = f"entry_{entry}"
        near = [points["next_gate"], points["due_gate"], points["flop"]]
        local_change = fix.gate("BUF", f"t13_change_{entry}", {"A": change}, group, near)
        local_keep = fix.gate("BUF", f"t13_keep_{entry}", {"A": change_bar}, group, near)
        local_due = fix.gate("BUF", f"t13_due_{entry}", {"A": change_due}, group, near)
        stale = f"t13_stale_{entry}"

        # timer_hit' = ~change & (hit | stale & change_due)
        held = fix.gate("AOI22", f"t13_hit_or_stale_{entry}",
                        {"A1": points["hit"], "A2": points["hit"], "B1": stale, "B2": local_due}, group,
                        points["hit_loads"])
        fix.gate("NOR2", f"t13_timer_due_{entry}", {"A": held, "B": local_change}, group, points["hit_loads"])

        # expiring' = expiring & ~(change & valid) for the due gate and the AO32
        valid_change = fix.gate("NOR2", f"t13_valid_change_{entry}",
                                {"A": local_keep, "B": points["valid_bar"]}, group, near)
        fix.gate("NOR2", f"t13_expiring_{entry}", {"A": points["expiring_bar"], "B": valid_change}, group, near)

        # entry_stale: held as the flop's QN, set by a change, cleared by rst,
        # an arrival or leaving the table
        miss = points["arrival_miss"]
        if points["arrival_hit"]:
            miss = fix.gate("INV", f"t13_arrival_miss_{entry}", {"A": miss}, group, near)
        keep = fix.gate("NAND2", f"t13_stale_hold_{entry}", {"A": points["not_rst"], "B": miss},
                        group, near)
        live = fix.gate("NOR2", f"t13_stale_live_{entry}", {"A": keep, "B": points["valid_bar"]}, group, near)
        stale_next = fix.gate("OAI22", f"t13_stale_next_{entry}",
                              {"A1": live, "A2": live, "B1": stale, "B2": local_change}, group, near)
        fix.gate("FLOP", stale, {"D": stale_next}, group, [stale_next])
    return fix


# Spares

def assign(design, fix, places):
    free = defaultdict(list)
    for name in design.insts:
        match = SPARE.match(name)
        if match and match.group(2) in FABRIC:
            if name not in places:
                fail(f"spare {name} has no place in the DEF")
            free[match.group(2)].append(name)
    fabric = Counter(FABRIC[kind] for kind, names in free.items() for _ in names)
    fabric_kinds = {kind: len(names) for kind, names in free.items()}

    # Real AOI22 and OAI22 roles keep enough of their kind in reserve.
    reserve = Counter(gate["role"] for gate in fix.gates if gate["role"] in ("AOI22", "OAI22"))
    where = {}
    taken = {}
    for gate in fix.gates:
        points = [places[name.lstrip("\\")] if name.lstrip("\\") in places else where[name]
                  for name in gate["near"] if name.lstrip("\\") in places or name in where]
        for net in gate["inputs"].values():
            if net in where:
                points.append(where[net])
        if not points:
            fail(f"gate {gate['name']} has nothing to sit by")
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        best = None
        for kind in KINDS[gate["role"]]:
            shared_kind = {"aoi22": "AOI22", "oai22": "OAI22"}.get(kind)
            if shared_kind and gate["role"] != shared_kind and len(free[kind]) <= reserve[shared_kind]:
                continue
            for index, spare in enumerate(free[kind]):
                sx, sy = places[spare]
                distance = abs(sx - x) + abs(sy - y)
                if best is None or distance < best[0]:
                    best = (distance, kind, index)
        if best is None:
            fail(f"no free spare for {gate['role']} {gate['name']}")
        distance, kind, index = best
        spare = free[kind].pop(index)
        if gate["role"] in ("AOI22", "OAI22"):
            reserve[gate["role"]] -= 1
        where[gate["name"]] = places[spare]
        taken[gate["name"]] = (spare, kind, distance)
    return taken, fabric, fabric_kinds


def edits(design, fix, taken, entries):
    out_net = {}
    lines = []
    for gate in fix.gates:
        spare, kind, distance = taken[gate["name"]]
        if gate["role"] == "FLOP":
            out_net[gate["name"]] = design.pins(spare)["QN"]
        else:
            out_net[gate["name"]] = gate["name"]
            lines.append(["net", gate["name"]])

    def resolve(net):
        return out_net.get(net, net)

    for gate in fix.gates:
        spare, kind, distance = taken[gate["name"]]
        tie = None
        for role_pin, spare_pins in PINS[(gate["role"], kind)].items():
            for pin in spare_pins:
                current = design.pins(spare).get(pin)
                if current is None or not current.startswith("spare_") or not current.endswith("_low"):
                    fail(f"spare {spare} pin {pin} is not on its tie")
                tie = current
                lines.append(["connect", spare, pin, resolve(gate["inputs"][role_pin])])
        if gate["role"] != "FLOP":
            lines.append(["connect", spare, "Y", gate["name"]])

    # Patch points onto the new nets
    for entry, points in enumerate(entries):
        for name, pin in points["hit_loads"]:
            lines.append(["connect", name, pin, f"t13_timer_due_{entry}"])
        for name, pin in points["patched"]:
            lines.append(["connect", name, pin, f"t13_expiring_{entry}"])
    return lines


def write_tcl(path, lines, taken, generator_line):
    with open(path, "w") as handle:
        handle.write(f"# Generated by {generator_line}; do not edit.\n")
        handle.write("set metal_edits {\n")
        for line in lines:
            handle.write("  {" + " ".join("{" + word.lstrip("\\") + "}" for word in line) + "}\n")
        handle.write("}\n")
        handle.write("set metal_spares {\n")
        for name, (spare, kind, distance) in taken.items():
            handle.write(f"  {{{name} {spare} {kind} {distance:.2f}}}\n")
        handle.write("}\n")


def write_netlist(path, text, design, lines):
    """The spare netlist with the edits, for the equivalence check."""
    pins = {name: dict(design.pins(name)) for name in {line[1] for line in lines if line[0] == "connect"}}
    for line in lines:
        if line[0] == "connect":
            pins[line[1]][line[2]] = line[3]
    new_nets = [line[1] for line in lines if line[0] == "net"]
    statement = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)(\s*)\((.*?)\);", re.S | re.M)
    header_end = text.index(");") + 2

    def replace(match):
        name = match.group(3).strip()
        if name not in pins or match.group(2) in ("wire", "input", "output"):
            return match.group(0)
        body = ",\n    ".join(f".{pin}({net})" for pin, net in pins[name].items())
        return f"{match.group(1)}{match.group(2)} {match.group(3)}{match.group(4)}({body});"

    body = statement.sub(replace, text[header_end:])
    wires = "".join(f"\n wire {net};" for net in new_nets)
    with open(path, "w") as handle:
        handle.write(text[:header_end] + wires + body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final.v of the spare revision")
    parser.add_argument("--def", dest="def_path", required=True, help="final.def of the spare revision")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="metal_edits and metal_spares for flow/metal_eco.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--edited", help="the netlist with the edits applied, for the equivalence check")
    args = parser.parse_args()

    generator = random.Random(13)
    cells = read_libs(args.lib)
    text, insts = read_netlist(args.netlist)
    design = Design(insts, cells)
    unknown = {master for master, pins in insts.values() if master not in cells and pins}
    if unknown:
        fail(f"cells without a library: {sorted(unknown)[:5]}")
    places = read_places(args.def_path)

    shared = find_shared(design, generator)
    entries = [find_entry(design, entry, shared[1], generator) for entry in range(ENTRIES)]
    fix = build_fix(design, shared, entries)
    taken, fabric, fabric_kinds = assign(design, fix, places)
    lines = edits(design, fix, taken, entries)
    write_tcl(args.tcl, lines, taken, "flow/metal_patch.py from " + args.netlist)
    if args.edited:
        write_netlist(args.edited, text, design, lines)

    # Count against the fabric
    needed = Counter()
    used_kinds = Counter()
    for gate in fix.gates:
        needed[gate["role"]] += 1
        used_kinds[taken[gate["name"]][1]] += 1
    report = []
    report.append(f"timeout_on {shared[4]}, rst {shared[0]}, ~rst {shared[1]}")
    for entry, points in enumerate(entries):
        report.append(f"entry {entry}: hit {points['hit']}, expiring QN {points['expiring_bar']}, "
                      f"next {points['next_gate']}, due {points['due_gate']}, ~rst {points['not_rst']}, "
                      f"arrival {'hit' if points['arrival_hit'] else 'miss'} {points['arrival_miss']}, valid QN {points['valid_bar']}")
    report.append("")
    report.append(f"{'role':8} {'needed':>7}")
    for role in KINDS:
        report.append(f"{role:8} {needed[role]:7d}")
    report.append("")
    report.append(f"{'kind':8} {'used':>5} {'fabric':>7}")
    for kind in FABRIC:
        report.append(f"{kind:8} {used_kinds[kind]:5d} {fabric_kinds.get(kind, 0):7d}")
    largest = max(taken.items(), key=lambda item: item[1][2])
    groups = defaultdict(list)
    for gate in fix.gates:
        groups[gate["group"]].append(taken[gate["name"]][2])
    report.append("")
    for group, distances in groups.items():
        report.append(f"{group:10} {len(distances):4d} gates, mean {sum(distances) / len(distances):6.1f} um, "
                      f"largest {max(distances):6.1f} um")
    report.append(f"largest distance {largest[1][2]:.1f} um, {largest[0]} on {largest[1][0]}")
    report.append(f"edits {len(lines)}, gates {len(fix.gates)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[ENTRIES + 1:]))


if __name__ == "__main__":
    main()
