``jtag_tdo`` at 40% of TCK: three attempts
==========================================

TDO changes on the falling TCK edge, as IEEE 1149.1 requires, and the tester strobes it 20 ns
before the next rising edge, so the specification's 40% of a 50 ns TCK leaves 5.0 ns from the
TCK pin to the TDO pin. The budget stays as locked. The path is the TCK input pad's falling
edge, the clock to the TDO registers, their clock-to-output, and the tri-state pad into the
board's 10 pF, with 0.22 ns of setup uncertainty. In ``signoff_freeze`` sign-off timed it at
-1.980 ns at the slow corner (func and bist), with the output enable register as the start:

.. code-block:: text

                              25.000   25.000   clock jtag_tck' (rise edge)
                               1.566   26.566   clock network delay (propagated)
                    0.049    0.000   26.566 ^ u_core.u_jtag_tap/tdo_enable$_DFF_NN0_/CLK (sg13g2_sdfrbpq_1)
      2    0.037    0.250    0.492   27.058 ^ u_core.u_jtag_tap/tdo_enable$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
      2   10.250    3.831    4.702   31.760 ^ u_pad_jtag_tdo/pad (sg13g2_IOPadTriOut16mA)
                                    -1.980   slack (VIOLATED)

The clock network delay is the TCK pad's falling edge (1.317 ns, with the board's 1 ns input
transition), a ``sg13g2_buf_4`` branch root beside the TCK pad (0.186 ns) and the register's
own clock inverter (0.063 ns).

Attempt 1: the TDO registers on a branch from the TCK pad
---------------------------------------------------------

The TDO and TDO enable registers stand beside the TDO pad, and once the tree is built they are
clocked from a branch of their own at the TCK pad instead of the 16-level ``jtag_tck`` tree.
This was the state of ``signoff_freeze``: -1.980 ns, against -3.5 ns through the tree in
``route_first``. Its figure on the 1980 um core is that of attempt 3 below, which keeps it.

Attempt 2: the kit's 30 mA tri-state pad
-----------------------------------------

``sg13g2_IOPadTriOut30mA`` has the same footprint and pins. At 10 pF and the input slews seen
here its Liberty arcs are 0.14 to 0.43 ns faster than the 16 mA pad's (data 4.21 and 4.05 ns
against 4.35 and 4.20; enable 4.19 and 3.65 against 4.36 and 4.08). Timed on the
``signoff_freeze`` sign-off database with sign-off's slow libraries, parasitics and func
constraints, and the pad cell replaced:

.. code-block:: text

   === baseline 16mA
        2   10.250    3.831    4.702   31.760 ^ u_pad_jtag_tdo/pad (sg13g2_IOPadTriOut16mA)
                                       -1.980   slack (VIOLATED)
   === 30mA
        2   10.343    2.514    4.546   31.604 ^ u_pad_jtag_tdo/pad (sg13g2_IOPadTriOut30mA)
                                       -1.824   slack (VIOLATED)

It gains 0.156 ns. Its own pin capacitance is 0.34 pF against 0.25, so the pad's outside pin
carries 10.34 pF. The RTL and the interface table now use it.

Attempt 3: the TCK receiver
---------------------------

The path report shows 1.566 ns from the TCK pin to the registers. The TCK pad's falling edge is
set by the board's 1 ns transition and the Liberty table, whose load axis starts at 24 fF, where
the pad already stood (25.8 fF). The branch root buffer was the part that a layout can remove:
the registers' own clock inverters now hang straight on the TCK pad's output, beside the
register tree's driver. On the placed tree this moved the registers' clock from 1.591 to
1.475 ns after the falling edge (``outline_52``).

Release database
----------------

The run ``release_1_0`` carries all three: the registers beside the TDO pad, clocked straight
from the TCK pad, and the 30 mA pad. Sign-off times TDO at -1.647 ns at the slow corner (func
and bist) and meets it at typical and fast. Timed the same way on that database, with the pad
swapped back for comparison:

.. code-block:: text

   === as built, 30mA
                               1.436   26.436   clock network delay (propagated)
                      0.068    0.000   26.436 ^ u_core.u_jtag_tap/tdo$_DFF_NN0_/CLK (sg13g2_sdfrbpq_1)
        1    0.009    0.084    0.357   26.793 ^ u_core.u_jtag_tap/tdo$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
        2    0.041    0.052    0.150   26.943 ^ rebuffer17615/X (sg13g2_buf_8)
        2   10.343    2.512    4.483   31.427 ^ u_pad_jtag_tdo/pad (sg13g2_IOPadTriOut30mA)
                                       -1.647   slack (VIOLATED)
   === 16mA pad in its place
        2   10.250    3.831    4.639   31.597 ^ u_pad_jtag_tdo/pad (sg13g2_IOPadTriOut16mA)
                                       -1.817   slack (VIOLATED)

==================================================== ========== ==================================
state                                                TDO (ns)   database
==================================================== ========== ==================================
branch with a buffer, 16 mA pad                      -1.980     ``signoff_freeze``, sign-off
branch with a buffer, 30 mA pad                      -1.824     ``signoff_freeze``, pad swapped
straight from the TCK pad, 16 mA pad                 -1.817     ``release_1_0``, pad swapped
straight from the TCK pad, 30 mA pad (kept)          -1.647     ``release_1_0``, sign-off
the same, rebuilt from a clean checkout              -1.647     ``release_1_0b``, sign-off
the same, new layout of release 1.2                  -1.6535    ``release_1_2``, sign-off
registers, inverters and buffers at the TCK pad      -1.6281    ``release_1_3``, sign-off
==================================================== ========== ==================================

Release 1.3's last ECO stage puts the two registers, their clock inverters and the buffers
after them at the TCK pad's output pin, so that the TCK pad's output net is only the rise to the
core (28.0 fF against 37.4 fF) and the buffer drives the wire to the TDO pad
(``runs/release_1_3.rst``). Of the 4.78 ns that remain after uncertainty, the TCK pad and the
clock inverter then take 1.42 ns, the TDO register and its buffer 0.51 ns, and the pad into
10.34 pF 4.48 ns. The pad alone leaves 0.30 ns for the TCK receiver and the register, against
the 1.32 ns that the TCK pad's falling edge needs with the board's 1 ns input transition. No
layout meets the budget with the kit's pads, so the two rows stay in ``signoff/pending`` with
release 1.3's figure, and the chip is not signed off for that reason.
