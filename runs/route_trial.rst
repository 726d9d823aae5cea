Trial run with the byte assembler's input register
==================================================

The whole flow ran from synthesis on the RTL of commit 8e87412, whose byte assembler registers
the trellis dibit on entry, with the scan stitching that ends every chain on a rising-edge
flop (commit 745f337), eight threads. The clock tree is the earlier one, without the TDO and
``rx_clk`` branches. The run served as the trial for the sign-off groups that had never run.

Synthesis gave 30,539 logic cells (sign-off's count, buffers and ties aside) and 6,116
registers. Placement met ``clk`` by +0.345 ns with ideal clocks, against +0.009 ns before the
input register. Chain 0 now ends on a rising-edge ``clk`` flop, and the falling-edge divider
sits one place before it behind the fifth lockup latch:

.. code-block:: text

   0 758 sg13g2_sdfrbpq_1 u_core.u_frontend/u_comb_delay/channel_line\[4\].line\[103\]$_DFF_PN0_ clk rise
   0 - sg13g2_dllrq_1 scan_lockup_4 clk latch
   0 759 sg13g2_sdfrbpq_1 u_core.u_tx_interface.tx_clk$_DFF_NN0_ clk fall
   0 760 sg13g2_sdfrbpq_1 u_core.u_frontend/u_comb_delay/channel_line\[4\].line\[106\]$_DFF_PN0_ clk rise

=================== ========== ========== ========== ======== ========== ============= =======
stage               WNS (ns)   TNS (ns)   hold (ns)  overflow violations cell area     time
=================== ========== ========== ========== ======== ========== ============= =======
clock tree          -4.022     -4.022     +0.030     n/a      n/a        766,459 um2   134 s
global route        -4.127     -4.127     +0.006     0        n/a        770,325 um2   1,055 s
detailed route      -3.568     -4.909     -0.294     0        0          770,325 um2   3,194 s
repair, extracted   +0.064     0.000      +0.016     0        0          771,722 um2   1,687 s
=================== ========== ========== ========== ======== ========== ============= =======

Every setup miss up to detailed routing is ``jtag_tdo``, except eight ``frontend/comb_path``
registers that missed by up to 0.186 ns on the extracted routing. The repair figures leave
``jtag_tdo`` out (see below). Antenna repair took 29 nets, then 2, then none. The repair stage
routed 382 nets again, with 5 antenna nets mended in one more pass, and 379 hold buffers take
6,189 um2, 0.80% of the cell area.

Repair on the extracted routing
-------------------------------

The stage first stopped 38 s in:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer18205/X' and net
   'net18204' at grid (1882800, 536400): found route to 1 pins, expected 2

``net18204`` runs from a setup rebuffer of the global-route stage to the ``jtag_tdo`` pad's
``c2p`` pin and the TDO enable register's scan input. A complete global route ahead of the
repair gave the same error, so the guides were not stale. A second attempt with placement
estimates for the changed nets stopped with EST-0104 (inconsistent parasitics state) once the
SPEF was read over them. ``jtag_tdo`` is bound by its pad and no repair can close it, so the
stage now leaves it out of setup repair and removes that exception again before it reports.
This run's own report of the repair stage was made before that removal, so its +0.064 ns
excludes ``jtag_tdo``.

Layout stream and fill
----------------------

The finish stage made 238,130 metal fill shapes in the core and removed 3,588 from the
keep-out. The stream took 19 s and the new fill stage 230 s. The fill stage adds Activ and
GatPoly fill in the top cell, clear of every cell outline, and metal fill where a layer's
density still misses the kit's limits:

.. code-block:: text

   [fill]  227 s  after Activ: 39.34%, windows 34.0% at (800,1850;1600,2650) to 46.2% at (1850,1850;2650,2650)
   [fill]  227 s  after GatPoly: 17.78%
   [fill]  227 s  after Metal1: 48.46%, windows 39.8% at (800,800;1600,1600) to 54.0% at (0,0;800,800)
   [fill]  227 s  after Metal2: 36.06%, windows 27.4% at (800,400;1600,1200) to 46.1% at (1600,1850;2400,2650)

Logic groups on the global-route netlist
----------------------------------------

Before routing ended, ``signoff run --only size,equiv,rtl,structure,crossings,gatesim`` ran on
this run's global-route database. Size, structure, equiv, rtl and crossings passed. Gatesim
failed 12 of 24 items, every run of the final netlist from one random start:

.. code-block:: text

   fail final/test=workload: fails from seed3: BENCH FAIL at 0.000 ns: channel 7: byte 95 where none may be sent

A ``tx_clk`` edge at time 0, before reset, met a random ``tx_valid``, and the testbench's byte
monitor judged it. The monitor now waits for reset as the other output checks do (commit
46fded8), and gatesim then passed 24 of 24 on the same netlist.

Sign-off on the trial database
------------------------------

``signoff run signoff/granville.toml`` ran on this GDS and database, the first run of every
group. It was stopped after 95 minutes, with the kit's extra DRC rules still running, so it
wrote no ``report.json``. Its groups, from the log:

.. code-block:: text

   PASS  size structure placement antenna bench parasitics corners equiv crossings grid
         coverage macros exceptions constrained sdc gatesim power mutants routing ir lvs
   OPEN  electrical   13 of 37 items passed
   FAIL  slack        69 of 79 items passed
   OPEN  clocks       34 of 44 items passed
   FAIL  rtl          4 of 6 items passed

The ``rtl`` failure (385 registers and 153 macro inputs unmatched) is not a finding about
this netlist: the byte assembler's RTL was changed while the run was going, and the check read
the new RTL. The same check passed 6 of 6 on this run's global-route netlist against its own
RTL. The setup miss moved from the trellis to the byte assembler's own read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.4699 ns (at least 0), u_core.u_byte_assembler/dibit[21]$_DFF_PN0_/Q
        to u_core.u_byte_assembler/read_state[5]$_DFF_P_/D; 14 of 13746 endpoints miss

The path runs from the registered context number through a ``sg13g2_inv_1`` loaded with
297 fF (1.33 ns) and a chain of ``sg13g2_buf_1`` from placement into the state mux. The flow
met it by +0.064 ns with its nominal extraction. The RTL of commit afc3b22 reads the state
through a registered one-hot select.

The density check passed with the new fill. The main DRC deck found, with the kit's bond-pad
markers (``Pad.fR_*``, 914) noted and not counted by sign-off:

============ ======= =============================================================================
rule         markers place and cause
============ ======= =============================================================================
M5.b         1,538   0.18 um between a rail's stacked-via landing and the Metal5 strap of the same
                     net above it, wherever a TopMetal1 strap crosses such a rail
TV2.a, TV2.b  10, 10 two TopVia2 arrays of VDD over each other where a core strap meets the ring
                     beside the west VDD pad connection
TM2.b        5       pdngen's TopMetal2 connection from the ring to a supply pad, 0.84 um from a
                     notch in the pad's own TopMetal2
============ ======= =============================================================================

The finish stage now fills the M5.b gaps and removes the smaller of two overlapping TopVia2
arrays. The TM2.b markers are left for the grid's pad connections. The extra rules that had
finished (five of six parts) found nothing. LVS passed 27 of 27 items.

Density before and after fill, from the kit's density deck on the whole die of this run:

=========== ========= ======== ==================================================
layer       before    after    limits
=========== ========= ======== ==================================================
Activ       32.76%    39.35%   35 to 55%, 800 um windows 25 to 65% (lowest 34.0%)
GatPoly     12.53%    17.78%   at least 15%
Metal1      30.06%    48.47%   35 to 60%
Metal2      24.62%    36.06%   35 to 60%
Metal3 to 5 41 to 43%  same    35 to 60%
=========== ========= ======== ==================================================

The deck's 21 markers before fill (AFil.g, GFil.g, M1.j, M2.j, M1Fil.h 3, M2Fil.h 14) fell to
none. Metal2 lies only one point above its floor, so it is the first figure to watch when the
layout changes. The fill keeps 1.5 um from every cell outline, 3 um inside the seal ring and
10 um from the monitor's placeholder, whose replacement fills the whole keep-out. The fill
stage gave byte-identical output on two runs. On a clip of the die holding core rows, an SRAM
and the pad-ring corner, the main deck found the same count for every rule before and after
fill. The kit's extra rules were run on that clip only, where every fill marker lay on the
clip's cut lines.
