Power grid bring-up
===================

The grid of the plan (core ring on TopMetal1 and TopMetal2 joined to the pads, TopMetal1 and
TopMetal2 straps, Metal5 straps over the cells and the SRAMs, Metal1 rails) was first built on
the bring-up netlist with the full pad ring, eleven SRAMs and the monitor.

The first run of ``pdngen`` did not finish in 30 minutes. Built up step by step, the ring with
``-connect_to_pads`` alone took the time, because pdngen tried every layer of the pads' supply
pins (Metal2 to TopMetal2, bond side included). With ``-connect_to_pad_layers {TopMetal1
TopMetal2}`` the ring and its pad connections take 2 s.

Metal5 straps over the standard cells, together with the stacked vias from the Metal1 rails
to TopMetal1, then ran past 4 minutes at a 50.4 um pitch. With the straps moved onto the rail
grid (52.92 um pitch) pdngen finished at once but stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1323.3600, 1266.0800) - (1442.8800, 1281.6400) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The channels it could not repair are in the spine and beside the keep-out. The Metal5 straps
were therefore kept to the SRAMs, where a macro grid (2 um every 20 um) crosses their Metal4
stripes and joins TopMetal1, and the rails reach TopMetal1 through stacked vias.

================================= ================= ==============
grid                              pdngen            result
================================= ================= ==============
ring, all pad layers              over 30 min       stopped
ring, TopMetal1 and TopMetal2     2 s               built
plus Metal5 over cells, 50.4 um   over 4 min        stopped
plus Metal5 over cells, 52.92 um  1 s               PDN-0179
Metal5 over SRAMs only            3 s               built
================================= ================= ==============

After placement ``check_power_grid`` finds every VDD and VSS shape connected. The plan's
Metal5 straps over the standard-cell regions are not built. Static drop has not been
analysed yet, so whether the cells need them is open.
