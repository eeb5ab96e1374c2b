#!/usr/bin/env python3
"""Scan chains of the routed netlists as a STIL ScanStructures block and a table.

Each chain is followed from its scan_in port through buffers, inverters,
scan flops, lockup latches and the partitions' own chains to its scan_out
port, and every flop's clock is followed back through the clock tree to a
clock port of the top. The run stops on a chain that breaks, ends on another
port or meets a cell twice, and on a scan flop that no chain passes."""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

# Kit cells by name: a scan flop shifts from SI to its inverted output QN,
# a lockup latch passes D to Q, and a clock gate passes CLK to GCLK.
SCAN_FLOP = re.compile(r"^SDF([HL])x\d")
LOCKUP = re.compile(r"^D([HL])Lx\d")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, bits)
        self.instances = {}      # name -> (master, {pin bit: net})
        self.alias = {}
        self.loads = {}
        self.drivers = {}

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def bit_list(words):
    """Net bits of a connection or an assign side, most significant first."""
    bits, at = [], 0
    while at < len(words):
        word = words[at]
        if word in ("{", "}", ","):
            at += 1
        elif re.match(r"\d+'", word):
            bits.extend([f"const:{word}"] * int(word.split("'")[0]))
            at += 1
        elif words[at + 1:at + 2] == ["["] and words[at + 3:at + 4] == ["]"]:
            bits.append(f"{word}[{words[at + 2]}]")
            at += 4
        elif words[at + 1:at + 2] == ["["] and words[at + 3:at + 4] == [":"]:
            high, low = int(words[at + 2]), int(words[at + 4])
            step = -1 if high >= low else 1
            bits.extend(f"{word}[{index}]" for index in range(high, low + step, step))
            at += 6
        else:
            bits.append(word)
            at += 1
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        stream = tokens(Path(path).read_text())
        for token in stream:
            if token != "module":
                continue
            module = Module(next(stream))
            modules[module.name] = module
            while next(stream) != ";":
                pass
            statement = []
            for token in stream:
                if token == "endmodule":
                    break
                statement.append(token)
                if token == ";":
                    parse_statement(module, statement)
                    statement = []
    return modules


def parse_statement(module, words):
    head = words[0]
    if head in ("input", "output", "inout", "wire"):
        rest = words[1:-1]
        bits = None
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
            rest = rest[5:]
        if head == "wire":
            return
        for name in rest:
            if name != ",":
                module.ports[name] = (head, bits)
        return
    if head == "assign":
        joined = words[1:-1]
        split = joined.index("=")
        left, right = bit_list(joined[:split]), bit_list(joined[split + 1:])
        if len(left) != len(right):
            raise SystemExit(f"scan_chains: {module.name}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            if target != source:
                module.alias[target] = source
        return
    master, instance = words[0], words[1]
    connections, at = {}, 3
    while at < len(words):
        if words[at] != ".":
            at += 1
            continue
        pin, depth, end = words[at + 1], 0, at + 2
        while True:
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            if depth == 0:
                break
            end += 1
        connections[pin] = bit_list(words[at + 3:end])
        at = end + 1
    module.instances[instance] = (master, connections)


def connect(modules):
    """Pin bits of every instance, with loads and drivers of every net."""
    for module in modules.values():
        for instance, (master, connections) in module.instances.items():
            pins = {}
            for pin, bits in connections.items():
                if master in modules and modules[master].ports.get(pin, (None, None))[1] is not None:
                    width = modules[master].ports[pin][1]
                    if len(bits) != len(width):
                        raise SystemExit(f"scan_chains: {module.name}/{instance}.{pin} has {len(bits)} bits, "
                                         f"{master} declares {len(width)}")
                    for index, net in zip(width, bits):
                        pins[f"{pin}[{index}]"] = net
                elif len(bits) == 1:
                    pins[pin] = bits[0]
            module.instances[instance] = (master, pins)
            for pin, net in pins.items():
                net = module.root(net)
                if master in modules:
                    output = modules[master].ports[pin.split("[")[0]][0] == "output"
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    module.drivers[net] = (instance, pin)
                else:
                    module.loads.setdefault(net, []).append((instance, pin))


def scan_outputs(modules):
    for module in modules.values():
        module.scan_outputs = {}
        if module.ports.get("scan_out", ("",))[0] == "output":
            for bit in port_bits(module, "scan_out"):
                module.scan_outputs[module.root(bit)] = bit


def port_bits(module, name):
    direction, bits = module.ports[name]
    return [name] if bits is None else [f"{name}[{index}]" for index in bits]


class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.clocks = {}

    def clock_of(self, frames, net):
        """(top clock port, inverted) of a net inside the instance path given by frames."""
        key = (tuple(name for _, name in frames), net)
        if key in self.clocks:
            return self.clocks[key]
        module = self.modules[frames[-1][0].instances[frames[-1][1]][0]] if frames else self.modules[self.top]
        inverted, seen = False, set()
        while True:
            net = module.root(net)
            if net in seen:
                raise ValueError(f"clock loop at {net}")
            seen.add(net)
            if module.ports.get(re.sub(r"\[\d+\]$", "", net), ("",))[0] == "input":
                if not frames:
                    result = (net, inverted)
                    break
                parent, instance = frames[-1]
                port, flip = self.clock_of(frames[:-1], parent.instances[instance][1][net])
                result = (port, inverted ^ flip)
                break
            if net not in module.drivers:
                raise ValueError(f"clock net {net} of {module.name} has no driver")
            instance, pin = module.drivers[net]
            master, pins = module.instances[instance]
            if BUFFER.match(master):
                net = pins["A"]
            elif INVERTER.match(master):
                net, inverted = pins["A"], not inverted
            elif CLOCK_GATE.match(master):
                net = pins["CLK"]
            else:
                raise ValueError(f"clock net {net} of {module.name} comes from {master} {instance}")
        self.clocks[key] = result
        return result

    def next_link(self, module, net):
        queue, seen = deque([(net, False)]), set()
        while queue:
            net, inverted = queue.popleft()
            net = module.root(net)
            if net in seen:
                continue
            seen.add(net)
            if net in module.scan_outputs:
                return ("out", module.scan_outputs[net], inverted)
            loads = module.loads.get(net, [])
            for instance, pin in loads:
                master = module.instances[instance][0]
                if pin == "SI" and SCAN_FLOP.match(master):
                    return ("flop", instance, inverted)
                if pin == "D" and LOCKUP.match(master):
                    return ("lockup", instance, inverted)
                if pin.startswith("scan_in[") and master in self.modules:
                    return ("down", (instance, pin), inverted)
            for instance, pin in loads:
                master, pins = module.instances[instance]
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    queue.append((pins["Y"], inverted ^ bool(INVERTER.match(master))))
        return None

    def chain(self, port):
        """Cells of one chain from its scan input port, in shift order."""
        top = self.modules[self.top]
        module, net, frames = top, port, []
        cells, seen, inverted = [], set(), False
        while True:
            link = self.next_link(module, net)
            where = "/".join(name for _, name in frames) or self.top
            if link is None:
                raise ValueError(f"{port} breaks in {where} after {len(cells)} cells at net {net}")
            kind, item, flip = link
            inverted ^= flip
            if kind == "out":
                if frames:
                    parent, instance = frames.pop()
                    module, net = parent, parent.instances[instance][1][item]
                    continue
                return cells, item, inverted
            if kind == "down":
                instance, pin = item
                frames.append((module, instance))
                module = self.modules[module.instances[instance][0]]
                net = pin
                continue
            path = "/".join([name for _, name in frames] + [item])
            if path in seen:
                raise ValueError(f"{port} meets {path} twice")
            seen.add(path)
            master, pins = module.instances[item]
            clock, clock_inverted = self.clock_of(frames, pins["CLK"])
            if kind == "flop":
                rising = SCAN_FLOP.match(master).group(1) == "H"
                edge = "rise" if rising != clock_inverted else "fall"
                cells.append(("flop", path, master, clock, edge, inverted))
                inverted = not inverted
                net = pins["QN"]
            else:
                open_high = LOCKUP.match(master).group(1) == "H"
                phase = "high" if open_high != clock_inverted else "low"
                cells.append(("lockup", path, master, clock, phase, inverted))
                net = pins["Q"]


def count_flops(modules, name):
    module = modules[name]
    total = 0
    for master, _ in module.instances.values():
        if SCAN_FLOP.match(master):
            total += 1
        elif master in modules:
            total += count_flops(modules, master)
    return total


def plain_flops(modules, name):
    module = modules[name]
    total = 0
    for master, _ in module.instances.values():
        if re.match(r"^DFF", master):
            total += 1
        elif master in modules:
            total += plain_flops(modules, master)
    return total


def quoted(name):
    return '"' + name.replace('"', '\\"') + '"'


def write_stil(path, design, revision, chains, clocks):
    lines = [
        "STIL 1.0;",
        "",
        "// " + f"Scan chains of {design}, {revision} revision, generated by flow/scan_chains.py from the routed "
        "netlists.",
        "// Cells are named by instance path with / between levels. A ! before a cell means that the",
        "// bit it captures is the inverse of the previous cell's (or of the scan input for the first).",
        "// Lockup latches hold no bit of their own and stand as comments where the chain passes them.",
        "",
        "Signals {",
    ]
    signals = sorted(set(clocks) | {"scan_en", "test_mode"})
    for name in signals:
        lines.append(f"  {quoted(name)} In;")
    for number, (port, out, cells, inverted) in enumerate(chains):
        lines.append(f"  {quoted(port)} In;")
        lines.append(f"  {quoted(out)} Out;")
    lines += ["}", "", "ScanStructures {"]
    for number, (port, out, cells, inverted) in enumerate(chains):
        flops = [cell for cell in cells if cell[0] == "flop"]
        masters = sorted({cell[3] for cell in flops})
        lines += [
            f"  ScanChain \"chain{number}\" {{",
            f"    ScanLength {len(flops)};",
            f"    ScanIn {quoted(port)};",
            f"    ScanOut {quoted(out)};",
            f"    ScanInversion {1 if inverted else 0};",
            f"    ScanMasterClock {' '.join(quoted(name) for name in masters)};",
            "    ScanCells",
        ]
        previous = False
        for kind, name, master, clock, edge, inverted_here in cells:
            if kind == "lockup":
                lines.append(f"      // lockup latch {name} ({master}), open while {clock} is {edge}")
                continue
            mark = "!" if inverted_here != previous else ""
            lines.append(f"      {mark}{quoted(name)}")
            previous = inverted_here
        lines += ["    ;", "  }"]
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the top's and the partitions' routed netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top} in {' '.join(args.netlists)}")
    connect(modules)
    scan_outputs(modules)
    top = modules[args.top]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        sys.exit(f"scan_chains: {args.top} has no scan_in and scan_out ports")

    tracer = Tracer(modules, args.top)
    chains, faults = [], []
    for port in sorted(port_bits(top, "scan_in"), key=lambda bit: int(re.sub(r"\D", "", bit) or 0)):
        try:
            cells, out, inverted = tracer.chain(port)
        except ValueError as error:
            faults.append(str(error))
            continue
        if out != port.replace("scan_in", "scan_out"):
            faults.append(f"{port} ends at {out}")
        chains.append((port, out, cells, inverted))

    total = count_flops(modules, args.top)
    traced = sum(1 for _, _, cells, _ in chains for cell in cells if cell[0] == "flop")
    if traced != total:
        faults.append(f"{traced} flops on the traced chains against {total} scan flops in the netlists")
    plain = plain_flops(modules, args.top)
    if plain:
        faults.append(f"{plain} flops without scan")
    if faults:
        for fault in faults:
            print(f"scan_chains: {fault}")
        sys.exit(1)

    rows = ["chain\tposition\tkind\tinstance\tcell\tclock\tedge\tinverted"]
    clocks = set()
    for number, (port, out, cells, inverted) in enumerate(chains):
        position = 0
        for kind, path, master, clock, edge, inverted_here in cells:
            clocks.add(clock)
            place = "-" if kind == "lockup" else str(position)
            rows.append(f"{number}\t{place}\t{kind}\t{path}\t{master}\t{clock}\t{edge}\t{int(inverted_here)}")
            position += kind == "flop"
    Path(args.table).write_text("\n".join(rows) + "\n")
    write_stil(args.stil, args.top, args.revision, chains, clocks)

    for number, (port, out, cells, inverted) in enumerate(chains):
        flops = sum(1 for cell in cells if cell[0] == "flop")
        lockups = len(cells) - flops
        print(f"scan_chains: chain {number}, {port} to {out}: {flops} flops, {lockups} lockup latches, "
              f"{'inverted' if inverted else 'same polarity'}")
    print(f"scan_chains: {traced} flops on {len(chains)} chains")


if __name__ == "__main__":
    main()
