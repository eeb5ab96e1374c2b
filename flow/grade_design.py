#!/usr/bin/env python3
"""Design descriptions of a speed grade, from the silence-timer copy's own.

The grade signs off the same RTL and bench at a shorter clk period, so its
descriptions differ from the copy's only there: clk's period and target,
every bench run given the bench's +period_ns at that period, and the
grade's own SDC and settings as the flow's."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="the copy's folder, which holds design.json and designs/")
    parser.add_argument("out", help="folder for the grade's descriptions")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", required=True, help="the grade's SDC of a level, {top} standing for its name")
    parser.add_argument("--config", required=True, help="the grade's settings of a level, named alike")
    args = parser.parse_args()

    source = Path(args.source)
    out = Path(args.out)
    files = [source / "design.json"] + sorted((source / "designs").glob("*.json"))
    out.mkdir(parents=True, exist_ok=True)
    for path in files:
        if not path.is_file():
            sys.exit(f"grade_design: {path} is missing")
        design = json.loads(path.read_text())
        clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
        if len(clocks) != 1:
            sys.exit(f"grade_design: {path} has {len(clocks)} clocks named {args.clock}")
        clocks[0]["period_ns"] = args.period_ns
        clocks[0]["target_ns"] = args.period_ns
        bench = design.get("bench", {})
        runs = bench.get("plusargs", [])
        if not runs or any("+period_ns=" in run for run in runs):
            sys.exit(f"grade_design: {path} has no bench runs, or one that sets its own period")
        bench["plusargs"] = [f"{run} +period_ns={args.period_ns:g}" for run in runs]
        sdc = Path(args.sdc.format(top=design["top"]))
        if not sdc.is_file():
            sys.exit(f"grade_design: {sdc} is missing")
        config = Path(args.config.format(top=design["top"]))
        if not config.is_file():
            sys.exit(f"grade_design: {config} is missing")
        design.setdefault("flow", {}).update({"sdc": [str(sdc)], "config": str(config)})
        target = out / path.name
        target.write_text(json.dumps(design, indent=1) + "\n")
        print(f"grade_design: {target} at {args.period_ns:g} ns")


if __name__ == "__main__":
    main()
