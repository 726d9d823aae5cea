#!/usr/bin/env python3
import argparse
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import netlist_sim

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CYCLE_LIMIT = 20000
# MBIST_STATUS fail flags: context macros 0 to 2 on bits 5 to 7, survivor macros 0 to 7 on 8 to 15
FIRST_FLAG = {"context": 5, "survivor": 8}
MACROS = 11
# March C- reads every word five times a port, port A first, expecting 0, 1, 0, 1, 0
READ_EXPECTS = [0, 1, 0, 1, 0] * 2


def macro_flags(netlist):
    flags = {}
    for name in re.findall(rf"^\s*{SRAM}\s+\\?(\S+)", netlist.read_text(), re.M):
        unit = re.search(r"(context|survivor)_mem\W+g_macro\[(\d+)\]", name)
        if unit:
            flags[name] = FIRST_FLAG[unit.group(1)] + int(unit.group(2))
    return flags


def main():
    parser = argparse.ArgumentParser(description="MBIST through the TAP on a netlist, clean and with faults")
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--build", default="build/checks/bist_netlist")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    bench = netlist_sim.ROOT / "tb" / "granville_tb.sv"
    try:
        netlist = netlist_sim.netlist_from(arguments.design, build)
        flags = macro_flags(netlist)
        if len(flags) != MACROS or sorted(flags.values()) != list(range(5, 5 + MACROS)):
            print(f"BIST FAIL: {len(flags)} macros with fail flags {sorted(flags.values())} in {netlist}")
            return 1
        sources = netlist_sim.cell_models(build) + [netlist, bench]
        binary, build_seconds = netlist_sim.build_model("bist", "granville_tb", sources, build, arguments.threads,
                                                        include=[bench.parent])
    except netlist_sim.SimulationError as error:
        print(f"BIST FAIL: {error}")
        return 1

    # The bench's clean run starts MBIST twice under the soft reset with decoder traffic around it.
    # Each faulty run passes one clean run first, so the fault is placed on a read of the second
    # run, and from one macro to the next it moves through the ten reads of a word.
    runs = [("clean", ["+test=mbist"], None)]
    for number, (instance, flag) in enumerate(sorted(flags.items(), key=lambda item: item[1])):
        read = number % len(READ_EXPECTS)
        address = (37 * number) % 256
        bit = (7 * number + 3) % 32
        stuck = 1 - READ_EXPECTS[read]
        fault = f"+sram_fault={instance}:{address}:{bit}:{stuck}:{len(READ_EXPECTS) + read}"
        runs.append((f"flag {flag}", ["+test=mbist_fault", fault, f"+fail_flag={flag}"], flag))

    def simulate(run):
        name, plusargs, flag = run
        log = build / f"bist_{name.replace(' ', '_')}.log"
        try:
            seconds = netlist_sim.run([str(binary)] + plusargs + ["+period_ns=7.299"], log, 600)
        except netlist_sim.SimulationError as error:
            return name, flag, None, str(error).splitlines()[0], log
        return name, flag, seconds, None, log

    with ThreadPoolExecutor(arguments.threads) as pool:
        results = list(pool.map(simulate, runs))

    print(f"netlist {netlist}, {MACROS} macros, build {build_seconds:.0f} s")
    faults = []
    clean_cycles = []
    for name, flag, seconds, error, log in results:
        text = log.read_text(errors="replace") if log.is_file() else ""
        lines = text.splitlines()
        cycles = [int(value) for value in re.findall(r"^FIGURE mbist_cycles (\d+)", text, re.M)]
        statuses = re.findall(r"MBIST done after at most \d+ clk cycles, status ([0-9a-f]{4})", text)
        passed = error is None and "BENCH PASS" in lines and "BENCH FAIL" not in text
        if flag is None:
            # done and pass with no fail flag, in fewer cycles than the limit
            clean_cycles = cycles
            passed = passed and bool(cycles) and max(cycles) < CYCLE_LIMIT and bool(statuses)
            passed = passed and all(status == "0009" for status in statuses)
            detail = f"status {' '.join(statuses)}, cycles {' '.join(str(count) for count in cycles)}"
        else:
            injected = [line.split(":")[0] for line in lines if "stuck at" in line]
            final = int(statuses[-1], 16) if statuses else 0
            passed = passed and len(injected) == 1 and final >> 5 == 1 << (flag - 5)
            detail = f"status {statuses[-1] if statuses else '-'}, fault in {injected[0] if injected else 'no macro'}"
        timing = f"{seconds:.1f} s" if seconds is not None else error
        print(f"{name:<8} {'PASS' if passed else 'FAIL'}  {timing}  {detail}")
        if not passed:
            faults.append(f"{name}: see {log}")

    for fault in faults:
        print(f"  {fault}")
    seconds = time.time() - start
    if faults:
        print(f"BIST FAIL ({seconds:.0f} s)")
        return 1
    print(f"FIGURE mbist_cycles {max(clean_cycles)}")
    print(f"BIST PASS, done at most {max(clean_cycles)} clk cycles after the start level against {CYCLE_LIMIT},"
          f" every fail flag seen ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
