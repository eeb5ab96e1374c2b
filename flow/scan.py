#!/usr/bin/env python3
"""Order the scan flops of a placed level into chains by location."""

import argparse
import csv
import re
import sys
from pathlib import Path

# Flops of one lane go column by column, each column this wide (um).
COLUMN = 4.0


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def pin_edge(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def axes(edge, width, height):
    """(along, depth) of a point for pins on this edge."""
    if edge == "east":
        return lambda c: (c["y"], width - c["x"])
    if edge == "west":
        return lambda c: (c["y"], c["x"])
    if edge == "south":
        return lambda c: (c["x"], c["y"])
    return lambda c: (c["x"], height - c["y"])


def serpentine(cells, key, outward):
    """Columns by depth, out from the pin edge or back to it, alternating direction along."""
    columns = {}
    for cell in cells:
        along, depth = key(cell)
        columns.setdefault(int(depth // COLUMN), []).append(cell)
    order = []
    for turn, column in enumerate(sorted(columns, reverse=not outward)):
        members = sorted(columns[column], key=lambda c: key(c)[0], reverse=turn % 2 == 1)
        order.extend(members)
    return order


def chain_band(cells, key, start_along):
    """Out along one lane and back along the other, starting at the lane nearer the input."""
    if len(cells) < 2:
        return list(cells)
    ordered = sorted(cells, key=lambda c: key(c)[0])
    middle = len(ordered) // 2
    low, high = ordered[:middle], ordered[middle:]
    low_centre = sum(key(c)[0] for c in low) / len(low)
    high_centre = sum(key(c)[0] for c in high) / len(high)
    if abs(low_centre - start_along) <= abs(high_centre - start_along):
        first, second = low, high
    else:
        first, second = high, low
    return serpentine(first, key, True) + serpentine(second, key, False)


def keep_off_end(chain, avoid):
    """A chain must not end on a synchronizer's first stage; move such a flop inward."""
    if not avoid:
        return chain
    for back in range(1, len(chain) + 1):
        if not re.search(avoid, chain[-back]["name"]):
            if back > 1:
                cell = chain.pop(-back)
                chain.append(cell)
            return chain
    sys.exit("scan: every flop of a chain is a synchronizer's first stage")


def segment_distance(point, start, end):
    """Distance from a point to a segment, and where along it (0 to 1) the point lies."""
    (px, py), (ax, ay), (bx, by) = point, start, end
    dx, dy = bx - ax, by - ay
    length = dx * dx + dy * dy
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((px - ax) * dx + (py - ay) * dy) / length))
    cx, cy = ax + t * dx, ay + t * dy
    return abs(px - cx) + abs(py - cy), t


def partition(args):
    width, height = args.die
    cells = read_table(args.cells)
    for cell in cells:
        cell["x"], cell["y"] = float(cell["x"]), float(cell["y"])
    ports = {row["name"]: (float(row["x"]), float(row["y"])) for row in read_table(args.ports)}

    inputs = sorted((p for p in ports if p.startswith(args.scan_in + "[")), key=bit_index)
    outputs = sorted((p for p in ports if p.startswith(args.scan_out + "[")), key=bit_index)
    if len(inputs) != args.chains or len(outputs) != args.chains:
        sys.exit(f"scan: {len(inputs)} inputs and {len(outputs)} outputs for {args.chains} chains")
    if len(cells) < args.chains:
        sys.exit(f"scan: {len(cells)} flops for {args.chains} chains")
    clocks = sorted({cell["clock"] for cell in cells})
    if len(clocks) > 1:
        sys.exit(f"scan: a partition's chains need one clock, found {', '.join(clocks)}")

    edge = pin_edge(*ports[inputs[0]], width, height)
    key = axes(edge, width, height)

    # Bands of equal size along the pin edge, given to the chains in the order of their pins.
    by_along = sorted(cells, key=lambda c: (key(c)[0], key(c)[1]))
    size, extra = divmod(len(by_along), args.chains)
    bands, start = [], 0
    for index in range(args.chains):
        end = start + size + (1 if index < extra else 0)
        bands.append(by_along[start:end])
        start = end
    along_of = lambda port: key({"x": ports[port][0], "y": ports[port][1]})[0]
    chain_ports = sorted(zip(inputs, outputs), key=lambda pair: along_of(pair[0]))

    chains = []
    for (scan_in, scan_out), band in zip(chain_ports, bands):
        chain = chain_band(band, key, along_of(scan_in))
        chains.append((scan_in, scan_out, keep_off_end(chain, args.avoid_last)))
    chains.sort(key=lambda item: bit_index(item[0]))

    with open(args.tcl, "w") as handle:
        handle.write("set scan_chains {\n")
        for scan_in, scan_out, chain in chains:
            names = " ".join("{%s}" % cell["name"] for cell in chain)
            handle.write(f"  {{{{{scan_in}}} {{{scan_out}}} {{{names}}}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write("chain\tflops\tlockups\twire_um\tfirst\tlast\n")
        for scan_in, scan_out, chain in chains:
            points = [ports[scan_in]] + [(c["x"], c["y"]) for c in chain] + [ports[scan_out]]
            wire = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
            handle.write(f"{scan_in}\t{len(chain)}\t0\t{wire:.0f}\t{chain[0]['name']}\t{chain[-1]['name']}\n")
    print(f"scan: {len(cells)} flops in {len(chains)} chains on the {edge} edge")


def top(args):
    cells = read_table(args.cells)
    for cell in cells:
        cell["x"], cell["y"] = float(cell["x"]), float(cell["y"])
    segments = read_table(args.segments)
    for segment in segments:
        segment["start"] = (float(segment["source_x"]), float(segment["source_y"]))
        segment["end"] = (float(segment["sink_x"]), float(segment["sink_y"]))
        segment["cells"] = []

    # Each of the top's flops joins the segment that passes nearest.
    for cell in cells:
        best = None
        for segment in segments:
            distance, t = segment_distance((cell["x"], cell["y"]), segment["start"], segment["end"])
            if best is None or distance < best[0]:
                best = (distance, t, segment)
        cell["t"] = best[1]
        best[2]["cells"].append(cell)

    # The flops of a clock that no segment ends on all go to the segment that
    # took most of them, so that the chains cross into and out of that clock
    # once, behind a lockup.
    for segment in segments:
        segment["end_clock"] = (args.port_clock or "-") if segment["sink_kind"] == "port" else segment["sink_clock"]
    segment_clocks = {segment[key] for segment in segments for key in ("source_clock", "end_clock")}
    for clock in sorted({cell["clock"] for cell in cells} - segment_clocks):
        counts = [sum(cell["clock"] == clock for cell in segment["cells"]) for segment in segments]
        home = segments[counts.index(max(counts))]
        for segment in segments:
            if segment is home:
                continue
            for cell in [cell for cell in segment["cells"] if cell["clock"] == clock]:
                segment["cells"].remove(cell)
                cell["t"] = segment_distance((cell["x"], cell["y"]), home["start"], home["end"])[1]
                home["cells"].append(cell)

    # A chain must start on a top flop: a scan input wired straight into a
    # partition reaches its scan input with no flop between, which the
    # crossing check fails in functional mode. An empty first segment takes
    # the nearest flop of its sink's clock from a segment that keeps another.
    for segment in segments:
        if segment["source_kind"] != "port" or segment["cells"]:
            continue
        candidates = []
        for owner in segments:
            if owner is segment or len(owner["cells"]) < 2:
                continue
            for cell in owner["cells"]:
                if cell["clock"] == segment["end_clock"]:
                    distance, t = segment_distance((cell["x"], cell["y"]), segment["start"], segment["end"])
                    candidates.append((distance, cell["name"], t, cell, owner))
        if not candidates:
            sys.exit(f"scan: no {segment['end_clock']} flop can start {segment['chain']}")
        _, _, t, cell, owner = min(candidates, key=lambda item: item[:2])
        owner["cells"].remove(cell)
        cell["t"] = t
        segment["cells"].append(cell)

    plans = []
    for segment in segments:
        source_clock = segment["source_clock"]
        groups = {}
        for cell in segment["cells"]:
            groups.setdefault(cell["clock"], []).append(cell)
        # Flops on the sink's clock last and on the source's clock first, so
        # the chain changes clock as seldom as it can and reaches a partition
        # or a port from a flop of the clock that times it.
        order = sorted(groups, key=lambda clock: (clock == segment["end_clock"], clock != source_clock, clock))
        # Each clock's run ends on a lockup, a partition or a port, so no run
        # may end on a synchronizer's first stage.
        flops = []
        for clock in order:
            flops.extend(keep_off_end(sorted(groups[clock], key=lambda c: c["t"]), args.avoid_last))

        elements = []
        previous = ("port", None) if segment["source_kind"] == "port" else ("block", source_clock)
        for cell in flops:
            if previous[0] == "block" or (previous[0] == "flop" and previous[1] != cell["clock"]):
                elements.append(("lockup", ""))
            elements.append(("flop", cell["name"]))
            previous = ("flop", cell["clock"])
        if segment["sink_kind"] == "block" and previous[0] != "port":
            elements.append(("lockup", ""))
        plans.append((segment, flops, elements))

    with open(args.tcl, "w") as handle:
        handle.write("set scan_segments {\n")
        for segment, _, elements in plans:
            items = " ".join("{%s {%s}}" % element for element in elements)
            handle.write(f"  {{{segment['segment']} {{{items}}}}}\n")
        handle.write("}\n")

    chains = {}
    for segment, flops, elements in plans:
        chain = chains.setdefault(segment["chain"], {"flops": 0, "lockups": 0, "wire": 0.0,
                                                     "first": None, "last": None, "blocks": []})
        chain["flops"] += len(flops)
        chain["lockups"] += sum(1 for kind, _ in elements if kind == "lockup")
        points = [segment["start"]] + [(c["x"], c["y"]) for c in flops] + [segment["end"]]
        chain["wire"] += sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        if segment["source_kind"] == "block":
            chain["blocks"].append(segment["source"])
        if flops:
            chain["first"] = chain["first"] or flops[0]["name"]
            chain["last"] = flops[-1]["name"]
        if segment["sink_kind"] == "port":
            chain["end"] = "block" if not flops and segment["source_kind"] == "block" else "top"
    with open(args.report, "w") as handle:
        handle.write("chain\tflops\tlockups\twire_um\tfirst\tlast\tpartitions\n")
        for name in sorted(chains, key=bit_index):
            chain = chains[name]
            handle.write(f"{name}\t{chain['flops']}\t{chain['lockups']}\t{chain['wire']:.0f}\t"
                         f"{chain['first'] or '-'}\t{chain['last'] or '-'}\t{','.join(chain['blocks']) or '-'}\n")
    lockups = sum(chain["lockups"] for chain in chains.values())
    print(f"scan: {len(cells)} top flops in {len(segments)} segments of {len(chains)} chains, {lockups} lockups")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="level", required=True)

    one = commands.add_parser("partition", help="chains of a partition between its own scan ports")
    one.add_argument("--ports", required=True, help="name, x, y of each scan port")
    one.add_argument("--chains", type=int, required=True)
    one.add_argument("--scan-in", default="scan_in")
    one.add_argument("--scan-out", default="scan_out")
    one.add_argument("--die", nargs=2, type=float, required=True)

    joined = commands.add_parser("top", help="the top's flops in the segments between partitions")
    joined.add_argument("--segments", required=True, help="segments that the RTL wires")
    joined.add_argument("--port-clock", default="", help="clock that times the scan output ports")

    for command in (one, joined):
        command.add_argument("--cells", required=True, help="name, x, y, clock of each scan flop")
        command.add_argument("--avoid-last", default="", help="regular expression of flops that never end a chain")
        command.add_argument("--tcl", required=True)
        command.add_argument("--report", required=True)

    args = parser.parse_args()
    partition(args) if args.level == "partition" else top(args)


if __name__ == "__main__":
    main()
