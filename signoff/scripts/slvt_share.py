#!/usr/bin/env python3
"""Share of SLVT cells over all levels, each partition counted once for every copy at the top."""

import argparse
from collections import Counter
from pathlib import Path

from checks import TOP, Def, Results, guarded, level_file, logic_cell

LIMIT = 0.32


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("final", "placed"), default="final")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH",
                        help="DEF of a level in place of the stage's")
    args = parser.parse_args()
    results = Results("slvt_share")

    def body():
        paths = {TOP: level_file(TOP, "def", args.stage)}
        overrides = dict(entry.split("=", 1) for entry in args.defs)
        if TOP in overrides:
            paths[TOP] = Path(overrides[TOP])
        if not results.need("top layout", paths[TOP]):
            return
        top = Def(paths[TOP])
        copies = Counter(master for master, *_ in top.components.values() if master in ("occ_bank", "occ_sched"))
        results.check("partitions at the top", copies == {"occ_bank": 4, "occ_sched": 1},
                      ", ".join(f"{count} x {master}" for master, count in sorted(copies.items())))

        counts = {}
        for level, path in [(TOP, paths[TOP])] + [(level, Path(overrides.get(level, level_file(level, "def", args.stage))))
                                                  for level in sorted(copies)]:
            if not results.need(f"{level} layout", path):
                return
            design = top if level == TOP else Def(path)
            cells = [master for master, *_ in design.components.values() if logic_cell(master)]
            counts[level] = (len(cells), sum(master.endswith("_SL") for master in cells))
            print(f"      {level}: {counts[level][1]:,} SLVT of {counts[level][0]:,} cells "
                  f"({counts[level][1] / max(counts[level][0], 1):.1%}) in {path}")

        weights = {TOP: 1, **copies}
        total = sum(counts[level][0] * weights[level] for level in counts)
        slvt = sum(counts[level][1] * weights[level] for level in counts)
        share = slvt / max(total, 1)
        results.check("all levels", total > 0 and share <= LIMIT,
                      f"{slvt:,} SLVT of {total:,} cells = {share:.1%}, limit {LIMIT:.0%}")

    guarded(results, body)


if __name__ == "__main__":
    main()
