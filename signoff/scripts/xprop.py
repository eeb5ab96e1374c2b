#!/usr/bin/env python3
"""No control output of the top netlist is unknown after reset, in a four-state simulation."""

import argparse
import re
from pathlib import Path

from checks import LEVELS, SCRIPTS, Results, guarded, level_file, own_folder, run_tool, tool_command
from netlist import simulation_files

OUTPUTS = ("hdr_ready", "hqm_ready", "grant_valid", "reg_ack")
RESET_CYCLES = 32


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("final", "placed"), default="final")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()
    results = Results("xprop")

    def body():
        simulator = tool_command("OWN_SIM")
        folder = own_folder("xprop")
        overrides = dict(entry.split("=", 1) for entry in args.netlist)
        paths = [Path(overrides.get(level, level_file(level, "netlist", args.stage))) for level in LEVELS]
        if not results.need("netlists", *paths):
            return
        files = simulation_files(folder, paths, SCRIPTS / "xprop_tb.sv")
        code, text = run_tool(simulator.format(top="xprop_tb", files=files), folder / "simulation.log", args.timeout)
        if code != 0 or "XPROP DONE" not in (text or ""):
            results.fail("simulation", text if code is None else f"stopped with {code}, see {folder / 'simulation.log'}")
            return

        samples = []
        for line in text.splitlines():
            match = re.match(r"^XPROP (\d+) ([01]) ([01xXzZ]) ([01xXzZ]) ([01xXzZ]) ([01xXzZ])$", line)
            if match:
                samples.append((int(match.group(1)), match.group(2), [value.lower() for value in match.groups()[2:]]))
        after = [sample for sample in samples if sample[0] >= RESET_CYCLES]
        if not after or after[0][1] != "1":
            results.fail("simulation", f"no samples after the release in {folder / 'simulation.log'}")
            return
        for index, name in enumerate(OUTPUTS):
            unknown = [cycle for cycle, _, values in after if values[index] not in "01"]
            known = next((cycle for cycle, _, values in samples
                          if all(later[2][index] in "01" for later in samples if later[0] >= cycle)), None)
            results.check(f"{name} known after reset", not unknown,
                          f"unknown at {len(unknown)} of {len(after)} cycles from the release" if unknown else
                          f"known from cycle {known} of the {RESET_CYCLES}-cycle reset, {after[-1][2][index]} at the end")

    guarded(results, body)


if __name__ == "__main__":
    main()
