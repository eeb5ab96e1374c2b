#!/usr/bin/env python3
"""Partition outlines and die from the synthesized areas, by the plan's rule."""

import argparse
import math
import re
import sys
from pathlib import Path

from floorplan import load_settings

# Cells grow by this factor from synthesis to the end of the flow (scan, hold
# buffers at the memories, clock tree and repair), until a routed run of the
# level tells its own.
GROWTH = 1.35
MEMORY_AREA = 4 * 8.36 * 33.6
DIE_RATIO = 1.6
KEEP_OUT = 18.0


def synthesized_area(build, level):
    text = (Path(build) / level / "synth_area.rpt").read_text()
    return float(re.search(r"[\d.]+", text).group())


def growth(build, level, area):
    """Cell area of the routed level (taps included) over that of synthesis."""
    path = Path(build) / level / "final_summary.rpt"
    if not path.exists():
        return GROWTH
    figures = dict(line.split() for line in path.read_text().splitlines() if line.strip())
    return float(figures["cell_area_um2"]) / (area - MEMORY_AREA)


def core_needed(area, utilization, factor):
    return ((area - MEMORY_AREA) * factor + MEMORY_AREA) / utilization


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/flow")
    args = parser.parse_args()

    bank = load_settings("occ_bank")
    sched = load_settings("occ_sched")
    top = load_settings("occ_top")["outline"]
    bank_area = synthesized_area(args.build, "occ_bank")
    sched_area = synthesized_area(args.build, "occ_sched")
    bank_growth = growth(args.build, "occ_bank", bank_area)
    sched_growth = growth(args.build, "occ_sched", sched_area)
    bank_core = core_needed(bank_area, bank["outline"]["utilization"], bank_growth)
    sched_core = core_needed(sched_area, sched["outline"]["utilization"], sched_growth)
    margin = 2 * bank["outline"]["core_margin"]
    channel, strips = top["channel"], top["north_strip"] + top["south_strip"]

    # The bank's height sets the scheduler's, and the die keeps its shape.
    best = None
    for step in range(400, 2000):
        bank_height = step / 10
        bank_width = bank_core / (bank_height - margin) + margin
        sched_height = 2 * bank_height + channel
        sched_width = sched_core / (sched_height - margin) + margin
        width = 2 * bank_width + sched_width + 2 * channel + 1.0
        height = sched_height + strips
        miss = abs(width / height - DIE_RATIO)
        if best is None or miss < best[0]:
            best = (miss, bank_width, bank_height, sched_width, sched_height, width, height)
    if best is None:
        sys.exit("outlines: no size found")
    _, bank_width, bank_height, sched_width, sched_height, width, height = best

    # The monitor keep-out at 35% of the width reaches this far into the west banks.
    reach = 0.5 + bank_width - (0.35 * width - KEEP_OUT / 2)
    rise = KEEP_OUT / 2 - channel / 2

    print(f"occ_bank   growth {bank_growth:.3f}  core {bank_core:7.0f} um2  "
          f"outline {math.ceil(bank_width * 10) / 10} x {bank_height}")
    print(f"occ_sched  growth {sched_growth:.3f}  core {sched_core:7.0f} um2  "
          f"outline {math.ceil(sched_width * 10) / 10} x {sched_height}")
    print(f"occ_top    die {math.ceil(width * 10) / 10} x {height}")
    print(f"keep-out   reaches {reach:.1f} um across and {rise:.1f} um up into bank 0 and bank 2")


if __name__ == "__main__":
    main()
