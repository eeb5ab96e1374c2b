#!/usr/bin/env python3
"""Self-contained hand-off SDC of one mode and corner from the constraints as the timer holds them."""

import argparse
import re
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "SS, 0.63 V, 100 C", "typical": "TT, 0.70 V, 25 C", "fast": "FF, 0.77 V, 0 C"}
MODE_NAMES = {"func": "functional mode", "shift": "scan shift mode"}

DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*?)"
                   r"(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]$")
SINGLE = re.compile(r"^(set_driving_cell|set_load|set_case_analysis) (.*) \[get_(ports|pins) \{([^}]+)\}\]$")


def commands(text):
    """Whole commands of a written SDC, without comments."""
    found, pending = [], ""
    for line in text.splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1].strip() + " "
            continue
        found.append(re.sub(r"\s+", " ", pending + line.strip()))
        pending = ""
    if pending:
        raise SystemExit("handoff_sdc: the written constraints end inside a command")
    return found


def read_arrivals(path):
    means, references = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "mean" and len(fields) == 3:
            means[fields[1]] = float(fields[2])
        elif fields[0] == "reference" and len(fields) == 5:
            references[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
        else:
            raise SystemExit(f"handoff_sdc: {path}:{number} can't be read: {line!r}")
    return means, references


def literal(command, value, options, pin, references):
    """A port delay with its reference pin's arrival added in, and the note that explains it."""
    clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", options)
    side = "-max" if "-max" in options.split() else "-min" if "-min" in options.split() else None
    if clock is None or side is None:
        raise SystemExit(f"handoff_sdc: a port delay without a clock or a side: {command} {value} {options}")
    key = (pin, clock.group(1))
    if key not in references:
        raise SystemExit(f"handoff_sdc: no arrival of {clock.group(1)} at {pin}")
    early, late = references[key]
    budget = float(value)
    # The timer takes a reference pin's late arrival for -max and its early
    # one for -min, on outputs as on inputs.
    arrival, word = (late, "late") if side == "-max" else (early, "early")
    if command == "set_input_delay":
        result, sign = budget + arrival, "+"
    else:
        result, sign = budget - arrival, "-"
    note = f"{clock.group(1)} {side[1:]}: budget {budget:g} {sign} {word} arrival {arrival:.3f}"
    return f"{result:.3f}", note


def rewrite(raw, references):
    groups, order = {}, []
    for command in commands(raw):
        match = DELAY.match(command)
        if match:
            name, value, options, pin, port = match.groups()
            note = None
            if pin is not None:
                value, note = literal(name, value, options, pin, references)
            key = (name, value, options, note)
        else:
            match = SINGLE.match(command)
            if not match:
                key = (command,)
                groups[key] = None
                order.append(key)
                continue
            name, options, kind, port = match.groups()
            key = (name, options, kind)
        if key not in groups:
            groups[key] = []
            order.append(key)
        groups[key].append(port)

    lines = []
    for key in order:
        ports = groups[key]
        if ports is None:
            lines.append(key[0])
            continue
        if key[0] in ("set_input_delay", "set_output_delay"):
            name, value, options, note = key
            if note:
                lines.append(f"# {note}")
            lines.append(f"{name} {value} {options} [get_ports {{{' '.join(ports)}}}]")
        else:
            name, options, kind = key
            lines.append(f"{name} {options} [get_{kind} {{{' '.join(ports)}}}]")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="constraints as written by the timer")
    parser.add_argument("arrivals", help="mean and reference pin arrivals of the same session")
    parser.add_argument("--design", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--mode", required=True, choices=sorted(MODE_NAMES))
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_NAMES))
    parser.add_argument("--source", required=True, help="the project's constraints that were read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    means, references = read_arrivals(args.arrivals)
    body = rewrite(Path(args.raw).read_text(), references)
    text = "\n".join(body)
    leftovers = [word for word in ("-reference_pin", "source ", "::env", "/opt/", "/var/", "/work/", "/tmp/")
                 if word in text]
    if leftovers:
        sys.exit(f"handoff_sdc: the constraints still hold {', '.join(leftovers)}")
    if not means and references:
        sys.exit("handoff_sdc: reference pins without a mean clock arrival")

    head = [
        f"# {args.design}, {args.revision} revision, {MODE_NAMES[args.mode]} at the {args.corner} corner "
        f"({CORNER_NAMES[args.corner]}), in ps and fF",
        f"# Generated by flow/handoff_sdc.py from {args.source} on the routed layout with its extracted wires.",
    ]
    if means:
        arrivals = ", ".join(f"{clock} {time:.3f} ps" for clock, time in sorted(means.items()))
        head += [
            "#",
            "# The port budgets count from the mean clock arrival at the block's own registers, which",
            f"# was {arrivals} at this corner (midway between early and late).",
            "# The budgets are measured from the register nearest that mean, and its early and late",
            "# arrivals are added in as numbers: an input's max delay is its budget plus the late",
            "# arrival and its min delay the budget plus the early one, while an output's max delay is",
            "# its budget minus the early arrival and its min delay minus the late one.",
        ]
        for (pin, clock), (early, late) in sorted(references.items(), key=lambda item: item[0][1]):
            head.append(f"# {clock}: {pin}, early {early:.3f} ps, late {late:.3f} ps")
    Path(args.out).write_text("\n".join(head) + "\n\n" + text + "\n")
    print(f"handoff_sdc: {args.out}, {len(body)} lines")


if __name__ == "__main__":
    main()
