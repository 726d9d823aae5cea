Full run to the hand-off views
==============================

The whole flow ran in one ``make handoff`` from synthesis on the current netlist, with eight
threads, in 98 minutes. Synthesis took 73 s, the floorplan and the grid 10 s each, placement
374 s and its checks 86 s. Detailed routing took 10 iterations to reach no violations (11,256
after the first pass), and 46 antenna nets took 96 diodes, then 28, and left one net, which
the repair stage mended with one more diode. The repair stage resized one cell for
setup, added hold buffers at 41 endpoints and routed 390 nets again with no violation.

=================== ========== ========== ========== ======== ========== ============= =======
stage               WNS (ns)   TNS (ns)   hold (ns)  overflow violations cell area     time
=================== ========== ========== ========== ======== ========== ============= =======
clock tree          -4.036     -4.036     +0.031     n/a      n/a        769,219 um2   122 s
global route        -4.089     -4.840     +0.030     0        n/a        770,487 um2   591 s
detailed route      -3.728     -3.945     -0.120     0        0          770,487 um2   3,005 s
repair, extracted   -3.729     -3.729     -0.002     0        0          771,468 um2   1,473 s
=================== ========== ========== ========== ======== ========== ============= =======

Every setup miss after the repair is ``jtag_tdo``. One SRAM data input (context macro 1,
``A_DIN[23]``) misses hold by 2 ps on the flow's own extraction after its net was routed again.
333 hold buffers take 5,438 um2, 0.70% of the cell area. Sign-off's own timing of this
database is in the record ``route_signoff``.

The finish stage (37 s) adds the metal fill with ``density_fill`` and the platform's rules,
inside the core, and removes the 3,472 fill shapes that fell in the keep-out, whose monitor
cell brings its own. The stream (15 s) merges the kit's cells, pads, bond pads, SRAM and the
monitor's placeholder into ``build/granville/final.gds`` with the platform's KLayout
technology, and places the kit's seal ring, a 2,650 um square from ``sealring.py``, as a cell
in the top cell. No Activ or GatPoly fill is added beyond what the cells and the placeholder
carry. The kit's ``filler.py``, run once for Activ and GatPoly, was stopped after 36 minutes at
18 GB, and it fills over cells as well. The hand-off views took 84 s in eight sessions.

Sign-off's layout checks pass on ``build/granville/final.odb``:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 27 s
   PASS  grid         11 of 11 items passed, 70 s
   PASS  macros       11 of 11 items passed, 71 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  routing      6 of 6 items passed, 354 s

Its drc, lvs and density checks have not been run on this GDS.
