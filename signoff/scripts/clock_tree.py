#!/usr/bin/env python3
"""Insertion delay and skew of each clock, flat, over every register and memory clock pin."""

import argparse
import csv

from checks import SCRIPTS, Results, flat_environment, flat_sources, guarded, own_folder, run_tool, tool_command

INSERTION_PS = 595.0
SKEW_PS = 100.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("final", "placed"), default="final")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=PATTERN",
                        help="parasitics of a level, {corner} standing for the corner's name")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    args = parser.parse_args()
    results = Results("clock_tree")

    def body():
        router = tool_command("OWN_ROUTER")
        folder = own_folder("clock_tree")
        netlists = dict(entry.split("=", 1) for entry in args.netlist)
        spefs = dict(entry.split("=", 1) for entry in args.spef)
        sources = flat_sources(args.stage, netlists, spefs, folder, router, results)
        if sources is None:
            return

        for corner in args.corners:
            env = flat_environment(sources, corner, "func", True, results)
            if env is None:
                continue
            prefix = folder / f"func_{corner}"
            env["FLAT_RESULTS"] = f"{prefix}_sinks.tsv"
            code, text = run_tool(f"{router} {SCRIPTS / 'clock_tree.tcl'}", f"{prefix}.log", args.timeout, env)
            if code != 0:
                results.fail(f"{corner} session", text if code is None else f"stopped with {code}, see {prefix}.log")
                continue

            clocks = {}
            unread = []
            with open(f"{prefix}_sinks.tsv") as sinks:
                for clock, pin, early, late in csv.reader(sinks, delimiter="\t"):
                    try:
                        clocks.setdefault(clock, []).append((pin, float(early), float(late)))
                    except ValueError:
                        unread.append(pin)
            if unread:
                results.fail(f"{corner} arrivals", f"{len(unread)} sinks without a clock arrival, such as {unread[0]}")
            if not clocks:
                results.fail(f"{corner} sinks", f"none in {prefix}_sinks.tsv")
            for clock, sinks in sorted(clocks.items()):
                latest = max(sinks, key=lambda sink: sink[2])
                earliest = min(sinks, key=lambda sink: sink[1])
                memories = sum(pin.endswith(("/rclk", "/wclk")) for pin, *_ in sinks)
                results.check(f"{clock} insertion at {corner}", latest[2] <= INSERTION_PS,
                              f"{latest[2]:.1f} ps at {latest[0]}, limit {INSERTION_PS:.0f} ps; "
                              f"{len(sinks):,} sinks, {memories} of them memory clock pins", figure=latest[2])
                # Skew over the whole clock, whether or not a path joins the two sinks
                skew = latest[2] - earliest[1]
                results.check(f"{clock} skew at {corner}", skew <= SKEW_PS,
                              f"{skew:.1f} ps from {earliest[0]} ({earliest[1]:.1f}) to {latest[0]} "
                              f"({latest[2]:.1f}), limit {SKEW_PS:.0f} ps", figure=round(skew, 1))

    guarded(results, body)


if __name__ == "__main__":
    main()
