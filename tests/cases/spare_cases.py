#!/usr/bin/env python3
"""Test layouts with spare modules, for flow/spare_coverage.py and flow/spare_table.py.

'small' writes the committed cases beside this file. 'insert' copies a routed
DEF of the grade and adds spare modules on a grid in its free core, each
clocked and scanned beside its nearest scan flop, for runs at full size.
"""

import argparse
import json
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "flow"))
from spare_coverage import KINDS, SPARE_SUFFIX, read_lefs  # noqa: E402

ROW_HEIGHT = 0.27
SITE = 0.054
DBU = 1000
FIRST_ROW = ["inv_a", "inv_b", "buf_a", "buf_b", "nand2", "nor2", "aoi22", "oai22", "xor2"]
SECOND_ROW = ["flop_a", "flop_b", "tie"]
SIZES = {
    "INVx2": 0.216, "INVx4": 0.378, "BUFx2": 0.324, "BUFx4": 0.432, "NAND2x1": 0.216,
    "NOR2x1": 0.216, "AOI22x1": 0.54, "OAI22x1": 0.54, "XOR2x2": 0.594, "SDFHx1": 1.35, "TIELOx1": 0.162,
}
INPUTS = {
    "INVx2": ["A"], "INVx4": ["A"], "BUFx2": ["A"], "BUFx4": ["A"], "NAND2x1": ["A", "B"],
    "NOR2x1": ["A", "B"], "AOI22x1": ["A1", "A2", "B1", "B2"], "OAI22x1": ["A1", "A2", "B1", "B2"],
    "XOR2x2": ["A", "B"], "SDFHx1": ["D"], "TIELOx1": [],
}


def units(value):
    return int(round(value * DBU))


def module_cells(number, x, y, row, prefix=""):
    """Components of one module as (name, master, x, y, orient), in two rows from (x, y)."""
    cells = []
    for offset, kinds in enumerate((FIRST_ROW, SECOND_ROW)):
        orient = "N" if (row + offset) % 2 == 0 else "FS"
        along = x
        for kind in kinds:
            master = KINDS[kind]
            cells.append((f"{prefix}spare_{number:03d}_{kind}", master + SPARE_SUFFIX, along,
                          y + offset * ROW_HEIGHT, orient))
            along = round(along + SIZES[master], 3)
    return cells


def module_nets(number, clock_net, enable_net, scan_from, scan_to, freed=()):
    """Connections of one module: {net: [(instance, pin)]} added to the design."""
    base = f"spare_{number:03d}"
    low = f"{base}_low"
    nets = {low: [(f"{base}_tie", "L")]}
    for kind, master in KINDS.items():
        for pin in INPUTS[master]:
            if (kind, pin) not in freed:
                nets[low].append((f"{base}_{kind}", pin))
    nets.setdefault(clock_net, []).extend([(f"{base}_flop_a", "CLK"), (f"{base}_flop_b", "CLK")])
    nets.setdefault(enable_net, []).extend([(f"{base}_flop_a", "SE"), (f"{base}_flop_b", "SE")])
    nets.setdefault(scan_from, []).append((f"{base}_flop_a", "SI"))
    nets[f"{base}_scan"] = [(f"{base}_flop_a", "QN"), (f"{base}_flop_b", "SI")]
    nets.setdefault(scan_to, []).append((f"{base}_flop_b", "QN"))
    return nets


def write_def(path, design, die, components, pins, nets, note):
    lines = [f"# {note}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( 0 0 ) ( {units(die[0])} {units(die[1])} ) ;", f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + PLACED ( {units(x)} {units(y)} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, direction, x, y in pins:
        lines.append(f"    - {name} + NET {name.replace('[', '_').replace(']', '')} + DIRECTION {direction} "
                     f"+ USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {units(x)} {units(y)} ) N ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, members in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in members) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")


def small(out):
    """A 60 x 40 um level with two modules, a memory, a scan chain and a freed NAND."""
    row = lambda y: round(y / ROW_HEIGHT)
    logic = [("u_logic_0", "INVx1_ASAP7_75t_R", 2.0, 2.16, "N"), ("u_logic_1", "INVx1_ASAP7_75t_R", 12.0, 8.1, "N"),
             ("u_logic_2", "INVx1_ASAP7_75t_R", 21.006, 10.8, "N"), ("u_logic_3", "INVx1_ASAP7_75t_R", 38.0, 18.09, "FS"),
             ("f0", "SDFHx1_ASAP7_75t_R", 3.0, 4.05, "FS"), ("f1", "SDFHx1_ASAP7_75t_R", 20.0, 6.21, "FS"),
             ("f2", "SDFHx1_ASAP7_75t_R", 36.0, 20.25, "FS"), ("sbuf_0", "BUFx2_ASAP7_75t_R", 6.0, 4.05, "FS"),
             ("lockup_0", "DLLx1_ASAP7_75t_R", 24.0, 6.21, "FS"), ("clkbuf_0", "BUFx4_ASAP7_75t_R", 18.0, 12.15, "FS"),
             ("tap_0", "TAPCELL_ASAP7_75t_R", 0.54, 0.54, "N"), ("fill_0", "FILLER_ASAP7_75t_R", 1.0, 30.24, "N"),
             ("dcap_0", "DECAPx1_ASAP7_75t_R", 55.0, 38.07, "FS"), ("u_mem", "fakeregfile_128x64", 45.0, 2.0, "N")]
    pins = [("clk", "INPUT", 30.0, 0.0), ("scan_en", "INPUT", 31.0, 0.0), ("scan_in[0]", "INPUT", 0.0, 20.0),
            ("scan_out[0]", "OUTPUT", 0.0, 21.0), ("in_a", "INPUT", 0.0, 10.0)]
    nets = {
        "clk": [("PIN", "clk"), ("clkbuf_0", "A")],
        "clknet_0": [("clkbuf_0", "Y"), ("f0", "CLK"), ("f1", "CLK"), ("f2", "CLK"), ("lockup_0", "CLK")],
        "scan_en": [("PIN", "scan_en"), ("f0", "SE"), ("f1", "SE"), ("f2", "SE")],
        "in_a": [("PIN", "in_a"), ("u_logic_0", "A"), ("u_logic_1", "A"), ("u_logic_2", "A")],
        "n_logic_0": [("u_logic_0", "Y"), ("f0", "D")],
        "n_logic_1": [("u_logic_1", "Y"), ("f1", "D")],
        "n_logic_2": [("u_logic_2", "Y"), ("f2", "D")],
        "scan_in_0": [("PIN", "scan_in[0]"), ("f0", "SI")],
        "n_f0": [("f0", "QN"), ("sbuf_0", "A")],
        "n_b0": [("sbuf_0", "Y")],
        "n_s0": [("f1", "SI")],
        "n_f1": [("f1", "QN"), ("lockup_0", "D")],
        "n_l0": [("lockup_0", "Q")],
        "n_s1": [("f2", "SI")],
        "scan_out_0": [("f2", "QN"), ("PIN", "scan_out[0]")],
    }
    modules = [(0, 5.022, 5.13, "n_b0", "n_s0", ()), (1, 30.024, 12.15, "n_l0", "n_s1", (("nand2", "A"), ("nand2", "B")))]
    for number, x, y, scan_from, scan_to, freed in modules:
        for net, members in module_nets(number, "clknet_0", "scan_en", scan_from, scan_to, freed).items():
            nets.setdefault(net, []).extend(members)
    # the freed NAND of module 001 takes over the load of u_logic_3
    nets["n_logic_0"].append(("spare_001_nand2", "A"))
    nets["n_logic_1"].append(("spare_001_nand2", "B"))
    nets["eco_fix_0"] = [("spare_001_nand2", "Y"), ("u_logic_3", "A")]

    def cells(shift=(0.0, 0.0), drop=()):
        spares = []
        for number, x, y, *_ in modules:
            dx, dy = shift if number == 1 else (0.0, 0.0)
            spares += module_cells(number, round(x + dx, 3), round(y + dy, 3), row(y + dy))
        return logic + [cell for cell in spares if cell[0] not in drop]

    def without(drop):
        return {net: [member for member in members if member[0] not in drop] for net, members in nets.items()}

    note = "Generated by tests/cases/spare_cases.py small; do not edit."
    write_def(out / "spare_small.def", "occ_spare", (60.0, 40.0), cells(), pins, nets, note)
    write_def(out / "spare_no_xor.def", "occ_spare", (60.0, 40.0), cells(drop=("spare_001_xor2",)), pins,
              without(("spare_001_xor2",)), note + " Module 001 lacks its XOR.")
    write_def(out / "spare_in_halo.def", "occ_spare", (60.0, 40.0), cells(shift=(11.016, -9.99)), pins, nets,
              note + " Module 001 reaches into the halo of u_mem.")
    broken = without(())
    broken["n_b0"] = [("spare_000_flop_a", "SI")]
    write_def(out / "spare_broken_chain.def", "occ_spare", (60.0, 40.0), cells(), pins, broken,
              note + " The net into spare_000_flop_a SI has no driver.")
    # The top's form: each module repeats the leaf and scan_en through its own
    # BUFx2 and BUFx4, and module 001 takes scan_en from module 000's BUFx4.
    local = {net: [member for member in members if member[0] not in
                   ("spare_000_flop_a", "spare_000_flop_b", "spare_001_flop_a", "spare_001_flop_b")
                   or member[1] not in ("CLK", "SE")]
             for net, members in nets.items()}
    for number, enable in ((0, "scan_en"), (1, "spare_000_scan_en")):
        base = f"spare_{number:03d}"
        local[f"{base}_low"] = [m for m in local[f"{base}_low"] if m not in ((f"{base}_buf_a", "A"), (f"{base}_buf_b", "A"))]
        local["clknet_0"].append((f"{base}_buf_a", "A"))
        local[enable].append((f"{base}_buf_b", "A"))
        local[f"{base}_clock"] = [(f"{base}_buf_a", "Y"), (f"{base}_flop_a", "CLK"), (f"{base}_flop_b", "CLK")]
        local.setdefault(f"{base}_scan_en", []).extend(
            [(f"{base}_buf_b", "Y"), (f"{base}_flop_a", "SE"), (f"{base}_flop_b", "SE")])
    write_def(out / "spare_local.def", "occ_spare", (60.0, 40.0), cells(), pins, local,
              note + " The modules drive their flops' clock and scan enable through their own buffers.")
    spares = {name for name, *_ in cells()} - {name for name, *_ in logic}
    write_def(out / "spare_no_spares.def", "occ_spare", (60.0, 40.0), logic, pins, without(spares),
              note + " It holds no spare.")
    plan = {"generated": "by tests/cases/spare_cases.py small; do not edit", "level": "occ_spare",
            "die": [0.0, 0.0, 60.0, 40.0], "core": [0.54, 0.54, 59.46, 39.46], "macros": [[45.0, 2.0, "R0"]],
            "blockages": [{"name": "monitor", "box": [50.0, 37.0, 60.0, 40.0], "layers": ["M1", "M2"]}], "pins": {}}
    (out / "spare_small.plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    plan["blockages"][0]["box"] = [4.0, 4.0, 8.0, 6.0]
    plan["generated"] += "; its keep-out covers module 000"
    (out / "spare_keepout.plan.json").write_text(json.dumps(plan, indent=1) + "\n")


def insert(args):
    """Spare modules on a grid of the grade's free core, each scanned beside its nearest scan flop."""
    text = Path(args.def_path).read_text()
    plan = json.loads(Path(args.plan).read_text())
    macros = read_lefs(args.lef)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    core = plan["core"]

    fences = [tuple(b["box"]) for b in plan["blockages"]]
    flops = []
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+) \+ (?:SOURCE \w+ \+ )?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
            components.group(2), re.M):
        if macros[master]["block"]:
            width, height = macros[master]["size"]
            x, y = int(x) / dbu, int(y) / dbu
            fences.append((x - args.margin, y - args.margin, x + width + args.margin, y + height + args.margin))
        elif master.startswith("SDFH"):
            flops.append((name, int(x) / dbu, int(y) / dbu))

    width = sum(SIZES[KINDS[kind]] for kind in FIRST_ROW)
    places = []
    columns = int((core[2] - core[0]) // args.pitch)
    rows = int((core[3] - core[1]) // args.pitch)
    for column in range(columns):
        for line in range(rows):
            x = core[0] + (column + 0.5) * args.pitch
            row = round((core[1] + (line + 0.5) * args.pitch - core[1]) / ROW_HEIGHT)
            x = core[0] + round((x - core[0]) / SITE) * SITE
            y = core[1] + row * ROW_HEIGHT
            box = (x, y, x + width, y + 2 * ROW_HEIGHT)
            if all(box[2] <= f[0] or f[2] <= box[0] or box[3] <= f[1] or f[3] <= box[1] for f in fences):
                places.append((round(x, 3), round(y, 3), row))

    added, new_nets, joins = [], {}, {}
    taken = set()
    for number, (x, y, row) in enumerate(places):
        added += module_cells(number, x, y, row)
        flop = min((f for f in flops if f[0] not in taken), key=lambda f: abs(f[1] - x) + abs(f[2] - y))
        taken.add(flop[0])
        base = f"spare_{number:03d}"
        # flop_a takes the nearest flop's place in its chain, and flop_b drives that flop
        joins[(flop[0], "SI")] = f"( {base}_flop_a SI )"
        joins[(flop[0], "CLK")] = f"( {flop[0]} CLK ) ( {base}_flop_a CLK ) ( {base}_flop_b CLK )"
        joins[(flop[0], "SE")] = f"( {flop[0]} SE ) ( {base}_flop_a SE ) ( {base}_flop_b SE )"
        for net, members in module_nets(number, "-", "-", "-", f"{base}_next").items():
            if net != "-":
                new_nets[net] = [m for m in members if m[1] not in ("CLK", "SE")]
        new_nets[f"{base}_next"].append((flop[0], "SI"))
    if not added:
        sys.exit("spare_cases: no free place for a module")

    names = "|".join(re.escape(name) for name, _ in joins)
    pattern = re.compile(rf"\( ({names}) (SI|CLK|SE) \)")
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets_start)
    body = pattern.sub(lambda m: joins[(m.group(1), m.group(2))], text[nets_start:nets_end])
    declared = int(re.match(r"\nNETS (\d+) ;", body).group(1))
    body = re.sub(r"^\nNETS \d+ ;", f"\nNETS {declared + len(new_nets)} ;", body)
    body += "".join(f"\n    - {net} " + " ".join(f"( {i} {p} )" for i, p in members) + " + USE SIGNAL ;"
                    for net, members in new_nets.items())
    lines = "".join(f"    - {name} {master} + SOURCE USER + PLACED ( {round(x * dbu)} {round(y * dbu)} ) {orient} ;\n"
                    for name, master, x, y, orient in added)
    count = int(components.group(1)) + len(added)
    result = (text[:components.start()] + f"COMPONENTS {count} ;\n" + components.group(2) + lines
              + text[components.end(2):nets_start] + body + text[nets_end:])
    Path(args.out).write_text(f"# Made by tests/cases/spare_cases.py insert from {args.def_path}\n" + result)
    print(f"spare_cases: {len(places)} modules added to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("small", help="write the small cases beside this script")
    grade = commands.add_parser("insert", help="add modules to a routed DEF")
    grade.add_argument("def_path", metavar="DEF")
    grade.add_argument("--plan", required=True)
    grade.add_argument("--lef", nargs="+", required=True)
    grade.add_argument("--pitch", type=float, default=14.0, help="module grid, um")
    grade.add_argument("--margin", type=float, default=1.5, help="clearance kept from macros, um")
    grade.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    if args.command == "small":
        small(HERE)
    else:
        insert(args)


if __name__ == "__main__":
    main()
