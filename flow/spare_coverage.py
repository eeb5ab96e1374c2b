#!/usr/bin/env python3
"""Spare-cell coverage of a routed level: whole modules, and how far every logic cell is from one.

A module is the twelve cells spare_KKK_* around one tie cell. We take every
standard cell that is neither a spare nor a physical-only cell and measure the
Manhattan distance from its centre to the bounding box of the nearest complete
module, since an ECO wire to a spare runs on the routing grid. The level fails
when that distance exceeds the limit, when a module is incomplete, or when a
spare stands in a macro halo or a keep-out of the floorplan.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

KINDS = {
    "inv_a": "INVx2", "inv_b": "INVx4", "buf_a": "BUFx2", "buf_b": "BUFx4",
    "nand2": "NAND2x1", "nor2": "NOR2x1", "aoi22": "AOI22x1", "oai22": "OAI22x1",
    "xor2": "XOR2x2", "flop_a": "SDFHx1", "flop_b": "SDFHx1", "tie": "TIELOx1",
}
SPARE_SUFFIX = "_ASAP7_75t_L"
SPARE_NAME = re.compile(r"^(?:(.*)/)?spare_(\d{3})_(\w+)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class LayoutError(Exception):
    pass


def read_lefs(paths):
    """Size, class and output pins of every macro in the LEF files."""
    macros = {}
    for path in paths:
        try:
            lines = Path(path).read_text(errors="replace").splitlines()
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error.strerror}")
        macro, pin = None, None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"size": None, "block": False, "outputs": set(), "inputs": set()}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and len(words) > 1 and pin is None:
                macro["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and len(words) > 1:
                if words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[1] == "INPUT":
                    macro["inputs"].add(pin)
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                macro["inputs"].discard(pin)
                macro["outputs"].discard(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not macros:
        raise LayoutError("the LEF files hold no macros")
    return macros


def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end()) if start else -1
    if not start or end < 0:
        raise LayoutError(f"no {name} section in {path}")
    return int(start.group(1)), text[start.end():end]


class Layout:
    """Components, ports and (if asked) connections of a DEF."""

    def __init__(self, path, nets=False):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise LayoutError(f"cannot read DEF {path}: {error.strerror}")
        except UnicodeDecodeError:
            raise LayoutError(f"{path} is not a text DEF")
        self.path = path
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise LayoutError(f"no UNITS line in {path}")
        self.dbu = int(units.group(1))
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        self.design = design.group(1) if design else "?"

        declared, body = section(text, "COMPONENTS", path)
        self.components = {}
        self.unplaced = []
        for entry in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", body, re.M):
            name, master, rest = entry.group(1).replace("\\", ""), entry.group(2), entry.group(3)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            if place:
                x, y = int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu
                self.components[name] = (master, x, y, place.group(3))
            else:
                self.components[name] = (master, None, None, None)
                self.unplaced.append(name)
        if len(self.components) != declared:
            raise LayoutError(f"{path} declares {declared} components and {len(self.components)} were read")

        self.ports = {}
        _, body = section(text, "PINS", path)
        for entry in re.finditer(r"^\s*- (\S+) \+ NET (\S+)", body, re.M):
            self.ports[entry.group(1).replace("\\", "")] = entry.group(2).replace("\\", "")

        self.nets = {}
        self.pin_net = {}
        if nets:
            declared, body = section(text, "NETS", path)
            for entry in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", body, re.M):
                name = entry.group(1).replace("\\", "")
                members = [(inst.replace("\\", ""), pin.replace("\\", ""))
                           for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.group(2))]
                self.nets[name] = members
                for member in members:
                    self.pin_net[member] = name
            if len(self.nets) != declared:
                raise LayoutError(f"{path} declares {declared} nets and {len(self.nets)} were read")

    def box(self, name, macros):
        master, x, y, orient = self.components[name]
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)


def spare_modules(layout):
    """Spares grouped by module: {(prefix, number): {kind: [instance, ...]}}."""
    modules = {}
    for name in layout.components:
        match = SPARE_NAME.match(name)
        if match:
            prefix, number, kind = match.groups()
            modules.setdefault((prefix or "", number), {}).setdefault(kind, []).append(name)
    return dict(sorted(modules.items()))


def module_name(key):
    prefix, number = key
    return f"{prefix}/spare_{number}" if prefix else f"spare_{number}"


def module_errors(layout, kinds):
    errors = []
    missing = [kind for kind in KINDS if kind not in kinds]
    extra = [kind for kind in kinds if kind not in KINDS]
    doubled = [kind for kind, names in kinds.items() if kind in KINDS and len(names) > 1]
    if missing:
        errors.append("lacks " + ", ".join(missing))
    if extra:
        errors.append("has extra kinds " + ", ".join(extra))
    if doubled:
        errors.append("has more than one " + ", ".join(doubled))
    for kind, names in kinds.items():
        for name in names:
            master = layout.components[name][0]
            if kind in KINDS and master != KINDS[kind] + SPARE_SUFFIX:
                errors.append(f"has {name} as {master}, wanted {KINDS[kind]}{SPARE_SUFFIX}")
            if layout.components[name][1] is None:
                errors.append(f"has {name} unplaced")
    return errors


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def box_distance(x, y, box):
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


def plan_halo(plan_path):
    """The halo width that the floorplan stage wrote beside its plan.json."""
    tcl = Path(plan_path).with_name("plan.tcl")
    if not tcl.exists():
        return None
    match = re.search(r"^set plan_halo (\S+)", tcl.read_text(), re.M)
    return float(match.group(1)) if match else None


def measure(args):
    macros = read_lefs(args.lef)
    layout = Layout(args.def_path)
    try:
        plan = json.loads(Path(args.plan).read_text())
    except (OSError, ValueError) as error:
        raise LayoutError(f"cannot read plan {args.plan}: {error}")
    if "blockages" not in plan or "macros" not in plan:
        raise LayoutError(f"plan {args.plan} has no macros or blockages entry")
    level = args.level or layout.design
    failures, notes = [], []

    unknown = sorted({master for master, *_ in layout.components.values() if master not in macros})
    if unknown:
        raise LayoutError(f"no LEF for {len(unknown)} masters, such as {unknown[0]}")

    # Modules
    modules = spare_modules(layout)
    spares = {name for kinds in modules.values() for names in kinds.values() for name in names}
    complete = []
    for key, kinds in modules.items():
        errors = module_errors(layout, kinds)
        for error in errors:
            failures.append(f"module {module_name(key)} {error}")
        if not errors:
            boxes = [layout.box(name, macros) for names in kinds.values() for name in names]
            complete.append((module_name(key), (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                                max(b[2] for b in boxes), max(b[3] for b in boxes))))
    incomplete = len(modules) - len(complete)
    if not modules:
        failures.append("the DEF holds no spare module")

    # Halos and keep-outs
    blocks = [name for name, (master, *_) in layout.components.items() if macros[master]["block"]]
    planned = len(plan["macros"]) + len(plan.get("partitions", {}))
    halo = args.halo if args.halo is not None else plan_halo(args.plan)
    if not planned and not blocks:
        notes.append(f"the plan of {level} holds no macros, so no halo was checked")
    elif halo is None:
        raise LayoutError("no halo width for the macros: give --halo or keep plan.tcl beside the plan")
    else:
        if planned != len(blocks):
            failures.append(f"the plan places {planned} macros and the DEF holds {len(blocks)}")
        notes.append(f"halo {halo:g} um around {len(blocks)} macro{'s' if len(blocks) != 1 else ''}")
    keepouts = [(blockage["name"], tuple(blockage["box"])) for blockage in plan["blockages"]]
    if not keepouts:
        notes.append(f"the plan of {level} holds no keep-outs")
    else:
        notes.append("keep-outs " + ", ".join(name for name, _ in keepouts))
    fences = [(f"the halo of {name}", tuple(value + sign * halo for value, sign in
                                            zip(layout.box(name, macros), (-1, -1, 1, 1))))
              for name in blocks if halo is not None]
    fences += [(f"keep-out {name}", box) for name, box in keepouts]
    for key, kinds in modules.items():
        for fence, area in fences:
            inside = sorted(name for names in kinds.values() for name in names
                            if layout.components[name][1] is not None and overlaps(layout.box(name, macros), area))
            if inside:
                failures.append(f"module {module_name(key)} stands in {fence} ({len(inside)} cells, such as {inside[0]})")

    # Distances
    cells = [name for name, (master, *_) in layout.components.items()
             if name not in spares and not macros[master]["block"] and not PHYSICAL.match(master)]
    unplaced = [name for name in cells if layout.components[name][1] is None]
    if unplaced:
        raise LayoutError(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    distances = []
    if complete:
        module_boxes = [box for _, box in complete]
        for name in cells:
            x0, y0, x1, y1 = layout.box(name, macros)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            distances.append((min(box_distance(x, y, box) for box in module_boxes), name))
    largest, farthest, percentile = None, "-", None
    if distances:
        largest, farthest = max(distances)
        ordered = sorted(distance for distance, _ in distances)
        percentile = ordered[math.ceil(0.95 * len(ordered)) - 1]
        if largest > args.limit:
            failures.append(f"{farthest} is {largest:.1f} um from the nearest module, over {args.limit:g} um")
    elif cells:
        failures.append(f"no complete module to measure {len(cells)} cells against")

    figure = lambda value: "-" if value is None else f"{value:.1f} um"
    rows = [
        ("level", level),
        ("complete modules", len(complete)),
        ("incomplete modules", incomplete),
        ("spare cells", len(spares)),
        ("cells measured", len(cells)),
        ("largest distance", figure(largest)),
        ("farthest cell", farthest),
        ("95th percentile", figure(percentile)),
        ("limit", f"{args.limit:g} um"),
    ]
    summary = (f"coverage: {level} modules {len(complete)} cells {len(spares)} "
               f"largest {figure(largest)} at {farthest} p95 {figure(percentile)} "
               f"{'FAIL' if failures else 'PASS'}")
    return rows, notes, failures, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, memory and partition LEFs")
    parser.add_argument("--plan", required=True, help="plan.json of the level's floorplan stage")
    parser.add_argument("--limit", type=float, default=20.0, help="largest distance allowed, um (default 20)")
    parser.add_argument("--halo", type=float, help="macro halo, um (default: plan_halo of plan.tcl beside the plan)")
    parser.add_argument("--level", help="name in the output (default: the DEF's design)")
    parser.add_argument("--format", choices=("summary", "table"), default="summary",
                        help="summary line only, or the figures as a table before it")
    parser.add_argument("-o", "--out", help="also write the output to this file")
    args = parser.parse_args()

    try:
        rows, notes, failures, summary = measure(args)
    except LayoutError as error:
        print(f"coverage: FAIL {error}")
        sys.exit(1)

    lines = []
    if args.format == "table":
        width = max(len(label) for label, _ in rows)
        lines += [f"{label:<{width}}  {value}" for label, value in rows]
        lines += [f"note: {note}" for note in notes]
    lines += [f"coverage: FAIL {failure}" for failure in failures[:20]]
    if len(failures) > 20:
        lines.append(f"coverage: FAIL and {len(failures) - 20} more")
    lines.append(summary)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
