Clock-tree branches at the pads
===============================

Sign-off on the first routed database failed ``jtag_tdo`` setup, ``tx_*`` hold, clock-pin
slew and ``rx_clk`` port skew, each because of where the tree builder put a few sinks. The
clock-tree stage (``flow/scripts/cts.tcl``) now adds five steps to the stock tree, each
judged on the placement of the trial run (``route_trial``) at the clock tree and at global
route:

- The TDO and TDO-enable registers are placed beside the TDO pad and, once the tree is built,
  clocked from a ``sg13g2_buf_4`` on the TCK pad's net. A ``sg13g2_buf_16`` beside the TCK pad
  takes the rest of the tree.
- The 16 falling-edge ``rx_clk`` capture registers hang in two groups of eight on
  ``sg13g2_buf_8`` cells fed from the ``rx_clk`` pad. Delay cells go in front of the rising-edge
  tree until the two mean arrivals are within 0.15 ns (two were added).
- Register and SRAM clock pins more than 120 um (``CLOCK_SINK_REACH``) from their tree buffer
  are grouped by place behind a ``sg13g2_buf_8`` of their own (88 added). The tree builder had
  hung the boundary cells along the pad ring on wires of several hundred um.
- The ``tx_clk`` divider takes its clock from the ``clk`` tree buffer whose falling edge brings
  it level with the mean of the rising-edge registers (``clkbuf_2_2_2``, 112 um away).
- A ``sg13g2_buf_8`` beside the ``tx_clk`` pad drives it in place of the EXTEST gate, and the
  divider's other load goes behind a ``sg13g2_buf_2``.

Figures are the flow's own, func mode at the slow corner with one corner loaded unless a row
says otherwise. At global route they come from the saved guides read in a separate session,
which suits the comparison better than the absolute values.

============================================ ============ ============ ============= ============
item                                         tree, before tree, after   route, befor e route, after
============================================ ============ ============ ============= ============
``jtag_tdo`` setup (ns)                      -4.022       -2.038       -3.825        -2.083
``tx_*`` hold, slow (ns)                     -0.689       +2.025       +0.550        +1.958
worst clock-pin slew, typical (ps)           528.8        61.3         209           59.3
``rx_clk`` falling-edge registers from mean  1.19         0.09         1.14          0.14
``tx_clk`` divider from mean, shift (ns)     1.337        0.333        1.429         0.524
``clk`` setup, flow report (ns)              +0.067       +0.063       +0.034        +0.04
hold buffers (share of cell area)            180 (0.38%)  200 (0.42%)  294 (0.62%)   391 (0.82%)
cell area (um2)                              766,459      769,692      770,325       775,175
============================================ ============ ============ ============= ============

``jtag_tdo`` still misses, and no tree can close it. Of the 5.0 ns from the falling TCK edge
to 40% of TCK at the slow corner, the TCK pad's falling edge takes 1.33 ns, the branch 0.26 ns,
the register 0.52 ns and ``sg13g2_IOPadTriOut16mA`` into 10 pF 4.70 ns, with 0.22 ns of
uncertainty. The kit's 30 mA tri-state pad would save about 0.15 ns. At the typical and fast
corners it meets (+0.24 and +1.43 ns).

With both corners loaded, the flow times slow data against the fast ``tx_clk``, so its own
report shows ``tx_*`` setup misses of up to 0.46 ns at global route that one corner at a time
does not (+3.9 ns). Those paths are left out of the repair after routing. Bist and capture
modes were not timed separately here, since bist shares the functional trees.
