"""Spare cells in a netlist copy for the equivalence check."""

import gzip
import re
from collections import defaultdict

SCAN_IN_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


# Liberty

LIBERTY_ITEM = re.compile(r'^\s*(?:(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)'
                          r'|(direction|function|next_state)\s*:\s*"?([^";]*)"?)', re.M)


def liberty_cells(paths):
    """Cell name -> {"pins": {pin: direction}, "functions": {pin: text}, "next_state": text or None}."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for group, name, key, value in LIBERTY_ITEM.findall(text):
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "functions": {}, "next_state": None})
                pin = None
            elif cell is None:
                continue
            elif group:
                pin = name
            elif key == "next_state":
                if cell["next_state"] is None:
                    cell["next_state"] = value.strip()
            elif pin and key == "direction":
                cell["pins"].setdefault(pin, value.strip())
            elif pin and key == "function":
                cell["functions"].setdefault(pin, value.strip())
    return cells


def box_ports(path):
    """Port directions of the black boxes, as written beside the reference."""
    cells = {}
    if path is None:
        return cells
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        pins = {}
        for direction, names in re.findall(r"\b(input|output|inout)\b(?:\s*\[[^\]]*\])?\s*([^;]+);", body):
            for port in names.split(","):
                pins[port.strip()] = direction
        cells[name] = {"pins": pins, "functions": {}, "next_state": None}
    return cells


def boolean(text):
    """A Liberty function as a Python function of a dict of 0/1 values, and its variables."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0
    names = set()

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise NetlistError(f"cannot read the function {text!r}")
            node = inner
        elif token == "!":
            operand = primary()
            return lambda values: 1 - operand(values)
        elif token in ("0", "1"):
            node = (lambda constant: lambda values: constant)(int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            names.add(token)
            node = (lambda name: lambda values: values[name])(token)
        else:
            raise NetlistError(f"cannot read the function {text!r}")
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: 1 - inner(values))(node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            left, right = node, primary()
            node = (lambda a, b: lambda values: a(values) ^ b(values))(left, right)
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            left, right = node, exclusive()
            node = (lambda a, b: lambda values: a(values) & b(values))(left, right)
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            left, right = node, both()
            node = (lambda a, b: lambda values: a(values) | b(values))(left, right)
        return node

    result = either()
    if position != len(tokens):
        raise NetlistError(f"cannot read the function {text!r}")
    return result, names


def assignments(names):
    names = sorted(names)
    for number in range(1 << len(names)):
        yield {name: (number >> index) & 1 for index, name in enumerate(names)}


def scan_input_is_out(cell):
    """True when the flop's next state ignores SI while SE is 0."""
    if not cell or not cell["next_state"] or SCAN_IN_PIN not in cell["pins"] or SCAN_ENABLE_PIN not in cell["pins"]:
        return False
    function, names = boolean(cell["next_state"])
    others = names - {SCAN_IN_PIN, SCAN_ENABLE_PIN}
    for values in assignments(others):
        values[SCAN_ENABLE_PIN] = 0
        if function({**values, SCAN_IN_PIN: 0}) != function({**values, SCAN_IN_PIN: 1}):
            return False
    return True


def pass_through(cell, pin):
    """The input and polarity of a buffer or inverter output, or None."""
    text = cell["functions"].get(pin) if cell else None
    if text is None:
        return None
    function, names = boolean(text)
    if len(names) != 1:
        return None
    (source,) = names
    if function({source: 0}) == 0 and function({source: 1}) == 1:
        return source, False
    if function({source: 0}) == 1 and function({source: 1}) == 0:
        return source, True
    return None


# Netlist

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class Netlist:
    """The one module of a flat netlist: ports, bus widths, instances and their connections."""

    def __init__(self, text):
        self.text = text
        self.tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)
                       if not match.group().startswith(("//", "/*"))]
        self.widths = {}
        self.ports = set()
        self.inputs = set()
        self.instances = {}
        self.assigned = set()
        self.position = 0
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token[0] != wanted:
            raise NetlistError(f"'{wanted}' wanted at offset {token[1]}, found '{token[0]}'")
        return token

    def parse(self):
        while self.next()[0] != "module":
            pass
        while self.next()[0] != ";":
            pass
        while True:
            word = self.next()[0]
            if word == "endmodule":
                return
            if word in DECLARATIONS:
                self.declaration(word)
            elif word == "assign":
                self.assigned.update(token[0] for token in self.until(";"))
            else:
                self.instance(word)

    def until(self, stop):
        tokens = []
        while True:
            token = self.next()
            if token[0] == stop:
                return tokens
            tokens.append(token)

    def declaration(self, kind):
        tokens = [token[0] for token in self.until(";")]
        width = None
        if tokens and tokens[0] == "[":
            close = tokens.index("]")
            high, low = int(tokens[1]), int(tokens[3])
            width = (high, low)
            tokens = tokens[close + 1:]
        for name in [token for token in tokens if token != ","]:
            if width:
                self.widths[name] = width
            if kind in ("input", "output", "inout"):
                self.ports.update(self.expand_name(name))
            if kind == "input":
                self.inputs.update(self.expand_name(name))

    def expand_name(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        return [(name, None)]

    def instance(self, master):
        name = self.next()[0]
        if name == "#":
            raise NetlistError(f"parameters on an instance of {master} are not read")
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token[0] == ")":
                break
            if token[0] == ",":
                continue
            if token[0] != ".":
                raise NetlistError(f"connection by position on {name} is not read")
            pin = self.next()[0]
            self.expect("(")
            expression, depth = [], 0
            while True:
                token = self.next()
                if token[0] == "(":
                    depth += 1
                elif token[0] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                expression.append(token)
            if expression:
                pins[pin] = (self.bits(expression), expression[0][1], expression[-1][2])
        self.expect(";")
        self.instances[name] = (master, pins)

    def bits(self, expression):
        """Single bits of a connection, as (name, index) or ("'const", text)."""
        words = [token[0] for token in expression]
        if words[0] == "{":
            result, part, depth = [], [], 0
            for token in expression[1:-1]:
                if token[0] == "{":
                    depth += 1
                elif token[0] == "}":
                    depth -= 1
                if token[0] == "," and depth == 0:
                    result.extend(self.bits(part))
                    part = []
                else:
                    part.append(token)
            return result + (self.bits(part) if part else [])
        if re.match(r"\d", words[0]):
            return [("'const", "".join(words))]
        if len(words) == 1:
            return self.expand_name(words[0])
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [(words[0], int(words[2]))]
        if len(words) == 6 and words[1] == "[" and words[3] == ":":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return [(words[0], index) for index in range(high, low + step, step)]
        raise NetlistError(f"cannot read the connection {' '.join(words)}")

    def source(self, name, pin):
        """The connection's text as written, to be copied into another pin."""
        _, start, end = self.instances[name][1][pin]
        text = self.text[start:end]
        return text + " " if re.search(r"\\\S+$", text) else text


def bit_name(bit):
    name, index = bit
    return name if index is None or name == "'const" else f"{name}[{index}]"


# The checker finds no partner for a spare flop stitched in front of one of
# the level's own flops, so that flop's SI, which scan_en holds out of the
# function, takes the net in front of the spares again. Before that, every
# spare output must be shown to reach nothing else.
def check_and_relink(text, cells, prefix, scan_enable):
    """The copy's text with the scan links of the level's flops given back, and a summary line.

    Raises NetlistError with every fault that is found.
    """
    netlist = Netlist(text)
    faults = []
    drivers, loads, unknown = defaultdict(list), defaultdict(list), defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        for pin, (bits, _, _) in pins.items():
            direction = cell["pins"].get(pin) if cell else None
            for bit in bits:
                if direction == "output":
                    drivers[bit].append((name, pin))
                elif direction == "input":
                    loads[bit].append((name, pin))
                else:
                    unknown[bit].append((name, pin))

    def spare(name):
        return name.startswith(prefix)

    def held_low(bit):
        """True when the net reaches the scan enable port through buffers and an even count of inverters."""
        inverted = False
        for _ in range(256):
            if bit == (scan_enable, None) and bit in netlist.inputs:
                return not inverted and not drivers.get(bit)
            if unknown.get(bit) or bit[0] in netlist.assigned or len(drivers.get(bit, [])) != 1:
                return False
            name, pin = drivers[bit][0]
            master, pins = netlist.instances[name]
            through = pass_through(cells.get(master), pin)
            if through is None or through[0] not in pins or len(pins[through[0]][0]) != 1:
                return False
            inverted ^= through[1]
            bit = pins[through[0]][0][0]
        return False

    spares = [name for name, (_, pins) in netlist.instances.items() if spare(name) and pins]
    if not spares:
        raise NetlistError(f"the netlist holds no cell named {prefix}*")

    # Every spare output: one driver, no port, and loads only on spares or held scan inputs
    relinks = []
    for name in spares:
        master, pins = netlist.instances[name]
        cell = cells.get(master)
        if cell is None:
            faults.append(f"{name} is a {master}, which no Liberty file describes")
            continue
        for pin, (bits, _, _) in pins.items():
            if cell["pins"].get(pin) != "output":
                continue
            for bit in bits:
                if bit[0] == "'const":
                    continue
                where = f"{name}.{pin} on {bit_name(bit)}"
                if bit in netlist.ports:
                    faults.append(f"{where} drives a port")
                if bit[0] in netlist.assigned:
                    faults.append(f"{where} meets an assign")
                others = [driver for driver in drivers[bit] if driver != (name, pin)]
                if others:
                    faults.append(f"{where} has another driver, {others[0][0]}.{others[0][1]}")
                for load, load_pin in unknown.get(bit, []):
                    faults.append(f"{where} reaches {load}.{load_pin}, a pin of unknown direction")
                for load, load_pin in loads.get(bit, []):
                    if spare(load):
                        continue
                    load_master, load_pins = netlist.instances[load]
                    if load_pin != SCAN_IN_PIN or not scan_input_is_out(cells.get(load_master)):
                        faults.append(f"{where} reaches {load}.{load_pin} of the level's own {load_master}")
                    elif SCAN_ENABLE_PIN not in load_pins or not held_low(load_pins[SCAN_ENABLE_PIN][0][0]):
                        faults.append(f"{where} reaches the scan input of {load}, whose {SCAN_ENABLE_PIN} "
                                      f"is not held at 0 by {scan_enable}")
                    else:
                        relinks.append((load, bit))

    # The net in front of each chain of spare flops
    edits = []
    for load, bit in relinks:
        source = None
        for _ in range(1024):
            owners = drivers.get(bit, [])
            if len(owners) != 1 or not spare(owners[0][0]):
                break
            owner = owners[0][0]
            owner_master, owner_pins = netlist.instances[owner]
            if not scan_input_is_out(cells.get(owner_master)) or SCAN_IN_PIN not in owner_pins \
                    or len(owner_pins[SCAN_IN_PIN][0]) != 1:
                faults.append(f"the scan link of {load} goes back to {owner}, which is no spare scan flop")
                break
            bit = owner_pins[SCAN_IN_PIN][0][0]
            source = owner
        else:
            faults.append(f"the scan link of {load} does not leave the spare flops")
            continue
        if source is None:
            continue
        _, start, end = netlist.instances[load][1][SCAN_IN_PIN]
        edits.append((start, end, netlist.source(source, SCAN_IN_PIN)))

    if faults:
        raise NetlistError("\n".join(faults))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    summary = (f"{len(spares)} spare cells reach only open pins, other spares and scan inputs that "
               f"{scan_enable} holds off; {len(edits)} scan links given back")
    return text, summary
