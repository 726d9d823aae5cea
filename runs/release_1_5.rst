Release run ``release_1_5``
===========================

Release 1.5 is release 1.4 with an antenna diode beside each of 13 SRAM inputs. RTL, logic,
scan chains, constraints and every flow stage up to the ECO are release 1.4's; the last ECO
stage (``flow/scripts/last_eco.tcl`` with ``flow/scripts/sram_antennas.tcl``) adds the diodes
after its TDO moves, in a detailed route of its own. The run of record was made in one working
copy of the project, eight threads throughout:

#. ``build/`` held the databases of the run ``release_1_4`` (commit 85c202d). The inputs of
   every stage up to the ECO have the same content at commit 4c1964a as there, so those
   databases were kept (marked up to date with ``make -t eco``, the settings files compared by
   their own rules first).
#. At commit 4c1964a, ``make gds`` ran the last ECO stage (1,211 s) and every stage after it,
   to the stream and fill of the final GDS.
#. ``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff`` in the same copy and commit.

No step was made by hand.

The rule
--------

The kit's rule Ant.b allows a cumulative ratio of 200 between the metal joined to a gate and
the gate's area, where no diffusion protects it. Sign-off's antenna check does not see the
gates inside the SRAMs, and the kit's antenna deck counts a diffusion that only a higher metal
joins as protecting every metal. The specification's bar is the stricter copy of the deck that
the sign-off tool's notes on closing give for IHP, in which a ratio up to 220 may stand.

The check
---------

``scripts/antenna_strict.py`` (commit e5ab9fb) writes that stricter copy from the kit's deck
in each run, runs it on a GDS and fails when a gate's cumulative ratio is above 220 or any
other antenna rule is marked. ``make signoff`` runs it on the final GDS beside the sign-off
command (``make antenna-strict``, six threads), and ``make ci`` on four generated cases
(``make antenna-cases``, ``tests/cases/README.rst``). On release 1.4's final GDS (the build of
85c202d) it failed, in 1,684 s at eight threads:

.. code-block:: text

   ANTENNA STRICT FAIL: 54 markers, 12 gate shapes marked by Ant.b, highest cumulative ratio 246.2, 6 above 220, 0 markers of other rules (1684 s)
     246.2 at Metal3, gate shape at (984.770, 890.685) above the bar
     246.2 at Metal3, gate shape at (984.770, 892.710) above the bar
     238.5 at Metal4, gate shape at (1827.650, 1500.815) above the bar
     238.5 at Metal4, gate shape at (1827.650, 1502.840) above the bar
     238.4 at Metal4, gate shape at (1833.770, 1500.815) above the bar
     238.4 at Metal4, gate shape at (1833.770, 1502.840) above the bar
     209.8 at Metal3, gate shape at (2046.610, 1534.415)
     209.8 at Metal3, gate shape at (2046.610, 1536.440)
     205.2 at Metal4, gate shape at (807.290, 1257.310)
     205.2 at Metal4, gate shape at (807.290, 1258.910)
     204.5 at Metal3, gate shape at (1814.900, 1104.755)
     204.5 at Metal3, gate shape at (1814.900, 1106.780)

(The summary then counted gate shapes above 220 as "6 above 220"; it now says "of them".)

The cause
---------

The gate at (984.77, 890.685) was traced in the GDS, layer by layer as the deck connects them:
it lies inside survivor macro 4 and belongs to its input ``B_BIST_ADDR[4]``, not to the
``B_ADDR[5]`` pin nearest to it. Up to Metal2 its net holds the SRAM's own Metal2 and the
top's drop from the pin (16.0 um2, ratio 79.8); up to Metal3 it adds a Metal3 line of the top
159 um long (31.9 um2, ratio 158.6), and only on Metal4 is the driver's diffusion joined. The
top's part of that net is all the routing stages see.

OpenROAD's antenna check, which the routing stages' repair works from, leaves the SRAM pin's
own metal out: the LEF gives it (``ANTENNAPARTIALMETALAREA 14.4677 LAYER Metal2``, and
``ANTENNAMAXAREACAR 72.94``), but ``check_antennas -verbose`` gives the pin a cumulative ratio
of 7.46 on Metal2 and 172.96 on Metal3, under 200, so no diode was placed. Adding the pin's
``ANTENNAMAXAREACAR`` to the cumulative ratio on the highest metal with no diffusion joined
gives 245.9, and the same sum gives each of the six gates marked above 200 its ratio to
within 0.4 (238.2, 238.1, 209.4, 204.9 and 204.2 for the deck's 238.5, 238.4, 209.8, 205.2 and
204.5). The three gates above 220 are BIST address inputs (``B_BIST_ADDR[4]`` of survivor
macro 4, ``A_BIST_ADDR[5]`` and ``B_BIST_ADDR[5]`` of context macro 1) on long Metal3 lines
that reach their driver only through Metal4 or Metal5.

The mend
--------

``flow/scripts/sram_antennas.tcl`` computes that ratio for every SRAM input of the routed
database (3,388 pins, 39 s on release 1.4's final database). The last ECO stage places a ``sg13g2_antennanp`` beside each
SRAM input above the kit's 200 less the flow's antenna margin of 10%, that is above 180, in the
nearest row outside the SRAM's pin edge, legalizes the diodes with every other cell locked, and
routes their nets again. On this run the stage placed 13:

================================================== ========== ===================== ==========
SRAM input                                         ratio      diode at (um)         from pin
================================================== ========== ===================== ==========
``u_survivor_mem/g_macro[4]`` ``B_BIST_ADDR[4]``   245.9      976.80, 824.04        15.36 um
``u_context_mem.g_macro[1]`` ``B_BIST_ADDR[5]``    238.2      1821.60, 1561.14      13.56 um
``u_context_mem.g_macro[1]`` ``A_BIST_ADDR[5]``    238.1      1844.64, 1561.14      19.70 um
``u_context_mem.g_macro[1]`` ``A_DIN[24]``         209.4      2044.32, 1561.14      10.98 um
``u_survivor_mem/g_macro[3]`` ``A_DIN[9]``         204.9      806.88, 1228.50       11.34 um
``u_survivor_mem/g_macro[1]`` ``B_BIST_ADDR[1]``   204.2      1804.32, 1160.46      16.77 um
``u_survivor_mem/g_macro[6]`` ``A_DIN[29]``        199.5      2134.08, 756.00       14.23 um
``u_survivor_mem/g_macro[7]`` ``A_DIN[10]``        194.9      1667.52, 824.04       11.34 um
``u_survivor_mem/g_macro[4]`` ``A_DIN[0]``         189.5      648.00, 824.04        11.34 um
``u_context_mem.g_macro[0]`` ``A_DIN[25]``         186.9      1220.64, 1568.70      18.01 um
``u_survivor_mem/g_macro[0]`` ``A_DIN[21]``        184.3      1992.48, 1224.72      15.12 um
``u_survivor_mem/g_macro[3]`` ``A_DIN[3]``         183.0      700.32, 1228.50       11.34 um
``u_survivor_mem/g_macro[2]`` ``A_DIN[0]``         181.0      648.00, 1156.68       10.45 um
================================================== ========== ===================== ==========

The instances are under ``u_core.u_trellis``. After the route the highest ratio at an SRAM
input by the same sum is 177.0 (``A_DIN[4]`` of survivor macro 6, which has no diode), and the
router leaves no violation.

The stage reads each ratio in the same session as the routes, where two inputs read 0.6 to 0.7
lower than the same sum gives on the final database read back (``A_DIN[3]`` of survivor macro 3:
183.0 against 183.6; ``A_BIST_ADDR[0]`` of context macro 2: 176.0 against 176.7); the cause was
not found. After this run the stage's reading of the check's report was made stricter (a line
it does not understand stops the stage); on this run's final database it gives the same ratios.

A first version of the stage (commit bf68938, the run ``antenna_trial``) placed the diodes
together with the TDO moves and routed both in one detailed route. On its GDS the stricter deck
found no gate at 200 or above (1,771 s), but the router had rewired the TDO nets as well, and
sign-off gave ``jtag_tdo`` -1.6291 ns at slow against the listed -1.6281 (the output-slack
check failed on it). Commit 4c1964a routes the TDO moves first, as release 1.4's stage did
(the flow's -1.628 again after that route), and the diodes after them; that is this run.

On this run's final GDS:

.. code-block:: text

   ANTENNA STRICT PASS: 0 markers, 0 gate shapes marked by Ant.b, no gate at the kit's limit of 200 or above, 0 of them above 220, 0 markers of other rules (1725 s)

The deck marks a gate only from 200, so it gives no figure below that; the flow's sum above
puts the highest SRAM input at 177.0.

Sign-off
--------

The groups that bear on the change (the others pass as in release 1.4):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 161 s
   OPEN  electrical   25 of 37 items passed, 168 s
   OPEN  slack        76 of 78 items passed, 178 s
   PASS  antenna      1 of 1 items passed, 376 s
   PASS  power        4 of 4 items passed, 423 s
   PASS  ir           2 of 2 items passed, 517 s
   PASS  drc          3 of 3 items passed, 964 s
   PASS  lvs          27 of 27 items passed, 1246 s
   SIGNOFF OPEN granville (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Sign-off 1.6d passed 27 groups, ``lock`` among them. The open items are the ``jtag_tdo`` rows
of ``signoff/pending``: ``output_setup`` at -1.6281 ns in func and bist at the slow corner, and
the pad's 10.32 to 10.35 pF in the 12 capacitance items, as in releases 1.3 and 1.4.

The project's checks in the same ``make signoff``:

.. code-block:: text

   func/slow_1p08V_125C: 16 output endpoints, 0 missing beside jtag_tdo (-1.6281 ns, listed -1.6281)
   bist/slow_1p08V_125C: 16 output endpoints, 0 missing beside jtag_tdo (-1.6281 ns, listed -1.6281)
   OUTPUT SLACK PASS
   CAPACITANCE PINS PASS
   SCAN PASS, 8 chains, 777 bits of each compared (45 s)
   BIST PASS, done at most 5272 clk cycles after the start level against 20000, every fail flag seen (442 s)
   pass  utilization            52.0% (cells 775981 + SRAMs 1058933 um2 over core less keep-out, target 52 +/- 1); utilisation_pct 56.3%
   pass  chains                 8 chains of 776 to 777 flops (0.13% apart), 0 flops off the chains []
   pass  lockups                5 lockup latches []
   pass  hold_buffers           0.34% of cell area (162 cells, 2645 um2, sg13g2_dlygate4sd3_1, limit 8%)
   all floorplan and scan checks pass
   TM2.bR: 0 markers (17 TopMetal2 spaces under 5.0 um over more than 50.0 um, wide line or not) in 3 s
   TM2 WIDE SPACE PASS
   XCHECK PASS
   XCHECK PASS
   ANTENNA STRICT PASS: 0 markers, 0 gate shapes marked by Ant.b, no gate at the kit's limit of 200 or above, 0 of them above 220, 0 markers of other rules (1725 s)
   make signoff: every part passed

The flow's utilization count leaves antenna cells out, so it is release 1.4's; sign-off's cell
area counts the 13 diodes. The flow's own timing of the last ECO database, one mode and
corner at a time (``make eco-timing``), equals sign-off's in all 36 rows to 0.1 ps
(``scripts/flow_vs_signoff.py``).

Against release 1.4
-------------------

Only the diode nets were destroyed and routed again. Every figure stays within its limit; those
marked worse are worse than release 1.4 states them.

============================================= =================== =================== ======
figure                                        release 1.4         release 1.5         change
============================================= =================== =================== ======
stricter antenna deck, highest ratio          246.2 (3 gates      no gate at 200 or   better
                                              above 220)          above
setup, register paths, slow (func, bist)      +0.1070 ns          +0.1066 ns          worse
setup, typical (func, bist)                   +0.9497 ns          +0.9785 ns          better
setup, fast (func, bist)                      +1.3616 ns          +1.3820 ns          better
setup, shift and capture, fast and slow       +0.0507, +0.3483 ns +0.0507, +0.3483 ns same
hold, fast (all modes)                        +0.0578 ns          +0.0583 ns          better
hold, slow (func)                             +0.0616 ns          +0.0616 ns          same
``jtag_tdo`` output setup, slow (func, bist)  -1.6281 ns          -1.6281 ns          same
``jtag_tck`` port skew, slow (limit 1.5, 1.2) 0.756 ns            0.755 ns            better
``tx_*`` setup at the pins, slow              +4.963 ns           +4.962 ns           worse
``tx_*`` hold at the pins, slow               +0.811 ns           +0.811 ns           same
cell area (sign-off's count)                  778,098 um2         778,169 um2         worse
TM2.bR markers                                0                   0                   same
static drop VDD, VSS                          0.587, 0.519%       0.587, 0.519%       same
power, typical corner                         137.481 mW          137.479 mW          better
============================================= =================== =================== ======

The register setup path at slow is the one of release 1.4 (``u_output_queue`` read pointer to
``u_tx_interface.tx_erasure``), 0.4 ps slower; it has no diode on it, and the cause of the change was not traced. The cell area grows by
the 13 diodes (5.44 um2 each). The worst typical and fast setup paths are now the boundary
register's capture of ``rx_sym``; the figures release 1.4 gave there were not traced to their
paths, since its reports were not kept. The I/O tables in the integration notes give every pin
window of this run.

Slack by mode and corner
------------------------

Worst slack from the sign-off report, in ns: register endpoints (setup), hold, and the output
ports (``jtag_tdo`` sets every figure in this column).

=======  ======  =========  ========  ==========
mode     corner  setup      hold      output
=======  ======  =========  ========  ==========
func     slow    +0.1066    +0.0616   -1.6281
func     typ     +0.9785    +0.0619   +0.4911
func     fast    +1.3820    +0.0583   +1.5633
shift    slow    +0.3483    +0.2547   +3.3719
shift    typ     +0.1631    +0.1327   +5.4911
shift    fast    +0.0507    +0.0583   +6.5633
capture  slow    +0.3483    +0.2546   +3.3719
capture  typ     +0.1630    +0.1327   +5.4911
capture  fast    +0.0507    +0.0583   +6.5633
bist     slow    +0.1066    +0.0616   -1.6281
bist     typ     +0.9785    +0.0619   +0.4911
bist     fast    +1.3820    +0.0583   +1.5633
=======  ======  =========  ========  ==========

Hand-off
--------

In the same copy after ``make signoff``, ``make handoff`` wrote the views into
``build/handoff``; the pinout is identical to ``doc/pinout.rst``. The netlist holds the 13
diodes, each on its SRAM input's net.

Failed or not run
-----------------

* The chip is not signed off: ``jtag_tdo`` still misses 40% of TCK by 1.628 ns at the slow
  corner, since the pad alone takes 4.48 ns of the 5.0 ns (``runs/tdo_attempts.rst``).
* Register setup at slow is 0.4 ps worse than release 1.4's, and ``tx_*`` setup at the pins
  1 ps worse, both within their limits.
* The routing stages' antenna repair still works from OpenROAD's check alone; the SRAM inputs
  are judged with their own metal only in the last ECO stage. A full run with a new route
  would get its diodes there too, but was not made.
* The run was not made in a clone begun empty: it kept release 1.4's databases up to the ECO,
  whose inputs are unchanged.
* The two model tests listed in ``signoff/pending`` fail as in release 1.4, and the six mutant
  survivors are those of the earlier releases.
* ``signoff run --release``, the kit's extra DRC rules, electromigration and dynamic IR were
  not run on this GDS.
