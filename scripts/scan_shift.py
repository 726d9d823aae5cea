#!/usr/bin/env python3
import argparse
import math
import sys
import time
from pathlib import Path

import netlist_sim

CHAINS = 8


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        index, position, cell, instance, clock, kind = fields
        chains.setdefault(int(index), []).append((kind, instance, clock))
    return chains


# Times are in tester cycles: every clock rises at whole numbers and falls half a cycle later.
# The pattern changes at 0.25 and the output is strobed at 0.75. A value made at time t is
# seen by an edge after t, never by an edge at t, and a lockup latch is open while its
# clock is low.
def shift_depth(elements):
    time_now = 0.25
    for kind, instance, clock in elements:
        if kind == "rise":
            time_now = math.floor(time_now) + 1
        elif kind == "fall":
            time_now = math.floor(time_now - 0.5) + 1.5
        elif kind == "latch":
            if time_now - math.floor(time_now) < 0.5:
                time_now = math.floor(time_now) + 0.5
        else:
            raise ValueError(f"unknown element {kind} {instance}")
    return math.floor(time_now - 0.75) + 1


def matches(inputs, outputs, depth):
    return all(outputs[cycle] == inputs[cycle - depth] for cycle in range(depth, len(outputs)))


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--chains", help="chain description (default: scan_chains.txt beside the design)")
    parser.add_argument("--build", default="build/checks/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    start = time.time()

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    chain_path = Path(arguments.chains or Path(arguments.design).resolve().parent / "scan_chains.txt")
    if not chain_path.is_file():
        print(f"SCAN FAIL: chain description {chain_path} is missing")
        return 1
    chains = read_chains(chain_path)
    if sorted(chains) != list(range(CHAINS)):
        print(f"SCAN FAIL: {chain_path} describes chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
        return 1

    # expected depth of each chain, in shift cycles
    expected = {}
    faults = []
    for index, elements in sorted(chains.items()):
        flops = sum(1 for element in elements if element[0] != "latch")
        expected[index] = shift_depth(elements)
        if expected[index] != flops:
            faults.append(f"chain {index}: {flops} flops shift in {expected[index]} cycles by the description")

    try:
        netlist = netlist_sim.netlist_from(arguments.design, build)
        # Scanned data drives the macros' enables at random, so their BIST_EN rule is only counted.
        sram_model = netlist_sim.shift_sram_model(build)
        sources = netlist_sim.cell_models(build, sram_model) + [netlist, Path(__file__).with_name("scan_shift_tb.sv")]
        binary, build_seconds = netlist_sim.build_model("scan_shift", "scan_shift_tb", sources, build,
                                                        arguments.threads)
        # a whole load of the longest chain is shifted out of every chain
        compared = max(expected.values())
        cycles = 2 * compared
        log = build / "scan_shift_run.log"
        run_seconds = netlist_sim.run([str(binary), f"+cycles={cycles}", f"+seed={arguments.seed}"], log, 300)
    except netlist_sim.SimulationError as error:
        print(f"SCAN FAIL: {error}")
        return 1

    inputs, outputs = [], []
    sram_notes = 0
    for line in log.read_text().splitlines():
        sram_notes += line.startswith("SRAM CHECK")
        fields = line.split()
        if len(fields) == 4 and fields[0] == "SHIFT":
            inputs.append(int(fields[2], 16))
            outputs.append(int(fields[3], 16))
    if len(outputs) != cycles or "SHIFT DONE" not in log.read_text():
        print(f"SCAN FAIL: the simulation gave {len(outputs)} of {cycles} cycles, see {log}")
        return 1

    print(f"netlist {netlist}, chains {chain_path}")
    print(f"build {build_seconds:.0f} s, {cycles} shift cycles at 25 MHz in {run_seconds:.1f} s")
    print(f"{'chain':<6}{'flops':>7}{'latches':>9}{'falling':>9}{'shifted':>9}  result")
    for index, elements in sorted(chains.items()):
        chain_in = [(value >> index) & 1 for value in inputs]
        chain_out = [(value >> index) & 1 for value in outputs]
        depth = expected[index]
        passed = matches(chain_in, chain_out, depth) and len(set(chain_in[:cycles - depth])) == 2
        shifted = depth
        if not passed:
            found = [candidate for candidate in range(cycles - compared // 2)
                     if matches(chain_in, chain_out, candidate)]
            shifted = found[0] if found else "none"
            faults.append(f"chain {index}: test_so[{index}] shows rx_sym[{index}] after {shifted} cycles,"
                          f" expected {depth}")
        latches = sum(1 for element in elements if element[0] == "latch")
        falling = sum(1 for element in elements if element[0] == "fall")
        flops = len(elements) - latches
        print(f"{index:<6}{flops:>7}{latches:>9}{falling:>9}{shifted:>9}  {'PASS' if passed else 'FAIL'}")

    for fault in faults:
        print(f"  {fault}")
    if sram_notes:
        print(f"note: {sram_notes} macro accesses next to a BIST_EN change while shifting")
    seconds = time.time() - start
    if faults:
        print(f"SCAN FAIL ({seconds:.0f} s)")
        return 1
    print(f"SCAN PASS, {CHAINS} chains, {compared} bits of each compared ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
