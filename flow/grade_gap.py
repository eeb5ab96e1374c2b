#!/usr/bin/env python3
"""Failing setup endpoints of a level or the flat design, counted by class.

Reads the endpoint lists that flow/grade_gap.tcl writes (one line an
endpoint: slack in ps, start kind, start, end kind, end) and prints, for
each class, the number of failing endpoints and the worst slack. A list
with an unparsed line, or a missing list, fails the run."""

import argparse
import sys
from pathlib import Path

BANK = ("u_bank0/", "u_bank1/", "u_bank2/", "u_bank3/")
GRANT_PORTS = ("grant_valid", "grant_data")


def module(name, prefix=""):
    """First hierarchy name under the prefix: u_pick for u_pick.x_reg/D."""
    rest = name[len(prefix):]
    return rest.split(".", 1)[0].split("/", 1)[0] if "." in rest else ""


def classify(level, start_kind, start, end_kind, end):
    if "memory" in (start_kind, end_kind):
        return "memory setup" if end_kind == "memory" else "memory clock to output"
    if level == "occ_bank":
        if start_kind == "port":
            return "bank inputs (top and scheduler)"
        if end_kind == "port":
            return "bank to scheduler (bank outputs)"
        return "inside the bank"
    if level == "occ_sched":
        if start_kind == "port":
            return "bank to scheduler" if start.startswith("bank") else "other inputs (top)"
        if end_kind == "port":
            return "scheduler outputs"
        if module(end) == "u_pick":
            return "grant pick"
        return "other scheduler loops"
    # the top alone, with the partitions' views, or flat
    in_bank = lambda name: name.startswith(BANK)
    in_sched = lambda name: name.startswith("u_sched/")
    if in_bank(start) and in_sched(end):
        return "bank to scheduler"
    if in_sched(start) and in_bank(end):
        return "scheduler to bank"
    if in_sched(start) and (end.startswith(GRANT_PORTS) or module(end) == "u_grant_port"):
        return "scheduler to grant outputs"
    if in_bank(start) and in_bank(end) and start[:8] == end[:8]:
        return "inside the bank"
    if in_sched(start) and in_sched(end):
        return "grant pick" if module(end, "u_sched/") == "u_pick" else "other scheduler loops"
    if start_kind == "port" or end_kind == "port":
        return "other ports"
    return "other top paths"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lists", nargs="+", metavar="LEVEL=FILE")
    args = parser.parse_args()
    status = 0
    for entry in args.lists:
        level, path = entry.split("=", 1)
        path = Path(path)
        if not path.is_file():
            print(f"{level}: FAIL, {path} is missing")
            status = 1
            continue
        classes = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 5:
                print(f"{level}: FAIL, unparsed line {number} of {path}: {line!r}")
                status = 1
                break
            slack = float(fields[0])
            name = classify(level, *fields[1:])
            count, worst, example = classes.get(name, (0, 0.0, ""))
            if slack < worst or not count:
                worst, example = slack, f"{fields[2]} -> {fields[4]}"
            classes[name] = (count + 1, worst, example)
        else:
            total = sum(count for count, _, _ in classes.values())
            print(f"{level}: {total} endpoints listed")
            for name, (count, worst, example) in sorted(classes.items(), key=lambda item: item[1][1]):
                print(f"  {name:34s} {count:6d}  worst {worst:8.1f} ps  {example}")
    sys.exit(status)


if __name__ == "__main__":
    main()
