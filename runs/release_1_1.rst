Release run ``release_1_1``
===========================

Release 1.1 is the functional ECO of the impulse blanker (Granville-VSB specification, Release
1.1) on release 1.0's final database. The run of record is one clone of the project, first of
commit 74f4edf with an empty ``build/``, eight threads throughout:

#. ``make gds`` built release 1.0's database from synthesis to the filled GDS, as
   ``release_1_0b`` did (``runs/release_1_0b.rst``).
#. After ``git pull`` to commit aa389d4, which adds the ECO and changes none of release 1.0's
   sources, flow scripts, settings or pending rows, ``make eco-gds`` built the patched copy,
   its synthesis, the gate-level change, the ECO stage and the ECO's filled GDS.
#. After ``git pull`` to commit 27ecf99 (documents only), ``make signoff SIGNOFF_FLAGS=--record``
   found both databases up to date and ran both sign-offs and the project's checks on both
   final netlists.

No step was made by hand. Three ECO trials on a copy of ``release_1_0b``'s database came first,
and decided the change and the stage as run.

Trials
------

``eco_trial_1``. The first change also made the path comparator keep a channel's automatic
choice when the direct sum was zero at position 515, the fix first proposed for the change
review's finding 1. After the ECO stage's routing the comparator missed setup by 2.434 ns at
the eight ``choice_stored`` registers: the zero test of the 21-bit direct sum sat behind the
channel multiplexer, in series with the compare, and the new ``sg13g2_a21oi_1`` drove the
registers' 0.145 pF net in 1.84 ns. The repair sized the new cells, but could not buffer the
routed nets, and reached -1.313 ns:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_core.u_frontend/u_path_comparator/eco__2852_/Y
   [INFO FLW-0960] round 1, extracted: setup -1.313 ns, hold +0.025 ns

A test per channel, before the multiplexer, was prepared, but the bench then showed that a
clean field also leaves both sums at zero and would keep the comb, which release 1.0 does
not. The comparator change was dropped (Known limitations now states the case), and the ECO
changes the blanker alone.

``eco_trial_2``. The blanker alone, with the ``ceil(mean / 16)`` sum widened after the test
patch's saturation check found it wrapping at a mean of 16369 or more. Routing left
``channel_mean[*].stored[11]`` at -0.391 ns: a release 1.0 buffer (``place15915``) now drove
nine loads and 0.233 pF, and the new inverter behind it 0.115 pF. The repair sized four new
cells and reached +0.026 ns. Sign-off of that database (all but the bench-based and physical
verification groups) passed every group but ``electrical``, which had 16 pins over the fanout
limit of eight in every mode and corner, where release 1.0 had none. The new cells read nets
that repair had split into groups of eight, and the stage had joined all new loads of a
signal to one of them.

``eco_trial_3``. The ECO stage puts new loads over the limit, and old ones as far as needed,
behind ``sg13g2_buf_4`` buffers of eight loads each: 23 buffers. Routing then met setup and
hold with no repair (+0.026 ns and +0.021 ns), and the same partial sign-off passed every
group but the TDO rows, with ``electrical`` at release 1.0's 25 of 37 items. This is the
stage of the release run, which gave the same figures.

Netlist difference
------------------

Synthesis of the patched copy with release 1.0's settings changed only the blanker's module
in function. The byte assembler's netlist differs in net names alone; the same difference run
on it found no cell to add or remove. ``eco/netlist_diff.py`` on the blanker:

.. code-block:: text

   attempt 1: the proof found a counterexample, which joins the vectors
   blanker: 1055 cells before, 810 in the new synthesis; 428 removed, 281 added, 28 nets given new drivers, 0 register pins moved; proved equal to the new synthesis after 2 attempts

The proof was seen to fail once on a bad input: with one ``sg13g2_nand2_1`` of the patched
module changed to ``sg13g2_nor2_1``, Yosys's SAT reported ``model found: FAIL!``.

=============================== ======= ===================================================
cells                           count   what
=============================== ======= ===================================================
added, logic                    281     the new mean update and its share of the threshold
                                        compare, from the patched synthesis
added, fanout buffers           23      ``sg13g2_buf_4``, new loads of nets already at eight
removed, logic                  428     the old mean update, its product and floor sums
removed, repair buffers         33      hold, placement and repair buffers that served only
                                        the removed logic
resized                         0
moved                           0
=============================== ======= ===================================================

The ECO stage's lines:

.. code-block:: text

   [INFO FLW-0950] 254679 metal fill shapes removed
   [INFO FLW-0955] u_core.u_frontend/u_blanker/: 281 cells added, 461 removed so far, 433 empty nets destroyed
   [INFO FLW-0959] 23 buffers added for fanout
   [INFO FLW-0957] new cells placed within 34.0 um of their starting points
   [INFO FLW-0958] 548 nets to route again
   [INFO FLW-0701] detailed route leaves 0 violations
   [INFO FLW-0960] round 0, extracted: setup +0.026 ns, hold +0.021 ns

The base has no spare cells, so the ECO changes the base layers where the new cells sit: the
row fill cells and the metal fill are placed again. ``doc/granville_eco.png`` marks the new
cells in magenta, inside a frame of 300 x 602 um at the front end.

Stage times: synthesis 27 s, difference and proof about a minute, ECO stage 311 s, repair
25 s, finish, stream and fill about 2 minutes.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (3,160 s, every part passing) first signed off release
1.0's database again and gave ``release_1_0b``'s verdict and figures: SIGNOFF OPEN, 26 groups
passing, ``slack`` and ``electrical`` open on the ``jtag_tdo`` rows alone, DRC 3 of 3 and LVS
27 of 27, the flow against sign-off 0.0 ps apart in all 36 rows. Its own checks passed on
release 1.0's final netlist (scan shift, MBIST at 5,272 cycles, floorplan and scan, the X check
on the RTL and the netlist). Release 1.1's sign-off, with ``signoff/granville_eco.toml``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 125 s
   OPEN  electrical   25 of 37 items passed, 176 s
   OPEN  slack        76 of 78 items passed, 186 s
   PASS  frozen       7 of 7 items passed, 208 s
   PASS  bench        17 of 17 items passed, 299 s
   PASS  gatesim      24 of 24 items passed, 423 s
   PASS  power        4 of 4 items passed, 430 s
   PASS  coverage     3 of 3 items passed, 431 s
   PASS  routing      6 of 6 items passed, 461 s
   PASS  ir           2 of 2 items passed, 525 s
   PASS  rtl          6 of 6 items passed, 541 s
   PASS  mutants      2 of 2 items passed, 577 s
   PASS  drc          3 of 3 items passed, 998 s
   PASS  lvs          27 of 27 items passed, 1226 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN granville_eco (not signed off): 27 passed; open: slack, electrical; not applicable: lock, rebuilt, levels, faults, record

``design``, ``size``, ``structure``, ``placement``, ``antenna``, ``parasitics``, ``crossings``,
``corners``, ``clocks``, ``constrained``, ``exceptions``, ``sdc``, ``grid`` and ``macros`` passed
too. ``equiv`` compares the final netlist with the patched copy's synthesis (6,212 of 6,212
registers' next states) and ``rtl`` with the patched RTL. The open rows are release 1.0's two,
under release 1.1's name in ``signoff/pending``: ``jtag_tdo`` at -1.647 ns at the slow corner in
func and bist, and its pad's 10.34 pF in every mode and corner. ``lock`` is not applicable in
the clone, which holds no lock; in the working checkout ``signoff run
signoff/granville_eco.toml --only lock`` passes it. ``signoff run --release`` was not run on
release 1.1's GDS; it would fail on the same two rows.

Frozen figures against release 1.0's final database, and the ECO's own targets (Granville-VSB
specification, Release 1.1):

=================== ======= ======== ================================================
figure              value   target   note
=================== ======= ======== ================================================
``cells_moved``     0       0        every cell of release 1.0 that stays is locked
``cells_added``     304     330      281 logic cells and 23 fanout buffers
``cells_removed``   461              428 logic cells and 33 repair buffers
``cells_resized``   0
``nets_rerouted``   1,056   1,200    548 nets with changed pins, and their neighbours
=================== ======= ======== ================================================

Ports, pins, pin order, outline, placement and clock tree show 0 changes; the placement
comparison leaves out the blanker's removed cells (461 changes allowed by ``frozen.except``).
The target of ``nets_rerouted`` was first set at 700 from the nets with changed pins alone;
``eco_trial_2``'s frozen check measured 1,023 and the target was derived again with the
router's neighbours counted.

Own checks on release 1.1's final netlist, in the same ``make signoff``:

.. code-block:: text

   SCAN PASS, 8 chains, 777 bits of each compared (43 s)
   BIST PASS, done at most 5272 clk cycles after the start level against 20000, every fail flag seen (330 s)
   pass  utilization            52.0% (cells 777556 + SRAMs 1058933 um2 over core less keep-out, target 52 +/- 1); utilisation_pct 56.3%
   pass  chains                 8 chains of 776 to 777 flops (0.13% apart), 0 flops off the chains []
   pass  hold_buffers           0.38% of cell area (181 cells, 2956 um2, sg13g2_dlygate4sd3_1, limit 8%)
   all floorplan and scan checks pass
   XCHECK PASS
   make eco-signoff: every part passed

Slack by mode and corner
------------------------

Worst slack from the two sign-off reports, in ns: register endpoints (setup), hold, and the
output ports (``jtag_tdo`` sets the slow corner's figure).

=======  ======  =========  =========  ========  ========  ==========  ==========
mode     corner  setup 1.0  setup 1.1  hold 1.0  hold 1.1  output 1.0  output 1.1
=======  ======  =========  =========  ========  ========  ==========  ==========
func     slow    +0.0275    +0.0262    +0.0622   +0.0625   -1.6470     -1.6470
func     typ     +0.9701    +0.9701    +0.1296   +0.1160   +0.4782     +0.4782
func     fast    +1.3755    +1.3755    +0.0581   +0.0206   +1.5556     +1.5556
shift    slow    +0.4298    +0.4358    +0.2612   +0.2612   +3.3530     +3.3530
shift    typ     +0.2266    +0.2318    +0.1370   +0.1384   +5.4782     +5.4782
shift    fast    +0.1016    +0.1063    +0.0611   +0.0603   +6.5556     +6.5556
capture  slow    +0.4299    +0.4359    +0.2611   +0.2611   +3.3530     +3.3530
capture  typ     +0.2266    +0.2317    +0.1370   +0.1160   +5.4782     +5.4782
capture  fast    +0.1016    +0.1063    +0.0611   +0.0206   +6.5556     +6.5556
bist     slow    +0.0275    +0.0262    +0.0622   +0.0625   -1.6470     -1.6470
bist     typ     +0.9701    +0.9701    +0.1296   +0.1160   +0.4782     +0.4782
bist     fast    +1.3755    +1.3755    +0.0581   +0.0206   +1.5556     +1.5556
=======  ======  =========  =========  ========  ========  ==========  ==========

Release 1.1's worst setup at slow is a new path of the blanker (``current[11]`` into a
channel's mean). Its worst hold, +0.021 ns at the fast corner, is the blanker's fetch of a
channel's stored mean into the working mean (``channel_mean[1].stored[1]`` to ``mean[1]``),
also new logic; the ECO's hold margin was 0.02 ns and the routed ECO met it, so no repair ran.
The I/O timing at the pins (``scripts/io_timing.py`` on both sign-off folders) is release
1.0's except the ``rx_*`` inputs against the rising ``rx_clk`` edge, whose window moved by
5 to 7 ps, where rerouted neighbours pass. Power 138.0 mW at the typical corner on the
workload (release 1.0: 138.0 mW), static drop VDD 0.589% (7.07 mV) and VSS 0.506% (6.07 mV).

Burst and level step
--------------------

The bench of the patched copy (``signoff/granville_eco.toml``) gives, in the ``burst`` run on
release 1.1's RTL (the same run passes in ``gatesim`` on the synthesized and the final
netlists):

.. code-block:: text

   burst: BLANKED rose by 129 over the 128-symbol burst and its probe (model 129)
   burst: threshold 204 at the burst, 216 at the probe of 255
   BENCH PASS

The same bench on release 1.0's RTL (``make eco-bench-base``, design ``design_base``, run in
the release clone after ``make signoff``) fails:

.. code-block:: text

   BENCH FAIL at 71907.099 ns: channel 1 byte 182 of exp: expected 1c erased, got 1d erased
   81076.300 ns: SPI 09 read 8 at word 7825, model 124
   91476.300 ns: SPI 09 read 16 at word 8865, model 253
   BENCH FAIL 200 errors

Release 1.0 blanked 8 symbols of the 128-symbol burst. The ``levelstep``, ``margins`` then
``silent`` and ``mbist_fault`` then ``registers`` runs fail there too, as they should, since
they check release 1.1's mean. The ``levelstep`` run gives ``FIGURE levelstep_symbols 100``:
the threshold passes 448 and stays above it 100 symbols after a step of the level by four.
Over 1,000 model steps, 706 of them shortly before or inside a field sync segment, the longest
is 946 symbols, against the specification's 1,100.

Hand-off
--------

In the release clone after ``make signoff``, ``make handoff`` wrote release 1.1's views into
``build/handoff`` (58 s) and ``make handoff-1.0`` release 1.0's into ``build/handoff_1_0``
(61 s). Both pinouts are identical to ``doc/pinout.rst``, and release 1.0's netlist is the
same file as its sign-off netlist.

Failed or not run
-----------------

* Two model tests fail and stay in as listed misses, both of claims of the change review that
  the model disproved: ``test_factor_below_three_over_fields`` expects factor 2.75 not to
  follow a level step, and it follows in all ten seeds, at the next field sync at the latest;
  ``test_moderate_interference`` expects releases 1.0 and 1.1 to agree at NTSC interference
  60, and peaks are blanked from about 30. The specification states what the model shows.
* Mutants of release 1.1's draw: 27 of 30 and 17 of 20. The six survivors are release 1.0's
  (MBIST pass flag, comb delay line, second DDR word, idle survivor reads, output queue,
  byte assembler skip flag); no better test was written for them in this change.
* ``signoff run --release`` on release 1.1's GDS, the kit's extra DRC rules, the stricter
  antenna deck on release 1.1's GDS, electromigration and dynamic IR were not run.
* The ECO stage repeats a few lines of release 1.0's repair stage (the collection of nets to
  route again), because release 1.0's flow scripts stay as they are.
