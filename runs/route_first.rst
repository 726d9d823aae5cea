First detailed route and the repair on extracted routing
========================================================

Global route
------------

Before routing, the congestion of the placed design was read from a global route with no
rip-up iterations (``-congestion_iterations 0 -allow_congestion``):

========== ======== ========
layer      usage    overflow
========== ======== ========
Metal2     23.4%    655
Metal4     9.6%     1,136
Metal5     4.5%     24
TopMetal1  9.6%     65
total      11.1%    1,880
========== ======== ========

The standard-cell density of each region of the floorplan, measured on the placed database,
is 33% in the west strip, 49% in the spine, 33 to 39% in the three channels, 47% in the east
strip and 15 to 16% in the north-west region and the south band.

Of the 1,419 overflowing tiles, 1,303 lie over the SRAM rows, most at the spine end of the
west column and over the two west context macros, where wires between the channels cross
macros that block Metal1 to Metal4. 43 lie in the spine, 7 in the channels and 47 in the east
strip.
The router's own rip-up cleared it in six iterations, and every global route since has ended
with no overflow at 12% of the routing resources, so the placement was left as it is.

Detailed route
--------------

The first detailed route took 22 minutes and 7 iterations to reach no violations (11,991
after the first pass, 2,850, 2,557, 79, 7, 7, 0). ``check_antennas`` then found 37 nets, and
two rounds of repair (82 diodes and 2 jumpers, then 3 diodes), each followed by the router's
first passes again, brought them to none. The whole stage took 49 minutes.

The stage's own report after extraction read a hold miss of -0.550 ns at SRAM ``A_DIN`` pins
and a setup slack of +0.750 ns in the ``clk`` group. Both were wrong:
``extract_parasitics`` annotates one corner only when two are loaded. With the SPEF read back
for both corners the same database reads:

.. code-block:: text

   after extract: hold -0.550 setup -2.960
   after read_spef: hold -0.159 setup -3.512

and the ``clk`` group misses setup by 0.29 ns at three ``byte_assembler/read_state``
registers. The route stages now read their SPEF back before they report.

Repair on extracted routing
---------------------------

A stage after detailed routing (``routed_repair.tcl``) reads the extracted SPEF for both
corners, repairs setup and then hold, legalises, removes the wires of every net whose pins
were added or moved, routes those nets globally and in detail again, and repeats the
antenna repair. Its first version repaired hold only. It fixed the 63 hold misses with 11
buffers and rerouted 366 nets with no violation, but left 5 antenna nets and the setup miss
above, so setup repair and the antenna loop were added.
