#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tb" / "xcheck" / "granville_xcheck_tb.sv"
SRAM_MODEL = ROOT / "tb" / "sram_model" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v"


def main():
    parser = argparse.ArgumentParser(description="four-state simulation: no control output of granville "
                                                 "may be unknown after reset")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("FILE", "COPY"),
                        help="build with COPY in place of the design file FILE")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "tb" / "xcheck")
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        print("XCHECK FAIL: PDK_ROOT is not set")
        return 1
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cells = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
             kit / "sg13g2_io" / "verilog" / "sg13g2_io.v"]

    design = json.loads((ROOT / "design.json").read_text())
    replaced = {file: copy for file, copy in arguments.replace}
    files = [Path(replaced.get(file, ROOT / file)) for file in design["files"]]
    sources = cells + [SRAM_MODEL] + files + [BENCH]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        print("XCHECK FAIL: missing " + ", ".join(missing))
        return 1

    arguments.build.mkdir(parents=True, exist_ok=True)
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
