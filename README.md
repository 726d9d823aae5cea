# Granville-VSB

Granville-VSB is an eight-channel ATSC 8-VSB decoder chip in IHP SG13G2 at 137 MHz. Each
channel's symbols pass an impulse blanker and an NTSC-rejection comb, and one trellis decoder,
time-shared by 96 contexts (8 channels by 12 interleaved encoders), turns them into bytes for
the transport processor. The chip takes a source-synchronous DDR symbol bus, sends a
forwarded-clock byte bus, is controlled over SPI, and has full scan, memory BIST and an
IEEE 1149.1 TAP. It is one flat sign-off level, `granville`, with its 80-position pad ring,
eleven 256x32 two-port SRAMs and a north-east keep-out for the process monitor.

![routed chip](doc/granville_routed.png)

The routed chip (2700 um die), drawn by `flow/scripts/layout_image.py` from the final
database of the release run `release_1_0b`: SRAMs in yellow, the process monitor's keep-out in
pink, signal pads in green (inputs) and blue (outputs), supply pads in red.

## Release 1.0

Release 1.0 is the database of the run `release_1_0b` (`runs/release_1_0b.rst`): one fresh
clone of commit 69066ec with an empty `build/`, the whole flow from synthesis to the filled GDS
in `make signoff SIGNOFF_FLAGS=--record`, then `make handoff` on its database. Its first
sign-off read the pending list of that commit, which still held a TopMetal2 space row that
nothing failed under any more, and failed `drc` for the stale row alone. Commit 1d8014f removed
the row, and `make signoff SIGNOFF_FLAGS=--record` ran again in the same clone on the
unchanged database. The design and flow of release 1.0 are those of commit 69066ec (RTL frozen
at afc3b22); the later commits change only documents, run records, the pending list and the
project's own checks.

**The chip is not signed off.** That sign-off gives SIGNOFF OPEN: 26 groups pass, DRC and LVS
(27 of 27) among them, and `slack` and `electrical` stay open on the TDO pin alone. Setup and
hold are met in all four modes at every corner except `jtag_tdo`, and the project's own checks
pass: floorplan and scan, scan shift and MBIST on the final netlist, and the four-state X check
on the RTL and on the same final netlist. The netlist X check came with commit 477275a; a third
`make signoff` in the same clone at commit 47f3b2e, on the same database, ran it with the rest
and gave the same verdict, every part passing.
`signoff run --release` on the same GDS gives SIGNOFF FAIL, as it must while a row is open.
The two open items, in `signoff/pending`, after three recorded attempts
(`runs/tdo_attempts.rst`):

- `jtag_tdo` misses 40% of TCK by 1.647 ns at the slow corner in func and bist. TDO changes on
  the falling TCK edge, and the kit's strongest tri-state pad (30 mA) alone takes 4.48 ns of
  the 5.0 ns from pin to pin into the board's 10 pF. It meets at typical and fast.
- The `jtag_tdo` pad's outside pin carries 10.34 pF, the board's 10 pF and the pad's own
  0.34 pF, where every tri-state pad's delay tables end at 10 pF.

The design is one flat sign-off level, so no separate flat-timing script is needed. RTL freeze
is at commit afc3b22, and the one later RTL change is the TDO pad cell, from the timing report
of `runs/tdo_attempts.rst`.

| target | specification | measured | run and commit |
|---|---|---|---|
| throughput | at least 86.0 Msym/s | 86.10 Msym/s at the output bus | `release_1_0b`, 69066ec |
| core clock | 137 MHz (7.299 ns) at slow 1.08 V 125 C | +0.028 ns setup at slow (func and bist, worst over the register endpoints); +1.376 ns at fast | `release_1_0b`, 69066ec |
| modes | func, shift, capture, bist closed | setup and hold met in all four at every corner, `jtag_tdo` aside; hold +0.058 ns at fast, +0.062 ns at slow, worst over the modes | `release_1_0b`, 69066ec |
| JTAG TDO | 40% of TCK | -1.647 ns at the slow corner (listed miss, pad-bound); met at typical and fast | `release_1_0b`, 69066ec, `runs/tdo_attempts.rst` |
| MBIST | March C-, under 20,000 cycles | 5,272 cycles at the TAP, RTL and final netlist; every fail flag seen | `release_1_0b`, 69066ec |
| logic cells | about 31,000 | 30,126 (sign-off's count, buffers and ties aside), 780,825 um2 of standard cells | `release_1_0b`, 69066ec |
| utilization | 52% (cells and SRAMs over core less keep-out) | 52.1% (779,143 um2 of cells, 1,058,933 um2 of SRAMs; the command's `utilisation_pct` 56.4%) on the 1980 um core, die 2700 x 2700 um | `release_1_0b`, 69066ec |
| scan chains | eight, lengths within 2% | eight of 776 to 777 flops (0.13% apart), five lockup latches; shift passes on the final netlist | `release_1_0b`, 69066ec |
| hold buffers | under 8% of cell area | 0.38% (181 delay cells, 2,956 um2) | `release_1_0b`, 69066ec |
| static IR drop | 1.6% per rail at the workload's power (2% at 1.25 times) | VDD 0.59% (7.07 mV), VSS 0.51% (6.07 mV), each fed at its five pads, at 138.0 mW (typical corner) with all eight channels on the comb path | `release_1_0b`, 69066ec |
| DRC, LVS | the kit's decks, no waiver | LVS 27 of 27; DRC passes, the TM2.b markers of `release_1_0` gone with the grid stage's fix; density passes; the extra rules are left out above 10,000 cells | `release_1_0b`, 69066ec |
| antennas | the kit's rules; stricter deck at most 220 | sign-off's check passes; the stricter deck reads at most 216.4 (an input of a survivor-memory SRAM); 70 markers, all from 200 to 220, at gates inside five SRAMs and one buffer, none above 220 | `release_1_0b`, 69066ec |
| testbench | self-checking, against the model | 17 bench items pass, TAP boundary order included; mutants 27 of 30 and 17 of 20; lines 99.8%, branches 99.8% | `release_1_0b`, 69066ec |

Six mutants survive, three of all modules and three of the control logic. Each changes a
register that is reloaded, or a path that is used, only where no pin can show the difference
(the MBIST pass flag before a run, the comb delay line before lock, the second DDR word before
the FIFO is ready, extra survivor reads on idle slots, the output queue's full case, and the byte
assembler's skip flag with an invalid slot). The queue never fills in the specified use, so the
`OUT_DROPS` increment is the one uncovered line pair.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
numpy, and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/granville.toml --only lock,design,bench,coverage,mutants`, the
four-state X check, the flow through detailed placement (which fails on an unconstrained
endpoint, an unmatched constraint, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and the project's floorplan and scan check.

| target | does |
|---|---|
| `make model` | the reference model's own tests |
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | lock, design and bench checks |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages, each saving a database in `build/flow` |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains, routing layers |
| `make cts`, `make grt`, `make route`, `make eco`, `make gds` | the back-end stages; the ECO repairs the routed database again, judging each round on a new extraction |
| `make eco-timing` | the ECO database timed one mode and corner at a time, for the table of the flow against sign-off |
| `make xcheck`, `make xcheck-netlist` | the four-state X check of the outputs after reset, on the RTL or on a netlist (`NETLIST=`, by default the flow's final netlist) |
| `make scan-shift`, `make bist-netlist`, `make check-layout` | the project's own checks on a database or netlist (`ODB=`, `NETLIST=`) |
| `make signoff` | the whole sign-off run on the final GDS and the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views in `build/handoff`, after `make signoff` |
| `make pinout` | `doc/pinout.rst` from the final database, checked against the interface table |

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, the pinout, the BSDL description, the integration notes, the test manual and the design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the SRAM simulation model and the four-state X check |
| `model/` | the Python reference model and transmitter |
| `tests/cases/` | stimulus and expected results generated by `model/make_cases.py`, and the boundary order written by `scripts/bsdl.py` |
| `flow/` | synthesis settings, constraints by mode and the project's Tcl stages |
| `scripts/` | the project's own checks and the scripts that write its tables |
| `views/` | the process monitor's abstract, Liberty and placeholder-GDS generator |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
