#!/usr/bin/env python3
"""Worst setup and hold across the whole hierarchy, in both modes at the slow and fast corners."""

import argparse

from checks import SCRIPTS, Results, flat_environment, flat_sources, guarded, own_folder, run_tool, tool_command


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("final", "placed"), default="final")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=PATTERN",
                        help="parasitics of a level, {corner} standing for the corner's name")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    args = parser.parse_args()
    results = Results("flat_timing")

    def body():
        router = tool_command("OWN_ROUTER")
        folder = own_folder("flat_timing")
        netlists = dict(entry.split("=", 1) for entry in args.netlist)
        spefs = dict(entry.split("=", 1) for entry in args.spef)
        sources = flat_sources(args.stage, netlists, spefs, folder, router, results)
        if sources is None:
            return
        if args.stage == "placed":
            print("      placed stage: ideal clocks, wires estimated from the placement")

        for mode in args.modes:
            for corner in args.corners:
                name = f"{mode} {corner}"
                env = flat_environment(sources, corner, mode, args.stage == "final", results)
                if env is None:
                    continue
                prefix = folder / f"{mode}_{corner}"
                env.update({"FLAT_RESULTS": f"{prefix}.txt", "FLAT_PATHS": f"{prefix}_paths.rpt"})
                code, text = run_tool(f"{router} {SCRIPTS / 'flat_timing.tcl'}", f"{prefix}.log", args.timeout, env)
                if code != 0:
                    results.fail(f"{name} session", text if code is None else f"stopped with {code}, see {prefix}.log")
                    continue
                slacks = {}
                for line in open(f"{prefix}.txt"):
                    check, value = line.split()
                    slacks[check] = float(value)
                missing = slacks.get("unannotated")
                results.check(f"parasitics {name}", missing == 0,
                              f"{'no figure' if missing is None else int(missing)} loaded nets without parasitics, "
                              f"listed in {prefix}_unannotated.txt")
                for check in ("setup", "hold"):
                    if check not in slacks:
                        results.fail(f"{check} {name}", f"no figure in {prefix}.txt")
                        continue
                    results.check(f"{check} {name}", slacks[check] >= 0.0,
                                  f"worst slack {slacks[check]:+.1f} ps, paths in {prefix}_paths.rpt")

    guarded(results, body)


if __name__ == "__main__":
    main()
