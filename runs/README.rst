Runs
====

Each row is a run that decided something. Slack is at the slow corner (1.08 V, 125 C) with
0.22 ns setup uncertainty and 5% derates unless the record says otherwise. Hold is at the fast
corner. The records beside this file give the tool's lines, the cause and the fix.

====================== ============== ========== ========= ========= ======== ========= ============================
run                    stage          WNS (ns)   TNS (ns)  hold (ns) overflow DRC count cell area (um2)
====================== ============== ========== ========= ========= ======== ========= ============================
``synth_first``        synthesis      not timed  not timed not timed n/a      n/a       551,600 (30,583 logic cells)
``pdn_bringup``        grid           not timed  not timed not timed n/a      n/a       stub core
``place_bringup``      placement      +0.341 clk -26.7 all not run   1.38%    not run   672,700
``constraints_placed`` placement      +0.009 clk not kept  not run   1.38%    not run   672,700
``route_first``        global route   -3.922     -60.370   -0.208    0        not run   766,967
``route_first``        detailed route -3.512 tdo not kept  -0.159    0        0         770,235
``cts_sram_branch``    clock tree     -4.036 tdo -4.036    +0.031    n/a      n/a       769,219
``route_full``         global route   -4.089 tdo -4.840    +0.030    0        not run   770,487
``route_full``         detailed route -3.728 tdo -3.945    -0.120    0        0         770,487
``route_full``         routed repair  -3.729 tdo -3.729    -0.002    0        0         771,468
``route_signoff``      sign-off       -0.361 clk -4.583    -1.916 tx n/a      n/a       772,550
``route_trial``        placement      +0.345 clk not kept  not run   n/a      not run   not kept
``route_trial``        global route   -4.127 tdo -4.127    +0.006    0        not run   770,325
``route_trial``        routed repair  +0.064     0.000     +0.016    0        0         771,722
``route_trial``        sign-off       -0.470 clk not kept  -0.951 tx n/a      1,563     not kept
``cts_branches``       clock tree     -2.038 tdo -3.220    +0.030    n/a      n/a       769,692
``signoff_first``      global route   -2.083 tdo -4.901    -0.026    0        not run   775,175
``signoff_first``      routed repair  -1.966 tdo -2.645    -2.126 tx 0        0         775,656
``signoff_first``      sign-off       -1.976 tdo in record  -0.016   n/a      1,498     776,860
``signoff_freeze``     global route   -2.084 tdo -3.542    +0.022    0        not run   774,072
``signoff_freeze``     detailed route -1.970 tdo -3.297    -0.082    0        0         774,072
``signoff_freeze``     first repair   -1.969 tdo -4.061    -2.649 tx 0        0         774,818
``signoff_freeze``     first sign-off -1.980 tdo in record  +0.025   n/a      0         776,244
``signoff_freeze``     routed repair  -1.980 tdo -3.371    -2.806 tx 0        0         774,861
``signoff_freeze``     ECO            -1.980 tdo -2.462    -2.806 tx 0        0         775,407
``signoff_freeze``     sign-off       -1.980 tdo in record  +0.056   n/a      0         776,817
``outline_52``         placement      +0.355 clk not kept  not run   n/a      not run   719,060 (placed)
``outline_52``         global route   -1.896 tdo -5.276    +0.030    0        not run   779,464
``release_1_0``        clock tree     -1.698 tdo -31.422   +0.031    n/a      n/a       774,277
``release_1_0``        global route   -1.734 tdo -46.472   -0.012    0        not run   777,258
``release_1_0``        detailed route -1.647 tdo -5.460    -0.108    0        0         777,258
``release_1_0``        routed repair  -1.647 tdo -3.942    +0.040    0        0         778,858
``release_1_0``        ECO            -1.647 tdo -3.446    +0.058    0        0         779,143
``release_1_0``        first sign-off -1.647 tdo in record  not kept  n/a      not run   not kept
``release_1_0``        last ECO       -1.647 tdo -3.448    +0.058    0        0         779,143
``release_1_0``        sign-off 2     not kept   in record  not kept  n/a      not run   not kept
``release_1_0``        last ECO, pin  -1.647 tdo -3.448    +0.058    0        0         779,143
``release_1_0``        sign-off       -1.647 tdo in record  +0.058   n/a      5         780,825
``release_1_0b``       clock tree     -1.698 tdo -31.422   +0.031    n/a      n/a       774,277
``release_1_0b``       global route   -1.734 tdo -46.472   -0.012    0        not run   777,258
``release_1_0b``       detailed route -1.647 tdo -5.460    -0.108    0        0         777,258
``release_1_0b``       routed repair  -1.647 tdo -3.942    +0.040    0        0         778,858
``release_1_0b``       ECO            -1.647 tdo -3.446    +0.058    0        0         779,143
``release_1_0b``       last ECO       -1.647 tdo -3.448    +0.058    0        0         779,143
``release_1_0b``       first sign-off -1.647 tdo in record  +0.058   n/a      0         780,825
``release_1_0b``       sign-off       -1.647 tdo in record  +0.058   n/a      0         780,825
``eco_trial_1``        ECO route      -2.434 clk -23.623   +0.028    0        0         777,227
``eco_trial_1``        ECO repair     -1.313 clk not kept  +0.025    0        0         not kept
``eco_trial_2``        ECO route      -1.647 tdo -6.956    +0.024    0        0         777,222
``eco_trial_2``        ECO repair     -1.647 tdo not kept  +0.022    0        0         not kept
``eco_trial_2``        sign-off       -1.647 tdo in record  not kept  n/a      not run   not kept
``eco_trial_3``        ECO route      -1.647 tdo -3.446    +0.021    0        0         777,556
``release_1_1``        ECO route      -1.647 tdo -3.446    +0.021    0        0         777,556
``release_1_1``        sign-off       -1.647 tdo in record  +0.021   n/a      0         779,238
``release_1_2``        clock tree     -1.698 tdo -1.716    +0.023    n/a      n/a       770,218
``release_1_2``        global route   -1.731 tdo -2.952    +0.032    0        not run   772,815
``release_1_2``        detailed route -1.656 tdo -13.933   -0.146    0        0         772,815
``release_1_2``        routed repair  -1.656 tdo -1.656    +0.027    0        0         775,525
``release_1_2``        ECO            -1.656 tdo -1.656    +0.060    0        0         775,977
``release_1_2``        last ECO       -1.653 tdo -1.653    +0.060    0        0         775,977
``release_1_2``        sign-off       -1.653 tdo in record  +0.060   n/a      0         777,893
``tdo_trial_1``        last ECO       -1.654 tdo -1.654    +0.060    0        0         775,977
``tdo_trial_2``        last ECO       -1.646 tdo -1.646    +0.060    0        0         775,977
``tdo_trial_3``        last ECO       -1.628 tdo -1.628    +0.060    0        0         775,977
``release_1_3``        last ECO       -1.628 tdo -1.628    +0.060    0        0         775,977
``release_1_3``        sign-off       -1.628 tdo in record  +0.060   n/a      0         777,899
``release_1_4``        clock tree     -1.698 tdo -1.716    +0.023    n/a      n/a       770,218
``release_1_4``        global route   -1.731 tdo -2.951    +0.032    0        not run   772,815
``release_1_4``        detailed route -1.656 tdo -21.181   -0.175    0        0         772,815
``release_1_4``        routed repair  -1.656 tdo -1.656    +0.007    0        0         775,438
``release_1_4``        ECO            -1.656 tdo -1.656    +0.058    0        0         775,981
``release_1_4``        last ECO       -1.628 tdo -1.628    +0.058    0        0         775,981
``release_1_4``        sign-off       -1.628 tdo in record  +0.058   n/a      0         778,098
``antenna_trial``      last ECO       -1.629 tdo -1.629    +0.058    0        0         775,981
``antenna_trial``      sign-off       -1.629 tdo in record  +0.058   n/a      0         778,169
``release_1_5``        last ECO, TDO  -1.628 tdo -1.628    +0.058    0        0         775,981
``release_1_5``        last ECO       -1.628 tdo -1.628    +0.058    0        0         775,981
``release_1_5``        sign-off       -1.628 tdo in record  +0.058   n/a      0         778,169
====================== ============== ========== ========= ========= ======== ========= ============================

The placement WNS is that of the ``clk`` group with ideal clocks. The other groups at
placement (``tx_clk`` before the tree, ``jtag_tdo``, and two constraint faults then still open)
are listed in the placement record. From global route on, the figures are the flow's own report
with both corners loaded and propagated clocks (placement parasitics at global route, the
extracted SPEF read back for both corners after detailed route). After the first detailed route
the ``clk`` group missed setup by 0.29 ns at three byte assembler registers, ``jtag_tdo`` by
3.5 ns, and hold by 0.159 ns. Its hold-buffer share is 0.52% of cell area. The route record
explains why the stage's first report (-2.960 and -0.550) was wrong.

The ``cts_sram_branch`` and ``route_full`` rows are one run of the whole flow on the current
netlist, from synthesis to the hand-off views in one ``make handoff``. Its hold-buffer share is
0.49% after the clock tree and 0.70% at the end, and the static drop on the placed grid at the
estimated 120 mW is 13.96 mV on VDD and 11.49 mV on VSS (grid record ``pdn_metal5``).
The ``route_signoff`` row is sign-off's own timing of that database (func mode, slow
corner for setup; the hold figure is the open miss at the ``tx_*`` outputs).

The ``route_trial`` rows are one run from synthesis on the RTL with the byte assembler's input
register. Its routed-repair figures leave ``jtag_tdo`` out, and its sign-off DRC count is the
main deck's markers without the kit's bond-pad markers, which sign-off notes and does not count.
The ``cts_branches`` and ``signoff_first`` rows are one run from that placement with the new
clock tree; its hold figure after the repair is the flow's two-corner view of the forwarded
``tx_*`` outputs, which sign-off, one corner at a time, does not find. RTL freeze is at commit
afc3b22, whose only change after these runs is the byte assembler's one-hot state read.

The ``signoff_freeze`` rows are the frozen RTL, whose global route came from a run stopped in
detailed routing and was carried on with the scripts of commits f0b1cf5 to 01729e5. From the
routed repair on, the flow reads its SPEF with sign-off's corner scaling of capacitance
(1.12 slow, 0.88 fast); the first repair read the nominal SPEF and ran ``repair_design``, and its
GDS failed sign-off (``rx_sym[6]`` into the boundary register at -1.111 ns, 40 slew misses),
which the routed-repair row, the second repair, answers. In sign-off the ``clk`` group meets setup by 0.5 ps, and
the worst setup is ``jtag_tdo``; hold is the fast corner's worst over all modes.

The ``outline_52`` rows are a trial from floorplan to global route at the 52% outline (1980 um
core, 2700 um die) on the frozen netlist. The ``release_1_0`` rows are the release run from a
clean checkout on that outline, with the 30 mA TDO pad: the first sign-off found the EXTEST
register's port skew and a VDD to VSS short, which the last ECO stage fixed. A second sign-off,
stopped once routing had failed, still found the short in the VSS pin shape; the stage then cut
the pin shape too and ran again, and the final sign-off ended in SIGNOFF FAIL on five TM2.b markers at the VDD pads' slot ends, with
``jtag_tdo`` and its pad load open as listed. Its hold figure is the fast corner's worst over
all modes; the ``clk`` group meets setup by 28 ps at the slow corner.

The ``release_1_0b`` rows are the release run of record: a fresh clone of commit 69066ec, with
the grid stage drawing the VDD pad straps clear of the slot ends and the VSS strap end cut back
under them, and the last ECO stage only moving the EXTEST register's clock inverter. Every flow
figure equals ``release_1_0``'s. The first sign-off read a pending list that still held the
TM2.b row, found nothing under it (DRC clean) and failed ``drc`` for the stale row alone; with
the row removed (commit 1d8014f), ``make signoff`` ran again in the same clone on the same
database and gave SIGNOFF OPEN, with ``jtag_tdo`` and its pad load the only open rows. A third,
at commit 47f3b2e, added the four-state X check on the final netlist to the project's checks
and gave the same verdict.

The ``eco_trial`` rows are the ECO of release 1.1 tried on a copy of ``release_1_0b``'s final
database, and the ``release_1_1`` rows the release run (``runs/release_1_1.rst``), whose ECO
stage gave ``eco_trial_3``'s figures exactly. ECO rows are the flow's own report with both
corners loaded. The first trial also changed the path comparator, which missed setup at its
``choice`` registers and was then dropped; the second left 16 pins over the fanout limit,
which sign-off's ``electrical`` group found (its other groups, DRC and LVS aside, passed but
the TDO rows), and the third puts those loads behind buffers. The ECO adds 304 cells, removes
461 and moves none.

The ``release_1_2`` rows are the release run of release 1.2 (``runs/release_1_2.rst``): the
whole flow from synthesis on the RTL with release 1.1's blanker rule and the A/53 trellis code
and PN511, in a clone begun empty. On the extracted detailed route the ``clk`` group missed
setup by 1.179 ns, with 164 pins over their slew limit and 40 over their capacitance limit,
most of them SRAM address and BIST pins and survivor-memory nets. The path itself was not
reported. The routed repair (139 cells added or swapped, then setup and hold repair) brought
``clk`` to +0.075 ns and the ECO stage to +0.168 ns. In
sign-off ``clk`` meets setup by 0.174 ns at the slow corner, and hold is the fast corner's
worst over all modes.

The ``tdo_trial`` rows are a draft of the last ECO stage tried on copies of release 1.2's ECO
database (``runs/release_1_3.rst``, The mend), with the TDO registers, their clock inverters and
output buffers rerouted where they stood (1), moved halfway between the TDO and TCK pads (2) and
moved to the TCK pad's output pin (3). The third is the placement that the committed stage
makes, and the release run gave its figures exactly.

The ``release_1_3`` rows are the release run of release 1.3 (``runs/release_1_3.rst``): release
1.2's flow to the ECO stage, which gave release 1.2's ECO database byte for byte, then a last
ECO stage that places the TDO registers, their clock inverters and output buffers at the TCK
pad's output pin. Its rows before the last ECO are release 1.2's. ``jtag_tdo`` moved from
-1.653 to -1.628 ns; every other worst setup and hold is release 1.2's.

The ``release_1_4`` rows are the release run of release 1.4 (``runs/release_1_4.rst``): the
whole flow with the VDD and VSS core rings 5.0 um apart instead of 4.0. Its clock tree and
global route figures are release 1.2's to the digit shown but for global route TNS (-2.951
against -2.952); from detailed route on they differ, and in sign-off ``clk`` meets setup by
0.107 ns at the slow corner, against 0.174 ns in releases 1.2 and 1.3. The TM2.bR check gives
no marker on its GDS (two on release 1.3's).

The ``release_1_5`` rows are the release run of release 1.5 (``runs/release_1_5.rst``): release
1.4's databases up to the ECO, then a last ECO stage that routes release 1.4's TDO moves (the
``last ECO, TDO`` row) and then places a diode beside each of 13 SRAM inputs whose antenna
ratio, with the SRAM's own metal counted, was above 180. The stricter antenna deck finds no
gate at 200 or above on its GDS (release 1.4's: 246.2 highest). The ``antenna_trial`` rows are
a first version of that stage, which routed the diodes and the TDO moves together; the TDO nets
were rewired and ``jtag_tdo`` came out 1.0 ps worse, so the release stage routes them apart.
The flow's cell area leaves antenna cells out; sign-off's counts them.
