Metal5 straps over the cells
============================

The grid of the bring-up had Metal5 only over the SRAMs, because Metal5 straps over the
standard cells, together with the stacked vias from the Metal1 rails to TopMetal1, either ran
for minutes or stopped in channel repair. Each variant below was run with ``pdngen`` alone on
the placed floorplan of the full design (trial outline, eight threads).

=========================================== ========== ========================
Metal5 straps (pitch 52.92 um per net)      pdngen     result
=========================================== ========== ========================
2.0 um on the rails, no Metal1 to Metal5    100 s      PDN-0179
2.0 um on the rails, Metal1 to Metal5 too   0.4 s      PDN-0179
2.0 um along the middle of a row            104 s      PDN-0179
1.6 um along the middle of a row            over 60 s  stopped
1.0 um along the middle of a row            1.6 s      built
1.4 um along the middle of a row            1.6 s      built, kept
=========================================== ========== ========================

The warnings name one rail for each Metal5 strap, across the whole core, not only in the
spine:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (360.0000, 381.5600) - (2290.0800, 397.1200) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (2166.2400, 1466.4200) - (2290.0800, 1481.9800) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Each channel is 15.56 um tall, one rail bloated by the rail pitch, and it is centred on the rail
that lies under or next to a Metal5 strap. A rail reaches TopMetal1 only through its stacked
via, whose Metal5 landing is 0.62 um tall. Where a strap of the same net lies on the rail, or a
strap of either net comes within about 0.5 um of the landing, pdngen drops every stacked via
of that rail, and the rail is left with no connection above it. Channel repair then tries
Metal5 straps of its own in the same place, rebuilds every via of the grid after each attempt
and gives up. The long runs and the quick failures are one fault.

The straps now run along the middle of every seventh row, 1.4 um wide, so each edge is
1.19 um from the rails on both sides. No stacked via is lost, and ``pdngen`` takes 4 s for the
whole grid. A Metal5 strap joins TopMetal1 wherever they cross. It does not touch the rails,
which are fed through their stacked vias as before. Metal5 still crosses every SRAM in the
macro grid (2 um every 20 um) to reach its Metal4 stripes. Nothing below TopMetal1 lies in the
keep-out.

The same run showed that no VDD pad had a strap of its own to the ring. ``pdngen`` joins a pad
over its top pin layer only when a layer above that is free, and the VDD pad's core supply has
a TopMetal2 pin. The five VDD pads were fed only along the pad ring's bus from the straps of
their neighbours. The power stage now copies the nearest neighbour's strap and its vias into
each VDD pad, 10 um clear of the pad's VSS strap, so that all ten supply pads have their own
strap to the ring.

After placement ``check_power_grid`` finds every shape of VDD and VSS connected.

Static drop
-----------

``make ir`` runs OpenROAD's ``analyze_power_grid`` on the placed grid for each rail, with one
source on each of the five VDD or five VSS pads, where the ring's TopMetal2 strap enters it.
The power is the specification's estimate for the workload, 120 mW: 56 mW divided equally among
the eleven SRAMs and 64 mW spread over the standard cells by area. The drop is read at the
cells' supply pins.

====== ========== ======= ========================================== =====================
rail   worst drop share   where                                      limit at this power
====== ========== ======= ========================================== =====================
VDD    13.96 mV   1.16%   east strip beside the SRAMs, far from the  19.2 mV (1.6%)
                          one east VDD pad
VSS    11.49 mV   0.96%   the spine beside survivor row B            19.2 mV (1.6%)
====== ========== ======= ========================================== =====================

The figures rest on an estimate of the power and on OpenROAD's own resistance model of the
grid. Sign-off's drop, at the workload's measured power with its own extraction, has not
been run. On the netlist before the SRAM wrappers were held idle in test mode the same grid
read 16.48 mV and 16.23 mV.
