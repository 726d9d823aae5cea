Release run ``release_1_4``
===========================

Release 1.4 is release 1.3 with the VDD and VSS core rings 5.0 um apart instead of 4.0. RTL,
logic, scan chains, constraints and every flow script but the power grid stage
(``flow/scripts/pdn.tcl``) are release 1.3's. The run of record was made in one working copy of
the project, eight threads throughout, with ``build/`` begun empty:

#. At commit 3930c14, ``make gds`` ran synthesis, floorplan and the stages after them, and was
   stopped during the routed repair once the rule's cause was found. Synthesis and floorplan
   have the same inputs at both commits; their outputs were kept.
#. With ``flow/scripts/pdn.tcl`` as commit 85c202d has it, ``make pdn`` and then ``make gds``
   ran the power grid stage and every stage after it, to the stream and fill of the final GDS
   (the last ECO stage 663 s).
#. ``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff`` in the same copy, at commit
   85c202d with the check of commit 2fcb805.

No step was made by hand.

The rule
--------

The kit's recommended rule TM2.bR asks 5.0 um between TopMetal2 lines where one is wider than
5.0 um over a parallel run of more than 50 um. The core ring is 10 um wide on each net, on
TopMetal2 along the south and north sides and on TopMetal1 along the east and west sides, and
its two nets stood 4.0 um apart over the whole side. Release 1.3's layout broke the rule twice:

.. code-block:: text

   granville:drc:rule/TM2.bR at (1350.00, 346.88) and (1350.00, 2359.60)

Sign-off's drc runs the kit's TM2.bR, which misses a space between two lines that are both
wider than 5.0 um, such as the core ring's. The kit's deck holds it as a separation check
between TopMetal2 and the part of TopMetal2 wider than 5.0 um. Run on its topmetal2 table with
the recommended rules on (KLayout 0.30.8), the deck gave no TM2.bR marker on the 4.0 um case
below. KLayout's separation check between the two rings found the 4.0 um space when its second
layer held the other ring alone, and nothing when that layer held both rings, as the deck's
wide part does.

The check
---------

``scripts/tm2_wide_space.py`` (commit 2fcb805) applies the rule as the kit's rule table states
it: a space check of TopMetal2 (drawn datatype, IND regions taken out) for 5.0 um over a
projection of more than 50 um, whose edge pairs count where either edge lies on the part of
TopMetal2 wider than 5.0 um. ``make signoff`` runs it on the final GDS (``make tm2-space``) and
``make ci`` on its three generated cases (``make tm2-cases``, ``tests/cases/README.rst``).

On the power grid database of the flow at commit 3930c14 (the pdn stage, streamed with the
flow's ``def2stream.py``), it failed with release 1.3's two markers:

.. code-block:: text

   TM2.bR: 2 markers (2 TopMetal2 spaces under 5.0 um over more than 50.0 um, wide line or not) in 0 s
     at (1350.00, 346.88), 4.00 um
     at (1350.00, 2359.60), 4.00 um
   TM2 WIDE SPACE FAIL

The mend
--------

``flow/scripts/pdn.tcl`` builds the ring with a spacing of 5.0 um on both layers, so that its
corners stay square, and cuts the VSS strap ends under a VDD pad strap back by the same
spacing. The ring is 29 um deep from the core's edge and fits the 40 um gap. On the south side
the rings now lie at 333.88 to 343.88 um (VDD) and 348.88 to 358.88 um (VSS), on the north side
at 2347.6 to 2357.6 um (VSS) and 2362.6 to 2372.6 um (VDD). On this run's final GDS:

.. code-block:: text

   TM2.bR: 0 markers (18 TopMetal2 spaces under 5.0 um over more than 50.0 um, wide line or not) in 3 s
   TM2 WIDE SPACE PASS

The 18 spaces under 5.0 um lie between lines no wider than 5.0 um, where the rule does not
apply (TM2.b's 2.0 um holds there, and sign-off's drc passes).

Sign-off
--------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 102 s
   OPEN  electrical   25 of 37 items passed, 171 s
   OPEN  slack        76 of 78 items passed, 174 s
   PASS  bench        17 of 17 items passed, 245 s
   PASS  clocks       44 of 44 items passed, 320 s
   PASS  gatesim      24 of 24 items passed, 464 s
   PASS  power        4 of 4 items passed, 474 s
   PASS  ir           2 of 2 items passed, 560 s
   PASS  mutants      2 of 2 items passed, 580 s
   PASS  drc          3 of 3 items passed, 1024 s
   PASS  lvs          27 of 27 items passed, 1340 s
   SIGNOFF OPEN granville (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The sign-off command was version 1.6d, as for release 1.3; its ``lock`` group passed in this
run (2 of 2), where release 1.3's record lists it as not applicable. The open items are the
``jtag_tdo`` rows of ``signoff/pending``: ``output_setup`` at -1.6281 ns in func and bist at
the slow corner ("1 of 16 endpoints miss"), and the pad's 10.35 pF (slow), 10.33 pF (typical)
and 10.32 pF (fast) in the 12 capacitance items, each "1 pins over", all as in release 1.3.

The project's checks in the same ``make signoff``:

.. code-block:: text

   func/slow_1p08V_125C: 16 output endpoints, 0 missing beside jtag_tdo (-1.6281 ns, listed -1.6281)
   bist/slow_1p08V_125C: 16 output endpoints, 0 missing beside jtag_tdo (-1.6281 ns, listed -1.6281)
   OUTPUT SLACK PASS
   CAPACITANCE PINS PASS
   SCAN PASS, 8 chains, 777 bits of each compared (41 s)
   BIST PASS, done at most 5272 clk cycles after the start level against 20000, every fail flag seen (432 s)
   pass  utilization            52.0% (cells 775981 + SRAMs 1058933 um2 over core less keep-out, target 52 +/- 1); utilisation_pct 56.3%
   pass  chains                 8 chains of 776 to 777 flops (0.13% apart), 0 flops off the chains []
   pass  lockups                5 lockup latches []
   pass  hold_buffers           0.34% of cell area (162 cells, 2645 um2, sg13g2_dlygate4sd3_1, limit 8%)
   all floorplan and scan checks pass
   TM2 WIDE SPACE PASS
   XCHECK PASS
   XCHECK PASS
   make signoff: every part passed

The flow's own timing of the last ECO database, one mode and corner at a time
(``make eco-timing``), equals sign-off's in all 36 rows to 0.1 ps
(``scripts/flow_vs_signoff.py``). The last ECO stage placed the six TDO cells on their targets
(0.00 um each), as in release 1.3.

Against release 1.3
-------------------

Every stage after the power grid ran on the new grid. The flow's figures after the clock tree
and after global route are those that the run table gives for release 1.2, whose databases
release 1.3 kept up to its last ECO, to the digit shown (global route TNS -2.951 against
-2.952 ns); from detailed route on they differ (detailed route TNS -21.181 against -13.933 ns),
and the final layout is a new one, with 162 hold buffers against 159. The databases were not
compared shape by shape, since release 1.3's were not at hand. The figures below moved; those
marked worse are worse than release 1.3 states them, and none breaks a limit.

============================================= =================== =================== ======
figure                                        release 1.3         release 1.4         change
============================================= =================== =================== ======
TM2.bR markers                                2                   0                   better
setup, register paths, slow (func, bist)      +0.1738 ns          +0.1070 ns          worse
setup, typical (func, bist)                   +0.9499 ns          +0.9497 ns          worse
setup, fast (func, bist)                      +1.3651 ns          +1.3616 ns          worse
setup, shift and capture, fast                +0.0537 ns          +0.0507 ns          worse
setup, shift and capture, slow                +0.3507 ns          +0.3483 ns          worse
hold, fast (all modes)                        +0.0602 ns          +0.0578 ns          worse
hold, slow (func)                             +0.0696 ns          +0.0616 ns          worse
``jtag_tdo`` output setup, slow (func, bist)  -1.6281 ns          -1.6281 ns          same
``jtag_tck`` port skew, slow (limit 1.5, 1.2) 0.724 ns            0.756 ns            worse
``rx_*`` hold at the pins, slow, rising edge  +0.290 ns           +0.062 ns           worse
``tx_*`` hold at the pins, slow               +0.874 ns           +0.811 ns           worse
``jtag_tdi``, ``jtag_tms`` setup, slow        +25.626, +25.887 ns +25.654, +25.917 ns better
cell area (sign-off's count)                  777,899 um2         778,098 um2         worse
cells placed by the flow (utilization)        775,977 um2         775,981 um2         worse
hold buffers                                  159                 162                 worse
static drop VDD, VSS                          0.588, 0.521%       0.587, 0.519%       better
power, typical corner                         137.506 mW          137.481 mW          better
============================================= =================== =================== ======

The I/O tables in the integration notes give every pin window of this run.

Slack by mode and corner
------------------------

Worst slack from the sign-off report, in ns: register endpoints (setup), hold, and the output
ports (``jtag_tdo`` sets every figure in this column).

=======  ======  =========  ========  ==========
mode     corner  setup      hold      output
=======  ======  =========  ========  ==========
func     slow    +0.1070    +0.0616   -1.6281
func     typ     +0.9497    +0.0610   +0.4911
func     fast    +1.3616    +0.0578   +1.5633
shift    slow    +0.3483    +0.2547   +3.3719
shift    typ     +0.1631    +0.1327   +5.4911
shift    fast    +0.0507    +0.0578   +6.5633
capture  slow    +0.3483    +0.2546   +3.3719
capture  typ     +0.1630    +0.1327   +5.4911
capture  fast    +0.0507    +0.0578   +6.5633
bist     slow    +0.1070    +0.0616   -1.6281
bist     typ     +0.9497    +0.0610   +0.4911
bist     fast    +1.3616    +0.0578   +1.5633
=======  ======  =========  ========  ==========

Hand-off
--------

In the release clone after ``make signoff``, ``make handoff`` wrote the views into
``build/handoff``.

Failed or not run
-----------------

* The chip is not signed off: ``jtag_tdo`` still misses 40% of TCK by 1.628 ns at the slow
  corner, since the pad alone takes 4.48 ns of the 5.0 ns (``runs/tdo_attempts.rst``).
* The figures marked worse in the table above are worse than release 1.3's. The register
  setup slack at slow fell by 67 ps, to +0.107 ns, and hold at fast by 2.4 ps; they follow
  from the new layout after the power grid, not from the ring itself, and no run was made to
  win them back.
* The stricter antenna deck was not run on this GDS; sign-off's antenna check passes.
* The two model tests listed in ``signoff/pending`` fail as in release 1.3, and the six mutant
  survivors are those of the earlier releases.
* ``signoff run --release``, the kit's extra DRC rules, electromigration and dynamic IR were
  not run on this GDS.
