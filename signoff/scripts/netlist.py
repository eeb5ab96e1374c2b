"""Structural netlists of the levels, and the kit's cell models for simulating them."""

import re
from pathlib import Path

from checks import PLATFORM, ROOT

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
LOCKUP = re.compile(r"^D[HL]Lx\d")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^INVx")


def split_top_level(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        name, _, rest = token.partition(" ")
        return name + rest.strip()
    return re.sub(r"\s+", "", token)


class Module:
    """One flat module: ports, instances with their pin nets, and the loads of every net."""

    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
        if not header:
            raise ValueError(f"{path}: no module")
        self.name = header.group(1)
        self.widths = {}
        self.directions = {}
        body = text[header.end():text.rindex("endmodule")]
        for direction, high, low, names in re.findall(
                r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = net_name(name)
                if high:
                    self.widths[name] = (int(high), int(low))
                if direction != "wire":
                    self.directions[name] = direction
        self.alias = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            left_bits, right_bits = self.bits(left), self.bits(right)
            if len(left_bits) == len(right_bits):
                for a, b in zip(left_bits, right_bits):
                    if not re.match(r"^\d+'[bh]", b):
                        self.join(a, b)
        self.instances = {}
        self.loads = {}
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
        for master, name, connections in statement.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = net_name(name)
            pins = {}
            for connection in split_top_level(connections):
                match = re.match(r"\.(\w+)\s*\((.*)\)$", connection, re.S)
                if not match:
                    raise ValueError(f"{path}: unread connection '{connection[:60]}' of {name}")
                pins[match.group(1)] = self.bits(match.group(2)) if match.group(2).strip() else []
            self.instances[name] = (master, pins)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    self.loads.setdefault(self.root(net), []).append((name, pin, len(nets) - 1 - index))

    def bits(self, expression):
        """A connection as single-bit nets, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in split_top_level(expression[1:-1]) for bit in self.bits(part)]
        sliced = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", expression)
        if sliced:
            name, high, low = sliced.group(1), int(sliced.group(2)), int(sliced.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        name = net_name(expression)
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a != b:
            self.alias[a] = b

    def pin_net(self, instance, pin, bit=0):
        nets = self.instances[instance][1].get(pin, [])
        return self.root(nets[len(nets) - 1 - bit]) if nets else None

    def port_bit(self, net, port):
        """The bit of an output port that a net is, or None."""
        net = self.root(net)
        high, low = self.widths.get(port, (0, 0))
        for index in range(min(high, low), max(high, low) + 1):
            name = f"{port}[{index}]" if port in self.widths else port
            if self.root(name) == net:
                return index
        return None


def cell_models(folder):
    """The kit's cell models in every flavour, in one file.

    The kit ships models of its RVT cells only; the LVT and SLVT cells behave
    alike, so each model is repeated under their names, and the primitives
    that several files define are kept once."""
    target = Path(folder) / "cells.v"
    primitives, modules = {}, {}
    sources = sorted((PLATFORM / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        raise FileNotFoundError(f"no cell models in {PLATFORM / 'verilog' / 'stdcell'}")
    for source in sources:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
    parts = ["`timescale 1ns/10ps"] + list(primitives.values())
    for flavour in ("R", "L", "SL"):
        for name, body in modules.items():
            parts.append("`celldefine\n" + re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body, count=1)
                         + "\n`endcelldefine")
        for empty in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx2b",
                      "DECAPx4", "DECAPx6", "DECAPx10"):
            if f"{empty}_ASAP7_75t_R" not in modules:
                parts.append(f"module {empty}_ASAP7_75t_{flavour};\nendmodule")
    target.write_text("\n\n".join(parts) + "\n")
    return target


def simulation_files(folder, netlists, bench):
    """File list of a netlist simulation: cell models, the memory's model, the netlists and the testbench."""
    files = Path(folder) / "files.f"
    sources = [cell_models(folder), ROOT / "rtl" / "macros" / "fakeregfile_128x64.sv", *netlists, bench]
    files.write_text("\n".join(str(path) for path in sources) + "\n")
    return files
