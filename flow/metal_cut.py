#!/usr/bin/env python3
"""T13 fix of the spare scheduler at cut points found by simulation.

Rather than reading the table's gates for their shape, we simulate the whole
routed netlist on biased random states and take the nets whose function is
each entry's timer hit, the entry's arrival miss and the OR of the timeout
copy. The fix ORs a stale entry's due term into its hit net, masks the
expiring flops and the due_valid flops at their D pins in the cycle of a
change, and adds the change detect, the shared down-count and the stale
bits from spares."""

import argparse
import random
import re
import sys
from collections import Counter, defaultdict, deque

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import metal_patch as patch  # noqa: E402

ENTRIES = 8
BITS = 24
WIDTH = 256
MASK = (1 << WIDTH) - 1


patch.KINDS["INV_STRONG"] = ["inv_b"]
patch.PINS[("INV_STRONG", "inv_b")] = {"A": ["A"]}


def fail(message):
    sys.exit(f"metal_cut: {message}")


# Simulation of the whole netlist

class Simulation:
    def __init__(self, text, design, generator):
        self.design = design
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.sources = {}
        header = text[:text.index(");") + 2]
        body = text[len(header):]
        for high, low, name in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)", body, re.M):
            bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
            for bit in bits:
                self.values[bit] = 0 if name in ("scan_en", "test_mode") else generator.getrandbits(WIDTH)
        for name, (master, pins) in design.insts.items():
            cell = design.cells.get(master)
            if cell and (cell["seq"] or any(f is None for f in cell["outputs"].values())):
                for pin in cell["outputs"]:
                    if pin in pins:
                        self.values[pins[pin]] = generator.getrandbits(WIDTH)
                        self.sources[name] = pins[pin]
        self.fixed = dict(self.values)

    def set_register(self, pattern, value):
        """Sets a flop of the design to value (its QN to the complement)."""
        name = self.design.find(pattern)
        self.fixed[self.design.pins(name)["QN"]] = ~value & MASK

    def register(self, pattern):
        return ~self.values[self.design.pins(self.design.find(pattern))["QN"]] & MASK

    def run(self, overrides=None):
        """Every combinational net from the sources; overrides map a net to a function of its value."""
        design = self.design
        values = dict(self.fixed)
        pending, waiting, ready = {}, defaultdict(list), deque()
        for name, (master, pins) in design.insts.items():
            cell = design.cells.get(master)
            if cell is None or name in self.sources:
                continue
            inputs = {pins[p] for p in cell["inputs"] if p in pins}
            missing = [net for net in inputs if net not in values]
            pending[name] = len(missing)
            for net in missing:
                waiting[net].append(name)
            if not missing:
                ready.append(name)
        compiled = {}
        while ready:
            name = ready.popleft()
            master, pins = design.insts[name]
            cell = design.cells[master]
            scope = {p: values[pins[p]] for p in cell["inputs"] if p in pins}
            for pin, function in cell["outputs"].items():
                if pin not in pins or not function:
                    continue
                if (master, pin) not in compiled:
                    compiled[(master, pin)] = patch.python_function(function)
                net = pins[pin]
                value = eval(compiled[(master, pin)], {}, scope) & MASK
                if overrides and net in overrides:
                    value = overrides[net](value, values)
                values[net] = value
                for load in waiting.pop(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        self.values = values
        return values


def lanes_to_bits(words, width):
    bits = [0] * width
    for lane, word in enumerate(words):
        for bit in range(width):
            if (word >> bit) & 1:
                bits[bit] |= 1 << lane
    return bits


def follows(value, target):
    """The table's timer compare: value is target - 1."""
    same = value[0] ^ target[0]
    for bit in range(1, BITS):
        same &= ~((value[bit] ^ target[bit]) ^ (value[bit - 1] & ~target[bit - 1] & MASK)) & MASK
    return same


def reached_registers(design, net):
    """Register groups reached from a net through logic."""
    seen, stack, found = set(), [net], Counter()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in design.loads.get(current, []):
            cell = design.cells.get(design.master(name))
            if cell is None:
                found["?"] += 1
            elif cell["seq"]:
                found[re.sub(r"\[\d+\].*", "", name).lstrip("\\")] += 1
            else:
                stack.extend(design.pins(name)[p] for p in cell["outputs"] if p in design.pins(name))
    return found


def upstream_through_buffers(design, net):
    """The first net of a buffer chain that ends in net."""
    while net in design.driver and design.family(design.driver[net][0]) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        net = design.pins(design.driver[net][0])["A"]
    return net


# Cut points

def find_points(text, design, generator):
    simulation = Simulation(text, design, generator)

    # Timeout copy and timers biased so that about a third of the lanes hit
    timeouts = [generator.getrandbits(BITS) if generator.random() < 0.9 else 0 for _ in range(WIDTH)]
    for bit, value in enumerate(lanes_to_bits(timeouts, BITS)):
        simulation.set_register(rf"\\timeout\[{bit}\]\$\S+", value)
    for entry in range(ENTRIES):
        timers = []
        for lane in range(WIDTH):
            draw = generator.random()
            value = (timeouts[lane] - 1) % (1 << BITS)
            if draw < 0.4:
                pass
            elif draw < 0.8:
                value ^= 1 << generator.randrange(BITS)
            else:
                value = generator.getrandbits(BITS)
            timers.append(value)
        for bit, value in enumerate(lanes_to_bits(timers, BITS)):
            simulation.set_register(rf"\\u_table\.entry_timer\[{entry * BITS + bit}\]\$\S+", value)

    values = simulation.run()
    return simulation, values, timeouts


def entry_points(design, simulation, values, timeouts):
    """Each entry's hit net (or the net of expiring | hit) whose loads feed only its expiring flop and the due registers."""
    timeout = [simulation.register(rf"\\timeout\[{bit}\]\$\S+") for bit in range(BITS)]
    timeout_on = 0
    for value in timeout:
        timeout_on |= value
    by_value = defaultdict(list)
    for net, value in values.items():
        if net in design.driver and not design.cells[design.master(design.driver[net][0])]["seq"]:
            by_value[value].append(net)
    allowed = {"u_table.due_valid", "u_table.due_slot", "u_table.due_sender"}
    points = []
    for entry in range(ENTRIES):
        timer = [simulation.register(rf"\\u_table\.entry_timer\[{entry * BITS + bit}\]\$\S+") for bit in range(BITS)]
        expiring = simulation.register(rf"\\u_table\.entry_expiring\[{entry}\]\$\S+")
        hit = timeout_on & follows(timer, timeout)
        ones = bin(hit).count("1")
        if not WIDTH // 8 < ones < WIDTH * 7 // 8:
            fail(f"entry {entry}: the biased lanes hit {ones} times of {WIDTH}")
        chosen = None
        for kind, function in (("hit", hit), ("expiring | hit", expiring | hit)):
            roots = {upstream_through_buffers(design, net) for net in by_value.get(function, [])}
            roots = [net for net in roots if values.get(net) == function]
            for net in sorted(roots):
                reached = reached_registers(design, net)
                own = f"u_table.entry_expiring[{entry}]"
                expiring_flop = design.find(rf"\\u_table\.entry_expiring\[{entry}\]\$\S+")
                keys = set(reached) - allowed - {"u_table.entry_expiring"}
                if keys:
                    continue
                targets = [name for name, pin in design.loads[net]]
                chosen = (kind, net, reached)
                break
            if chosen:
                break
        if chosen is None:
            fail(f"entry {entry}: no net of its hit, or of expiring | hit, feeds only its expiring flop and the due registers")
        kind, net, reached = chosen
        points.append({"entry": entry, "kind": kind, "net": net, "reached": dict(reached),
                       "expiring": design.find(rf"\\u_table\.entry_expiring\[{entry}\]\$\S+"),
                       "valid": design.find(rf"\\u_table\.entry_valid\[{entry}\]\$\S+")})
    return points, timeout_on


def check_bypass(design, points):
    """No path from the timers or the copy reaches the due registers or an expiring flop but through a chosen net."""
    stops = {point["net"] for point in points}
    starts = []
    for name, (master, pins) in design.insts.items():
        if re.match(r"\\(u_table\.entry_timer|timeout)\[", name):
            starts.append(pins["QN"])
    seen, stack, leaks = set(), list(starts), Counter()
    while stack:
        net = stack.pop()
        if net in seen or net in stops:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            cell = design.cells.get(design.master(name))
            if cell is None:
                continue
            if cell["seq"]:
                if re.match(r"\\u_table\.(due_|entry_expiring)", name):
                    leaks[name] += 1
                continue
            stack.extend(design.pins(name)[p] for p in cell["outputs"] if p in design.pins(name))
    return leaks


def arrival_miss(design, entry, generator):
    """The widest net near the expiring flop's next state whose cone is the entry's slot against the banks' arrivals."""
    flop = design.find(rf"\\u_table\.entry_expiring\[{entry}\]\$\S+")
    near, frontier = set(), [design.pins(flop)["D"]]
    for _ in range(6):
        step = []
        for net in frontier:
            if net in near or net not in design.driver:
                continue
            near.add(net)
            name, pin = design.driver[net]
            cell = design.cells[design.master(name)]
            if not cell["seq"]:
                step.extend(v for p, v in design.pins(name).items() if p in cell["inputs"])
        frontier = step
    best = None
    slot_pattern = re.compile(r"\\u_table\.entry_slot\[(\d+)\]")
    for net in sorted(near):
        ends = patch.support(design, net)
        if not ends:
            continue
        slots = [end for end in ends if slot_pattern.match(end) and int(slot_pattern.match(end).group(1)) // 10 == entry]
        rest = [end for end in ends if end not in slots and not re.match(r"bank\d_arr_(slot|valid|raise)", end)]
        if len(slots) == 10 and not rest and (best is None or len(ends) > best[1]):
            best = (net, len(ends))
    if best is None:
        fail(f"entry {entry}: no arrival compare of the entry's slot near its next state")
    net = best[0]
    cut = {}
    for end in patch.support(design, net):
        cut[design.pins(end)["QN"] if end in design.insts else end] = generator.getrandbits(WIDTH)
    value = design.simulate([net], cut)[0]
    ones = bin(value).count("1")
    if WIDTH // 4 < ones < WIDTH * 3 // 4:
        fail(f"entry {entry}: {net} is neither a miss nor a hit of the arrival on random slots")
    return net, ones <= WIDTH // 4


def build_fix(design, shared, points):
    rst_net, not_rst, timeout_bar, config, timeout_on = shared
    fix = patch.Fix()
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
        nxt = []
        for index in range(0, len(level), 2):
            pair = level[index:index + 2]
            name = f"t13_change_{depth}_{index // 2}"
            if len(pair) == 1:
                nxt.append(fix.gate("INV", name, {"A": pair[0]}, "change", pair))
            else:
                nxt.append(fix.gate(role, name, {"A": pair[0], "B": pair[1]}, "change", pair))
        level = nxt
        inverted = not inverted
        depth += 1
    if not inverted:
        fail("the change tree ends in the wrong polarity")
    change = fix.gate("BUF", "t13_timeout_change", {"A": level[0]}, "change", [level[0]])
    change_bar = fix.gate("INV", "t13_timeout_change_n", {"A": level[0]}, "change", [level[0]])

    # Down-count since a change, held in the flops' QN
    count_change = [fix.gate("BUF", f"t13_count_change_{g}", {"A": change}, "count", copy_flops) for g in range(3)]
    count_keep = [fix.gate("BUF", f"t13_count_keep_{g}", {"A": change_bar}, "count", copy_flops) for g in range(3)]
    count = [f"t13_count_{bit}" for bit in range(BITS)]

    # Borrow of the decrement, zeros_below[i] = no bit below i set. A ripple
    # through 22 spread spares took over 2 ns, so the bits go in groups of
    # four with a prefix over the groups.
    def and2(name, a, b, near):
        return fix.gate("INV", name, {"A": fix.gate("NAND2", name + "_n", {"A": a, "B": b}, "count", near)},
                        "count", near)

    clear = [fix.gate("INV", f"t13_count_clear_{bit}", {"A": count[bit]}, "count", copy_flops) for bit in range(BITS)]
    zeros_below = {}
    local, whole = {}, {}
    for group in range(BITS // 4):
        bit = 4 * group
        low = fix.gate("NAND2", f"t13_count_any_{group}_low", {"A": clear[bit], "B": clear[bit + 1]}, "count", [clear[bit]])
        high = fix.gate("NAND2", f"t13_count_any_{group}_high", {"A": clear[bit + 2], "B": clear[bit + 3]}, "count",
                        [clear[bit + 2]])
        local[group] = {1: clear[bit],
                        2: fix.gate("INV", f"t13_count_clear_{group}_2", {"A": low}, "count", [low]),
                        3: fix.gate("NOR2", f"t13_count_clear_{group}_3", {"A": low, "B": count[bit + 2]}, "count", [low])}
        whole[group] = fix.gate("NOR2", f"t13_count_clear_{group}_4", {"A": low, "B": high}, "count", [low, high])
    prefix = {1: whole[0]}
    prefix[2] = and2("t13_count_prefix_2", whole[0], whole[1], [whole[1]])
    prefix[3] = and2("t13_count_prefix_3", prefix[2], whole[2], [whole[2]])
    upper = and2("t13_count_pair_23", whole[2], whole[3], [whole[3]])
    prefix[4] = and2("t13_count_prefix_4", prefix[2], upper, [whole[3]])
    prefix[5] = and2("t13_count_prefix_5", prefix[4], whole[4], [whole[4]])
    for group in range(BITS // 4):
        bit = 4 * group
        if group:
            zeros_below[bit] = prefix[group]
        for k in (1, 2, 3):
            if group:
                zeros_below[bit + k] = and2(f"t13_count_zero_{bit + k}", prefix[group], local[group][k],
                                            [local[group][k]])
            else:
                zeros_below[k] = local[0][k]
    decrement = {0: zeros_below[1]}
    for bit in range(1, BITS):
        decrement[bit] = fix.gate("XOR2", f"t13_count_less_{bit}", {"A": count[bit], "B": zeros_below[bit]},
                                  "count", [zeros_below[bit]])
    for bit in range(BITS):
        group = bit // 8
        # A buffer on the input's short path to the count, for hold at the fast corner
        delayed = fix.gate("BUF", f"t13_config_delay_{bit}", {"A": config[bit][1]}, "count", [config[bit][0]])
        load = fix.gate("AOI22", f"t13_count_load_{bit}",
                        {"A1": count_change[group], "A2": delayed, "B1": count_keep[group], "B2": decrement[bit]},
                        "count", [config[bit][0], timeout_bar[bit][0]])
        fix.gate("FLOP", count[bit], {"D": load}, "count", [load])

    # change_due, registered: at the next edge the count is 1 if a change
    # loads 1 or the count now stands at 2 with no change, and the copy is
    # nonzero. Combinational, it added 600 ps to the hit paths.
    def all_right(prefix, wrong):
        level, inverted, depth = list(wrong), False, 0
        while len(level) > 3:
            role = "NAND2" if inverted else "NOR2"
            nxt = []
            for index in range(0, len(level), 2):
                pair = level[index:index + 2]
                near = [design.driver[net][0] if net in design.driver else net for net in pair]
                nxt.append(fix.gate(role, f"{prefix}_{depth}_{index // 2}", {"A": pair[0], "B": pair[1]}, "count", near))
            level = nxt
            inverted = not inverted
            depth += 1
        if len(level) != 3 or inverted is not True:
            fail(f"the {prefix} compare ends in an unexpected shape")
        return level

    two = all_right("t13_count_two", [count[0], clear[1]] + count[2:])
    config_low = fix.gate("INV", "t13_config_low", {"A": config[0][1]}, "count", [config[0][0]])
    one = all_right("t13_config_one", [config_low] + [config[bit][1] for bit in range(1, BITS)])
    two_high = fix.gate("NAND2", "t13_count_two_high", {"A": two[0], "B": two[1]}, "count", two[:2])
    two_low = fix.gate("NAND2", "t13_count_two_low", {"A": two[2], "B": timeout_on}, "count", [two[2]])
    counted = fix.gate("NOR2", "t13_count_two_on", {"A": two_high, "B": two_low}, "count", [two_high, two_low])
    one_high = fix.gate("NAND2", "t13_config_one_high", {"A": one[0], "B": one[1]}, "count", one[:2])
    one_last = fix.gate("INV", "t13_config_one_last_n", {"A": one[2]}, "count", [one[2]])
    loaded = fix.gate("NOR2", "t13_config_one", {"A": one_high, "B": one_last}, "count", [one_high])
    due_n = fix.gate("AOI22", "t13_change_due_next_n",
                     {"A1": count_keep[0], "A2": counted, "B1": count_change[0], "B2": loaded}, "count", [counted, loaded])
    due_next = fix.gate("INV", "t13_change_due_next", {"A": due_n}, "count", [due_n])
    due_store = fix.gate("NAND2", "t13_change_due_store", {"A": due_next, "B": not_rst}, "count", [due_next])
    change_due = "t13_change_due"
    fix.gate("FLOP", change_due, {"D": due_store}, "count", [due_store])

    # due_valid is cleared in the cycle of a change
    for point in points["due_valid"]:
        k, flop, old = point
        bar = fix.gate("INV", f"t13_due_valid_old_n_{k}", {"A": old}, "due", [flop])
        fix.gate("NOR2", f"t13_due_valid_next_{k}", {"A": bar, "B": change}, "due", [flop])

    # Entries
    for point in points["entries"]:
        entry = point["entry"]
        group = f"entry_{entry}"
        near = [point["expiring"], point["valid"]]
        local_change = fix.gate("BUF", f"t13_change_{entry}", {"A": change}, group, near)
        local_keep = fix.gate("BUF", f"t13_keep_{entry}", {"A": change_bar}, group, near)
        local_due = fix.gate("BUF", f"t13_due_{entry}", {"A": change_due}, group, near)
        stale = f"t13_stale_{entry}"

        # hit | stale & change_due on the hit net's loads
        held = fix.gate("AOI22", f"t13_hit_or_stale_n_{entry}",
                        {"A1": point["net"], "A2": point["net"], "B1": stale, "B2": local_due}, group, [name for name, pin in point["loads"]])
        fix.gate("INV_STRONG", f"t13_hit_or_stale_{entry}", {"A": held}, group, [name for name, pin in point["loads"]])

        # expiring is cleared in the cycle of a change
        valid_change = fix.gate("NOR2", f"t13_valid_change_{entry}", {"A": local_keep, "B": point["valid_bar"]},
                                group, near)
        old_bar = fix.gate("INV", f"t13_expiring_old_n_{entry}", {"A": point["expiring_d"]}, group, near)
        fix.gate("NOR2", f"t13_expiring_next_{entry}", {"A": old_bar, "B": valid_change}, group, near)

        # entry_stale, held as the flop's QN: set by a change while valid,
        # cleared by rst, an arrival or leaving the table
        miss = point["arrival"]
        if point["arrival_hit"]:
            miss = fix.gate("INV", f"t13_arrival_miss_{entry}", {"A": miss}, group, near)
        keep = fix.gate("NAND2", f"t13_stale_hold_{entry}", {"A": not_rst, "B": miss}, group, near)
        live = fix.gate("NOR2", f"t13_stale_live_{entry}", {"A": keep, "B": point["valid_bar"]}, group, near)
        stale_next = fix.gate("OAI22", f"t13_stale_next_{entry}",
                              {"A1": stale, "A2": local_change, "B1": live, "B2": live}, group, near)
        fix.gate("FLOP", stale, {"D": stale_next}, group, [stale_next])
    return fix


def edits(design, fix, taken, points):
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
        for role_pin, spare_pins in patch.PINS[(gate["role"], kind)].items():
            for pin in spare_pins:
                current = design.pins(spare).get(pin)
                if current is None or not current.startswith("spare_") or not current.endswith("_low"):
                    fail(f"spare {spare} pin {pin} is not on its tie")
                lines.append(["connect", spare, pin, resolve(gate["inputs"][role_pin])])
        if gate["role"] != "FLOP":
            lines.append(["connect", spare, "Y", gate["name"]])

    # Cut points onto the new nets
    for point in points["entries"]:
        entry = point["entry"]
        for name, pin in point["loads"]:
            lines.append(["connect", name, pin, f"t13_hit_or_stale_{entry}"])
        lines.append(["connect", point["expiring"], "D", f"t13_expiring_next_{entry}"])
    for k, flop, old in points["due_valid"]:
        lines.append(["connect", flop, "D", f"t13_due_valid_next_{k}"])
    return lines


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
    cells = patch.read_libs(args.lib)
    text, insts = patch.read_netlist(args.netlist)
    design = patch.Design(insts, cells)
    unknown = {master for master, pins in insts.values() if master not in cells and pins}
    if unknown:
        fail(f"cells without a library: {sorted(unknown)[:5]}")
    places = patch.read_places(args.def_path)

    simulation, values, timeouts = find_points(text, design, generator)
    entries, timeout_on_value = entry_points(design, simulation, values, timeouts)
    leaks = check_bypass(design, entries)
    if leaks:
        fail(f"the timers reach {sorted(leaks)[:4]} around the chosen nets")
    shared = patch.find_shared(design, generator)
    for point in entries:
        entry = point["entry"]
        # The hit's own buffers are passed by, so the new gates take their place on the path.
        point["loads"] = patch.sinks(design, point["net"])
        point["expiring_d"] = design.pins(point["expiring"])["D"]
        point["valid_bar"] = design.pins(point["valid"])["QN"]
        point["arrival"], point["arrival_hit"] = arrival_miss(design, entry, generator)
    due_valid = []
    for k in range(3):
        flop = design.find(rf"\\u_table\.due_valid\[{k}\]\$\S+")
        due_valid.append((k, flop, design.pins(flop)["D"]))
    points = {"entries": entries, "due_valid": due_valid}

    fix = build_fix(design, shared, points)
    taken, fabric, fabric_kinds = patch.assign(design, fix, places)
    lines = edits(design, fix, taken, points)
    patch.write_tcl(args.tcl, lines, taken, "flow/metal_cut.py from " + args.netlist)
    if args.edited:
        patch.write_netlist(args.edited, text, design, lines)

    # Count against the fabric
    needed = Counter(gate["role"] for gate in fix.gates)
    used_kinds = Counter(taken[gate["name"]][1] for gate in fix.gates)
    report = [f"timeout_on {shared[4]}, rst {shared[0]}, ~rst {shared[1]}"]
    for point in entries:
        report.append(f"entry {point['entry']}: {point['kind']} {point['net']} ({len(point['loads'])} loads), "
                      f"expiring D {point['expiring_d']}, valid QN {point['valid_bar']}, "
                      f"arrival {'hit' if point['arrival_hit'] else 'miss'} {point['arrival']}")
    for k, flop, old in due_valid:
        report.append(f"due_valid[{k}]: D {old}")
    report.append("")
    report.append(f"{'role':8} {'needed':>7}")
    for role in patch.KINDS:
        report.append(f"{role:8} {needed[role]:7d}")
    report.append("")
    report.append(f"{'kind':8} {'used':>5} {'fabric':>7}")
    for kind in patch.FABRIC:
        report.append(f"{kind:8} {used_kinds[kind]:5d} {fabric_kinds.get(kind, 0):7d}")
    groups = defaultdict(list)
    for gate in fix.gates:
        groups[gate["group"]].append(taken[gate["name"]][2])
    report.append("")
    for group, distances in groups.items():
        report.append(f"{group:10} {len(distances):4d} gates, mean {sum(distances) / len(distances):6.1f} um, "
                      f"largest {max(distances):6.1f} um")
    largest = max(taken.items(), key=lambda item: item[1][2])
    report.append(f"largest distance {largest[1][2]:.1f} um, {largest[0]} on {largest[1][0]}")
    report.append(f"edits {len(lines)}, gates {len(fix.gates)}, spares used {len(taken)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
