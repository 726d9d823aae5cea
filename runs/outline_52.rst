Outline at 52%: placement and global route
==========================================

The frozen RTL's standard cells (775,407 um2 on the final database of ``signoff_freeze``) and
its eleven SRAMs (1,058,933 um2) over the core less the keep-out give 52% on a 1980 um core,
with a keep-out of a tenth of the core at the north-east corner. The pad ring, bond pads and
seal ring add 360 um a side, so the die is 2700 um square (7,290,000 um2). ``CORE_SIDE`` is now
1980. Pads, channels, spine and SRAM rows follow the outline by query, so the floorplan scripts
did not change for it.

Utilization check
-----------------

The floorplan check held utilization to 3 points of the target and so accepted 54.7%. It now
holds it to one point, as the specification states. Run on the final database of
``signoff_freeze`` (1930 um core) with the new tolerance, it fails:

.. code-block:: text

   FAIL  utilization            54.7% (cells 775407 + SRAMs 1058933 um2 over core less keep-out, target 52 +/- 1); utilisation_pct 59.2%
   FAIL  pin_sides              55 ports from the interface table, 55 in the design ['jtag_tdo: sg13g2_IOPadTriOut16mA on south']

The second line is that database's 16 mA TDO pad, which the interface table no longer names.
On a placed database the cells are not yet grown by the tree and repair: the same database's
placement read 51.7% and passes, so the check is judged on the final database. The release
run's figure is in its record.

Trial run ``outline_52``
------------------------

A run from floorplan to global route on the frozen netlist at the new outline (commit
6643077's scripts, synthesis of afc3b22 with the 16 mA TDO pad) judged the floorplan before any
detailed route. It ran with the CTS and grid changes of that commit.

=============== ========== ========= ========= ==================================================
stage           WNS (ns)   TNS (ns)  hold (ns) note
=============== ========== ========= ========= ==================================================
placement       +0.355 clk not kept  not run   ideal clocks; 719,060 um2 placed, chains 776 to 777
clock tree      -1.853 tdo -5.677    +0.030    ``clk`` -0.168 at the comb delay line's inputs
global route    -1.904 tdo -167.9    -0.185    before repair (``signoff_freeze``: TNS -72.4)
global route    -1.896 tdo -5.276    +0.030    after repair; ``clk`` -0.062, 0 overflow
=============== ========== ========= ========= ==================================================

The placed picture keeps the plan's order: the front end in the north-west, the context row,
the two survivor rows either side of the spine, the output strip down the east edge below the
keep-out, and test and control logic towards the south pads. The global route finished with no
overflow on any layer (Metal2 24.2%, Metal3 23.5% of resource used). Two cells of Metal2 and
Metal3 over the path comparator overflowed by one track in the first pass and were cleared by
the router's extra iterations.

After repair at global route the ``clk`` group's worst paths were the path comparator's sum
registers and the front end's ``symbol`` register, 4 to 62 ps short with two corners loaded;
the ``tx_*`` outputs read up to -0.737 ns there, which is the two-corner view of the forwarded
clock that one corner at a time does not show. ``jtag_tdo`` read -1.896 ns against -2.084 ns in
``signoff_freeze`` at the same stage, from the TCK pad's direct branch. Before repair the
longest nets were single small drivers into 0.13 pF, which ``repair_design`` buffered (112
buffers in 108 nets).

The clock arrivals at the boundary register, timed in capture mode at the slow corner on the
placed tree, moved as intended:

=================================== ========================= =========================
registers                           ``signoff_freeze``        ``outline_52``
=================================== ========================= =========================
16 update registers (falling edge)  3.891 to 4.323 ns         2.409 to 2.703 ns
38 shift registers (rising edge)    2.357 to 2.957 ns         2.212 to 2.879 ns
TDO and TDO enable (falling edge)   1.591 ns                  1.475 ns
=================================== ========================= =========================

(Arrival after the launching edge, with placement parasitics.) The update registers now sit
inside the shift registers' spread, where they stood up to 1.31 ns after the mean in
sign-off before.

The run went on to detailed routing only in the release run from a clean checkout.
