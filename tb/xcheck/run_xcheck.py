#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tb" / "xcheck" / "granville_xcheck_tb.sv"
SRAM_MODEL = ROOT / "tb" / "sram_model" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v"
MONITOR_MODEL = ROOT / "rtl" / "process_monitor.sv"
OWN_CELLS = ROOT / "scripts" / "netlist_cells.v"
# Flip-flop and data-latch outputs get this delay (ns) in netlist mode, so that registers behind
# a deeper branch of the zero-delay clock tree do not take the value launched on the same edge.
# Clock gates keep zero delay, since a delay there would move the clock instead.
REGISTER_DELAY_NS = "0.05"


def delayed_cells(kit_cells, build):
    """A run-time copy of the kit's cell models with a delay on each register's outputs."""
    text = kit_cells.read_text()
    blocks = re.findall(r"^module .*?^endmodule", text, re.M | re.S)
    if not blocks:
        raise RuntimeError(f"no module found in {kit_cells}")
    changed = 0
    for block in blocks:
        name = re.match(r"module (\w+)", block).group(1)
        register = re.search(r"\bihp_(dff|latch)", block) and "gcp" not in name
        if not register:
            continue
        new = re.sub(r"\bbuf \((Q|Q_N), ", rf"buf #{REGISTER_DELAY_NS} (\1, ", block)
        if new == block:
            raise RuntimeError(f"{name}: no output buffer to delay in {kit_cells}")
        text = text.replace(block, new)
        changed += 1
    copy = build / kit_cells.name
    copy.write_text(text)
    return copy, changed


def main():
    parser = argparse.ArgumentParser(description="four-state simulation: no control output of granville "
                                                 "may be unknown after reset")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("FILE", "COPY"),
                        help="build with COPY in place of the design file FILE")
    parser.add_argument("--netlist", type=Path,
                        help="simulate this gate-level netlist of granville with the kit's four-state cell "
                             "models in place of the RTL")
    parser.add_argument("--build", type=Path, default=None)
    arguments = parser.parse_args()
    if arguments.build is None:
        arguments.build = ROOT / "build" / "tb" / ("xcheck_netlist" if arguments.netlist else "xcheck")

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        print("XCHECK FAIL: PDK_ROOT is not set")
        return 1
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cells = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
             kit / "sg13g2_io" / "verilog" / "sg13g2_io.v"]

    arguments.build.mkdir(parents=True, exist_ok=True)
    if arguments.netlist:
        missing = [str(path) for path in cells + [arguments.netlist, MONITOR_MODEL] if not path.is_file()]
        if missing:
            print("XCHECK FAIL: missing " + ", ".join(missing))
            return 1
        try:
            timed, count = delayed_cells(cells[1], arguments.build)
        except RuntimeError as error:
            print(f"XCHECK FAIL: {error}")
            return 1
        # The bond pad's stub from the project's netlist cells; the rest of that file replaces
        # kit cells for Verilator and is not wanted beside the kit's own models here.
        pad = re.search(r"^module bondpad_70x70\b.*?^endmodule\n", OWN_CELLS.read_text() if OWN_CELLS.is_file() else "",
                        re.M | re.S)
        if not pad:
            print(f"XCHECK FAIL: no bondpad_70x70 module in {OWN_CELLS}")
            return 1
        stub = arguments.build / "bondpad_70x70.v"
        stub.write_text(pad.group(0))
        print(f"netlist {arguments.netlist}, {count} register cells with a {REGISTER_DELAY_NS} ns output delay")
        sources = [cells[0], timed, cells[2], stub, MONITOR_MODEL, SRAM_MODEL, arguments.netlist, BENCH]
    else:
        design = json.loads((ROOT / "design.json").read_text())
        replaced = {file: copy for file, copy in arguments.replace}
        files = [Path(replaced.get(file, ROOT / file)) for file in design["files"]]
        sources = cells + [SRAM_MODEL] + files + [BENCH]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        print("XCHECK FAIL: missing " + ", ".join(missing))
        return 1

    image = arguments.build / "granville_xcheck.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-gsupported-assertions", "-o", str(image), "-s", "granville_xcheck_tb"]
                           + [str(source) for source in sources],
                           cwd=ROOT, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        print("XCHECK FAIL: iverilog could not build the design")
        return 1

    try:
        run = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("XCHECK FAIL: simulation timed out")
        return 1
    print(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("XCHECK")]
    if run.returncode != 0 or not lines or lines[-1] != "XCHECK PASS" or any("FAIL" in line for line in lines):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
