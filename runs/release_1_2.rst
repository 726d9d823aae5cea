Release run ``release_1_2``
===========================

Release 1.2 is a new run of the whole flow on the current RTL, which holds release 1.1's
impulse-blanker rule and the trellis code and PN511 of ATSC A/53 Part 2. The run of record is
one clone of the project, first of commit 3ba9c1b with an empty ``build/``, eight threads
throughout:

#. ``make gds`` built the database from synthesis to the filled GDS (51 min).
#. After ``git pull`` to commit 94aa7f7, which adds ``scripts/capacitance_pins.py`` to ``make
   signoff``, starts the capacitance pending rows with ``tool:`` and mends a table of the
   interface specification, and changes no input of the flow, ``make signoff
   SIGNOFF_FLAGS=--record`` found the database up to date and ran the sign-off command and the
   project's checks on it.
#. ``make handoff`` wrote the hand-off views.

The flow's inputs at 3ba9c1b are those of commit 411666e, which mended the RTL; the commits
between add tests, documents and sign-off configuration. No step was made by hand.

Trellis code and PN511
----------------------

The specification, the model and the RTL of releases 1.0 and 1.1 agreed with each other but
not with ATSC A/53 Part 2, so a standard signal did not decode:

* The 4-state code had next ``s1 = s0 xor X1`` and next ``s0 = s1``, which gives ``Z0(t+2) =
  X1(t) xor Z0(t)``. A/53's encoder adds X1 between its two delays, so that ``Z0(t+1) = X1(t)
  xor Z0(t-1)``: next ``s1 = s0`` and next ``s0 = s1 xor X1``. About 40% of the bytes of a clean
  A/53 signal came out wrong without an erasure flag.
* PN511 was seeded with ``a(0..8)`` = 0, 1, 0, 0, 0, 0, 0, 0, 0, A/53's pre-load 010000000
  read from the wrong end, and began 13 bits early (0100 0000 0111 0000 0000 1011). With NTSC
  carriers that the comb cancels, the path comparator then chose the direct path and lost about
  half the bytes.

Commit 411666e changed the four trellis functions of the trellis module and the model's tables
to the new code, with predecessor ``(b xor i, a)`` and labels ``Z1 = i``, ``Z0 = a`` on the
direct path, and predecessor ``(b xor z, a, j)`` with ``Z0 = a``, ``Z0p = b xor z`` on the comb
path, and seeded PN511 with ``a(7)`` = 1, which gives A/53's first 32 bits (0000 0001 0111 1111
1100 1010 1010 1110). The path conversions, the survivors, the postcoder and the erasure rule do
not depend on the code and did not change. Cases were generated again from the model, and the
bench passed 17 of 17.

The conformance tests (commit a8e6e47, ``doc/test.rst``, Conformance with ATSC A/53 Part 2)
type in the standard's encoder equations and PN511 bits. On the model and RTL of 411666e~1
they fail, five model tests and all three bench runs:

.. code-block:: text

   test_published_start: '01000000011100000000101111111110' != '00000001011111111100101010101110'
   test_encoders_turn_by_turn: -48 != -16 : encoder 0 turn 2
   clean_direct: BENCH FAIL at 44097.909 ns: channel 3 byte 0 of exp: expected 9d seg_start, got 93 seg_start
   clean_comb: BENCH FAIL at 43426.401 ns: channel 7 byte 0 of exp: expected 3f seg_start, got c4 seg_start
   tones: BENCH FAIL at 41206.300 ns: channel 1 on the direct path in its first data segment, expected comb

With only the old PN511 table the two clean runs pass (a forced path does not use the
comparator) and ``tones`` fails on the path of all four channels; with only the old trellis
functions all three fail. On the mended RTL all three pass, and the mutants group gives 27 of
30 and 17 of 20 as before, with the same six survivors.

Flow
----

Stage times: synthesis 27 s, floorplan and grid 15 s, placement 126 s and its checks 43 s,
clock tree 60 s, global route 264 s, detailed route 1,071 s, routed repair 790 s, ECO 319 s,
last ECO 238 s, finish, stream and fill 117 s. Synthesis gave 32,301 cells (sign-off's
``synth_cells``) with 6,213 registers, one more than release 1.0's 6,212, and the chains hold
776 or 777 flops (``doc/test.rst``, Scan). Global route ended with no overflow.

On the extracted detailed route the ``clk`` group missed setup by 1.179 ns, with 164 pins over
their slew limit and 40 over their capacitance limit, most of them SRAM address and BIST pins
and survivor-memory nets. The routed repair and the ECO stage closed it:

.. code-block:: text

   routed repair (logs/7_repair.log):
   [INFO FLW-0756] round 0, extracted: setup -1.179 ns, hold -0.146 ns
   [INFO FLW-0753] 139 cells added or swapped for slew and capacitance
   [INFO FLW-0755] after the repair, as the resizer estimates: setup -0.122 ns, hold +0.031 ns
   [INFO FLW-0756] round 1, extracted: setup +0.075 ns, hold +0.027 ns
   ECO (logs/7_eco.log):
   [INFO FLW-0756] round 0, extracted: setup +0.075 ns, hold +0.027 ns
   [INFO FLW-0753] 2 cells added or swapped for slew and capacitance
   [INFO FLW-0755] after the repair, as the resizer estimates: setup +0.152 ns, hold +0.060 ns
   [INFO FLW-0756] round 1, extracted: setup +0.168 ns, hold +0.060 ns

The last ECO stage moved the EXTEST register's clock onto the update branch
(``[INFO FLW-0803] ... clock from clock_leaf_140 to update_clock_leaf_1, 23 um away``).

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 108 s
   OPEN  electrical   25 of 37 items passed, 160 s
   PASS  crossings    16 of 16 items passed, 163 s
   OPEN  slack        76 of 78 items passed, 163 s
   PASS  bench        17 of 17 items passed, 313 s
   PASS  power        4 of 4 items passed, 402 s
   PASS  gatesim      24 of 24 items passed, 422 s
   PASS  ir           2 of 2 items passed, 499 s
   PASS  mutants      2 of 2 items passed, 612 s
   PASS  drc          3 of 3 items passed, 956 s
   PASS  lvs          27 of 27 items passed, 1241 s
   SIGNOFF OPEN granville (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The sign-off command was version 1.6d. ``design``, ``coverage``, ``size``, ``rtl``,
``structure``, ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``corners``,
``parasitics``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` passed too. ``equiv``
proved 6,213 of 6,213 registers' next states equal to the synthesized netlist. ``lock`` is not
applicable in the clone, which holds no lock; in the working checkout ``signoff run
signoff/granville.toml --only lock`` passes it.

The open items are the ``jtag_tdo`` rows of ``signoff/pending``, as in the earlier releases:
``output_setup`` at -1.6535 ns in func and bist at the slow corner ("1 of 16 endpoints miss"),
and the pad's 10.35 pF (slow), 10.33 pF (typical) and 10.32 pF (fast) in the 12 capacitance
items, each "1 pins over". The reasons of the rows that this sign-off read still gave release
1.0's figures (1.647 ns, 10.34 pF); the rows now give this run's. With version 1.6d a slack
item still covers one mode and corner with every endpoint in it, and a capacitance item one
mode and corner with every pin, so the rows still cover whole items and start with ``tool:``.
The electrical rows are keyed to ``capacitance/*``, so a slew or fanout miss fails. Two of the
project's checks stand in for the rest of each item and passed: ``scripts/output_slack.py``
for the other 15 outputs, and ``scripts/capacitance_pins.py`` for every pin but the TDO pad's
outside pin (it passes an item only with no pin over, or with that pin alone over):

.. code-block:: text

   func/slow_1p08V_125C: 16 output endpoints, 0 missing beside jtag_tdo (-1.6535 ns)
   bist/slow_1p08V_125C: 16 output endpoints, 0 missing beside jtag_tdo (-1.6535 ns)
   OUTPUT SLACK PASS
   capacitance/func/slow_1p08V_125C: u_pad_jtag_tdo/pad alone over (pending)
   ... the same line for the other 11 items
   12 capacitance items read
   CAPACITANCE PINS PASS

The narrowed boundary-capture crossing entry, from the sampled pads and the ``tx_*`` and
``spi_miso`` registers to ``u_core.u_jtag_tap.u_boundary.shift_stage`` alone, passed
``crossings`` on the routed netlist. On the placed database of a separate run, with the
MBIST status synchroniser entry taken out of a copy of the configuration, the old entry
passed the 16 raw crossings and the narrowed one failed them as unlisted.

Own checks on the final netlist, in the same ``make signoff``:

.. code-block:: text

   OUTPUT SLACK PASS
   CAPACITANCE PINS PASS
   SCAN PASS, 8 chains, 777 bits of each compared (43 s)
   BIST PASS, done at most 5272 clk cycles after the start level against 20000, every fail flag seen (430 s)
   pass  utilization            52.0% (cells 775977 + SRAMs 1058933 um2 over core less keep-out, target 52 +/- 1); utilisation_pct 56.3%
   pass  chains                 8 chains of 776 to 777 flops (0.13% apart), 0 flops off the chains []
   pass  lockups                5 lockup latches []
   pass  hold_buffers           0.33% of cell area (159 cells, 2596 um2, sg13g2_dlygate4sd3_1, limit 8%)
   all floorplan and scan checks pass
   XCHECK PASS
   XCHECK PASS
   make signoff: every part passed

The two X check lines are the RTL and the final netlist. The flow's own timing of the last ECO
database, one mode and corner at a time (``make eco-timing``), is within 6.0 ps of sign-off's
in all 36 rows (``scripts/flow_vs_signoff.py``); the largest difference is the slow corner's
setup in func and bist, +0.1678 ns in the flow against +0.1738 ns.

Slack by mode and corner
------------------------

Worst slack from the sign-off report, in ns: register endpoints (setup), hold, and the output
ports (``jtag_tdo`` sets the slow corner's figure). Release 1.0's figures are those of
``release_1_0b``.

=======  ======  =========  =========  ========  ========  ==========  ==========
mode     corner  setup 1.0  setup 1.2  hold 1.0  hold 1.2  output 1.0  output 1.2
=======  ======  =========  =========  ========  ========  ==========  ==========
func     slow    +0.0275    +0.1738    +0.0622   +0.0696   -1.6470     -1.6535
func     typ     +0.9701    +0.9499    +0.1296   +0.0720   +0.4782     +0.4871
func     fast    +1.3755    +1.3651    +0.0581   +0.0602   +1.5556     +1.5608
shift    slow    +0.4298    +0.3507    +0.2612   +0.2543   +3.3530     +3.3465
shift    typ     +0.2266    +0.1660    +0.1370   +0.1340   +5.4782     +5.4871
shift    fast    +0.1016    +0.0537    +0.0611   +0.0602   +6.5556     +6.5607
capture  slow    +0.4299    +0.3507    +0.2611   +0.2542   +3.3530     +3.3465
capture  typ     +0.2266    +0.1660    +0.1370   +0.1341   +5.4782     +5.4871
capture  fast    +0.1016    +0.0537    +0.0611   +0.0602   +6.5556     +6.5608
bist     slow    +0.0275    +0.1738    +0.0622   +0.0696   -1.6470     -1.6535
bist     typ     +0.9701    +0.9499    +0.1296   +0.0720   +0.4782     +0.4871
bist     fast    +1.3755    +1.3651    +0.0581   +0.0602   +1.5556     +1.5608
=======  ======  =========  =========  ========  ========  ==========  ==========

Power 137.5 mW at the typical corner on the workload (release 1.0: 138.0 mW), static drop VDD
0.588% (7.06 mV) and VSS 0.521% (6.25 mV). Clock-pin slew 63.7 ps, worst port skew 0.722 ns
(``jtag_tck``, limit 1.5). The I/O timing at the pins is in the integration notes (Timing at
the pins), printed by ``scripts/io_timing.py`` from this run's sign-off folder.

Burst and level step
--------------------

The bench gives ``bench_burst_blanked`` 129 (the 128-symbol burst and its probe, as the model)
and ``bench_levelstep_symbols`` 43: the threshold passes 448 and stays above it 43 symbols after
a step of the level by four. Over 1,000 model steps (``test_level_step_by_four``), the longest
is 987 symbols, against the specification's 1,100, and 221 for steps inside data segments,
against 310.

Hand-off
--------

In the release clone after ``make signoff``, ``make handoff`` wrote the views into
``build/handoff`` in 54 s. The pinout is identical to ``doc/pinout.rst``, and the slow, typical
and fast Liberty views, each written in an OpenROAD session of its own, carry their own corner's
delays (the first ``cell_rise`` entry of ``tx_data[0]``: 7.67, 4.92 and 3.48 ns).

Antennas, stricter deck
-----------------------

The stricter copy of the kit's antenna deck, which counts no diode joined only through a
higher metal (as the sign-off tool's help on closing gives it), ran once on this run's final
GDS in the release clone, in 27 minutes (the deck set 15 threads for its tiling mode):

.. code-block:: text

   klayout -b -r strict.drc -rd input=build/granville/final.gds -rd topcell=granville -rd report=antenna.lyrdb

It reported 36 markers (Ant.b, cumulative ratio, on Metal3 to TopMetal2) on 8 gate shapes, 4
gates, all inside SRAMs at their inputs, with ratios from 200.7 to 216.9 and none above 220:
216.9 in ``u_survivor_mem/g_macro[6]``, 209.5 in ``u_context_mem.g_macro[1]``, 204.5 in
``u_survivor_mem/g_macro[1]`` and 200.7 in ``u_survivor_mem/g_macro[6]`` again. The instances
were found by the markers' positions on the final database. No net needs a repair under the
bar of 220.

Failed or not run
-----------------

* Two model tests fail and stay in as listed misses, both of claims of the release 1.1 change
  review that the model disproved: ``test_factor_below_three_over_fields`` expects factor 2.75
  not to follow a level step, and it follows in all ten seeds, at the next field sync at the
  latest; ``test_moderate_interference`` expects the blanker rules of releases 1.0 and 1.1 to
  agree at NTSC interference 60, and peaks are blanked from about 30.
* Mutants: 27 of 30 and 17 of 20. The six survivors are those of the earlier releases; no
  better test was written for them in this change.
* ``signoff run --release``, the kit's extra DRC rules, electromigration and dynamic IR were
  not run on this GDS.
* ``scripts/output_slack.py`` reads sign-off's per-endpoint timing rows (``sta.tsv``), a
  format that sign-off does not document; a change of it makes the check fail, not pass.
* ``scripts/capacitance_pins.py`` reads the count and the first pin from each capacitance
  item's line in ``report.json``; a change of that line makes the check fail, not pass. It
  cannot tell which pin is over where the line names only the worst, so it accepts the TDO pad
  only when it is the single pin over.
