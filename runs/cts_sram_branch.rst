Clock tree with an early SRAM branch
====================================

The clock stage builds the trees of ``clk``, ``rx_clk`` and ``jtag_tck`` from their pads with
clusters of at most 8 sinks and a buffer every 100 um, and gives the 44 SRAM clock pins
(``A_CLK``, ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK`` of the eleven macros) a branch of their own
ahead of the registers. It then reads the SDC again with ``::clock_tree_built`` set, repairs
setup with both corners loaded (the slow corner binds) and repairs hold (the fast corner binds).

The first attempt disconnected the macro clock pins, built the register trees, hung the pins
on a new root buffer beside the ``clk`` pad and called the tree builder a second time for that
net alone. The second call stopped:

.. code-block:: text

   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.
   [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

The branch is now made before the tree is built. Its root buffer sits beside the ``clk`` pad
with the 44 pins on its output, and one call of the tree builder builds the branch as a subtree
of its own. The builder balances that root with the registers, so afterwards the root is
moved back onto the pad's net, and the leaf buffer that fed it alone is removed. Delay cells
(``sg13g2_dlygate4sd3_1``) then go in front of the root until the branch's mean arrival is
within 0.1 ns of the 0.5 ns lead. One was enough:

.. code-block:: text

   [INFO FLW-0602] registers 2.708 ns, SRAM clock pins 1.515 ns, lead 1.193 ns
   [INFO FLW-0602] registers 2.682 ns, SRAM clock pins 2.225 ns, lead 0.457 ns

Every clock net drives at most 8 loads. The register tree's mean insertion delay at the slow
corner is 2.7 ns. The macro clock pins arrive 0.96 ns after the pad at the earliest, and the
last register 3.32 ns after it. The lead is measured on placement parasitics. On the
extracted routing it reads 0.53 ns.

Hold repair in the first run started at -5.64 ns on the ``tx_*`` outputs. With both corners in
one session the forwarded ``tx_clk`` carries the slow corner's latency against the fast
corner's data, which sign-off, with one corner loaded, does not see. Those outputs are now
excluded from hold repair in the flow only (``FORWARDED_OUTPUTS``). The figures below are
from the full run of the current netlist.

=============================== =============== ===============
figure                          tree built      after repair
=============================== =============== ===============
setup worst slack, slow         -4.540 ns       -4.036 ns
setup TNS                       -9.6 ns         -4.036 ns
hold worst slack, fast          -1.702 ns       +0.031 ns
hold TNS                        -52.0 ns        0
hold buffers                    0               232
hold-buffer share of cell area  0               0.49%
cell area                       765,400 um2     769,200 um2
=============================== =============== ===============

The remaining setup miss is ``jtag_tdo`` against 40% of TCK, the miss that the specification
expects, larger here because the SDC still counts the TDO budget from the ideal TCK edge
rather than from the tree's mean arrival. The hold misses before repair were SRAM data
inputs (-0.40 ns, as the 0.46 ns lead covers less than the 1.03 ns DIN hold at the slow
corner), the DDR falling-edge capture flops (-1.02 ns) and the TAP inputs against the TCK
tree (-1.70 ns).

The stage takes 2 minutes on eight threads.
