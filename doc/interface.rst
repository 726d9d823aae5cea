Granville-VSB interface
=======================

This is what the chip shows at its ports and registers. Timing budgets are in the
Granville-VSB specification, section Budgets.

Ports
-----

Every signal passes an IHP SG13G2 I/O pad. The board model is a 10 pF load on every output and
a 1 ns transition on every input.

================== ===== ============ ============================ =====================================
port               dir   side         pad cell                     function
================== ===== ============ ============================ =====================================
rx_clk             in    west         sg13g2_IOPadIn               input bus clock, 50 MHz, both edges
rx_sym[9:0]        in    west         sg13g2_IOPadIn               symbol; ``rx_sym[7:0]`` are the scan
                                                                   inputs in ``test_mode``
rx_tag[2:0]        in    west         sg13g2_IOPadIn               channel
rx_valid           in    west         sg13g2_IOPadIn               word valid
rx_seg_sync        in    north        sg13g2_IOPadIn               segment position 0
rx_field_sync      in    north        sg13g2_IOPadIn               field sync segment, position 0
tx_clk             out   east         sg13g2_IOPadOut16mA          forwarded clock, ``clk``/2
tx_data[7:0]       out   east         sg13g2_IOPadOut16mA          byte
tx_erasure         out   east         sg13g2_IOPadOut16mA          byte is an erasure
tx_tag[2:0]        out   east         sg13g2_IOPadOut16mA          channel
tx_seg_start       out   east         sg13g2_IOPadOut16mA          first byte of a transport packet
tx_valid           out   east         sg13g2_IOPadOut16mA          byte valid
clk                in    south        sg13g2_IOPadIn               core clock, 137 MHz
rst_n              in    south        sg13g2_IOPadIn               reset, active low, asynchronous
spi_sclk           in    south        sg13g2_IOPadIn               SPI clock, 10 MHz at most
spi_cs_n           in    south        sg13g2_IOPadIn               SPI select, active low
spi_mosi           in    south        sg13g2_IOPadIn               SPI data in
spi_miso           out   south        sg13g2_IOPadOut4mA           SPI data out
jtag_tck           in    south        sg13g2_IOPadIn               TCK, 20 MHz
jtag_tms           in    south        sg13g2_IOPadIn               TMS (board pull-up)
jtag_tdi           in    south        sg13g2_IOPadIn               TDI (board pull-up)
jtag_tdo           out   south        sg13g2_IOPadTriOut30mA       TDO, high impedance outside
                                                                   Shift-IR and Shift-DR
jtag_trst_n        in    south        sg13g2_IOPadIn               TAP reset (board pull-down)
test_mode          in    south        sg13g2_IOPadIn               test mode
test_scan_en       in    south        sg13g2_IOPadIn               scan shift enable
test_so[7:0]       out   north        sg13g2_IOPadOut4mA           scan outputs, 0 outside ``test_mode``
pmon_a, pmon_b     inout north        sg13g2_IOPadAnalog           process monitor, two eastmost
================== ===== ============ ============================ =====================================

The remaining positions hold the 20 supply pads (five each of VDD, VSS, IOVDD and IOVSS) and
five reserved positions with I/O filler and no bond pad, marked NC in the pinout.

Input bus
---------

Each ``rx_clk`` edge carries one 16-bit word: ``rx_sym``, ``rx_tag``, ``rx_seg_sync``,
``rx_field_sync`` and ``rx_valid``. The word is valid from 4.5 ns after the edge that launched
it until 1.0 ns after the next edge, and is captured on that next edge. A word with
``rx_valid`` = 0 is ignored. At each rising edge the words captured at the previous rising and
falling edges are written to the input FIFO as a pair, if either is valid. Words of one channel
must arrive in symbol order, and the bus may carry at most one word per edge.

The FIFO holds 8 pairs. A pair that finds it full is dropped and its valid words are counted in
``FIFO_DROPS``, also while ``clk`` is stopped, up to 65,535 words in one stop. The count is
kept in ``rx_clk`` in Gray code and reaches the register about 5 ``clk`` cycles after the drop.
A word dropped from a data segment leaves its channel's bytes wrong until the next ``rst_n`` or
soft reset, so after ``FIFO_DROPS`` rises the soft reset must be set and cleared.

The input drops every word without counting it while ``rst_n`` is low, until ``clk`` has
released its reset and that release has crossed into ``rx_clk``, and while the SPI soft reset is
set. Every word captured from the fifth rising ``rx_clk`` edge after ``rst_n`` rises is
accepted, with ``clk`` running at its rate. Earlier words may be dropped.

Output bus
----------

``tx_clk`` runs at half the ``clk`` rate. The receiver samples ``tx_data``, ``tx_erasure``,
``tx_tag``, ``tx_seg_start`` and ``tx_valid`` on the rising edge of ``tx_clk``. The outputs
change 1.5 ``clk`` periods before that edge and hold for one ``tx_clk`` period. A byte is
transferred on every rising edge with ``tx_valid`` = 1. While ``tx_valid`` = 0 the other outputs
are 0. There is no back-pressure. In ``rst_n`` or the soft reset, ``tx_valid`` is 0 and
``tx_clk`` keeps running except during ``rst_n``. A byte already loaded into the output registers
when the soft reset is set still completes its ``tx_clk`` period.

Bytes of one channel leave in transmit order. Bytes of different channels may interleave in any
order. After a reset each channel's stream starts again with byte 0 of the field that follows its
first field sync segment (its lock), and then continues without gaps. A byte is never sent
twice.

SPI
---

The SPI slave uses mode 0 (SCLK idles low, data sampled on the rising edge and changed on the
falling edge). The three SPI inputs are synchronised into ``clk`` with two flops and edge
detected, so SCLK may run at 10 MHz at most, with each level held for at least 45 ns.
``spi_cs_n`` falls at least 20 ns before the first rising SCLK edge, rises no earlier than the
last falling SCLK edge, and stays high for at least 20 ns between frames.

A frame is 24 bits, most significant first, while ``spi_cs_n`` is low: bit 23 is 1 for a read
and 0 for a write, bits 22 to 16 the register address, bits 15 to 0 the write data. A write
takes effect in the cycle after the 24th rising edge is detected. A frame that ends early is
ignored. For a read, the register is sampled when bit 16, the last address bit, is detected,
and the value appears on ``spi_miso`` over bits 15 to 0, each bit set after the falling SCLK
edge before its rising edge and held until the next falling edge or until ``spi_cs_n`` rises.
``spi_miso`` is 0 at every other time. A frame that starts before ``rst_n``'s release has
crossed into ``clk`` is ignored until ``spi_cs_n`` rises.

Registers
~~~~~~~~~

Unused bits read 0. Addresses not listed read 0 and ignore writes.

======= ============== ==== ======== ======================================================
address name           type reset    bits
======= ============== ==== ======== ======================================================
0x00    ID             RO   0x5653   chip identifier
0x01    CONTROL        RW   0x0000   bit 0: soft reset of the decoder
0x02    PATH_MODE      RW   0x0000   2 bits per channel, channel ``c`` in bits ``2c+1:2c``:
                                     0 automatic, 1 direct, 2 comb, 3 automatic
0x03    BLANK_FACTOR   RW   0x000C   bits 3:0: threshold factor, two fraction bits (3.0)
0x04    BLANK_FLOOR    RW   0x00A0   bits 8:0: threshold floor (160)
0x05    BLANK_MEAN     RW   0x0040   bits 8:0: mean after reset (64)
0x06    STATUS         RO   0x0000   bits 7:0: channel locked; bits 15:8: channel on the comb
                                     path
0x07    FIFO_DROPS     RC   0x0000   input words dropped by a full FIFO, saturating
0x08    OUT_DROPS      RC   0x0000   bytes dropped by a full output queue, saturating
0x09    BLANKED        RC   0x0000   blanked data symbols of locked channels, saturating
======= ============== ==== ======== ======================================================

RC counters clear on any write to their address. A write and an event in the same cycle leave
the count at the number of events in that cycle (1, or 2 for a dropped pair of words). ``PATH_MODE`` is read by each channel at position 0 of every data segment, so a
write takes effect at the next segment boundary; a write in the same cycle as the boundary takes
effect at the one after. ``BLANK_FACTOR`` and ``BLANK_FLOOR`` act on the next word, and
``BLANK_MEAN`` only at the next reset. Setting the soft reset clears the decoder's state, each
channel's lock included, and drops the bytes still in the decoder and output queue. Clearing it
lets each channel lock again at its next field sync.

TAP
---

The TAP follows IEEE 1149.1 (IEEE Standard for Test Access Port and Boundary-Scan Architecture,
TAP controller and instruction register). Its state machine, instruction register and
boundary register are reset by ``jtag_trst_n`` low or by Test-Logic-Reset, and by nothing else.
``jtag_trst_n`` must be held low at every power-up, by the board's power-on reset or by a
pull-down that a JTAG tester overrides; otherwise the TAP can start in EXTEST and hold the output
bus. TDI and TMS are sampled on the rising edge of TCK. TDO changes on the falling edge and is
high impedance outside Shift-IR and Shift-DR.

The instruction register has 4 bits, captures ``0001`` and resets to IDCODE.

============= ====== ====== =====================================================================
instruction   code   length data register
============= ====== ====== =====================================================================
EXTEST        0000   38     boundary register; outputs driven from its update stage
IDCODE        0001   32     ``0x15653001``: version 1, part 0x5653, manufacturer field 0
SAMPLE        0010   38     boundary register; outputs from the core
MBIST_CTRL    1000   1      start level; captures the current level
MBIST_STATUS  1001   16     status below; read only
BYPASS        1111   1      captures 0
other                1      BYPASS
============= ====== ====== =====================================================================

Boundary register
~~~~~~~~~~~~~~~~~

Bit 0 is nearest TDO. Input cells capture the pad's value. Output cells capture the core's
value and, under EXTEST, drive the pad from their update stage; the update stage loads on
Update-DR. The multiplexer is the same on ``tx_clk`` and the data outputs.

========= ==================================================================================
bits      cells, in order
========= ==================================================================================
0..16     inputs ``rx_clk``, ``rx_sym[0..9]``, ``rx_tag[0..2]``, ``rx_valid``, ``rx_seg_sync``,
          ``rx_field_sync``
17..21    inputs ``clk``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
22..36    outputs ``tx_clk``, ``tx_data[0..7]``, ``tx_erasure``, ``tx_tag[0..2]``,
          ``tx_seg_start``, ``tx_valid``
37        output ``spi_miso``
========= ==================================================================================

MBIST status
~~~~~~~~~~~~

======= ===============================================================================
bit     meaning
======= ===============================================================================
0       done: the last accepted run has finished and bits 3 and 15:5 are final
1       busy: a run is in progress
2       refused: the last start came while the soft reset was clear, and nothing ran
3       pass: done and no fail bit set
4       the ``clk`` domain is held in reset
15:5    fail flag per macro: bits 5 to 7 context macros 0 to 2, bits 8 to 15 survivor
        macros 0 to 7
======= ===============================================================================

Every bit is synchronised into ``jtag_tck``. Done, refused and the fail flags hold until the
next accepted start or a ``clk`` domain reset.

Requests that meet
------------------

===================================================== ==============================================
case                                                  outcome
===================================================== ==============================================
SPI write to a counter in the cycle of an event       the count becomes the number of events in that
                                                      cycle
SPI write to ``PATH_MODE`` at a segment boundary      the boundary uses the old value
SPI read while the register changes                   the value sampled after the address is
                                                      returned
MBIST start while decoding                            refused, nothing accesses the macros
MBIST start while a run is going                      ignored; the level must fall and rise again
                                                      after the run to start another
start level falls during a run                        the run completes
soft reset cleared during a run                       not allowed. The soft reset must stay set
                                                      until MBIST_STATUS shows done
TAP reset or ``jtag_trst_n`` during a run             the run completes; status reads again once the
                                                      TAP is out of reset
``rst_n`` during a run                                the run stops, BIST_EN falls and the macros
                                                      keep partial March data, replaced at each
                                                      channel's lock
word in the first ``rx_clk`` cycle after a reset ends dropped if the ``clk`` side is not ready,
                                                      accepted otherwise
word around a soft reset change                       the write acts at one point within 100 ns of
                                                      its 24th rising SCLK edge. Words captured
                                                      before that point follow the old setting and
                                                      words after it the new one.
FIFO empty                                            the front end waits; nothing is read
FIFO full                                             the arriving pair is dropped and counted
output queue full                                     the arriving byte is dropped and counted
===================================================== ==============================================
