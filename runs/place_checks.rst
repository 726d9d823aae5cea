Checks after placement
======================

``make place`` now ends with a check step on the placed database, and the stage is complete
only when it passes (the marker ``build/flow/4_place.checked``). One OpenROAD session checks
the layout and one session for each mode reads that mode's SDC:

=================== =============================================================================
check               fails on
=================== =============================================================================
constraints         any warning while the mode's SDC is read, such as a name that matches nothing
endpoints           ``check_setup -unconstrained_endpoints -no_clock``, apart from the monitor's
                    analog ports and the ports that carry a generated clock
macros              a macro that is not fixed, off the manufacturing grid, off the site and row
                    grid (the SRAMs), outside the core, an SRAM in the keep-out, the monitor
                    outside it, or two macros that overlap
supply              a supply pin on no net or on a net of the other kind, or ``check_power_grid``
                    failing on VDD or VSS
=================== =============================================================================

Each check was seen to fail once. A scratch copy of the placed database had survivor macro 1
moved onto survivor macro 0, survivor macro 2 moved by 1 nm, and one NAND gate's VDD pin
disconnected. A scratch func SDC named a pin that does not exist:

.. code-block:: text

   [WARNING FLW-0512] macro u_core.u_trellis/u_survivor_mem/g_macro\[2\].u_sram/u_macro is off the manufacturing grid
   [WARNING FLW-0513] macro u_core.u_trellis/u_survivor_mem/g_macro\[1\].u_sram/u_macro is off the site and row grid
   [WARNING FLW-0517] macro u_core.u_trellis/u_survivor_mem/g_macro\[0\].u_sram/u_macro overlaps u_core.u_trellis/u_survivor_mem/g_macro\[1\].u_sram/u_macro
   [WARNING FLW-0520] _057_/VDD is unconnected
   [ERROR FLW-0599] 5 layout checks failed
   [WARNING FLW-0501] func SDC: [WARNING STA-0363] pin 'u_core.u_no_such_unit/state_reg/D' not found.
   [WARNING FLW-0501] func SDC: [WARNING STA-0473] no valid objects specified for -to.

The first run on the real design failed twice. The SDC read
``get_lib_cells */sg13g2_IOPadAnalog``, which matched nothing, because the flow read the
platform's copy of the pad Liberty, which has no view of the analog pad. The flow now reads the
kit's pad Liberty, as sign-off does. The other failure stands, and ``make place`` exits with
status 2 until the constraints are mended:

.. code-block:: text

   [WARNING FLW-0502] func: unconstrained endpoints: u_core.u_spi_regs/u_mosi_sync.first_stage$_DFF_PN0_/D
   [WARNING FLW-0502] func: unconstrained endpoints: u_core.u_spi_regs/u_sclk_sync.first_stage$_DFF_PN0_/D
   [WARNING FLW-0502] func: unconstrained endpoints: u_core.u_spi_regs/u_select_sync.first_stage$_DFF_PN1_/D
   [ERROR FLW-0599] 3 func checks failed

The SPI inputs have a ``set_max_delay`` but no input delay, so no path into their synchronisers
is timed. The same three endpoints fail in every mode. The stages after placement were run
with the check marker taken as made (``make -o build/flow/4_place.checked``).
