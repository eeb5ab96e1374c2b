#!/usr/bin/env python3
"""Spare table of a routed level: every spare cell with its place, clock, scan position and state.

A spare is tied while every input is on its module's tie net (spare_KKK_low)
and no output drives anything, the flops' clock, scan enable and scan chain
aside. Once a metal-only fix has taken a spare, its row says used and names
the nets that its outputs drive. A flop's chain and position are found by
walking back from its SI through buffers, inverters and lockup latches to the
QN of the flop before it, and so on to the chain's scan input, which counts
as position 0. Where a chain of the top passes through a partition, the walk
goes on from the partition's scan input of the same bit, so positions count
the level's own flops only.

Where a module drives its flops' clock and scan enable through its own
BUFx2 and BUFx4 (the top), the flops' clock_net is the leaf on the BUFx2's
input, and the two buffers' rows say driver: they are not free for a fix.
A module out of every leaf's reach clocks its flops from a nearby module's
BUFx2, and its own BUFx2 stays tied.
"""

import argparse
import csv
import re
import shlex
import sys

from spare_coverage import KINDS, Layout, LayoutError, module_name, read_lefs, spare_modules

PASS_THROUGH = {re.compile(r"^(BUF|HB\d|INV)x"): ("Y", "A"), re.compile(r"^(DLL|DHL)x"): ("Q", "D")}
SCAN_FLOP = re.compile(r"^SDFH")
FLOP_SCAN_PINS = {"CLK", "SE", "SI"}
SPARE_BUF_A = re.compile(r"^(?:.*/)?spare_\d{3}_buf_a$")
SPARE_BUF_B = re.compile(r"^(?:.*/)?spare_\d{3}_buf_b$")
SPARE_FLOP = re.compile(r"^(?:.*/)?spare_\d{3}_flop_[ab]$")
COLUMNS = ["instance", "cell", "x_um", "y_um", "orient", "clock_net", "clock_driver",
           "chain", "position", "state", "drives"]


class Tracer:
    def __init__(self, layout, macros, scan_in):
        self.layout = layout
        self.macros = macros
        self.scan_in = scan_in
        self.places = {}

    def driver(self, net):
        """The cell output on a net, or else its port."""
        members = self.layout.nets.get(net, [])
        for inst, pin in members:
            master = self.layout.components.get(inst, ("",))[0]
            if inst != "PIN" and pin in self.macros.get(master, {}).get("outputs", ()):
                return inst, pin
        ports = [(inst, pin) for inst, pin in members if inst == "PIN"]
        return ports[0] if ports else None

    def back(self, net):
        """The scan input port or scan flop whose output reaches this net."""
        for _ in range(4096):
            source = self.driver(net)
            if source is None:
                raise LayoutError(f"net {net} has no driver")
            inst, pin = source
            if inst == "PIN":
                if re.fullmatch(rf"{re.escape(self.scan_in)}(\[\d+\])?", pin):
                    return ("port", pin)
                raise LayoutError(f"net {net} comes from port {pin}, which is no scan input")
            master = self.layout.components[inst][0]
            if SCAN_FLOP.match(master) and pin == "QN":
                return ("flop", inst)
            follow = None
            for pattern, (output, data) in PASS_THROUGH.items():
                if pattern.match(master) and pin == output:
                    follow = data
            bit = re.fullmatch(r"\w+(\[\d+\])", pin)
            if follow is None and self.macros[master]["block"] and bit:
                follow = self.scan_in + bit.group(1)
            if follow is None:
                raise LayoutError(f"net {net} is driven by {inst}/{pin} ({master}), no scan element")
            net = self.layout.pin_net.get((inst, follow))
            if net is None:
                raise LayoutError(f"{inst}/{follow} is on no net")
        raise LayoutError(f"no scan input within 4096 steps back from net {net}")

    def place(self, flop):
        """Chain and position of a scan flop, through the flops before it."""
        walk = []
        current = flop
        while current not in self.places:
            if current in walk:
                raise LayoutError(f"the chain through {flop} closes on itself at {current}")
            walk.append(current)
            net = self.layout.pin_net.get((current, "SI"))
            if net is None:
                raise LayoutError(f"{current} has no net on SI")
            kind, name = self.back(net)
            if kind == "port":
                self.places[name] = (name, 0)
                current = name
                break
            current = name
        chain, position = self.places[current]
        for name in reversed(walk):
            position += 1
            self.places[name] = (chain, position)
        return self.places[flop]


def local_driver(layout, name, kind):
    """The module's own net that a buffer drives as its flops' clock or scan enable, or None."""
    own = {"buf_a": ("clock", "CLK"), "buf_b": ("scan_en", "SE")}.get(kind)
    if own is None:
        return None
    prefix = name[:-len(kind)]
    net = layout.pin_net.get((name, "Y"))
    if net != prefix + own[0]:
        return None
    for inst, pin in layout.nets[net]:
        if (inst, pin) == (name, "Y"):
            continue
        # a module's clock may serve the flops of modules beside it
        flop = pin == own[1] and (inst in (prefix + "flop_a", prefix + "flop_b")
                                  or (kind == "buf_a" and SPARE_FLOP.match(inst)))
        # a module's scan enable may feed other modules' BUFx4
        chained = kind == "buf_b" and inst != name and SPARE_BUF_B.match(inst) and pin == "A"
        if not (flop or chained):
            return None
    return net


def state(layout, macros, name, kind, tie_net):
    """Tied, driver of its own module, or used with the nets that the cell's outputs drive."""
    master = layout.components[name][0]
    inputs = macros[master]["inputs"]
    outputs = macros[master]["outputs"]
    driven = local_driver(layout, name, kind)
    if driven is not None:
        return "driver", driven
    drives = []
    free = False
    for pin in sorted(outputs):
        net = layout.pin_net.get((name, pin))
        if net is None:
            continue
        loads = [(inst, load) for inst, load in layout.nets[net] if (inst, load) != (name, pin)]
        if kind == "tie":
            own = [inst for inst, _ in loads if inst.startswith(name[:-len("tie")])]
            free = free or net != tie_net or len(own) != len(loads)
        elif kind.startswith("flop") and pin == "QN":
            free = free or any(load != "SI" and not any(p.match(layout.components.get(inst, ("",))[0])
                                                       for p in PASS_THROUGH) for inst, load in loads)
        else:
            free = free or bool(loads)
        if loads:
            drives.append(net)
    for pin in sorted(inputs):
        if kind.startswith("flop") and pin in FLOP_SCAN_PINS:
            continue
        if layout.pin_net.get((name, pin)) != tie_net:
            free = True
    if not free:
        return "tied", "-"
    return "used", " ".join(drives) or "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, memory and partition LEFs")
    parser.add_argument("-o", "--out", required=True, help="CSV file to write")
    parser.add_argument("--scan-in", default="scan_in", help="scan input ports, as in the level's settings")
    parser.add_argument("--command", help="how the header names the command (default: this one)")
    parser.add_argument("--source", help="how the header names the DEF (default: its path)")
    args = parser.parse_args()
    command = args.command or shlex.join(["python3", "flow/spare_table.py"] + sys.argv[1:])

    try:
        macros = read_lefs(args.lef)
        layout = Layout(args.def_path, nets=True)
        unknown = sorted({master for master, *_ in layout.components.values() if master not in macros})
        if unknown:
            raise LayoutError(f"no LEF for {len(unknown)} masters, such as {unknown[0]}")
        modules = spare_modules(layout)
        if not modules:
            raise LayoutError(f"{args.def_path} holds no spare cell")
        tracer = Tracer(layout, macros, args.scan_in)
        order = list(KINDS)
        rows = []
        for key, kinds in modules.items():
            tie_net = None
            for tie in kinds.get("tie", []):
                tie_net = layout.pin_net.get((tie, "L"))
            tie_net = tie_net or module_name(key) + "_low"
            for kind in sorted(kinds, key=lambda kind: (order.index(kind) if kind in order else len(order), kind)):
                for name in kinds[kind]:
                    master, x, y, orient = layout.components[name]
                    if x is None:
                        raise LayoutError(f"{name} is not placed")
                    clock_net = clock_driver = chain = position = "-"
                    if SCAN_FLOP.match(master):
                        clock_net = layout.pin_net.get((name, "CLK"))
                        if clock_net is None:
                            raise LayoutError(f"{name} has no net on CLK")
                        source = tracer.driver(clock_net)
                        if source is not None and SPARE_BUF_A.match(source[0]) \
                                and local_driver(layout, source[0], "buf_a") == clock_net:
                            clock_net = layout.pin_net.get((source[0], "A"))
                            if clock_net is None:
                                raise LayoutError(f"{source[0]} has no net on A")
                            source = tracer.driver(clock_net)
                        clock_driver = "-" if source is None else (
                            f"port {source[1]}" if source[0] == "PIN" else source[0])
                        try:
                            chain, position = tracer.place(name)
                        except LayoutError as error:
                            raise LayoutError(f"the chain of {name} cannot be traced: {error}")
                    status, drives = state(layout, macros, name, kind, tie_net)
                    rows.append([name, master, f"{x:.3f}", f"{y:.3f}", orient, clock_net, clock_driver,
                                 chain, position, status, drives])
    except LayoutError as error:
        print(f"spare_table: FAIL {error}")
        sys.exit(1)

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Generated by '{command}' from {args.source or args.def_path}; do not edit.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    used = sum(row[9] == "used" for row in rows)
    drivers = sum(row[9] == "driver" for row in rows)
    local = f", {drivers} drive the flops of their own module" if drivers else ""
    print(f"spare_table: {len(rows)} spares in {len(modules)} modules, {used} used{local}, written to {args.out}")


if __name__ == "__main__":
    main()
