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

Every stage's figures, and the placed endpoints, are identical to ``release_1_0``'s: the grid
change touches TopMetal2 and TopVia2 at the VDD pads only, and no signal route, repair or
tree moved. Times are the stages' own (``logs/times.txt``) on this machine, which is faster
than the one of ``release_1_0``; a clean-checkout CI run of six threads shared it through
placement and the tree. Synthesis took 36 s, and the finish, stream and fill stages 25, 13
and 118 s: 98 minutes from the clone to the filled GDS. The analysis of
the repair rounds, and the cause of the ``clk`` group's worst paths before repair (the front
end's gated branches about 0.8 ns early), are as ``runs/release_1_0.rst`` gives them.
