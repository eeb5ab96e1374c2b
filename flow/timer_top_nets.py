#!/usr/bin/env python3
"""Nets on the partitions' pins as the top's RTL names them, for the top's ECO."""

import argparse
import re
import sys
from pathlib import Path

PLAIN_NET = re.compile(r"^[A-Za-z_]\w*(\[\d+\])?$")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def instance_ports(text, modules):
    """(instance, pin, connection) of every named connection of the given modules"""
    ports = []
    pattern = re.compile(r"\b(%s)\s*(#\s*\()?" % "|".join(map(re.escape, modules)))
    for match in pattern.finditer(text):
        position = match.end()
        if match.group(2):
            position = closing_paren(text, match.end() - 1) + 1
        head = re.compile(r"\s*([A-Za-z_]\w*)\s*\(").match(text, position)
        if not head:
            continue
        instance = head.group(1)
        body_start = head.end() - 1
        body = text[body_start + 1:closing_paren(text, body_start)]
        for pin in re.finditer(r"\.\s*(\w+)\s*\(", body):
            end = closing_paren(body, pin.end() - 1)
            ports.append((instance, pin.group(1), " ".join(body[pin.end():end].split())))
    return ports


def tcl_word(text):
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="top-level RTL")
    parser.add_argument("--modules", nargs="+", required=True, help="partition modules")
    parser.add_argument("--tcl", required=True, help="output")
    args = parser.parse_args()

    text = strip_comments(Path(args.rtl).read_text())
    ports = instance_ports(text, args.modules)
    if not ports:
        sys.exit(f"timer_top_nets: no instance of {' '.join(args.modules)} in {args.rtl}")

    # Only plain nets are given. A pin tied to a slice, a constant or an
    # expression is left out, and the stage stops if such a pin is new.
    lines = ["set rtl_pin_nets [dict create]"]
    plain = 0
    for instance, pin, connection in ports:
        if PLAIN_NET.match(connection):
            lines.append(f"dict set rtl_pin_nets {instance}/{pin} {tcl_word(connection)}")
            plain += 1
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    instances = len({port[0] for port in ports})
    print(f"timer_top_nets: {instances} partition instances, {plain} of {len(ports)} pins on plain nets")


if __name__ == "__main__":
    main()
