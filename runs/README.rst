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
