# Granville-VSB

Granville-VSB is an eight-channel ATSC 8-VSB decoder chip in IHP SG13G2 at 137 MHz. Each
channel's symbols pass an impulse blanker and an NTSC-rejection comb, and one trellis decoder,
time-shared by 96 contexts (8 channels by 12 interleaved encoders), turns them into bytes for
the transport processor. The chip takes a source-synchronous DDR symbol bus, sends a
forwarded-clock byte bus, is controlled over SPI, and has full scan, memory BIST and an
IEEE 1149.1 TAP. It is one flat sign-off level, `granville`, with its 80-position pad ring,
eleven 256x32 two-port SRAMs and a north-east keep-out for the process monitor.

![routed chip](doc/granville_routed.png)

The routed chip (2650 um die), drawn by `flow/scripts/layout_image.py` from the final
database of the run `signoff_freeze`: SRAMs in yellow, the process monitor's keep-out in pink,
signal pads in green (inputs) and blue (outputs), supply pads in red.

## Status

The chip is not signed off. The frozen RTL (commit afc3b22) has been routed, filled and run
through every sign-off group and the project's own checks, as one `make signoff`, in the run
`signoff_freeze` (`runs/signoff_freeze.rst`). A second `signoff run` on the same GDS, once the
pending rows under which nothing failed had been removed, gives SIGNOFF OPEN: everything that
fails is on the pending list. Setup and hold are met in all four modes at
every corner, the core clock by 0.5 ps at the slow corner, and DRC, LVS, density, antennas,
IR drop, power, equivalence, the netlist simulations and the crossings pass. Three items stay
open in `signoff/pending`, each with its figure and cause:

- `jtag_tdo` misses 40% of TCK by 1.98 ns at the slow corner in func and bist. The tri-state
  pad alone takes 4.70 ns into the 10 pF board load, so no layout closes it; it meets at
  typical and fast.
- The `jtag_tdo` pad's outside pin carries 10.25 pF, the board's 10 pF and its own 0.25 pF,
  where the pad's delay tables end at 10 pF.
- In capture mode at the slow corner, the falling-edge boundary update registers sit 1.31 ns
  after the mean `jtag_tck` arrival of the port registers, against 1.2 ns.

The design is one flat sign-off level, so no separate flat-timing script is needed.

RTL freeze is declared at commit afc3b22. Later RTL changes need a reason from a report, a
review or a failing test.

`make signoff` runs the sign-off command and the project's scripts and fails at the end if
any part failed. In `signoff_freeze` it ran on stages from detailed routing on, over the
global-route database of an earlier run of the same commit, whose scripts and settings have
not changed since; a run of the whole flow from a clean checkout has not been made on the
frozen RTL. The bench, coverage and mutant figures are from the same sign-off run.

| target | specification | measured | run and commit |
|---|---|---|---|
| throughput | at least 86.0 Msym/s | 86.10 Msym/s at the output bus | `runs/signoff_freeze.rst`, afc3b22 RTL, flow 01729e5 |
| core clock | 137 MHz (7.299 ns) at slow 1.08 V 125 C | +0.0005 ns setup on `clk` (`tx_data[0]`); hold +0.056 ns at fast | `runs/signoff_freeze.rst`, afc3b22 RTL, flow of 01729e5 |
| modes | func, shift, capture, bist closed | setup and hold met in all four at every corner, `jtag_tdo` aside | `runs/signoff_freeze.rst`, afc3b22 RTL, flow 01729e5 |
| JTAG TDO | 40% of TCK | -1.98 ns at the slow corner, pad-bound (listed miss); met at typical and fast | `runs/signoff_freeze.rst`, afc3b22 RTL, flow 01729e5 |
| MBIST | March C-, under 20,000 cycles | 5,272 cycles at the TAP, RTL and final netlist | `runs/signoff_freeze.rst`, afc3b22 RTL, flow 01729e5, `make bist-netlist` |
| logic cells | about 31,000 | 30,126 (sign-off's count, buffers and ties aside) | `runs/signoff_freeze.rst`, afc3b22 RTL, flow 01729e5 |
| utilization | 52% (cells and SRAMs over core less keep-out) | 54.7% on the 1930 um core (command's `utilisation_pct` 59.2%); 52% needs a 1980 um core, 2700 um die | `runs/signoff_freeze.rst`, afc3b22 RTL, flow 01729e5 |
| scan chains | eight, lengths within 2% | eight of 776 to 777 flops (0.13% apart), five lockup latches; shift passes on the final netlist | `runs/signoff_freeze.rst`, afc3b22 RTL, flow 01729e5 |
| hold buffers | under 8% of cell area | 0.58% (276 delay cells, 4,507 um2) | `runs/signoff_freeze.rst`, afc3b22 RTL, flow 01729e5 |
| static IR drop | 1.6% per rail at the workload's power | 0.55% (6.60 mV) at 136.6 mW | `runs/signoff_freeze.rst`, afc3b22 RTL, flow 01729e5 |
| DRC, LVS | the kit's decks, no waiver | DRC clean (main deck and density; the extra rules are left out above 10,000 cells), LVS 27 of 27 | `runs/signoff_freeze.rst`, afc3b22 RTL, flow 01729e5 |
| testbench | self-checking, against the model | 17 bench items pass; mutants 27 of 30 and 17 of 20; lines 99.8%, branches 99.8% | `runs/signoff_freeze.rst`, afc3b22 RTL, flow 01729e5 |

Three mutants of all modules and three of the control logic survive. Each changes a register
that is reloaded, or a path that is used, only where no pin can show the difference (the
MBIST pass flag before a run, the comb delay line before lock, the second DDR word before the
FIFO is ready, extra survivor reads on idle slots, the output queue's full case, and the byte
assembler's skip flag with an invalid slot). The queue never fills in the specified use, so
the `OUT_DROPS` increment is the one uncovered line pair.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
numpy, and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/granville.toml --only lock,design,bench,coverage,mutants`, the
flow through detailed placement (which fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply), `signoff run --early` on the placed
database, and the project's floorplan and scan check.

| target | does |
|---|---|
| `make model` | the reference model's own tests |
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | lock, design and bench checks |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages, each saving a database in `build/flow` |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains, routing layers |
| `make cts`, `make grt`, `make route`, `make eco`, `make gds`, `make handoff` | the back-end stages (the ECO is a second repair round on the routed database) and the hand-off views in `build/handoff` |
| `make scan-shift`, `make bist-netlist`, `make check-layout` | the project's own checks on a database or netlist (`ODB=`, `NETLIST=`) |
| `make signoff` | the whole sign-off run on the final GDS and the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |


## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, integration notes and the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the SRAM simulation model and the four-state X check |
| `model/` | the Python reference model and transmitter |
| `tests/cases/` | stimulus and expected results generated by `model/make_cases.py` |
| `flow/` | synthesis settings, constraints by mode and the project's Tcl stages |
| `views/` | the process monitor's abstract, Liberty and placeholder-GDS generator |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
