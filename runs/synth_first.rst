First synthesis
===============

The first synthesis of the full RTL (survivor depth 16) ran through OpenROAD-flow-scripts'
Yosys with the settings in ``flow/config.mk``: slang front end, mapping against the slow
Liberty with the clock period of 7.299 ns, the area script (``ABC_AREA = 1``), units kept as
modules (``SYNTH_HIERARCHICAL = 1``, modules under 400 gate equivalents flattened), pads and
every flop but ``sg13g2_dfrbpq_1`` in ``DONT_USE_CELLS``. It took 64 s.

Yosys reported 33,075 cells in all, of which 87 are pads, SRAMs and the monitor and 2,405 are
buffers that ABC added. The floorplan stage removes those buffers and counts the rest by unit.

==================== ======== =======
unit                  cells   flops
==================== ======== =======
``trellis``           9,627   1,246
``byte_assembler``    6,490   1,261
``frontend``          5,377   1,854
``output_queue``      5,195     847
``input_fifo``        2,120     497
``spi_regs``            842     143
``jtag_tap``            625     147
``mbist``               200      42
``rx_capture``           32      32
``tx_interface``         16      16
reset synchronisers       4       4
top level                56       0
total                30,583   6,089
==================== ======== =======

The ``trellis`` row includes the branch metrics, the survivor datapath and the eleven macro
wrappers. The total is 1.3% under the planned 31,000 logic cells, inside the 10% that the
specification allows, so the planned size stands.

Every register maps to ``sg13g2_dfrbpq_1``, so the scan swap to ``sg13g2_sdfrbpq_1`` is one for
one. Of the 6,089 registers, 4,020 have an asynchronous reset and 31 an asynchronous set (with
inverters on D and Q). The other 2,038, datapath and queue registers and the 138 with a
synchronous reset, get ``RESET_B`` from a tie cell. Falling edges clock 41 registers
(16 in ``rx_capture``, 24 in ``jtag_tap`` and the ``tx_clk`` divider). As scan flops the
registers add 88,000 um2, which takes the standard-cell area from 551,600 to 640,000 um2
before placement.

Not checked here: timing of the synthesised netlist, which is judged after placement
(see the placement bring-up record).
