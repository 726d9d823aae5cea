# Granville-VSB

Granville-VSB is an eight-channel ATSC 8-VSB decoder chip in IHP SG13G2 at 137 MHz. Each
channel's symbols pass an impulse blanker and an NTSC-rejection comb, and one trellis decoder,
time-shared by 96 contexts (8 channels by 12 interleaved encoders), turns them into bytes for
the transport processor. The chip takes a source-synchronous DDR symbol bus, sends a
forwarded-clock byte bus, is controlled over SPI, and has full scan, memory BIST and an
IEEE 1149.1 TAP. It is one flat sign-off level, `granville`, with its 80-position pad ring,
eleven 256x32 two-port SRAMs and a north-east keep-out for the process monitor.

![release 1.5](doc/granville_routed.png)

Release 1.5's routed chip (2700 um die), drawn by `flow/scripts/layout_image.py` from the final
database of the release run `release_1_5`: SRAMs in yellow, the process monitor's keep-out in
pink, signal pads in green (inputs) and blue (outputs), supply pads in red.

## Release 1.5

Release 1.5 decodes ATSC A/53 Part 2 signals. Its trellis decoder follows the standard's 4-state
code, and its path comparator the standard's PN511 (Granville-VSB specification, Encoder and
precoder, Path comparator). It keeps release 1.1's impulse-blanker rule, which holds a burst
blanked for up to 3,424 symbols at the reset settings (Impulse blanker). Ports, pins, pad ring,
registers, clocks, constraints and floorplan are those of the earlier releases.

Its RTL, logic, scan chains and layout up to the last ECO are release 1.4's, whose VDD and VSS
core rings, 10 um wide each, stand 5.0 um apart, as the kit's recommended rule TM2.bR asks
beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um. Sign-off's drc runs the
kit's TM2.bR, which misses a space between two lines that are both wider than 5.0 um, such as
the core ring's, so `scripts/tm2_wide_space.py` checks the rule in `make signoff`; it finds no
marker on release 1.5's GDS.

Release 1.5 adds an antenna diode beside each of 13 SRAM inputs. OpenROAD's antenna check, from
which the routing stages repair, leaves out the metal inside an SRAM, so three SRAM inputs of
release 1.4 reached ratios of 238 to 246 in the stricter copy of the kit's antenna deck, against
the bar of 220. The last ECO stage now adds each SRAM input's own metal, as its LEF gives it, to
OpenROAD's figure, and places a diode beside every input above 180 (the kit's 200 less the
flow's antenna margin), after the TDO moves and in a route of its own. `scripts/antenna_strict.py`
runs the stricter deck in `make signoff`; on release 1.5's GDS it marks no gate at 200 or above.
The release run `release_1_5` (`runs/release_1_5.rst`) built it from release 1.4's databases up to
the ECO with `make gds`, `make signoff SIGNOFF_FLAGS=--record` and `make handoff` at commit 4c1964a.

**The chip is not signed off.** Sign-off gives SIGNOFF OPEN: 27 groups pass, DRC (3 of 3) and LVS
(27 of 27) among them, and `slack` and `electrical` stay open on the TDO pin alone, as in the
earlier releases (`jtag_tdo` 1.628 ns late at the slow corner, and 10.35 pF on its pad where
the pad's tables end at 10 pF; `runs/tdo_attempts.rst`). Setup and hold are met in all four
modes at every corner except `jtag_tdo`. A slack item of sign-off cannot name one endpoint, nor
a capacitance item one pin, so the pending rows cover whole items and start with `tool:`; two
of the project's checks in `make signoff` stand in for the rest. `scripts/output_slack.py`
finds the other 15 outputs met and `jtag_tdo` no worse than the figure its rows list, and
`scripts/capacitance_pins.py` finds no pin but the TDO pad's over its capacitance limit in any
of the 12 items. The project's own checks pass on the
final netlist. `signoff run --release` was not run on this GDS; it fails while a row is open.

Three figures are a little worse than release 1.4's, none past its limit: register setup at
slow +0.1066 ns against +0.1070, `tx_*` setup at the pins 1 ps less, and 71 um2 more cell area,
the diodes' (`runs/release_1_5.rst`, Against release 1.4).

| target | specification | release 1.5 (run `release_1_5`: last ECO and sign-off at 4c1964a) |
|---|---|---|
| standard signal | ATSC A/53 Part 2 | clean A/53 signal decoded without error on the direct and comb paths, and the comb chosen where NTSC carriers are cancelled (bench `clean_direct`, `clean_comb`, `tones`) |
| burst blanking | every symbol of a full-scale burst of 128 symbols | 128 of 128 (bench `burst`, BLANKED +129 with the probe); up to 3,424 by the specification's rule |
| threshold after a burst | at most 25% above its level before | +6.25% (204 against 192) after 128 symbols; within 25% up to 512 symbols |
| level step by four | followed without reset, within a stated number of symbols | threshold above 448 after 43 symbols on the bench; at most 987 over 1,000 model steps, against 1,100 |
| throughput | at least 86.0 Msym/s | 86.10 Msym/s |
| core clock | 137 MHz (7.299 ns) at slow 1.08 V 125 C | +0.107 ns setup at slow (func, bist); +1.382 at fast |
| modes | func, shift, capture, bist closed | all four met at every corner but `jtag_tdo`; hold +0.058 ns at fast, +0.062 at slow |
| JTAG TDO | 40% of TCK | -1.628 ns at slow (listed miss); met at typical (+0.491) and fast (+1.563) |
| MBIST | March C-, under 20,000 cycles | 5,272 cycles on the final netlist |
| logic cells | about 31,000 | 29,871, 778,169 um2 of standard cells |
| utilization | 52% | 52.0% (775,981 um2 of cells, 1,058,933 um2 of SRAMs), die 2700 x 2700 um |
| scan chains | eight, lengths within 2% | eight of 776 to 777 flops, five lockups; shift passes on the final netlist |
| hold buffers | under 8% of cell area | 0.34% (162 delay cells) |
| static IR drop | 1.6% per rail at the workload's power | VDD 0.59% (7.04 mV), VSS 0.52% (6.23 mV) at 137.5 mW |
| DRC, LVS | the kit's decks, no waiver | DRC 3 of 3, LVS 27 of 27; extra rules left out above 10,000 cells; TM2.bR 0 markers (`scripts/tm2_wide_space.py`) |
| antennas | the kit's rules; stricter deck at most 220 | sign-off's check passes; the stricter deck marks no gate: every ratio is under the kit's 200, the deck's lowest marked value (`scripts/antenna_strict.py`) |
| testbench | self-checking, against the model, twelve runs | 17 bench items in twelve runs; mutants 27 of 30 and 17 of 20; lines 99.8%, branches 99.8% |

Open points beside the TDO pin, all in the specification's Known limitations: below
`BLANK_FACTOR` 12 a level step may be followed only at the next field sync, and a burst over a
field sync's whole PN511 window puts that channel on the direct path for a field. Two model
tests that check claims of an earlier change review fail and stay listed in `signoff/pending`
(`runs/release_1_2.rst`, Failed or not run).

The same six mutants survive as in the earlier releases, three of all modules and three of the
control logic. Each changes a register that is reloaded, or a path that is used, only where no
pin can show the difference (the MBIST pass flag before a run, the comb delay line before lock,
the second DDR word before the FIFO is ready, extra survivor reads on idle slots, the output
queue's full case, and the byte assembler's skip flag with an invalid slot). The queue never
fills in the specified use, so the `OUT_DROPS` increment is the one uncovered line pair.

The design is one flat sign-off level, so no separate flat-timing script is needed.

## Earlier releases

Releases 1.0 and 1.1 decode a trellis code and a PN511 that differ from A/53's, so a standard
signal does not decode on them. None of the earlier releases is signed off, for the same TDO
rows.

- Release 1.0 is the database of the run `release_1_0b` (`runs/release_1_0b.rst`), built by
  `make signoff` from commit 69066ec (RTL frozen at afc3b22).
- Release 1.1 is a functional ECO of the impulse blanker on release 1.0's final database, run
  `release_1_1` (`runs/release_1_1.rst`). Its patches, scripts and make rules stay in `eco/`,
  outside the build and CI (`eco/README.rst`). They run at commit 8036189, where `make eco-gds`
  builds it and `make signoff` signs off both releases.
- Release 1.2 is the database of the run `release_1_2` (`runs/release_1_2.rst`), the whole flow
  from commit 3ba9c1b, with `jtag_tdo` at -1.6535 ns.
- Release 1.3 is the database of the run `release_1_3` (`runs/release_1_3.rst`): release 1.2's
  layout with the TDO registers at the TCK pad, `jtag_tdo` at -1.6281 ns. Its core rings stand
  4.0 um apart and break TM2.bR at (1350.00, 346.88) and (1350.00, 2359.60).
- Release 1.4 is the database of the run `release_1_4` (`runs/release_1_4.rst`), the whole flow
  from commit 85c202d with the core rings 5.0 um apart. Three SRAM inputs reach antenna ratios
  of 238.4 to 246.2 in the stricter deck, above its bar of 220.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
numpy, and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/granville.toml --only lock,design,bench,coverage,mutants`, the
four-state X check, the TopMetal2 wide-space and stricter antenna checks on their own cases
(`make tm2-cases`, `make antenna-cases`), the flow through detailed placement (which fails on an unconstrained
endpoint, an unmatched constraint, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and the project's floorplan and scan check.

| target | does |
|---|---|
| `make model` | the reference model's own tests |
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | lock, design and bench checks |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages, each saving a database in `build/flow` |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains, routing layers |
| `make cts`, `make grt`, `make route`, `make eco`, `make gds` | the back-end stages; the ECO repairs the routed database again, judging each round on a new extraction, and the last ECO (in `make gds`) moves the EXTEST register's clock to the update branch and the TDO registers to the TCK pad, then puts a diode beside each SRAM input whose antenna ratio, with the SRAM's own metal, is above 180 |
| `make eco-timing` | the ECO database timed one mode and corner at a time, for the table of the flow against sign-off |
| `make xcheck`, `make xcheck-netlist` | the four-state X check of the outputs after reset, on the RTL or on a netlist (`NETLIST=`, by default the flow's final netlist) |
| `make scan-shift`, `make bist-netlist`, `make check-layout` | the project's own checks on a database or netlist (`ODB=`, `NETLIST=`) |
| `make tm2-space`, `make tm2-cases` | the kit's recommended TopMetal2 rule TM2.bR (5.0 um beside a line wider than 5.0 um over a run of more than 50 um), whose space between two wide lines the kit's TM2.bR in sign-off's drc misses, on a GDS (`GDS=`, by default the final one) or on the check's own cases |
| `make antenna-strict`, `make antenna-cases` | the stricter copy of the kit's antenna deck, which fails above a cumulative ratio of 220, on a GDS (`GDS=`, by default the final one) or on the check's own cases |
| `make signoff` | the sign-off run on the final GDS, the output-slack and capacitance-pin checks on its report and the project's own checks on the final netlist and GDS; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
| `eco/` | release 1.1's ECO (patches, copy, gate-level difference, ECO and repair stages, make rules), kept outside the build; it runs at commit 8036189 |
| `signoff/` | the sign-off configuration, release 1.1's ECO configuration, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
