#!/usr/bin/env python3
"""Scan shift through all eight chains of the top netlist, in the simulator."""

import argparse
import re
from collections import deque
from pathlib import Path

from checks import (LEVELS, PARTITIONS, SCRIPTS, TOP, Results, guarded, level_file, own_folder, run_tool,
                    tool_command)
from netlist import BUFFER, INVERTER, LOCKUP, SCAN_FLOP, Module, simulation_files

CHAINS = 8
EXTRA_CYCLES = 200


def next_link(module, net, partitions):
    """The next element of a chain from a net, through buffers and inverters."""
    queue, seen = deque([(net, 0)]), set()
    while queue:
        net, inverted = queue.popleft()
        if net is None or net in seen:
            continue
        seen.add(net)
        bit = module.port_bit(net, "scan_out")
        if bit is not None:
            return ("out", bit, inverted)
        loads = module.loads.get(net, [])
        for instance, pin, index in loads:
            master = module.instances[instance][0]
            if pin == "SI" and SCAN_FLOP.match(master):
                return ("flop", instance, inverted)
            if pin == "D" and LOCKUP.match(master):
                return ("lockup", instance, inverted)
            if pin == "scan_in" and master in partitions:
                return ("down", (instance, index), inverted)
        for instance, pin, index in loads:
            master = module.instances[instance][0]
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                queue.append((module.pin_net(instance, "Y"), inverted ^ bool(INVERTER.match(master))))
    return None


def trace(modules, chain):
    """Flops, lockups and polarity of one chain, or the place where it breaks."""
    module, net, stack = modules[TOP], modules[TOP].root(f"scan_in[{chain}]"), []
    flops, lockups, inverted, seen = 0, 0, 0, set()
    while True:
        link = next_link(module, net, modules)
        where = "/".join(name for _, name in stack) or TOP
        if link is None:
            raise ValueError(f"chain {chain} breaks in {where} after {flops} flops")
        kind, item, flip = link
        inverted ^= flip
        if kind == "out":
            if stack:
                parent, instance = stack.pop()
                module, net = parent, parent.pin_net(instance, "scan_out", item)
                continue
            if item != chain:
                raise ValueError(f"chain {chain} ends at scan_out[{item}]")
            return flops, lockups, inverted
        if kind == "down":
            instance, bit = item
            stack.append((module, instance))
            module = modules[module.instances[instance][0]]
            net = module.root(f"scan_in[{bit}]")
            continue
        key = (tuple(name for _, name in stack), item)
        if key in seen:
            raise ValueError(f"chain {chain} meets {where}/{item} twice")
        seen.add(key)
        if kind == "flop":
            flops += 1
            inverted ^= 1
            net = module.pin_net(item, "QN")
        else:
            lockups += 1
            net = module.pin_net(item, "Q")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=("final", "placed"), default="final")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()
    results = Results("scan_shift")

    def body():
        simulator = tool_command("OWN_SIM")
        folder = own_folder("scan_shift")
        overrides = dict(entry.split("=", 1) for entry in args.netlist)
        paths = {level: Path(overrides.get(level, level_file(level, "netlist", args.stage))) for level in LEVELS}
        if not results.need("netlists", *paths.values()):
            return
        modules = {}
        for level, path in paths.items():
            module = Module(path)
            if module.name != level:
                raise ValueError(f"{path} holds {module.name}, not {level}")
            modules[level] = module

        # Chains as the netlists wire them; every SDFH flop inverts
        expected = {}
        for chain in range(CHAINS):
            try:
                expected[chain] = trace(modules, chain)
            except ValueError as error:
                results.fail(f"chain {chain} traced", str(error))
        copies = {master: list(PARTITIONS.values()).count(master) for master in set(PARTITIONS.values())}
        flops = {level: sum(1 for master, _ in module.instances.values() if SCAN_FLOP.match(master))
                 for level, module in modules.items()}
        total = flops[TOP] + sum(flops[master] * count for master, count in copies.items())
        on_chains = sum(length for length, _, _ in expected.values())
        results.check("every scan flop on one chain", len(expected) == CHAINS and on_chains == total,
                      f"{on_chains:,} on the traced chains, {total:,} scan flops in the levels")
        plain = sum(1 for module in modules.values() for master, _ in module.instances.values()
                    if re.match(r"^DFF", master))
        results.check("no flop without scan", plain == 0, f"{plain} plain flops")
        if not expected:
            return

        # Shift
        files = simulation_files(folder, paths.values(), SCRIPTS / "scan_shift_tb.sv")
        cycles = max(length for length, _, _ in expected.values()) + EXTRA_CYCLES
        command = simulator.format(top="scan_shift_tb", files=files) + f" +cycles={cycles}"
        code, text = run_tool(command, folder / "simulation.log", args.timeout)
        if code != 0 or "SCAN DONE" not in (text or ""):
            results.fail("simulation", text if code is None else f"stopped with {code}, see {folder / 'simulation.log'}")
            return
        samples = [line.split()[2:4] for line in text.splitlines() if re.match(r"^SCAN \d+ [01]{8} [01xzXZ]{8}$", line)]
        if len(samples) != cycles:
            results.fail("simulation", f"{len(samples)} samples of {cycles} in {folder / 'simulation.log'}")
            return
        inputs = [sample[0][::-1] for sample in samples]
        outputs = [sample[1][::-1].lower() for sample in samples]

        # Compare
        for chain, (length, lockups, inverted) in sorted(expected.items()):
            stream = [inputs[t][chain] for t in range(cycles)]
            seen = [outputs[t][chain] for t in range(cycles)]
            flip = {"0": "1", "1": "0"}
            wanted = [flip[bit] if inverted else bit for bit in stream]
            misses = [t for t in range(length, cycles) if seen[t] != wanted[t - length]]
            unknown = sum(1 for t in range(length, cycles) if seen[t] not in "01")
            detail = (f"{length:,} flops and {lockups} lockup latches, {'inverted' if inverted else 'same polarity'}; "
                      f"{cycles - length} bits compared")
            if misses:
                found = None
                for lag in range(1, cycles - 16):
                    for sense in (0, 1):
                        if all(seen[t] == (flip[stream[t - lag]] if sense else stream[t - lag])
                               for t in range(lag, cycles)):
                            found = (lag, sense)
                            break
                    if found:
                        break
                detail += f"; {len(misses)} bits differ, {unknown} unknown, first at cycle {misses[0]}"
                if found:
                    detail += f"; the stream arrives after {found[0]} cycles, {'inverted' if found[1] else 'same polarity'}"
            results.check(f"chain {chain}", not misses, detail)

    guarded(results, body)


if __name__ == "__main__":
    main()
