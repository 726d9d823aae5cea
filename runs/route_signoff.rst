Sign-off timing on the first full run
=====================================

Sign-off's timing checks were run on the database of the full run
(``signoff run ... --only corners,parasitics,slack,clocks,electrical``), with its own extraction
at maximum RC for the slow corner and minimum RC for the fast one:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.36091 ns (at least 0), u_core.u_trellis/dibit[19]$_DFF_PN0_/Q to u_core.u_byte_assembler/read_state[7]$_DFF_P_/D; 37 of 13679 endpoints miss, by 4.583 ns in all
   fail slew/func/slow_1p08V_125C: 19 pins over; worst hold18455/A 3.378 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_pad_jtag_tdo/pad 1.025e+04 fF (at most 1e+04), u_core.u_trellis/_4107_/Y 434.2 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 212.9 ps (at most 150), u_core.u_byte_assembler/state[27][8]$_DFFE_PP_/CLK; 15 of 6094 pins over
   fail port_skew/func/slow_1p08V_125C/rx_clk: 1.1801 ns (at most 0.6), u_core.u_rx_capture.second_word[4]$_DFF_NN0_/CLK at 2.2, mean 1.02; 16 of 32 port registers over
   fail port_skew/shift/slow_1p08V_125C/clk: 1.373 ns (at most 1.2), u_core.u_tx_interface.tx_clk$_DFF_NN0_/CLK at 3.864, mean 2.491; 1 of 29 port registers over

The other misses were already listed as open (``jtag_tdo``, hold at the ``tx_*`` outputs and
``test_so`` in shift and capture). The flow's own report of the same database met setup in the
``clk`` group, because the flow extracts with the kit's nominal model, which lies about 11%
below sign-off's maximum RC. The paths that miss run from ``trellis/dibit`` in the spine
through a chain of ``sg13g2_buf_1`` from placement repair to ``byte_assembler/read_state`` in
the east strip. The slew and capacitance misses are nets that the routing made longer than
the global route had shown.

A second run of the repair stage added ``repair_design`` with 20% slew and capacitance
margins and raised its setup margin to 0.4 ns. It inserted 55 buffers (37 slew, 11
capacitance and 20 fanout violations), resized 19 cells, added hold buffers at 41 endpoints and
routed 573 nets again, with 11 antenna nets to repair, in 1,771 s. Setup then got worse:

================================= =============== ===============
figure, flow's own extraction     first repair    with margins
================================= =============== ===============
``clk`` group worst slack         met             -0.589 ns
path delay group worst slack      met             -0.655 ns
setup TNS, all groups             -3.729 ns       -7.886 ns
hold worst slack                  -0.002 ns       +0.023 ns
cell area                         771,468 um2     772,085 um2
================================= =============== ===============

``repair_design`` counted the antenna diodes as loads and put a fanout buffer into the
``dibit`` chain, which added more delay than the setup repair could take back after routing.
The second run was rejected, and the database of the first repair is the one handed off. The
misses above stay open. The next attempt belongs before routing: a larger setup margin at
the clock tree and global route for the spine to east strip paths, the clock slew held below
150 ps by a shorter buffer distance, and the rising-edge ``rx_clk`` capture flops delayed
towards the falling-edge ones, which trail them by the input pad's slower falling edge.
