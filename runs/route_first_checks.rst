Project checks on the first routed netlist
==========================================

The scan shift simulation and MBIST through the TAP were run on the netlist of the first
detailed route (``build/flow/7_route.odb``), with ``make scan-shift`` and ``make bist-netlist``.
That netlist was synthesised before the SRAM wrappers were held idle in test mode.

.. code-block:: text

   chain   flops  latches  falling  shifted  result
   0         761        1        1      761  PASS
   7         762        4       40      762  PASS
   note: 5426 macro accesses next to a BIST_EN change while shifting
   SCAN PASS, 8 chains, 762 bits of each compared (65 s)

   FIGURE mbist_cycles 5272
   BIST PASS, done at most 5272 clk cycles after the start level against 20000, every fail flag seen (156 s)

Chains 1 to 6 hold 761 flops each with no latch. Each of the eleven fault runs set only its own
macro's flag. The note on macro accesses is the fault that the test-mode gating in the SRAM
wrapper removes; the SRAM model counts such accesses while shifting instead of stopping the
run. Both checks are to be repeated on the netlist of the next full run, which carries that
change, and the note should then read zero.
