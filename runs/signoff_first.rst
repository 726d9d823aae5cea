First whole sign-off run
========================

The second full run took the trial run's placement (``route_trial``, RTL of commit 8e87412)
through the new clock tree of commit ab1b118 (``cts_branches``), global and detailed routing,
the repair on the extracted routing with the output bus and ``jtag_tdo`` left out (the
``routed_repair.tcl`` of commit 1efcbb9), the finish stage of commit ab1b118 and the fill of
commit 82a0b0e, with eight threads. ``signoff run
signoff/granville.toml`` then ran every group on its GDS, and the project's own checks ran on
its database (``make scan-shift``, ``make bist-netlist``, ``make check-layout`` with
``ODB=build/granville/final.odb``, and ``make xcheck``).

=================== ========== ========== ========== ======== ========== ============= =======
stage               WNS (ns)   TNS (ns)   hold (ns)  overflow violations cell area     time
=================== ========== ========== ========== ======== ========== ============= =======
clock tree          -2.038     -3.220     +0.030     n/a      n/a        769,692 um2   251 s
global route        -2.083     -4.901     -0.026     0        n/a        775,175 um2   876 s
detailed route      -1.966     -3.256     -0.093     0        0          775,175 um2   3,459 s
repair, extracted   -1.966     -2.645     -2.126     0        0          775,656 um2   2,526 s
=================== ========== ========== ========== ======== ========== ============= =======

The flow's figures have both corners loaded. Its worst setup is ``jtag_tdo`` throughout, and
its hold figure after the repair is the forwarded ``tx_*`` outputs, which the flow times slow
data against a fast ``tx_clk``; sign-off, one corner at a time, finds no ``tx_*`` hold miss.
The first two attempts at the repair stage stopped with RSZ-0074 on nets near the output pads
(``net18204`` to the TDO pad, then ``u_core.tx_data_core[2]``); the stage now leaves the
output bus and ``jtag_tdo`` out of the repair and restores their constraints before it reports.
Antenna repair took 35 nets, then 1, then none, and the repair stage routed 199 nets again.
The fill stage took 280 s.

Sign-off
--------

.. code-block:: text

   PASS  lock design size structure placement antenna bench equiv crossings coverage
         parasitics grid corners macros exceptions constrained sdc gatesim mutants routing
         power ir rtl
   PASS  lvs          27 of 27 items passed, 2420 s
   PASS  goals        1 of 1 items passed
   N/A   frozen rebuilt levels faults
   OPEN  electrical   13 of 37 items passed
   FAIL  slack        71 of 81 items passed
   OPEN  clocks       42 of 44 items passed
   FAIL  drc          3 of 7 items passed, 2803 s
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL granville (not signed off): 25 passed; failed: drc, slack, record; open: clocks, electrical

=================================== ============= =========================================
item (slow corner)                  figure        cause
=================================== ============= =========================================
setup, func and bist                -0.419 ns     byte assembler ``dibit`` to ``read_state``,
                                                  24 endpoints
hold, func and bist                 -0.016 ns     ``rx_sym[0]`` to the falling-edge capture
                                                  register ``second_word[0]``
``jtag_tdo`` setup, func and bist   -1.976 ns     pad-bound (``cts_branches``)
``tx_*`` setup in shift, 9 outputs  -0.951 ns     EXTEST select from the falling TCK edge
                                                  through the 16 mA pads, strobe at 75%
``jtag_tck`` port skew, shift and   1.243 ns      falling-edge boundary update registers,
capture                             (at most 1.2)
slew                                102 pins      survivor-memory and SRAM address nets
capacitance                         19 pins       a placement buffer at 455.6 fF, and the TDO
                                                  pad at 10.25 pF
=================================== ============= =========================================

The DRC ran the kit's main deck and density rules without the extra rules, as a release does
above 10,000 cells. Density passed, and 914 bond-pad markers inside the kit's pads were noted
and not counted. What failed is the grid of this run's finish stage:

.. code-block:: text

   fail rule/M5.b: 1473 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (435.00, 1315.84) ...
   fail rule/TM2.b: 5 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 um.' at (279.84, 882.58) ...
   fail rule/TV2.a: 10 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 um' at (333.08, 886.81) ...
   fail rule/TV2.b: 10 of '5.24. TV2.b : Min. TopVia2 space: 1.06 um' at (340.92, 889.75) ...

The finish stage now fills the M5.b gaps and removes the smaller of the two overlapping TopVia2
arrays (``route_trial`` gives the causes); run on this database in a session of its own it
filled 1,438 gaps on VDD and 1,508 on VSS and removed two arrays. The
gaps outnumber the markers because a via's landing and the via's own Metal5 box each bridge
the same gap, over slightly different widths. No GDS made with it has
been through the DRC yet. The record check failed because ``runs/signoff.csv`` holds no
figures yet.

Power on the workload is 137.3 mW (macros 46.7, clock 36.2, pads 19.0), against the 120 mW
that the grid was first sized for, and the static drop is 7.07 mV, 0.59% of the supply,
against 1.6%. Clock-pin slew at typical is at most 65.2 ps.

Against the first routed database, ``tx_*`` hold (-1.45 ns), ``rx_clk`` port skew (1.18 ns),
clock-pin slew (15 pins over 150 ps) and ``test_so[0]`` in shift and capture (-8.6 ns) now
pass, and ``jtag_tdo`` improved from -3.7 to -1.98 ns. The ``rtl`` group passed all six
items against the RTL of this run, with ``test_scan_en`` and ``test_mode`` at 0.

The project's own checks:

.. code-block:: text

   SCAN PASS, 8 chains, 765 bits of each compared (131 s)
   BIST PASS, done at most 5272 clk cycles after the start level against 20000, every fail flag seen (174 s)
   XCHECK PASS
   pass  utilization            54.7% (cells 775656 + SRAMs 1058933 um2 over core less keep-out, target 52 +/- 3); utilisation_pct 59.2%
   FAIL  keepout_signal         1 signal wires or vias below TopMetal1 ['pmon_b_core Metal5']
   pass  chains                 8 chains of 764 to 765 flops (0.13% apart), 0 flops off the chains []
   pass  lockups                5 lockup latches []
   pass  hold_buffers           0.58% of cell area (274 cells, 4474 um2, sg13g2_dlygate4sd3_1, limit 8%)

Every other item of ``check-layout`` passed: keep-out contents, pin sides, supply pads, pad
order and the 80 positions, I/O fillers, bond pads, macro rows, scan cells, the chain
description and routing layers. The router took ``pmon_b`` from its pad to the monitor's
``PAD_B`` pin partly on Metal5 inside the keep-out, which only TopMetal1 and TopMetal2 may
cross. The next run keeps the two monitor nets on the top metals.

Outline at freeze
-----------------

The standard cells of this run take 775,656 um2 and the eleven SRAMs 1,058,933 um2, which is
54.7% of the trial core less its keep-out. By the plan's definition, 52% with the keep-out of a
tenth of the core needs a core of sqrt(1,834,589 / (0.52 x 0.9)) = 1,980 um, and the die is
then 2,700 um on a side with the 360 um of pads, bond pads and seal ring on each side. The RTL
at freeze (commit afc3b22) adds the byte assembler's 96 select registers and synthesised
1,796 um2 smaller than this run's RTL (546,492 against 548,288 um2), so the outline stands.

The RTL at freeze
-----------------

A run from synthesis on commit afc3b22 with the clock tree above reached global route: 6,212
flops after the scan swap, placement checks passing in every mode, and at global route a worst
``clk`` slack of -0.020 ns in the flow's view (seven ``path_comparator`` registers), with no
byte assembler path among the misses, ``jtag_tdo`` at -2.084 ns and 464 hold buffers (0.98% by
the flow's count). It was stopped during detailed routing, since it could not reach sign-off
in the time left, so no routed figure of the frozen RTL exists yet.
