"""Shared parts of the project's own sign-off checks."""

import os
import re
import shlex
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("BUILD", ROOT / "build"))
if not BUILD.is_absolute():
    BUILD = ROOT / BUILD
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"

TOP = "occ_top"
PARTITIONS = {"u_bank0": "occ_bank", "u_bank1": "occ_bank", "u_bank2": "occ_bank", "u_bank3": "occ_bank",
              "u_sched": "occ_sched"}
LEVELS = ("occ_bank", "occ_sched", "occ_top")
MEMORY = "fakeregfile_128x64"

# Files of a level by stage. The placed stage serves until the routed layouts exist.
STAGES = {
    "final": {"def": "final.def", "netlist": "final.v", "odb": "final.odb"},
    "placed": {"def": "placed.def", "netlist": "placed.v", "odb": "5_placed.odb"},
}

# Cells that hold no logic and are left out of every count, as sign-off does
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def level_file(level, kind, stage):
    return BUILD / "flow" / level / STAGES[stage][kind]


def own_folder(name):
    folder = BUILD / "own" / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def kit_lefs():
    lef = PLATFORM / "lef"
    return [lef / "asap7_tech_1x_201209.lef"] + \
        [lef / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")] + \
        [lef / f"{MEMORY}.lef"]


def partition_lefs():
    return [BUILD / "flow" / level / f"{level}.lef" for level in ("occ_bank", "occ_sched")]


def kit_libs(corner):
    """Cell Liberty files of one corner (SS, TT or FF) in the three flavours, and the memory's only view."""
    folder = PLATFORM / "lib" / "NLDM"
    groups = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SEQ": "220123.lib",
              "SIMPLE": "211120.lib.gz"}
    libs = [folder / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{stamp}"
            for flavour in ("RVT", "LVT", "SLVT") for group, stamp in groups.items()]
    return libs + [folder / f"{MEMORY}.lib"]


PENDING = Path(os.environ.get("OWN_PENDING", ROOT / "signoff" / "pending"))


def item_key(step, check, item):
    """Key of one item in signoff/pending, such as spare-own-checks:clock_tree:clk-skew-at-SS."""
    return f"{step}:{check}:" + re.sub(r"[^A-Za-z0-9]+", "-", item).strip("-")


def pending_figure(key):
    """The figure that a pending row of one item allows, None if no row names the item.

    A row is the key, then the reason, whose first number is the largest
    figure the item may show. A row without a number allows nothing."""
    if not PENDING.is_file():
        return None
    for line in PENDING.read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0] == key:
            number = re.search(r"-?\d+(?:\.\d+)?", words[1] if len(words) > 1 else "")
            return float(number.group()) if number else float("nan")
    return None


class Results:
    """One PASS, FAIL or WAIVED line an item, and the closing count.

    A failing item is waived only where OWN_STEP names the make step, a row
    of signoff/pending names the item, and the item's figure is at most the
    row's figure."""

    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0
        self.waived = 0
        self.step = os.environ.get("OWN_STEP", "").strip()

    def check(self, item, ok, detail="", figure=None):
        verdict = "PASS" if ok else "FAIL"
        if ok:
            self.passed += 1
        else:
            allowed = pending_figure(item_key(self.step, self.name, item)) if self.step else None
            if allowed is not None and figure is not None and figure <= allowed:
                verdict = "WAIVED"
                self.waived += 1
                detail += f"; listed in signoff/pending as {item_key(self.step, self.name, item)} up to {allowed:g}"
            else:
                self.failed += 1
        print(f"{verdict}  {self.name}: {item}" + (f"  ({detail})" if detail else ""), flush=True)
        return ok

    def fail(self, item, detail):
        return self.check(item, False, detail)

    def need(self, item, *paths):
        """Fails the item when an input file is missing."""
        missing = [str(path) for path in paths if not Path(path).is_file()]
        if missing:
            self.fail(item, "missing " + ", ".join(missing))
        return not missing

    def finish(self):
        if self.passed + self.failed == 0:
            self.fail("run", "no item was checked")
        print(f"{self.passed} passed, {self.waived} waived, {self.failed} failed", flush=True)
        sys.exit(1 if self.failed else 0)


def guarded(results, body):
    """Runs a check so that a crash fails it instead of ending it silently."""
    try:
        body()
    except Exception as error:  # noqa: BLE001
        traceback.print_exc(file=sys.stderr)
        results.fail("run", f"stopped by {type(error).__name__}: {error}")
    results.finish()


def run_tool(command, log, timeout, env=None, cwd=None):
    """Runs one tool command with its output in log; returns (exit code, text) or (None, reason)."""
    words = shlex.split(command) if isinstance(command, str) else list(command)
    merged = dict(os.environ, **(env or {}))
    try:
        with open(log, "w") as output:
            done = subprocess.run(words, stdout=output, stderr=subprocess.STDOUT, env=merged, cwd=cwd,
                                  timeout=timeout, check=False)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s, see {log}"
    except OSError as error:
        return None, f"could not start {words[0]}: {error}"
    return done.returncode, Path(log).read_text(errors="replace")


def tool_command(variable):
    """A tool's command line, which make passes in from the tools include."""
    command = os.environ.get(variable, "").strip()
    if not command:
        raise RuntimeError(f"{variable} is not set; run the check through make (signoff/signoff.mk)")
    return command


class Def:
    """Die, rows and components of a DEF file."""

    def __init__(self, path):
        text = Path(path).read_text()
        end = re.search(r"^(PINS|NETS|SPECIALNETS) \d+", text, re.M)
        head = text[:end.start()] if end else text
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
        if not die:
            raise ValueError(f"{path}: no rectangular DIEAREA")
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = [(site, int(x) / self.units, int(y) / self.units, int(count), int(step) / self.units)
                     for site, x, y, count, step in re.findall(
                         r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", head, re.M)]
        components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not components:
            raise ValueError(f"{path}: no COMPONENTS section")
        self.components = {}
        for entry in components.group(2).split(";"):
            entry = entry.strip()
            if not entry:
                continue
            match = re.match(r"- (\S+) (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", entry)
            if not match or not place:
                raise ValueError(f"{path}: unread component line '{entry[:80]}'")
            status, x, y, orient = place.groups()
            position = (int(x) / self.units, int(y) / self.units) if x is not None else None
            self.components[match.group(1)] = (match.group(2), status, position, orient)
        if len(self.components) != int(components.group(1)):
            raise ValueError(f"{path}: {len(self.components)} components read, the header says "
                             f"{components.group(1)}")

    def width(self):
        return self.die[2] - self.die[0]

    def height(self):
        return self.die[3] - self.die[1]


def lef_sizes(paths):
    """Size and class of every macro and site in the LEF files."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for kind, name, body in re.findall(r"^(MACRO|SITE) (\S+)(.*?)^END \2", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind_of = re.search(r"CLASS (\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind_of.group(1) if kind_of else "")
    return sizes


def oriented(width, height, orient):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def logic_cell(master):
    """A standard cell of the kit that holds logic: no tap, fill, decap, memory or partition."""
    return re.search(r"_ASAP7_75t_(R|L|SL)$", master) is not None and not PHYSICAL_ONLY.match(master)


# Flat sessions of the top with its partitions

SCRIPTS = Path(__file__).resolve().parent
SIGNOFF_RUNS = BUILD / "signoff_runs"


def flat_sources(stage, netlists, spefs, folder, router, results):
    """Netlist and parasitics pattern of every level, or None where one is missing.

    The final ones are those of sign-off's own runs. A placed level has no
    extraction yet, so its wires are estimated once for all corners."""
    sources = {}
    for level in LEVELS:
        if stage == "final":
            netlist = Path(netlists.get(level, SIGNOFF_RUNS / level / "layout" / "final.v"))
            pattern = spefs.get(level, str(SIGNOFF_RUNS / level / "parasitics" / "*{corner}*.spef"))
        else:
            netlist = Path(netlists.get(level, level_file(level, "netlist", "placed")))
            pattern = spefs.get(level)
            if pattern is None:
                database = level_file(level, "odb", "placed")
                if not results.need(f"{level} placed database", database):
                    return None
                pattern = str(folder / f"{level}_placed.spef")
                env = {"FLAT_THREADS": os.environ.get("OWN_THREADS", "4"),
                       "FLAT_LIBS": " ".join(map(str, kit_libs("SS"))), "FLAT_DB": str(database),
                       "FLAT_PLATFORM": str(PLATFORM), "FLAT_SPEF_OUT": pattern}
                code, text = run_tool(f"{router} {SCRIPTS / 'placed_parasitics.tcl'}", folder / f"{level}_spef.log",
                                      600, env=env)
                if code != 0 or not Path(pattern).is_file():
                    results.fail(f"{level} estimated parasitics", text if code is None else
                                 f"the router stopped with {code}, see {folder / (level + '_spef.log')}")
                    return None
        if not results.need(f"{level} netlist", netlist):
            return None
        sources[level] = (netlist, pattern)
    return sources


def spef_for(pattern, corner, results, level):
    """The one parasitics file that a pattern names for a corner."""
    name = pattern.replace("{corner}", corner)
    found = sorted(Path("/").glob(name.lstrip("/"))) if any(c in name for c in "*?[") else [Path(name)]
    found = [path for path in found if path.is_file()]
    if len(found) != 1:
        results.fail(f"{level} parasitics at {corner}", f"{len(found)} files match {name}")
        return None
    return found[0]


def flat_environment(sources, corner, mode, propagated, results):
    spefs = {}
    for level, (netlist, pattern) in sources.items():
        spef = spef_for(pattern, corner, results, level)
        if spef is None:
            return None
        spefs[level] = spef
    partitions = " ".join(f"{instance} {spefs[master]}" for instance, master in PARTITIONS.items())
    return {
        "FLAT_THREADS": os.environ.get("OWN_THREADS", "4"),
        "FLAT_LIBS": " ".join(map(str, kit_libs(corner))),
        "FLAT_NETLISTS": " ".join(str(sources[level][0]) for level in (TOP, "occ_bank", "occ_sched")),
        "FLAT_TOP": TOP,
        "FLAT_TOP_SPEF": str(spefs[TOP]),
        "FLAT_PARTITION_SPEFS": partitions,
        "FLAT_SDC": str(ROOT / (os.environ.get(f"OWN_SDC_{mode.upper()}") or f"constraints/{TOP}.{mode}.sdc")),
        "FLAT_PROPAGATED": "1" if propagated else "0",
    }
