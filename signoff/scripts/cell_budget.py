#!/usr/bin/env python3
"""Synthesized logic cells of each level against 1.5 times the planned size."""

import argparse
import re
from collections import Counter
from pathlib import Path

from checks import BUILD, LEVELS, Results, guarded, logic_cell

# Planned cells of each level (specification, Levels), as sign-off's size check
# would hold them if the locked configurations gave these figures.
PLANNED = {"occ_bank": 20000, "occ_sched": 22000, "occ_top": 10000}
RATIO = 1.5

# Buffers and ties are left out, as in sign-off's figure logic_cells.
NOT_COUNTED = re.compile(r"^(BUF|HB\d|TIEHI|TIELO)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def count_cells(path):
    text = Path(path).read_text()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise ValueError(f"{path}: expected one flat module")
    masters = Counter(master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS)
    unknown = [master for master in masters if not logic_cell(master) and not re.match(r"^(TAPCELL|FILLER|DECAP)", master)
               and master not in ("fakeregfile_128x64", "occ_bank", "occ_sched")]
    if unknown:
        raise ValueError(f"{path}: instances of unknown masters {', '.join(sorted(unknown)[:5])}")
    logic = sum(count for master, count in masters.items() if logic_cell(master) and not NOT_COUNTED.match(master))
    left_out = sum(count for master, count in masters.items() if logic_cell(master) and NOT_COUNTED.match(master))
    return logic, left_out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="netlist of a level in place of build/flow/LEVEL/synth.v")
    args = parser.parse_args()
    netlists = {level: BUILD / "flow" / level / "synth.v" for level in LEVELS}
    for entry in args.netlist:
        level, path = entry.split("=", 1)
        netlists[level] = Path(path)

    results = Results("cell_budget")

    def body():
        for level in LEVELS:
            item = f"{level} logic cells"
            if not results.need(item, netlists[level]):
                continue
            try:
                logic, left_out = count_cells(netlists[level])
            except ValueError as error:
                results.fail(item, str(error))
                continue
            limit = RATIO * PLANNED[level]
            results.check(item, logic <= limit,
                          f"{logic:,} in {netlists[level]}, {left_out:,} buffers and ties aside; "
                          f"limit {limit:,.0f} = {RATIO} x {PLANNED[level]:,}")

    guarded(results, body)


if __name__ == "__main__":
    main()
