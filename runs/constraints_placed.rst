Constraints on the placed chip
==============================

The first placed database was timed with the flow's own report and then with the sign-off
constraints per mode in OpenSTA, at the slow corner with 5% derates, 0.22 ns setup uncertainty
and placement parasitics. Two faults came from the constraints, not the design.

The ``clk`` and ``rx_clk`` pads feed observe-only boundary cells, and the clock arrived there as
data through the unbuffered clock net (3,970 loads, 11 pF):

.. code-block:: text

   path delay   -7.578   clk pad, as data, to u_boundary shift_stage[17]

Those pins are now bounded like the other asynchronous inputs, one ``clk`` period from the pin
with no hold check, and the group reads +0.340 ns once the tree buffers the net. The second
fault was the scan data pins: case analysis on ``test_scan_en`` does not remove the
unconditional SCD arcs of ``sg13g2_sdfrbpq_1``, so chain hops between domains were timed as
functional paths (``rx_sym[7]`` to a TAP flop, -0.004 ns). In func and bist they now get a bound
of one shift cycle for setup and keep their hold check, because the flow repairs hold from the
functional constraints and shift hold would otherwise go unrepaired.

========================= ============== ============== =============
group, setup              func, placed   func, after    shift, after
                          (ideal clocks) the tree       the tree
========================= ============== ============== =============
``clk``                   +0.009         +0.052         -8.56 (test_so[0])
reset recovery            -0.221         +0.065         n/a
``jtag_tck`` (jtag_tdo)   -0.945         -4.003         0.000 (latch)
boundary clock inputs     -7.578 before  +0.340         +21
``rx_clk``                +3.005         +3.83          0.000 (latch)
``tx_clk``                -1.700 ideal   +6.25          n/a
========================= ============== ============== =============

The placed ``clk`` slack meets the bound of -0.37 ns (5% of the period). Three
misses are physical and stay in the pending list with these figures: ``jtag_tdo`` (the TDO flop
sits 12 buffer levels down the TCK tree), hold on ``tx_*`` at the slow corner after the tree
(-1.45 ns, because the falling ``clk`` edge comes 1.2 ns late through its pad and the ``tx_clk``
EXTEST gate drives its pad unbuffered), and ``test_so[0]`` in shift and capture, because chain 0
ends on the falling-edge ``tx_clk`` divider against the stitching rule. The after-the-tree
figures come from an intermediate clock-tree database built with an earlier version of these
constraints, so they are to be repeated on the next full run.
