Placement bring-up
==================

The flow was run from synthesis to detailed placement on the full RTL with the trial outline
(core 1930 um, die 2650 um), eight threads and ``make place check-floorplan`` from a clean
build directory.

Two runs before this one failed or misled. With a partial blockage of 50% density over each
logic channel, detailed placement could not legalise 73 cells next to the SRAM pins:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 73 instances:
   [ERROR DPL-0036] Detailed placement failed.

The channels hold the trellis, the survivor datapath and the BIST comparators by design, so
the blockages were removed and the macro halos (10 um) alone keep cells off the pin edges. The
next run placed, but ``global_placement -skip_io`` had quietly turned off both the timing-driven
and the routability-driven modes. Without ``-skip_io`` the placer runs two timing-driven and six
routability iterations, which doubled the placement time.

=========================== ================ ================
figure                      ``-skip_io``     final
=========================== ================ ================
placement stage             168 s            313 s
whole flow to placement     about 4 min      6 min 39 s
slack, ``clk`` group        not reported     +0.341 ns
overflowed tiles            not reported     1.38%
=========================== ================ ================

Stage times of the final run: synthesis 64 s, floorplan 10 s, power grid 4 s, placement with
stitching, repair and detailed placement 313 s. The placer ends with
``GPL-0089 Routability finished ... could not reach target`` at 1.38% overflowed tiles (top 0.5%
congestion 1.04). Repair added 4,171 buffers during placement and 243 after stitching.

The floorplan check passes. Utilization by the specification's definition is 51.6%
(672,700 um2 of cells after scan and repair, 1,058,933 um2 of SRAM, over the core less the
keep-out), and the command's ``utilisation_pct`` reads 56.4%. From this cell area the rule of the
specification gives a core of 1924 um. The floorplan stage's own estimate, with 18% more area
for the clock tree and timing repair, gives 1970 um.

Timing at the slow corner with placement parasitics and ideal clocks:

============ ========= ====================================================================
group        slack     worst path
============ ========= ====================================================================
``clk``      +0.341 ns context macro 1 read to ``group_error[3]`` in its wrapper
asynchronous +0.010 ns ``u_core_reset`` release to ``comb_delay`` registers
path delay   -7.578 ns ``clk`` pad, as data, to boundary cell ``shift_stage[17]``
path delay   -0.004 ns ``rx_sym[7]``, head of chain 7, to ``jtag_tap`` ``data_shift[20]/SCD``
``jtag_tck`` -0.908 ns ``tdo_enable`` to ``jtag_tdo``
``tx_clk``   -1.551 ns ``tx_data[6]`` register to its port, before the clock tree
============ ========= ====================================================================

Total negative slack is -26.7 ns. The boundary cell on the ``clk`` input and the scan data
inputs behind ``rx_sym[7:0]`` are timed in the functional constraints, which the constraint
files must settle. The ``jtag_tdo`` miss is the expected one that the specification lists.

With ``CORE_SIDE = derived`` the core became 1970 um (die 2690 um) and the macros moved with
the channel centres. That run first stopped at ``PSM-0069 Check connectivity failed on VDD``:
the upper rail of the row under the keep-out crossed its Metal1 obstruction, so pdngen cut it
and two cells were left without supply. The row under the keep-out is now blocked as well, and
the run passes the check at 49.6% utilization. The trial outline gives the same result as
before the change.

The check was seen to fail on a copy of the placed database with survivor macro 0 turned to
MX (``FAIL macros ... survivor 0 MX at (1093.0, 861.8)``, exit status 1).

Not run here: clock tree, routing, hold at the fast corner and static IR drop.
