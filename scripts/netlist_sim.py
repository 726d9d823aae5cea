import os
import re
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
PAD_MODELS = KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"
SRAM_MODEL = ROOT / "tb" / "sram_model" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v"
MONITOR_MODEL = ROOT / "rtl" / "process_monitor.sv"
OWN_CELLS = ROOT / "scripts" / "netlist_cells.v"


class SimulationError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise SimulationError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise SimulationError(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise SimulationError(f"{Path(command[0]).name} exited with {result.returncode}, see {log}\n"
                              + "\n".join(tail))
    return time.time() - start


def netlist_from(design, build):
    """Verilog netlist of a design given as an .odb or as a netlist."""
    design = Path(design).resolve()
    if not design.is_file():
        raise SimulationError(f"{design} is missing")
    if design.suffix != ".odb":
        return design
    netlist = build / (design.stem + ".v")
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {design}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], build / "write_netlist.log", 300)
    return netlist


def cell_models(build, sram_model=SRAM_MODEL):
    """Kit cells from the Liberty, with the clock gates and latches replaced by our own."""
    for path in (CELL_LIBERTY, PAD_MODELS, sram_model, MONITOR_MODEL, OWN_CELLS):
        if not path.is_file():
            raise SimulationError(f"{path} is missing")
    raw = build / "liberty_cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIBERTY}; "
         f"write_verilog -noattr {raw}"], build / "liberty_cells.log", 120)
    own = set(re.findall(r"^module (\w+)", OWN_CELLS.read_text(), re.M))
    kept = [block for block in re.findall(r"^module .*?^endmodule\n", raw.read_text(), re.M | re.S)
            if re.match(r"module (\w+)", block).group(1) not in own]
    cells = build / "cells.v"
    cells.write_text("".join(kept))
    return [cells, OWN_CELLS, PAD_MODELS, sram_model, MONITOR_MODEL]


def shift_sram_model(build):
    """The SRAM model with its access checks around BIST_EN reported instead of fatal."""
    text = SRAM_MODEL.read_text()
    if text.count('$fatal(1, "%s: port') != 2:
        raise SimulationError(f"{SRAM_MODEL} no longer has the checks that the scan shift relaxes")
    copy = build / SRAM_MODEL.name
    copy.write_text(text.replace('$fatal(1, "%s: port', '$display("SRAM CHECK %s: port'))
    return copy


def build_model(name, top, sources, build, threads, include=(), timeout=900):
    """Compile a testbench and the netlist into one Verilator binary."""
    directory = build / f"{name}_obj"
    # The kit's pad models declare every pad pin inout, which Verilator refuses on an input
    # port unless ASSIGNIN is waived.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ASSIGNIN",
               "--timescale", "1ns/1ps", "-O1", "-CFLAGS", "-O1", "-j", str(threads),
               "--top-module", top, "--Mdir", str(directory), "-o", name]
    command += [f"-I{path}" for path in include]
    command += [str(path) for path in sources]
    seconds = run(command, build / f"{name}_build.log", timeout)
    return directory / name, seconds
