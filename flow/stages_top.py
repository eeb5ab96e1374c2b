#!/usr/bin/env python3
"""Settings of the top's stages after placement, as Tcl for the router."""

import argparse
import sys
from pathlib import Path

from floorplan import load_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flavours", required=True, help="cell flavours, such as 'R L SL'")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = load_settings("occ_top")
    try:
        legalize, clock, repair, route, fill = (settings[key] for key in ("legalize", "clock", "repair", "route", "fill"))
    except KeyError as missing:
        sys.exit(f"stages: the top's settings have no [{missing.args[0]}]")
    cells = [f"{cell}_ASAP7_75t_{flavour}" for cell in fill["cells"] for flavour in args.flavours.split()]
    lines = [
        "# stages of occ_top after placement, written by flow/stages_top.py",
        f"set stage_padding {legalize['padding']}",
        f"set stage_max_skew {clock['max_skew']}",
        f"set stage_delay_cell {clock['delay_cell']}",
        f"set stage_slew_margin {repair['slew_margin']}",
        f"set stage_setup_margin {repair['setup_margin']}",
        f"set stage_hold_margin {repair['hold_margin']}",
        f"set stage_layer_adjustment {route['layer_adjustment']}",
        f"set stage_fill_cells {{{' '.join(cells)}}}",
    ]
    if "hold_eco" in settings:
        eco = settings["hold_eco"]
        lines += [f"set stage_hold_ports {{{eco['ports']}}}", f"set stage_hold_cell {eco['cell']}"]
    Path(args.tcl).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
