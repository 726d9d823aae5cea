Release run ``release_1_3``
===========================

Release 1.3 is release 1.2's layout with the TDO and TDO enable registers, their clock
inverters and their output buffers moved by the last ECO stage to the TCK pad's output pin.
RTL, logic, scan chains, constraints and every stage before the last ECO are release 1.2's.
The run of record is one clone of the project, eight threads throughout:

#. At commit 37b4f58 (release 1.2's flow inputs) with an empty ``build/``, ``make eco`` built
   the database from synthesis to the ECO stage (48 min). Its ``7_eco.odb`` is byte for byte
   that of the run ``release_1_2``.
#. After ``git pull`` to commit c99ea43, which changes the last ECO stage
   (``flow/scripts/last_eco.tcl``) and makes ``scripts/output_slack.py`` fail on a ``jtag_tdo``
   figure worse than the listed one, ``make gds`` ran the last ECO (492 s) and finish, stream and
   fill (109 s).
#. ``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff`` in the same clone.

No step was made by hand. Commit e29b6aa later reworked ``last_eco.tcl`` without changing what
it does; the stage and the finish stage, run again from the same ECO database at eight threads,
gave the same final DEF and netlist byte for byte, and the same SPEF but for its date line.

The slip
--------

The ``jtag_tdo`` miss was listed at -1.647 ns at the slow corner from release 1.0 on. Release
1.2's new layout timed it at -1.6535 ns, 6.5 ps later, and the pending rows were moved to that
figure instead of the layout being mended. The path in sign-off's report (func, slow corner):

=============================================== ===================== =====================
path element                                    release 1.2           release 1.3
=============================================== ===================== =====================
TCK pad's output net, load                      37.38 fF              28.03 fF
TCK pad, falling edge                           1.3390 ns             1.3217 ns
TDO register's clock inverter, load             4.80 fF               4.55 fF
that inverter                                   0.1021 ns             0.0951 ns
TDO register clock to Q                         0.3580 ns             0.3543 ns
``sg13g2_buf_8`` after it, load                 40.89 fF              45.31 fF
that buffer                                     0.1506 ns             0.1530 ns
``sg13g2_IOPadTriOut30mA`` into 10 pF           4.4834 ns             4.4837 ns
slack                                           -1.6535 ns            -1.6281 ns
=============================================== ===================== =====================

The clock tree stage places the two registers and their inverters beside the TDO pad, and the
inverters are then joined to the TCK pad's output. That output net ran about 50 um up to the
register tree's driver and about 100 um across to the inverters, so its load, 37.38 fF in
release 1.2, followed how each layout routed that wire. The TCK pad's
output is the slowest stage of the path and the most sensitive to load, about 2 ps a fF at the
slow corner, against about 0.5 ps a fF for the buffer that drives the TDO pad.

The stand-in check first
------------------------

Commit 2dea029 makes ``scripts/output_slack.py`` read the figure that each pending row lists
for ``jtag_tdo`` (then 1.647 ns) and fail when sign-off's slack is worse at the row's precision.
On release 1.2's sign-off output it failed:

.. code-block:: text

   OUTPUT SLACK FAIL: jtag_tdo at -1.6535 ns in func/slow_1p08V_125C is worse than its listed -1.647 ns
   func/slow_1p08V_125C: 16 output endpoints, 0 missing beside jtag_tdo (-1.6535 ns, listed -1.647)
   OUTPUT SLACK FAIL: jtag_tdo at -1.6535 ns in bist/slow_1p08V_125C is worse than its listed -1.647 ns
   bist/slow_1p08V_125C: 16 output endpoints, 0 missing beside jtag_tdo (-1.6535 ns, listed -1.647)
   OUTPUT SLACK FAIL

``tests/cases/output_slack_tdo`` holds those rows of that output, and the check fails on it in
the same way. It also failed on a copy of the pending list without the figure.

The mend
--------

The last ECO stage now puts each inverter, its register and the buffer after it into a row of
its own at the core's lower edge, starting at the TCK pad's output pin and running towards the
TDO pad. Every other cell is locked while they are legalized, so nothing else moves, and the
router mends the nets of the moved cells. Beside the six cells and the new diode below, every
cell but fill stands in release 1.3's final database where it stood in release 1.2's. The TCK
pad's output net is then the rise to the core
that the register tree's driver needs anyway, and the 100 um to the TDO pad is driven by the
``sg13g2_buf_8``. The stage checks that each moved cell lands within 10 um of its place and
fails otherwise; all six landed on it:

.. code-block:: text

   [INFO FLW-0815] u_core.u_jtag_tap/_0805__17668 (sg13g2_inv_1) at 1917.12 362.88, 0.00 um from its target
   [INFO FLW-0815] u_core.u_jtag_tap/tdo$_DFF_NN0_ (sg13g2_sdfrbpq_1) at 1918.56 362.88, 0.00 um from its target
   [INFO FLW-0815] rebuffer17702 (sg13g2_buf_8) at 1935.36 362.88, 0.00 um from its target
   [INFO FLW-0815] u_core.u_jtag_tap/_0805__17667 (sg13g2_inv_1) at 1917.12 366.66, 0.00 um from its target
   [INFO FLW-0815] u_core.u_jtag_tap/tdo_enable$_DFF_NN0_ (sg13g2_sdfrbpq_1) at 1918.56 366.66, 0.00 um from its target
   [INFO FLW-0815] rebuffer17701 (sg13g2_buf_8) at 1935.36 366.66, 0.00 um from its target

The router's first pass left one antenna violation, on the two registers' scan enable net,
which now runs further; the stage's repair put one ``sg13g2_antennanp`` on it, and the route
ended with no violation.

Three placements were tried first on copies of release 1.2's ECO database (runs
``tdo_trial_1`` to ``tdo_trial_3``, two threads), timed with the flow's own extraction and one
corner loaded: the cells rerouted where they stood gave -1.6539 ns, the cells halfway between
the pads -1.6459 ns, and the cells at the TCK pad -1.6281 ns. The last is the stage above, which gave the same figure at six threads and, in
this run, at eight.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 90 s
   OPEN  electrical   25 of 37 items passed, 148 s
   PASS  crossings    16 of 16 items passed, 94 s
   OPEN  slack        76 of 78 items passed, 158 s
   PASS  bench        17 of 17 items passed, 294 s
   PASS  power        4 of 4 items passed, 365 s
   PASS  gatesim      24 of 24 items passed, 423 s
   PASS  ir           2 of 2 items passed, 476 s
   PASS  mutants      2 of 2 items passed, 538 s
   PASS  drc          3 of 3 items passed, 842 s
   PASS  lvs          27 of 27 items passed, 1039 s
   SIGNOFF OPEN granville (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The sign-off command was version 1.6d, as for release 1.2. The other groups that release 1.2's
record lists passed too. The open items are the ``jtag_tdo`` rows of ``signoff/pending``:
``output_setup`` at -1.6281 ns in func and bist at the slow corner ("1 of 16 endpoints miss"),
and the pad's 10.35 pF (slow), 10.33 pF (typical) and 10.32 pF (fast) in the 12 capacitance
items, each "1 pins over". With version 1.6d a slack item still covers one mode and corner
with every endpoint in it, and a capacitance item one mode and corner with every pin, so the
rows stay whole-item rows that start with ``tool:``. The project's stand-ins passed:

.. code-block:: text

   func/slow_1p08V_125C: 16 output endpoints, 0 missing beside jtag_tdo (-1.6281 ns, listed -1.647)
   bist/slow_1p08V_125C: 16 output endpoints, 0 missing beside jtag_tdo (-1.6281 ns, listed -1.647)
   OUTPUT SLACK PASS
   capacitance/func/slow_1p08V_125C: u_pad_jtag_tdo/pad alone over (pending)
   ... the same line for the other 11 items
   12 capacitance items read
   CAPACITANCE PINS PASS

The pending rows now list this run's figure, 1.6281 ns.

Own checks on the final netlist, in the same ``make signoff``:

.. code-block:: text

   OUTPUT SLACK PASS
   CAPACITANCE PINS PASS
   SCAN PASS, 8 chains, 777 bits of each compared (38 s)
   BIST PASS, done at most 5272 clk cycles after the start level against 20000, every fail flag seen (341 s)
   pass  utilization            52.0% (cells 775977 + SRAMs 1058933 um2 over core less keep-out, target 52 +/- 1); utilisation_pct 56.3%
   pass  chains                 8 chains of 776 to 777 flops (0.13% apart), 0 flops off the chains []
   pass  lockups                5 lockup latches []
   pass  hold_buffers           0.33% of cell area (159 cells, 2596 um2, sg13g2_dlygate4sd3_1, limit 8%)
   all floorplan and scan checks pass
   XCHECK PASS
   XCHECK PASS
   make signoff: every part passed

The two X check lines are the RTL and the final netlist. The chain description is release 1.2's
byte for byte. The flow's own timing of the last ECO database, one mode and corner at a time
(``make eco-timing``), is within 6.0 ps of sign-off's in all 36 rows
(``scripts/flow_vs_signoff.py``): ``jtag_tdo`` reads -1.6281 ns in both, and the largest
difference is again the slow corner's setup in func and bist, +0.1678 ns against +0.1738 ns.

Against release 1.2
-------------------

Sign-off's reports of this run and of ``release_1_2`` differ in the figures below. Beside them
only wire lengths, wire capacitance (under 0.01%), the ``jtag_tck`` arrivals at typical and
fast, and a few slacks and skews by less than 0.1 ps differ.

============================================== ============ ============ =========================
figure                                         release 1.2  release 1.3  cause
============================================== ============ ============ =========================
``jtag_tdo`` output setup, slow (func, bist)   -1.6535 ns   -1.6281 ns   the mend
``jtag_tdo`` output setup, typical             +0.4871 ns   +0.4911 ns   the mend
``jtag_tdo`` output setup, fast                +1.5608 ns   +1.5633 ns   the mend
``jtag_tdo`` output hold, slow (func)          +28.905 ns   +28.896 ns   earlier TCK
``jtag_tdi`` input setup, slow (func)          +25.630 ns   +25.626 ns   earlier TCK
``jtag_tms`` input setup, slow (func)          +25.911 ns   +25.887 ns   earlier TCK
``jtag_tck`` mean port register arrival, slow  2.092 ns     2.071 ns     earlier TCK
``jtag_tck`` port skew, slow (limit 1.5, 1.2)  0.722 ns     0.724 ns     earlier TDO registers
``jtag_tck`` port skew, typical                0.300 ns     0.301 ns     earlier TDO registers
``jtag_tck`` port skew, fast                   0.292 ns     0.291 ns     earlier TDO registers
cell area (sign-off's count)                   777,893 um2  777,899 um2  one antenna diode
power, typical corner                          137.506 mW   137.506 mW   unchanged at this digit
============================================== ============ ============ =========================

The TCK pad drives the register tree's driver as well, so the lighter load on its output brings
the ``jtag_tck`` port registers 21 ps earlier on average at the slow corner. That costs 4 ps
of ``jtag_tdi``'s setup, 24 ps of ``jtag_tms``'s and 9 ps of TDO's hold at the pins, each with
more than 25 ns to spare; the I/O tables in the integration notes give the new windows. The TDO
registers moved 23 ps earlier at the slow corner, 2 ps more than the mean of the port
registers, so the port skew of ``jtag_tck``, which the TDO enable register sets at slow and
typical, rose by 2 ps and 1 ps. The worst setup of the register paths (+0.174 ns at slow),
hold (+0.060 ns at fast, +0.070 at slow), static drop (VDD 0.588%, VSS 0.521%) and the pad's
capacitance are those of release 1.2.

Slack by mode and corner
------------------------

Worst slack from the sign-off report, in ns: register endpoints (setup), hold, and the output
ports (``jtag_tdo`` sets every figure in this column).

=======  ======  =========  ========  ==========  ==========
mode     corner  setup      hold      output 1.2  output 1.3
=======  ======  =========  ========  ==========  ==========
func     slow    +0.1738    +0.0696   -1.6535     -1.6281
func     typ     +0.9499    +0.0720   +0.4871     +0.4911
func     fast    +1.3651    +0.0602   +1.5608     +1.5633
shift    slow    +0.3507    +0.2543   +3.3465     +3.3719
shift    typ     +0.1660    +0.1340   +5.4871     +5.4911
shift    fast    +0.0537    +0.0602   +6.5607     +6.5633
capture  slow    +0.3507    +0.2542   +3.3465     +3.3719
capture  typ     +0.1660    +0.1341   +5.4871     +5.4911
capture  fast    +0.0537    +0.0602   +6.5608     +6.5633
bist     slow    +0.1738    +0.0696   -1.6535     -1.6281
bist     typ     +0.9499    +0.0720   +0.4871     +0.4911
bist     fast    +1.3651    +0.0602   +1.5608     +1.5633
=======  ======  =========  ========  ==========  ==========

The setup and hold columns are the same in both releases to the digit shown.

Hand-off
--------

In the release clone after ``make signoff``, ``make handoff`` wrote the views into
``build/handoff`` in 49 s. The pinout is identical to ``doc/pinout.rst``, and the slow, typical
and fast Liberty views, each written in an OpenROAD session of its own, carry their own corner's
delays (the first ``cell_rise`` entry of ``tx_data[0]``: 7.65, 4.90 and 3.47 ns, 8 to 24 ps
below release 1.2's, since that arc starts at ``jtag_tck``'s falling edge).

Antennas, stricter deck
-----------------------

The stricter copy of the kit's antenna deck (release 1.2's record gives the command) ran once on
this run's final GDS, with six threads, in 24 minutes. Its 36 markers are release 1.2's, the
same shapes with the same ratios: 4 gates, all SRAM inputs, from 200.7 to 216.9 and none above
220. The new diode's net and the moved cells' nets have no marker.

Failed or not run
-----------------

* The chip is not signed off: ``jtag_tdo`` still misses 40% of TCK by 1.628 ns at the slow
  corner, since the pad alone takes 4.48 ns of the 5.0 ns (``runs/tdo_attempts.rst``).
* Some figures are a little worse than release 1.2's (table above): those that follow the
  earlier TCK (TDI and TMS setup and TDO's hold at the pins, by 4 to 24 ps with over 25 ns to
  spare, and the ``jtag_tck`` port skew at slow and typical, by 2 and 1 ps against limits of
  1.2 and 1.5 ns), and sign-off's cell area, by the one antenna diode (5.4 um2). Each follows
  from the move itself.
* The two model tests listed in ``signoff/pending`` fail as in release 1.2, and the six mutant
  survivors are those of the earlier releases.
* ``signoff run --release``, the kit's extra DRC rules, electromigration and dynamic IR were
  not run on this GDS.
