# Granville-VSB

Granville-VSB is an eight-channel ATSC 8-VSB decoder chip in IHP SG13G2 at 137 MHz. Each
channel's symbols pass an impulse blanker and an NTSC-rejection comb, and one trellis decoder,
time-shared by 96 contexts (8 channels by 12 interleaved encoders), turns them into bytes for
the transport processor. The chip takes a source-synchronous DDR symbol bus, sends a
forwarded-clock byte bus, is controlled over SPI, and has full scan, memory BIST and an
IEEE 1149.1 TAP. It is one flat sign-off level, `granville`, with its 80-position pad ring,
eleven 256x32 two-port SRAMs and a north-east keep-out for the process monitor.

![release 1.1](doc/granville_eco.png)

Release 1.1's routed chip (2700 um die), drawn by `eco/eco_image.py` from the final database of
the release run `release_1_1`: SRAMs in yellow, the process monitor's keep-out in pink, signal
pads in green (inputs) and blue (outputs), supply pads in red, and the ECO's 304 new cells in
magenta, framed, at the front end. Release 1.0's picture is `doc/granville_routed.png`.

## Release 1.1

Release 1.1 keeps impulse bursts blanked: at the reset settings a full-scale burst is blanked
for up to 3,424 symbols, where release 1.0 blanked nine, so the rest of a burst reaches the
trellis as erasures rather than errors (Granville-VSB specification, Impulse blanker). It is a
functional ECO on release 1.0's final database. The RTL and test changes are patches in
`eco/`, applied to a copy under `build/eco`; the ECO stage takes the gate-level difference
between release 1.0's synthesis and the patched copy's, proved equal to the latter, puts it
into the routed database with every other cell locked in place, routes only the changed nets,
repairs, fills and streams the GDS. Release 1.0's RTL, flow, configuration and pending rows
stay as they were, and `make` still builds its database.

The release run `release_1_1` (`runs/release_1_1.rst`) is one clone of the project, begun empty
at commit 74f4edf: `make gds` (release 1.0), then at commit aa389d4 `make eco-gds`, then at
commit 27ecf99 `make signoff SIGNOFF_FLAGS=--record`, which signed off both databases and ran
the project's checks on both final netlists in 53 minutes, every part passing. The later
commits change only documents, run records and `runs/signoff.csv`.

**Neither release is signed off.** Release 1.0 gives `release_1_0b`'s verdict again, and
release 1.1 gives SIGNOFF OPEN: 27 groups pass, `frozen`, `equiv` (against the patched
synthesis), DRC and LVS among them, and `slack` and `electrical` stay open on the TDO pin alone,
as in release 1.0 (`jtag_tdo` 1.647 ns late at the slow corner, and 10.34 pF on its pad where
the pad's tables end at 10 pF; `runs/tdo_attempts.rst`).

| target | specification | release 1.1 (`release_1_1`, 27ecf99) | release 1.0 (`release_1_0b`, 69066ec) |
|---|---|---|---|
| burst blanking | every symbol of a full-scale burst of 128 symbols | 128 of 128 (bench `burst`, BLANKED +129 with the probe); up to 3,424 by the specification's rule | 8 of 128 (same bench on release 1.0's RTL, which fails it) |
| threshold after a burst | at most 25% above its level before | +6.25% (204 against 192) after 128 symbols; within 25% up to 512 symbols | past 511 from the tenth symbol |
| level step by four | followed without reset, within a stated number of symbols | threshold above 448 after 100 symbols on the bench; at most 946 over 1,000 model steps, against 1,100 | followed |
| throughput | at least 86.0 Msym/s | 86.10 Msym/s | 86.10 Msym/s |
| core clock | 137 MHz (7.299 ns) at slow 1.08 V 125 C | +0.026 ns setup at slow (func, bist); +1.375 at fast | +0.028 ns; +1.376 at fast |
| modes | func, shift, capture, bist closed | all four met at every corner but `jtag_tdo`; hold +0.021 ns at fast, +0.063 at slow | the same; hold +0.058 at fast, +0.062 at slow |
| JTAG TDO | 40% of TCK | -1.647 ns at slow (listed miss); met at typical and fast | -1.647 ns, the same |
| ECO frozen figures | release 1.1's own targets | cells moved 0 (0), added 304 (330), removed 461, resized 0, nets rerouted 1,056 (1,200); ports, pins, outline, placement and clock tree unchanged | n/a |
| MBIST | March C-, under 20,000 cycles | 5,272 cycles on the final netlist | 5,272 |
| logic cells | about 31,000 | 29,881, 779,238 um2 of standard cells | 30,126, 780,825 um2 |
| utilization | 52% | 52.0% (777,556 um2 of cells, 1,058,933 um2 of SRAMs), die 2700 x 2700 um | 52.1% |
| scan chains | eight, lengths within 2% | eight of 776 to 777 flops, five lockups, shift passes on the final netlist; the chains are release 1.0's | the same |
| hold buffers | under 8% of cell area | 0.38% (181 delay cells) | 0.38% |
| static IR drop | 1.6% per rail at the workload's power | VDD 0.59% (7.07 mV), VSS 0.51% (6.07 mV) at 138.0 mW | the same, at 138.0 mW |
| DRC, LVS | the kit's decks, no waiver | DRC 3 of 3, LVS 27 of 27; extra rules left out above 10,000 cells | the same |
| antennas | the kit's rules; stricter deck at most 220 | sign-off's check passes; the stricter deck was not run on release 1.1's GDS | passes; stricter deck at most 216.4 |
| testbench | self-checking, against the model, twelve runs | 17 bench items (12 runs, `burst` and `levelstep` among them); mutants 27 of 30 and 17 of 20; lines 99.8%, branches 99.8% | 17 items; 27/30, 17/20; 99.8%, 99.8% |

Release 1.1's open points beside the TDO pin, all in the specification's Known limitations:
below `BLANK_FACTOR` 12 a level step may be followed only at the next field sync; a burst over a
field sync's whole PN511 window puts that channel on the direct path for a field; and once a
symbol has been blanked (a burst, or a peak of strong NTSC interference) later decisions near
the threshold can differ from release 1.0's. Two model tests that check claims of the change
review fail and stay listed (`runs/release_1_1.rst`).

## Release 1.0

Release 1.0 is the database of the run `release_1_0b` (`runs/release_1_0b.rst`): one fresh
clone of commit 69066ec with an empty `build/`, the whole flow from synthesis to the filled GDS
in `make signoff SIGNOFF_FLAGS=--record`, then `make handoff` (now `make handoff-1.0`) on its
database. Its first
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

Release 1.0's targets stand in the table above, beside release 1.1's.

In both releases the same six mutants survive, three of all modules and three of the control
logic. Each changes a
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
same for release 1.1's source copy with `signoff/granville_eco.toml`, the four-state X check, the flow through detailed placement (which fails on an unconstrained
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
| `make eco-copy`, `make eco-model`, `make eco-bench` | release 1.1's source copy in `build/eco` (release 1.0's sources with `eco/rtl.patch` and `eco/test.patch`, cases regenerated by its model), its model tests, and its lock, design and bench checks |
| `make eco-bench-base` | release 1.0's RTL under release 1.1's bench, where the burst run fails |
| `make eco-synth`, `make eco-flow`, `make eco-gds` | release 1.1's synthesis, the ECO stage on release 1.0's final database with its repair, and its finish, fill and sign-off views in `build/eco/granville` |
| `make signoff` | both releases' sign-off runs on their final GDS and the project's own checks on both final netlists; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make eco-signoff` | release 1.1's part of `make signoff` alone |
| `make handoff`, `make handoff-1.0` | the hand-off views of release 1.1 in `build/handoff`, or of release 1.0 in `build/handoff_1_0`, after `make signoff` |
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
| `eco/` | release 1.1: the RTL and test patches, the copy and the gate-level difference scripts, the ECO and repair stages and their make rules |
| `signoff/` | the sign-off configurations of both releases, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
