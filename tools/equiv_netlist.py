#!/usr/bin/env python3
"""Copy of a level's netlist for the equivalence check, with scan taken out."""

import argparse
import re
import sys
from pathlib import Path

from equiv_spares import NetlistError, box_ports, check_and_relink, liberty_cells


def module_header_end(text):
    return text.index(");")


def remove_output(text, port):
    end = module_header_end(text)
    header = re.sub(rf",\s*\n?\s*{port}\b", "", text[:end], count=1)
    header = re.sub(rf"\(\s*{port}\s*,", "(", header, count=1)
    text = header + text[end:]
    text, count = re.subn(rf"^(\s*)output\s+(\[\d+:\d+\]\s+)?{port}\s*;", r"\1wire \2" + port + ";",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equiv_netlist: no output {port} in the netlist")
    return text


def instance_span(text, master, name):
    match = re.search(rf"^\s*{re.escape(master)}\s+{re.escape(name)}\s*\(", text, re.M)
    if not match:
        return None
    return match.start(), text.index(");", match.end()) + 2


def connection(body, pin):
    match = re.search(rf"\.{pin}\s*\((.*?)\)\s*[,)]", body, re.S)
    return match.group(1).strip() if match else None


def bits(expression, widths):
    """A connection as a list of single-bit names, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_concat(expression[1:-1]):
            result.extend(bits(part, widths))
        return result
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        gap = " " if expression.startswith("\\") else ""
        return [f"{expression}{gap}[{index}]" for index in range(high, low + step, step)]
    sliced = re.fullmatch(r"([^\\\s]\S*)\[(\d+):(\d+)\]", expression)
    if sliced:
        name, high, low = sliced.group(1), int(sliced.group(2)), int(sliced.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [expression]


def split_concat(inner):
    parts, depth, current = [], 0, ""
    for char in inner:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    return parts


def declared_widths(text):
    widths = {}
    for high, low, name in re.findall(r"^\s*(?:wire|input|output)\s+\[(\d+):(\d+)\]\s+(\\\S+|\w+)\s*;", text, re.M):
        widths[name] = (int(high), int(low))
    return widths


def boxes(text, masters):
    found = []
    for master in masters:
        for match in re.finditer(rf"^\s*{re.escape(master)}\s+(\\\S+\s|\w+)\s*\(", text, re.M):
            found.append((master, match.group(1).strip()))
    return found


# At the top the RTL wires each partition's scan inputs straight from the
# pins or the previous partition, while the layout puts the top's flops and
# lockup latches in between. With scan_en held at 0 those pins reach only the
# partitions' shift inputs, so the copy wires them as the reference does.
def rewire_box_inputs(netlist, reference, masters, pin):
    ref_widths = declared_widths(reference)
    ref_boxes = boxes(reference, masters)
    if not ref_boxes:
        sys.exit("equiv_netlist: the reference has none of the boxes " + " ".join(masters))

    # Drivers of each reference net among the boxes' outputs of the same name
    outputs = {}
    out_pin = pin.replace("_in", "_out")
    for master, name in ref_boxes:
        start, end = instance_span(reference, master, name)
        driven = connection(reference[start:end], out_pin)
        if driven:
            for index, bit in enumerate(bits(driven, ref_widths)):
                outputs[bit] = (name, index)

    net_widths = declared_widths(netlist)
    for master, name in ref_boxes:
        start, end = instance_span(reference, master, name)
        wanted = connection(reference[start:end], pin)
        if wanted is None:
            continue
        span = instance_span(netlist, master, name)
        if span is None:
            sys.exit(f"equiv_netlist: the netlist has no {master} {name}")
        body = netlist[span[0]:span[1]]
        new_bits = []
        for bit in bits(wanted, ref_widths):
            if bit in outputs:
                source, index = outputs[bit]
                source_span = instance_span(netlist, masters_of(ref_boxes, source), source)
                source_bits = bits(connection(netlist[source_span[0]:source_span[1]], out_pin), net_widths)
                new_bits.append(source_bits[index])
            elif re.fullmatch(rf"{pin}\[\d+\]", bit):
                new_bits.append(bit)
            else:
                sys.exit(f"equiv_netlist: {name}.{pin} is driven by {bit} in the reference, which is "
                         f"neither a port nor a box output")
        old = connection(body, pin)
        if old is None:
            sys.exit(f"equiv_netlist: {name} has no {pin} connection in the netlist")
        body = body.replace(f".{pin}({old})", f".{pin}({{{', '.join(new_bits)}}})", 1)
        netlist = netlist[:span[0]] + body + netlist[span[1]:]
    return netlist


def masters_of(found, name):
    return next(master for master, instance in found if instance == name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--reference", type=Path)
    parser.add_argument("--box", action="append", default=[], help="black box master at this level")
    parser.add_argument("--box-input", default="scan_in")
    parser.add_argument("--spares", metavar="PREFIX", help="instance names of the spare cells")
    parser.add_argument("--lib", action="append", default=[], type=Path, help="Liberty file, for the spares")
    parser.add_argument("--box-ports", type=Path, help="the boxes' modules, for the spares")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    text = args.netlist.read_text()
    if args.spares:
        cells = liberty_cells(args.lib)
        cells.update(box_ports(args.box_ports))
        try:
            text, summary = check_and_relink(text, cells, args.spares, args.scan_enable)
        except NetlistError as fault:
            sys.exit(f"equiv_netlist: FAIL, spare cells\n{fault}")
        print(f"equiv_netlist: {summary}")
    for port in args.remove_port:
        text = remove_output(text, port)
    if args.box:
        text = rewire_box_inputs(text, args.reference.read_text(), args.box, args.box_input)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
