Release run ``release_1_0b``
============================

The release run of record: a fresh clone of commit 69066ec with an empty ``build/``, then one
``make signoff SIGNOFF_FLAGS=--record``, from synthesis of the frozen RTL (with the 30 mA TDO
pad) through every stage, the last ECO included, to the sign-off command and the project's own
checks, with no step by hand. ``make handoff`` then wrote the hand-off views from its database.
Eight threads throughout.

It follows the run ``release_1_0`` (``runs/release_1_0.rst``), whose database took the last
ECO and two more sign-offs by hand and ended in SIGNOFF FAIL on five TM2.b markers, with a VSS
terminal that had lost 218 of its 223 pin shapes. Commit 24d3f6c put the causes into the grid
stage (the two later commits up to 69066ec change only the specification's floorplan text):

- A TopVia2 array of each VDD pad's copied strap, 18 um long on the pad's TopMetal1 pin,
  reached 1.3 um past the cut-back strap into the pad's TopMetal2 slot end, which left a
  0.84 um notch (TM2.b, 2.0 um). A via is now copied only where it lies on the copy as cut
  back; the pad joins that pin to its TopMetal2 with its own TopVia2, and the copy overlaps the
  pad's TopMetal2 beyond the slots. The stage's log:

  .. code-block:: text

     [INFO FLW-0152] u_pad_vdd_e0: strap on TopMetal2 with 1 vias (1 off the cut-back copy left out), from (2358.0 1809.0 2415.5 1822.33)
     [INFO FLW-0152] u_pad_vdd_n0: strap on TopMetal2 with 0 vias (1 off the cut-back copy left out), from (1309.0 2373.6 1322.33 2415.5)
     [INFO FLW-0152] u_pad_vdd_s0: strap on TopMetal2 with 0 vias (1 off the cut-back copy left out), from (1206.0 284.5 1219.33 332.88)
     [INFO FLW-0152] u_pad_vdd_w0: strap on TopMetal2 with 1 vias (1 off the cut-back copy left out), from (284.5 897.0 342.0 910.33)
     [INFO FLW-0152] u_pad_vdd_w1: strap on TopMetal2 with 1 vias (1 off the cut-back copy left out), from (284.5 1309.0 342.0 1322.33)
     [INFO FLW-0155] VSS strap on TopMetal2 cut back to (358.00 1815.38) (2354.00 1820.38)
     [INFO FLW-0156] 1 VSS strap ends and 1 of 223 VSS pin shapes cut back

- The VSS core strap end that lay under the copy for ``u_pad_vdd_e0`` (the VDD to VSS short
  of ``release_1_0``'s first sign-off) is cut back, with its pin shape, in the grid stage,
  where the grid is drawn; every other shape of the VSS pin is kept (223 before and after).
  The last ECO stage no longer touches the grid and only moves the EXTEST register's clock
  inverter onto the update branch:

  .. code-block:: text

     [INFO FLW-0803] u_core.u_jtag_tap/extest$_DFFE_NN0P_: clock from clock_leaf_169 to update_clock_leaf_0, 9 um away

Before the run, a TopMetal2 space probe (klayout, merged TopMetal2 against 2.0 um, a
diagnostic outside the flow) found the five markers in ``release_1_0``'s GDS and none in a
stream of the new grid stage's database with the pad cells. The probe was not run on this
run's GDS; sign-off's DRC, below, is the judgement there. The grid and last-ECO stages logged
the lines above in this run too.

A first start of this run, on commit 24d3f6c, reached the same figures in every flow stage
but was cut off by a machine shutdown during sign-off; nothing of it is used here.

Flow
----

================ ========== ========= ========= ======== ========== ============ ========
stage            WNS (ns)   TNS (ns)  hold (ns) overflow violations cell area    time
================ ========== ========= ========= ======== ========== ============ ========
placement        +0.297 clk not kept  not run   n/a      n/a        719,399 um2  212 s
clock tree       -1.698 tdo -31.422   +0.031    n/a      n/a        774,277 um2  175 s
global route     -1.734 tdo -46.472   -0.012    0        n/a        777,258 um2  865 s
detailed route   -1.647 tdo -5.460    -0.108    0        0          777,258 um2  2,073 s
routed repair    -1.647 tdo -3.942    +0.040    0        0          778,858 um2  1,238 s
ECO              -1.647 tdo -3.446    +0.058    0        0          779,143 um2  722 s
last ECO         -1.647 tdo -3.448    +0.058    0        0          779,143 um2  329 s
================ ========== ========= ========= ======== ========== ============ ========

Every stage's figures in the table are identical to ``release_1_0``'s: the grid
change touches TopMetal2 and TopVia2 at the VDD pads only, and no figure of the tree, the
routes or the repairs changed. Times are the stages' own (``logs/times.txt``) on this machine, which is faster
than the one of ``release_1_0``; a clean-checkout CI run of six threads shared it through
placement and the tree. Synthesis took 36 s, and the finish, stream and fill stages 25, 13
and 118 s: 98 minutes from the clone to the filled GDS. The analysis of
the repair rounds, and the cause of the ``clk`` group's worst paths before repair (the front
end's gated branches about 0.8 ns early), are as ``runs/release_1_0.rst`` gives them.

Sign-off
--------

The first ``make signoff`` read the pending list of commit 69066ec, which still held the row
``granville:drc:rule/TM2.b``. Its DRC found nothing under that row, and the group failed for
the stale row alone:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1300 s
           fail pending/rule/TM2.b: nothing fails under the pending row granville:drc:rule/TM2.b: remove the row
   SIGNOFF FAIL granville (not signed off): 25 passed; failed: drc; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Commit 1d8014f removed the row and pointed the two TDO rows at this run. ``git pull`` in the
same clone changed only ``signoff/pending`` and this record, so no flow stage ran again, and
``make signoff SIGNOFF_FLAGS=--record`` gave, on the same GDS and netlist:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  crossings    16 of 16 items passed, 230 s
   OPEN  electrical   25 of 37 items passed, 281 s
   PASS  bench        17 of 17 items passed, 281 s
   PASS  grid         11 of 11 items passed, 283 s
   OPEN  slack        76 of 78 items passed, 289 s
   PASS  corners      18 of 18 items passed, 289 s
   PASS  clocks       44 of 44 items passed, 364 s
   PASS  routing      6 of 6 items passed, 487 s
   PASS  macros       11 of 11 items passed, 499 s
   PASS  power        4 of 4 items passed, 654 s
   PASS  ir           2 of 2 items passed, 777 s
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  lvs          27 of 27 items passed, 1784 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN granville (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(Groups that passed without a note are left out above; ``design``, ``size``, ``structure``,
``placement``, ``parasitics``, ``exceptions``, ``constrained``, ``sdc``, ``coverage``,
``gatesim``, ``rtl`` and ``mutants`` passed too.) The ``lock`` group is not applicable in the
clone, which holds no lock to compare against; ``signoff run --only lock`` in the working
checkout passed it (2 of 2). The open items are the two rows of ``signoff/pending``:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -1.647 ns (at least 0), u_core.u_jtag_tap/tdo$_DFF_NN0_/Q to jtag_tdo; 1 of 16 endpoints miss, by 1.647 ns in all
   fail output_setup/bist/slow_1p08V_125C: -1.647 ns (at least 0), u_core.u_jtag_tap/tdo$_DFF_NN0_/Q to jtag_tdo; 1 of 16 endpoints miss, by 1.647 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_jtag_tdo/pad 1.035e+04 fF (at most 1e+04)
   (the same pin in every mode and corner: 12 items, 10.32 to 10.35 pF)

The TDO path at the slow corner, from ``timing/func/slow_1p08V_125C/setup.rpt``:

.. code-block:: text

   25.0000   25.0000   clock jtag_tck' (rise edge)
    1.3362   26.3362 v u_pad_jtag_tck/p2c (sg13g2_IOPadIn)
    0.1001   26.4363 ^ u_core.u_jtag_tap/_0805__17581/Y (sg13g2_inv_1)
    0.3568   26.7934 ^ u_core.u_jtag_tap/tdo$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
    0.1503   26.9437 ^ rebuffer17615/X (sg13g2_buf_8)
    4.4833   31.4270 ^ u_pad_jtag_tdo/pad (sg13g2_IOPadTriOut30mA)
             29.7800   data required time (50 ns edge, 0.22 ns uncertainty, 20 ns output delay)
             -1.6470   slack (VIOLATED)

DRC noted 917 markers inside black boxes where a bond pad meets its I/O cell
(``Pad.fR_*``), which it does not count, and did not run the kit's extra rules (over 10,000
cells). The antenna group does not check the inputs of the output pads and bond pads, which
have no ANTENNAGATEAREA in the kit's LEF.

``signoff run signoff/granville.toml --release -j 6 --out build/signoff/release`` on the same
GDS, with the release bars:

.. code-block:: text

   SIGNOFF FAIL granville (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

It fails on the same two open rows, which the release bars do not accept, and on nothing else.

Worst slack by mode and corner
------------------------------

Flow against sign-off, as ``make signoff`` writes it (``scripts/flow_vs_signoff.py``): the last
ECO's database timed one mode and corner at a time (``make eco-timing``) against sign-off's
reports. Register endpoints (``setup``), output ports (``output_setup``) and hold:

.. code-block:: text

   mode    corner setup    output_setup hold     (ns, flow = sign-off in every row)
   func    slow   +0.0275  -1.6470      +0.0622
   func    typ    +0.9701  +0.4782      +0.1296
   func    fast   +1.3755  +1.5556      +0.0581
   shift   slow   +0.4298  +3.3530      +0.2612
   shift   typ    +0.2266  +5.4782      +0.1370
   shift   fast   +0.1016  +6.5556      +0.0611
   capture slow   +0.4299  +3.3530      +0.2611
   capture typ    +0.2266  +5.4782      +0.1370
   capture fast   +0.1016  +6.5556      +0.0611
   bist    slow   +0.0275  -1.6470      +0.0622
   bist    typ    +0.9701  +0.4782      +0.1296
   bist    fast   +1.3755  +1.5556      +0.0581

The largest difference between the flow's figure and sign-off's is 0.0 ps in all 36 rows.

Power and IR drop
-----------------

Power at the typical corner over the workload's steady window (108,767 to 495,307 ns of the
bench's ``workload`` run, all eight channels on the comb path, 86.1 Msym/s): 138.0 mW, of which
SRAMs 46.7 mW, clock tree 37.5 mW, sequential 27.2 mW, pads' core side 19.0 mW, combinational
7.7 mW and leakage 0.013 mW. ``python3 -m model.workload_path``, run again at commit 0a61e70
on the same workload, prints the eight lines of ``runs/release_1_0.rst`` unchanged, each
channel on the comb path before its first byte and after, and ``WORKLOAD PATH PASS``; the power
window starts at the last channel's first byte, as that record explains. Static drop at that power,
each rail fed at its five pads on TopMetal2:

.. code-block:: text

   drop/VDD pass 0.58883 % (at most 1.6), 7.07 mV at tx_clk_side_buffer17611 (1693.99, 994.417)
   drop/VSS pass 0.50617 % (at most 1.6), 6.07 mV at clkbuf_5_6_0_core_clk_regs (1355.76, 1088.25)

``release_1_0`` read VSS over four of its five pads (6.95 mV on VDD, 7.74 mV on VSS); with the
fifth pad's pin shape kept, VSS falls to 6.07 mV. VDD rose by 0.12 mV; the only change to
that rail's grid is at the VDD pads, where the grid stage now copies fewer vias (the cause was
not analysed further). A static drop is linear in the current, so at 1.25 times this power it
would be 0.74% on VDD and 0.63% on VSS, against 2% (computed, not run).

Antennas, stricter deck
-----------------------

The stricter copy of the kit's antenna deck that counts no diode joined only through a higher
metal (as the sign-off tool's help on closing gives it) ran once on this run's final GDS, single
threaded, in 42 minutes:

.. code-block:: text

   klayout -b -r strict.drc -rd input=final.gds -rd topcell=granville -rd report=antenna.lyrdb

It reported 70 markers (Ant.b, cumulative ratio, on Metal3 to TopMetal2) on 20 gate shapes, all
with ratios from 200 to 220 and none above 220: the highest is 216.4 at an input of
``u_survivor_mem/g_macro[6]``, then 214.1 at ``u_survivor_mem/g_macro[0]``; the others lie in
``u_context_mem`` macros 0 and 2, ``u_survivor_mem`` macro 4, and one at the buffer
``u_core.u_output_queue/place14919`` (200.5). The highest ratio equals that of ``release_1_0``'s
first GDS (216.4), and no net needs a repair under the bar of 220.

The project's own checks
------------------------

Run by ``make signoff`` on ``build/granville/final.odb`` after the sign-off command:

.. code-block:: text

   SCAN PASS, 8 chains, 777 bits of each compared (53 s)
   FIGURE mbist_cycles 5272
   BIST PASS, done at most 5272 clk cycles after the start level against 20000, every fail flag seen
   pass  utilization            52.1% (cells 779143 + SRAMs 1058933 um2 over core less keep-out, target 52 +/- 1); utilisation_pct 56.4%
   pass  chains                 8 chains of 776 to 777 flops (0.13% apart), 0 flops off the chains []
   pass  lockups                5 lockup latches []
   pass  hold_buffers           0.38% of cell area (181 cells, 2956 um2, sg13g2_dlygate4sd3_1, limit 8%)
   all floorplan and scan checks pass
   XCHECK PASS

The X check above ran on the RTL. Commit 477275a added the same four-state check on a
gate-level netlist, with the kit's cell models and a 50 ps delay on register outputs (``make
xcheck-netlist``, now part of ``make signoff``); pulled into the same clone and run on this
run's ``build/granville/final.v``, it passed in 10 s:

.. code-block:: text

   netlist build/granville/final.v, 14 register cells with a 0.05 ns output delay
   XCHECK PASS

With the reset pins of the 16 ``u_tx_interface`` registers tied high in a copy of that
netlist, it failed as it should (``XCHECK FAIL 5838 unknown outputs``, the first at 197.1 ns
on ``tx_clk``, ``tx_valid`` and the rest of the output bus).

A third ``make signoff SIGNOFF_FLAGS=--record``, at commit 47f3b2e in the same clone on the same
database (no flow stage ran again), ran the netlist X check among the project's checks:

.. code-block:: text

   SIGNOFF OPEN granville (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   SCAN PASS, 8 chains, 777 bits of each compared (68 s)
   BIST PASS, done at most 5272 clk cycles after the start level against 20000, every fail flag seen (480 s)
   all floorplan and scan checks pass
   XCHECK PASS
   netlist build/granville/final.v, 14 register cells with a 0.05 ns output delay
   XCHECK PASS
   make signoff: every part passed

and flow against sign-off again 0.0 ps apart in every row. ``runs/signoff.csv`` is unchanged
by all three.

Commit 84f1726 then took the bond pad's stub from the project's netlist cells instead of writing
it again, and ran the check through ``make xcheck-netlist`` inside ``make signoff``. On this
run's final netlist it again gave ``XCHECK PASS``, and on the copy with the resets tied off
``XCHECK FAIL 5838 unknown outputs``.

Hand-off
--------

``make handoff`` in the same clone, after ``make signoff``, wrote ``build/handoff`` from the final
database in 88 s: the GDS with seal ring and fill, the final netlist, the LEF abstract, Liberty
views at slow, typical and fast (each corner in an OpenROAD session of its own), SPEF at the
three corners, the SDC of ``func``, ``shift``, ``capture`` and ``bist``, the chain description,
the floorplan figures, the pinout, and the process monitor's black-box views. Each Liberty view
carries its own corner's delays: the rise delay of ``tx_data[0]`` from the falling
``jtag_tck`` edge (the boundary register's update path) into 1 pF reads 7.62 ns in the slow
view, 4.86 ns in the typical and 3.47 ns in the fast one, so the fast view does not take the
slow corner's clock-to-output. The pinout that
it wrote is identical to the committed ``doc/pinout.rst``, and the chain description is the
file that the scan shift simulation above read.

What failed, and what was not run
---------------------------------

- ``jtag_tdo`` misses 40% of TCK by 1.647 ns at the slow corner in func and bist, and its pad's
  outside pin carries 10.34 pF against the 10 pF where the tri-state pads' tables end. Both
  stay in ``signoff/pending``; ``runs/tdo_attempts.rst`` gives the three attempts.
- The first sign-off of this run failed ``drc`` on the stale TM2.b pending row, as above.
- Not run: the kit's extra DRC rules (the sign-off tool leaves them out above 10,000 cells),
  LVS and DRC inside the SRAMs, pads and the monitor placeholder (black boxes), and any
  dynamic IR or electromigration analysis. The TopMetal2 space probe was not run on this GDS.
- Causes found and not mended in this run: the front end's gated clock branches arrive about
  0.8 ns early before repair (``runs/release_1_0.rst``), and the EXTEST register's clock is moved
  onto the update branch by the last ECO stage rather than by the tree stage.
