#!/usr/bin/env python3
"""Cells that an ECO added, removed, moved or resized, from the routed DEFs of the base and the ECO."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    return text[start:text.index(f"\nEND {name}", start)]


def read_def(path):
    text = Path(path).read_text()
    cells = {}
    for block in re.split(r"\n\s*- ", section(text, "COMPONENTS"))[1:]:
        fields = block.split()
        place = re.search(r"\+ (PLACED|FIXED|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        cells[fields[0]] = {"master": fields[1], "place": place.groups()[1:] if place else None}

    # Wiring of each net, to find the clock nets that were routed again
    nets = {}
    for block in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
        name = block.split()[0]
        routing = block.split("+ ROUTED", 1)[1] if "+ ROUTED" in block else ""
        head = block.split("+ ROUTED", 1)[0]
        nets[name] = {"clock": "+ USE CLOCK" in block,
                      "pins": re.findall(r"\( (\S+) (\S+) \)", head),
                      "wires": hashlib.sha256(" ".join(routing.split()).encode()).hexdigest()}
    return cells, nets


def logic(cells):
    return {name: cell for name, cell in cells.items() if not FILL.match(cell["master"])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="added and moved cells, in percent of the base")
    parser.add_argument("--blocks", nargs="*", default=[], help="masters of the hardened partitions, not counted")
    parser.add_argument("--list", type=Path, help="file that gets every changed cell")
    args = parser.parse_args()

    base_cells, base_nets = read_def(args.base)
    eco_cells, eco_nets = read_def(args.eco)
    base = {n: c for n, c in logic(base_cells).items() if c["master"] not in args.blocks}
    eco = {n: c for n, c in logic(eco_cells).items() if c["master"] not in args.blocks}

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    common = sorted(set(base) & set(eco))
    moved = [n for n in common if base[n]["place"] != eco[n]["place"]]
    resized = [n for n in common if base[n]["master"] != eco[n]["master"]]
    counted = sum(1 for c in base.values() if not TAP.match(c["master"]))
    limit = int(counted * args.limit_pct / 100.0)

    # Clock tree: every cell on a clock net of the base, and the nets' wires.
    # A new flop on an existing leaf is the one change allowed there.
    clock_nets = sorted(n for n, net in base_nets.items() if net["clock"])
    on_clock = {inst for n in clock_nets for inst, _ in base_nets[n]["pins"] if inst != "PIN"}
    clock_cells = sorted(on_clock & (set(removed) | set(moved) | set(resized)))
    for n, net in eco_nets.items():
        if net["clock"]:
            clock_cells += [inst for inst, pin in net["pins"] if inst in added and pin not in ("CLK", "CLKN")]
    rerouted_clocks = [n for n in clock_nets if n not in eco_nets or (
        eco_nets[n]["wires"] != base_nets[n]["wires"] and not any(inst in added for inst, _ in eco_nets[n]["pins"]))]
    rerouted = sum(1 for n, net in base_nets.items() if n in eco_nets and eco_nets[n]["wires"] != net["wires"])

    print(f"{args.level}: {counted} cells in the base (taps and fill aside)")
    print(f"{args.level}: added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
    print(f"{args.level}: added and moved {len(added) + len(moved)}, at most {limit} ({args.limit_pct:g}%)")
    print(f"{args.level}: nets routed again {rerouted}, clock nets among them {len(rerouted_clocks)} of {len(clock_nets)}")
    if args.list:
        lines = [f"added {n} {eco[n]['master']}" for n in added]
        lines += [f"removed {n} {base[n]['master']}" for n in removed]
        lines += [f"moved {n} {base[n]['place']} {eco[n]['place']}" for n in moved]
        lines += [f"resized {n} {base[n]['master']} {eco[n]['master']}" for n in resized]
        lines += [f"clock_net_rerouted {n}" for n in rerouted_clocks]
        args.list.write_text("\n".join(lines) + "\n")

    failures = []
    if len(added) + len(moved) > limit:
        failures.append(f"{len(added) + len(moved)} cells added or moved, over {limit}")
    if clock_cells:
        failures.append(f"{len(clock_cells)} clock tree cells changed: {' '.join(clock_cells[:10])}")
    if rerouted_clocks:
        failures.append(f"clock nets routed again: {' '.join(rerouted_clocks[:10])}")
    for failure in failures:
        print(f"{args.level}: FAIL, {failure}")
    if not failures:
        print(f"{args.level}: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
