#!/usr/bin/env python3
"""Item waivers of the own checks against a small pending file: each case must end as expected."""

import os
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent

# One check with two items, the first failing with the figure given
CHECK = """
import sys
sys.path.insert(0, {here!r})
from checks import Results
results = Results("clock_tree")
results.check("clk skew at SS", False, "measured", figure={figure})
results.check("clk insertion at SS", {second_ok}, "measured", figure=400.0)
results.finish()
"""

PENDING = """\
spare-own-checks:clock_tree:clk-skew-at-SS  100.2 ps at SS, one spare flop behind a long leaf
spare-own-checks:clock_tree:clk-insertion-at-TT  no figure given
"""

CASES = [
    # name, step, figure, second item passes, exit code expected
    ("listed item within its figure", "spare-own-checks", 100.2, True, 0),
    ("listed item above its figure", "spare-own-checks", 100.3, True, 1),
    ("another item fails beside it", "spare-own-checks", 100.0, False, 1),
    ("step not named", "", 100.0, True, 1),
    ("other step", "grade-own-checks", 100.0, True, 1),
]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        pending = Path(folder) / "pending"
        pending.write_text(PENDING)
        for name, step, figure, second_ok, expected in CASES:
            script = CHECK.format(here=str(HERE), figure=figure, second_ok=second_ok)
            env = dict(os.environ, OWN_PENDING=str(pending), OWN_STEP=step)
            done = subprocess.run([sys.executable, "-c", script], env=env, capture_output=True, text=True,
                                  check=False)
            ok = done.returncode == expected
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL'}  waiver: {name} (exit {done.returncode}, expected {expected})")
            if not ok:
                print(done.stdout + done.stderr)
        # a row without a number waives nothing
        script = CHECK.replace("clk skew at SS", "clk insertion at TT").format(
            here=str(HERE), figure=1.0, second_ok=True)
        env = dict(os.environ, OWN_PENDING=str(pending), OWN_STEP="spare-own-checks")
        done = subprocess.run([sys.executable, "-c", script], env=env, capture_output=True, text=True, check=False)
        ok = done.returncode == 1
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  waiver: row without a figure (exit {done.returncode}, expected 1)")
    print(f"waiver-selftest: {len(CASES) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
