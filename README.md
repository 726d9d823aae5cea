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
database of the run `signoff_first`: SRAMs in yellow, the process monitor's keep-out in pink,
signal pads in green (inputs) and blue (outputs), supply pads in red.

## Status

The chip is not signed off. Every sign-off group and the project's own checks ran on the
routed, filled GDS of the run `signoff_first` (`runs/signoff_first.rst`). What fails there
stands in `signoff/pending` with its figure: `clk` setup at the byte assembler's state read,
`jtag_tdo` setup (bound by its pad), a 16 ps hold miss at one DDR capture register, the
`tx_*` outputs against the tester's strobe in shift mode, the boundary update registers'
`jtag_tck` skew in shift and capture, slew and capacitance at SRAM and survivor-memory pins,
1,498 DRC markers in the power grid, a monitor net on Metal5 inside the keep-out, and the
record of figures, which has not been made yet. LVS, density, IR drop, power, equivalence, the
netlist simulations and the crossings pass. The design is one flat sign-off level, so no
separate flat-timing script is needed.

RTL freeze is declared at commit afc3b22. Its one change after `signoff_first`, a one-hot
select for the byte assembler's state read, answers that run's setup miss. The RTL at freeze
has been simulated, synthesised and placed, and routed only up to global route (`clk` -0.02 ns
in the flow's view); it has not yet been through detailed routing and sign-off. Later RTL
changes need a reason from a report, a review or a failing test.

`make signoff` runs the sign-off command and the project's scripts and fails at the end if
any part failed. It has not yet run as one command from a clean checkout; the run of record
ran the same parts one after another on one database.

The run `signoff_first` is the RTL of commit 8e87412 placed by the trial run, with the clock
tree and finish stage of ab1b118, the routed repair of 1efcbb9 and the fill of 82a0b0e. The bench, coverage and
mutant figures are from the frozen RTL of afc3b22, in the clean-clone CI run at 82a0b0e.

| target | specification | measured | run and commit |
|---|---|---|---|
| throughput | at least 86.0 Msym/s | 86.10 Msym/s at the output bus | `signoff --only bench`, `test=workload`, afc3b22 |
| core clock | 137 MHz (7.299 ns) at slow 1.08 V 125 C | -0.42 ns setup on `clk` at 24 byte assembler endpoints (listed miss) | `runs/signoff_first.rst`, 8e87412 RTL |
| JTAG TDO | 40% of TCK | -1.98 ns at the slow corner, pad-bound (listed miss); met at typical and fast | `runs/signoff_first.rst`, 8e87412 RTL |
| MBIST | March C-, under 20,000 cycles | 5,272 cycles at the TAP, RTL and final netlist | `test=mbist` at afc3b22, `make bist-netlist` in `signoff_first` |
| logic cells | about 31,000 | 30,539 (sign-off's count, buffers and ties aside) | `runs/signoff_first.rst`, 8e87412 RTL |
| utilization | 52% (cells and SRAMs over core less keep-out) | 54.7% on the trial 1930 um core (command's `utilisation_pct` 59.2%); 52% needs a 1980 um core, 2700 um die | `runs/signoff_first.rst`, 8e87412 RTL |
| scan chains | eight, lengths within 2% | eight of 764 to 765 flops (0.13% apart), five lockup latches, every tail on a rising edge; shift passes on the final netlist | `runs/signoff_first.rst`, 8e87412 RTL |
| hold buffers | under 8% of cell area | 0.58% (274 delay cells, 4,474 um2) | `runs/signoff_first.rst`, 8e87412 RTL |
| static IR drop | 1.6% per rail at the workload's power | 0.59% (7.07 mV) at 137.3 mW | `runs/signoff_first.rst`, 8e87412 RTL |
| DRC, LVS | the kit's decks, no waiver | LVS passes; DRC 1,498 markers in the grid (M5.b, TV2, TM2.b), density passes (listed misses) | `runs/signoff_first.rst`, 8e87412 RTL |
| testbench | self-checking, against the model | 12 runs pass; mutants 27 of 30 and 17 of 20; lines 99.8%, branches 99.8% | `signoff --only bench,coverage,mutants`, afc3b22 |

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
