#!/usr/bin/env python3
"""Metal-only form of a functional ECO: the new cells of flow/eco_cones.py's
edits are taken from the spare fabric, by family and distance, so that only
connections change."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

FAMILY = re.compile(r"^([A-Z0-9]+?)x\d")
# Spare kinds that serve each family of a new cell
KINDS = {
    "INV": ["inv_a", "inv_b"],
    "BUF": ["buf_a", "buf_b"],
    "NAND2": ["nand2"],
    "NOR2": ["nor2"],
    "AOI22": ["aoi22"],
    "OAI22": ["oai22"],
    "XOR2": ["xor2"],
    "DFFHQN": ["flop_a", "flop_b"],
    "SDFH": ["flop_a", "flop_b"],
}
FLOP_FAMILIES = {"DFFHQN", "SDFH"}
SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")


def tcl_lists(path, name):
    """Items of 'set NAME { {..} {..} }' in a generated Tcl file, as lists of words."""
    text = open(path).read()
    match = re.search(r"set %s \{\n(.*?)\n\}" % re.escape(name), text, re.S)
    if not match:
        return []
    items = []
    for line in match.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        words = re.findall(r"\{([^{}]*)\}|(\S+)", line[1:-1] if line.startswith("{") else line)
        items.append([a or b for a, b in words])
    return items


def read_def(path):
    """Placed instances with masters and places, and every instance pin's net."""
    units = 1000
    places = {}
    pins = {}
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    net_name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END NETS"):
                break
            elif section == "components":
                match = component.match(line)
                if match:
                    name, master, x, y = match.groups()
                    places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
            elif section == "nets":
                words = line.split()
                if words and words[0] == "-":
                    net_name = words[1].replace("\\", "")
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                    if not inst.lstrip("-").isdigit() and inst != "*":
                        pins[(inst.replace("\\", ""), pin)] = net_name
    return places, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True, help="eco_edits.tcl of flow/eco_cones.py")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the spare revision")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    edits = tcl_lists(args.edits, "eco_edits")
    targets = {item[0]: (float(item[1]), float(item[2])) for item in tcl_lists(args.edits, "eco_places")}
    if not edits:
        sys.exit(f"spare_eco: {args.edits} holds no edits")
    places, pins = read_def(args.def_path)

    # Spares still on their tie
    free = defaultdict(list)
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if match and match.group(2) != "tie":
            free[match.group(2)].append((name, x, y))

    # New cells onto spares
    mapping, needed, unmatched = {}, Counter(), []
    for edit in edits:
        if edit[0] != "cell":
            continue
        name, master = edit[1], edit[2]
        match = FAMILY.match(master)
        family = match.group(1) if match else master
        needed[family] += 1
        kinds = KINDS.get(family)
        if kinds is None:
            unmatched.append((name, master, "no spare of this family"))
            continue
        x, y = targets.get(name, (None, None))
        best = None
        for kind in kinds:
            for index, (spare, sx, sy) in enumerate(free[kind]):
                distance = 0.0 if x is None else math.hypot(sx - x, sy - y)
                if best is None or distance < best[0]:
                    best = (distance, kind, index)
        if best is None:
            unmatched.append((name, master, "fabric has none left"))
            continue
        distance, kind, index = best
        spare = free[kind].pop(index)
        mapping[name] = (spare[0], family, distance)

    # A new flop's output is the spare flop's own QN net, which also carries
    # the chain, so its loads join that net.
    renamed = {}
    for edit in edits:
        if edit[0] == "connect" and edit[1] in mapping and mapping[edit[1]][1] in FLOP_FAMILIES and edit[2] == "QN":
            renamed[edit[3]] = pins[(mapping[edit[1]][0], "QN")]

    out, skipped = [], Counter()
    for edit in edits:
        kind = edit[0]
        if kind == "cell":
            continue
        if kind == "net":
            if edit[1] not in renamed:
                out.append(["net", edit[1]])
            continue
        if kind in ("destroy", "destroy_net", "port"):
            skipped[kind] += 1
            continue
        if kind in ("connect", "disconnect"):
            inst, pin = edit[1], edit[2]
            spare = mapping.get(inst)
            if spare and spare[1] in FLOP_FAMILIES and pin in ("CLK", "SI", "SE", "QN"):
                skipped[f"{kind} of a spare flop's {pin}"] += 1
                continue
            if spare is None and pin in ("SI", "SE") and kind == "disconnect":
                skipped["chain edit"] += 1
                continue
            target = spare[0] if spare else inst
            if kind == "connect":
                net = renamed.get(edit[3], edit[3])
                if spare is None and pin in ("SI", "SE"):
                    skipped["chain edit"] += 1
                    continue
                out.append(["connect", target, pin, net])
            else:
                out.append(["disconnect", target, pin])
            continue
        sys.exit(f"spare_eco: edit {kind} is not handled")

    touched = sorted({edit[3] for edit in out if edit[0] == "connect"} |
                     {pins.get((edit[1], edit[2])) for edit in out if edit[0] == "disconnect"} - {None})
    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by flow/spare_eco.py from {args.edits} and {args.def_path}\n")
        handle.write("set metal_edits {\n")
        for edit in out:
            handle.write("  {" + " ".join("{" + word + "}" for word in edit) + "}\n")
        handle.write("}\nset metal_spares {\n")
        for name, (spare, family, distance) in sorted(mapping.items()):
            handle.write(f"  {{{name} {spare} {family} {distance:.2f}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write("family needed mapped\n")
        mapped = Counter(family for _, family, _ in mapping.values())
        for family in sorted(needed):
            handle.write(f"{family} {needed[family]} {mapped[family]}\n")
        handle.write(f"spares_used {len(mapping)}\n")
        handle.write(f"largest_distance_um {max((d for _, _, d in mapping.values()), default=0):.2f}\n")
        handle.write(f"nets_touched {len(touched)}\n")
        for kind, count in sorted(skipped.items()):
            handle.write(f"skipped {kind}: {count}\n")
        for name, master, why in unmatched:
            handle.write(f"unmatched {name} {master}: {why}\n")
    print(f"spare_eco: {len(mapping)} spares for {sum(needed.values())} new cells, {len(unmatched)} unmatched")
    if unmatched:
        sys.exit(1)


if __name__ == "__main__":
    main()
