Integration notes
=================

Granville-VSB takes symbols of eight ATSC 8-VSB channels from a multichannel tuner-demodulator
on a DDR bus, and hands decoded bytes with erasure flags to the transport processor on a
forwarded-clock byte bus. It is controlled over SPI and tested through an IEEE 1149.1 TAP. Ports
and registers are specified in the Granville-VSB interface document, and timing budgets in the
Budgets section of the Granville-VSB specification.

Board
-----

The kit has no pad with a pull-up or pull-down, so every pull is on the board.

================================ ===============================================================
signal or item                   requirement
================================ ===============================================================
``jtag_tms``, ``jtag_tdi``       pull-up on the board
``jtag_trst_n``                  low at every power-up, from the board's power-on reset or from
                                 a pull-down that a JTAG tester overrides. Never a pull-up:
                                 the TAP has no other power-up reset and could start in EXTEST
                                 with the output bus held by the boundary register.
``test_mode``, ``test_scan_en``  low in the application
``rst_n``                        low from power-up until the supplies are stable
outputs                          timing holds for up to 10 pF on each output
inputs                           transitions of 1 ns or faster at the pins
supplies                         five pads each of VDD, VSS, IOVDD and IOVSS, all connected
reserved positions               five, no bond pad, NC in the pinout
================================ ===============================================================

Power-up and reset
------------------

#. Power up with ``rst_n`` and ``jtag_trst_n`` low.
#. Start ``clk`` and ``rx_clk``, in either order.
#. Release ``rst_n``. The ``clk`` and ``rx_clk`` domains leave reset through their own
   synchronisers. The input bus drops every word, without counting it, until the ``clk`` side's
   release has crossed into ``rx_clk``. With ``clk`` running, every word captured from the
   fifth rising ``rx_clk`` edge after the release is accepted.
#. Configure over SPI. An SPI frame that started before the release reached ``clk`` is
   ignored until ``spi_cs_n`` rises. ``BLANK_MEAN`` acts only at a reset, so a new value is
   written with the soft reset set (``CONTROL`` = 1), and the soft reset is then cleared.
#. Release ``jtag_trst_n`` when the TAP is to be used. A TAP left in reset does not affect
   decoding.

Each channel locks at its first field sync segment after reset, shown in ``STATUS`` bits 7:0.
A channel sends nothing before it locks. Its first byte is byte 0 of the field that follows the
lock, with ``tx_seg_start``, released at about slot 232 of that field's first data segment.
The channel's stream then continues without gaps.

The SPI soft reset (``CONTROL`` bit 0) holds the whole decoder, drops the bytes still in it and
in the output queue, and clears every channel's lock. SPI registers, counters and the input
FIFO keep running, and the FIFO stays empty. After the soft reset is cleared each channel locks
again at its next field sync. ``rst_n`` does the same and also resets the SPI registers.

Input bus
---------

Each edge of ``rx_clk``, rising and falling, carries one 16-bit word (``rx_sym``, ``rx_tag``,
``rx_seg_sync``, ``rx_field_sync``, ``rx_valid``). At 50 MHz the edges are 10 ns apart.

========================================================= ========
at the pins, against the ``rx_clk`` edge that launches it value
========================================================= ========
word may change, earliest                                 1.0 ns
word settled, latest                                      4.5 ns
========================================================= ========

The word is captured by the next edge. The bus carries at most 100 Mwords/s, and eight
channels need 86.1 Msym/s. Words of one channel must arrive in symbol order, and idle edges
carry ``rx_valid`` = 0. ``rx_clk`` is asynchronous to ``clk``, and words that find the input
FIFO full are counted in ``FIFO_DROPS``.

Output bus
----------

The receiver samples ``tx_data``, ``tx_erasure``, ``tx_tag``, ``tx_seg_start`` and ``tx_valid``
on the rising edge of ``tx_clk``, which runs at half the ``clk`` rate (68.5 MHz). At the pins,
with 10 pF loads, the outputs are settled at least 6.5 ns before each rising edge and held
until it. By design they change 10.95 ns before the edge and again 3.65 ns after it, before pad
skew. ``tx_clk`` runs except while ``rst_n`` is low.

A byte is transferred at each rising edge with ``tx_valid`` = 1, and there is no back-pressure.
The bus carries up to 68.5 Mbytes/s, against about 21.4 Mbytes/s for eight channels. Bytes of
one channel leave in transmit order, and ``tx_tag`` tells the channels apart. ``tx_erasure``
marks a byte that depends on a blanked symbol, for erasure decoding in the Reed-Solomon decoder,
and ``tx_seg_start`` marks the first byte of a transport packet. Bytes lost to a full output
queue are counted in ``OUT_DROPS``.

SPI
---

The SPI slave uses mode 0 at up to 10 MHz, with each ``spi_sclk`` level held for at least
45 ns, because the inputs are sampled in ``clk``. ``spi_cs_n`` and ``spi_sclk`` are synchronised
separately, so ``spi_cs_n`` must fall at least 20 ns before the first rising ``spi_sclk`` edge,
rise no earlier than the last falling edge, and stay high for at least 20 ns between frames.
A frame that breaks these rules may be ignored, and nothing reports it. A frame is 24 bits,
most significant first: read flag, 7-bit address, 16 data bits. Read data appears on
``spi_miso`` over the last 16 bits. The usual settings are ``PATH_MODE`` (automatic path
choice by default, or direct or comb per channel), and ``BLANK_FACTOR``, ``BLANK_FLOOR`` and
``BLANK_MEAN`` for the impulse blanker.
A ``PATH_MODE`` write takes effect at the channel's next segment boundary. ``STATUS`` shows each
channel's lock and current path, and the counters clear when written.

Memory BIST
-----------

The memory BIST runs March C- on all eleven SRAMs at the ``clk`` rate, with ``test_mode`` low.
It is run through the TAP:

#. Set the soft reset over SPI (``CONTROL`` = 1). A start without it is refused.
#. Load instruction MBIST_CTRL (``1000``) and shift in 0, then shift in 1. The controller arms
   on the low level and starts on the high one.
#. Load instruction MBIST_STATUS (``1001``) and shift out its 16 bits until done (bit 0) is
   set. A run takes about 5,200 ``clk`` cycles, 38 us at 137 MHz. Pass is bit 3, and bits 15:5
   flag the failing macros. Refused (bit 2) means the soft reset was not set and nothing ran.
#. Load MBIST_CTRL and shift in 0, which releases the start level. Another run needs a new
   rising level.
#. Clear the soft reset. It must stay set until done is read in step 3, because a channel
   that locked during the run would have its start values blocked by the run and would not
   start again. The SRAMs now hold March data, so every channel locks again at its next field
   sync and starts its decoder contexts from start values.

``rst_n`` during a run stops it. A TAP reset during a run lets it complete.

Test engineering
----------------

Scan uses ``test_mode`` = 1 and eight chains, with heads on ``rx_sym[7:0]`` and tails on
``test_so[7:0]``. Their lengths are equal within 2%. Shift (``test_scan_en`` = 1) runs ``clk``,
``rx_clk`` and ``jtag_tck`` at 25 MHz from their own pads, in phase. Every asynchronous reset
comes straight from ``rst_n`` in ``test_mode``, so ``rst_n`` is held high during shift and
capture.

Capture (``test_scan_en`` = 0) pulses one clock domain at a time. Three tester clocks cannot be
aligned within the 50 ps hold uncertainty, so a pattern that pulses two domains in one capture
can capture a value launched by the other, and the pattern set must not contain one.

Chains cross clock domains through lockup latches, and falling-edge flops sit behind a latch on
their own clock. The flow writes the chain description, every chain's cells in shift order,
with the hand-off views.

Process monitor
---------------

The process monitor that product engineering uses to bin wafers is a black box
(``process_monitor``) in the 610 x 610 um keep-out at the north-east corner of the core. Its
pins ``PAD_A`` and ``PAD_B`` connect to the pads ``pmon_a`` and ``pmon_b`` (``sg13g2_IOPadAnalog``,
the two eastmost on the north edge), and ``VDD`` and ``VSS`` to the core grid on TopMetal1. Only
TopMetal1 and TopMetal2 of the chip cross the keep-out, and no cell is placed there.

The project provides the monitor's abstract, a Liberty view and a stub model with no function.
In the chip's GDS the monitor is a placeholder cell of the same name, holding fill shapes and a
label on each pin so that the density rules hold. Product engineering replaces that cell, by
name, with the monitor's layout, and the merged GDS is then checked again for DRC.

Timing at the pins
------------------

The tables give the I/O timing of the release run's sign-off (run ``release_1_5``, func mode)
at each corner, as ``scripts/io_timing.py`` prints it from the sign-off timing reports. The
delays are the constraints that the pins are timed against; the window is where the pins must
be settled around the clock edge (inputs) or where the outputs are valid (outputs), with the
slack included; and the implied delays are those that would leave no slack.

.. generated by scripts/io_timing.py from build/signoff/granville of the run release_1_5

func mode, slow corner (slow_1p08V_125C), slack in ns, 21 paths of the path reports agree:

============= ============= ============== ======= ======= ================== ================ ========================
pins          edge          delay max, min setup   hold    window             implied max, min worst setup, hold
============= ============= ============== ======= ======= ================== ================ ========================
rx_* (16) in  rx_clk rise   4.500, 1.000   +3.547  +0.062  -1.953 to +0.938   8.047, 0.938     rx_sym[1], rx_sym[0]
rx_* (16) in  rx_clk fall   4.500, 1.000   +3.625  +0.115  -1.875 to +0.885   8.125, 0.885     rx_sym[0], rx_field_sync
tx_* (14) out tx_clk rise   6.500, 0.000   +4.962  +0.811  -11.462 to +0.811  11.462, -0.811   tx_data[0], tx_data[5]
jtag_tdi in   jtag_tck rise 20.000, 0.000  +25.654 none    -4.346 to none     45.654, none     jtag_tdi
jtag_tms in   jtag_tck rise 20.000, 0.000  +25.917 none    -4.083 to none     45.917, none     jtag_tms
jtag_tdo out  jtag_tck rise 20.000, 0.000  -1.628  +28.896 -18.372 to +28.896 18.372, -28.896  jtag_tdo
============= ============= ============== ======= ======= ================== ================ ========================

* jtag_tdi figures cover the 1 endpoint at which a path from the pin is the worst listed.
* jtag_tdi has no hold figure, because another path has less hold slack at every endpoint that it reaches.
* jtag_tms figures cover the 16 endpoints at which a path from the pin is the worst listed.
* jtag_tms has no hold figure, because another path has less hold slack at every endpoint that it reaches.

func mode, typ corner (typ_1p20V_25C), slack in ns, 20 paths of the path reports agree:

============= ============= ============== ======= ======= ================== ================ ========================
pins          edge          delay max, min setup   hold    window             implied max, min worst setup, hold
============= ============= ============== ======= ======= ================== ================ ========================
rx_* (16) in  rx_clk rise   4.500, 1.000   +3.969  +0.362  -1.531 to +0.638   8.469, 0.638     rx_sym[1], rx_sym[0]
rx_* (16) in  rx_clk fall   4.500, 1.000   +4.275  +0.106  -1.225 to +0.894   8.775, 0.894     rx_sym[0], rx_field_sync
tx_* (14) out tx_clk rise   6.500, 0.000   +4.836  +1.503  -11.336 to +1.503  11.336, -1.503   tx_data[0], tx_data[5]
jtag_tdi in   jtag_tck rise 20.000, 0.000  +27.028 none    -2.972 to none     47.028, none     jtag_tdi
jtag_tms in   jtag_tck rise 20.000, 0.000  +27.180 none    -2.820 to none     47.180, none     jtag_tms
jtag_tdo out  jtag_tck rise 20.000, 0.000  +0.491  +27.590 -20.491 to +27.590 20.491, -27.590  jtag_tdo
============= ============= ============== ======= ======= ================== ================ ========================

* jtag_tdi figures cover the 1 endpoint at which a path from the pin is the worst listed.
* jtag_tdi has no hold figure, because another path has less hold slack at every endpoint that it reaches.
* jtag_tms figures cover the 16 endpoints at which a path from the pin is the worst listed.
* jtag_tms has no hold figure, because another path has less hold slack at every endpoint that it reaches.

func mode, fast corner (fast_1p32V_m40C), slack in ns, 17 paths of the path reports agree:

============= ============= ============== ======= ======= ================== ================ ========================
pins          edge          delay max, min setup   hold    window             implied max, min worst setup, hold
============= ============= ============== ======= ======= ================== ================ ========================
rx_* (16) in  rx_clk rise   4.500, 1.000   +4.219  +0.546  -1.281 to +0.454   8.719, 0.454     rx_sym[1], rx_sym[0]
rx_* (16) in  rx_clk fall   4.500, 1.000   +4.617  +0.143  -0.883 to +0.857   9.117, 0.857     rx_sym[0], rx_field_sync
tx_* (14) out tx_clk rise   6.500, 0.000   +4.711  +1.981  -11.211 to +1.981  11.211, -1.981   tx_data[0], tx_data[5]
jtag_tdi in   jtag_tck rise 20.000, 0.000  +27.796 none    -2.204 to none     47.796, none     jtag_tdi
jtag_tms in   jtag_tck rise 20.000, 0.000  +27.881 none    -2.119 to none     47.881, none     jtag_tms
jtag_tdo out  jtag_tck rise 20.000, 0.000  +1.563  +26.979 -21.563 to +26.979 21.563, -26.979  jtag_tdo
============= ============= ============== ======= ======= ================== ================ ========================

* jtag_tdi figures cover the 1 endpoint at which a path from the pin is the worst listed.
* jtag_tdi has no hold figure, because another path has less hold slack at every endpoint that it reaches.
* jtag_tms figures cover the 16 endpoints at which a path from the pin is the worst listed.
* jtag_tms has no hold figure, because another path has less hold slack at every endpoint that it reaches.

Windows are in ns from the clock edge at its pin. An input must be valid over its window, and an output is valid over its window. The implied delays are the input or output delays against that edge at which the worst slack would be zero.


Power and supplies
------------------

In the release run ``release_1_5`` the core takes 137.5 mW at the typical corner over the
workload's steady window (eight channels on the comb path, 86.1 Msym/s), of which the SRAMs
take 46.7 mW, the clock tree's buffers (its ``clkbuf`` and ``clkload`` cells) 36.2 mW and the
pads' core side 19.0 mW, from sign-off's power by instance. The static drop at that power, fed
at the five VDD and five VSS pads, is 0.59% (7.04 mV) on VDD and 0.52% (6.23 mV) on VSS, against 1.6% (2% at 1.25 times full load). The I/O supplies feed only the pad ring and are not analysed.

Each supply has five pads: VDD and VSS on the west (two VDD), south, north and east sides,
IOVDD and IOVSS spread over all four sides (``doc/pinout.rst`` gives their positions). Every
supply pad must be bonded.

Releases
--------

Release 1.5 decodes ATSC A/53 Part 2 signals: its trellis decoder follows the standard's 4-state
code, and its path comparator the standard's PN511 (Granville-VSB specification, Encoder and
precoder, Path comparator). It keeps release 1.1's impulse blanker, which holds a burst of
impulse noise blanked for up to 3,424 symbols (318 us) at the reset settings (Impulse blanker).
Releases 1.0 and 1.1 decode a different trellis code and PN511, so they return wrong bytes,
without erasure flags, on a standard signal. All five have the same pins, pad ring, registers,
clocks and constraints, so release 1.5 is a drop-in replacement on the board. Release 1.5 has
release 1.3's logic, with the TDO registers beside the TCK pad, on release 1.4's layout, whose
VDD and VSS core rings stand 5.0 um apart (the kit's recommended TM2.bR), with an antenna diode
beside each of 13 SRAM inputs; it works as releases 1.2 to 1.4 do. The tables above give
release 1.5's timing at the pins.

Known limitations
-----------------

Release 1.5 is not signed off. Its sign-off gives SIGNOFF OPEN, with DRC and LVS clean, and
two items stay on the pending list, as in the earlier releases:

- ``jtag_tdo`` is valid 1.628 ns later than 40% of TCK requires at the slow corner (func and
  bist modes), and meets at typical and fast. TDO changes on the falling TCK edge, and the
  30 mA tri-state pad into 10 pF takes 4.48 ns of the 5.0 ns from pin to pin. At the slow
  corner TDO is valid 6.41 ns after the falling TCK edge, 18.6 ns before the next rising edge
  at a 50 ns TCK.
- The ``jtag_tdo`` pad's outside pin carries up to 10.35 pF, the board's 10 pF and the pad's
  own capacitance, where the pad's delay tables end at 10 pF. Its delay is extrapolated by 3.5%.

Hand-off views
--------------

``make handoff``, after ``make signoff``, writes the views below into ``build/handoff``. Release
1.5's views were written by ``make handoff`` from the database of the release run
``release_1_5``; their pinout is identical to ``doc/pinout.rst``.

============================================ ==============================================================
file                                         use
============================================ ==============================================================
``granville.gds``                            layout with seal ring and fill; the monitor is a placeholder
``granville.v``                              final netlist, fill cells left out
``granville.lef``                            abstract of the die
``granville_slow.lib``, typ, fast            timing models, one corner each, each written in a session of
                                             its own
``granville_slow.spef``, typ, fast           parasitics; slow and fast are the extraction with capacitance
                                             scaled by 1.12 and 0.88, as sign-off scales it
``granville_func.sdc``, shift, capture, bist constraints of each mode, with propagated clocks
``granville_pinout.rst``                     the pinout table, written from the final database by
                                             ``scripts/pinout.py``, which checks it against the port table
``granville_scan_chains.txt``                the chain description: every scan cell and lockup latch in
                                             shift order, with chain, position, clock and edge
``granville_floorplan.txt``                  cell count, areas and outline from the floorplan stage
``process_monitor/``                         the monitor's black-box views: abstract, Liberty, stub model
                                             and placeholder GDS. Its layout must keep the cell name
                                             ``process_monitor`` and the pins ``PAD_A``, ``PAD_B``, ``VDD``
                                             and ``VSS``
============================================ ==============================================================
