Granville-VSB specification
===========================

Granville-VSB decodes eight ATSC 8-VSB channels in one IHP SG13G2 chip clocked at 137 MHz.
A multichannel tuner-demodulator delivers timing- and carrier-recovered symbols on a
source-synchronous DDR bus. Each channel passes an impulse blanker and an NTSC-rejection comb,
and one trellis decoder, time-shared by 96 contexts (8 channels by 12 interleaved encoders),
turns the symbols into bytes. A byte assembler restores transmit byte order and flags bytes that
depend on blanked symbols, and a forwarded-clock byte bus hands the bytes to the transport
processor, which deinterleaves them and runs Reed-Solomon. Control is SPI, and test access is an
IEEE 1149.1 TAP.

The chip is one flat sign-off level named ``granville``. It holds the 80-position pad ring, the
test-mode pin multiplexing and the core ``granville_core``. Ports, pad cells and registers are
listed in the Granville-VSB interface specification.

.. contents::
   :local:
   :depth: 1

Symbols and framing
-------------------

Symbol scale
~~~~~~~~~~~~

A symbol is a 10-bit two's complement number. The eight ATSC levels -7, -5, ..., +7 are
nominally 16 times the level, so the levels are -112, -80, -48, -16, +16, +48, +80 and +112,
and a segment sync symbol (level +5 or -5) is +80 or -80. The headroom above 112 carries noise,
NTSC interference and impulses.

A data symbol carries three bits Z2 Z1 Z0, mapped to the level ``2 * (4*Z2 + 2*Z1 + Z0) - 7``
(ATSC A/53 Part 2, RF/Transmission System Characteristics, 8-VSB symbol mapping).

Segments and fields
~~~~~~~~~~~~~~~~~~~

Each channel's symbols form segments of 832 symbols. Positions 0 to 3 of every segment hold the
segment sync (+5, -5, -5, +5). A data segment then holds 828 data symbols (207 bytes). A field
sync segment holds PN511 at positions 4 to 514, three PN63 sequences, the VSB mode symbols,
reserved symbols, and at positions 820 to 831 a repeat of the last 12 symbols of the previous
data segment (ATSC A/53 Part 2, data field sync). A field is one field sync segment followed by
data segments. A broadcast field has 312 data segments. The decoder does not count segments, so
any number of data segments that is a multiple of 4 works the same way; the testbench uses
fields of 4 data segments to keep runs short.

The word flags mark the framing. ``seg_sync`` is 1 on position 0 of every segment. ``field_sync``
is 1 on position 0 of a field sync segment, together with ``seg_sync``.

Encoder index
~~~~~~~~~~~~~

Twelve trellis encoders are interleaved symbol by symbol (ATSC A/53 Part 2, trellis code
interleaver). The encoder index advances by one, modulo 12, on every symbol of a data segment,
segment sync symbols included, and holds through the field sync segment. A channel's index is
set at its lock so that the first data symbol after that field sync (position 4) belongs to
encoder 0, and it is never set again. A broadcast field has 312 x 832 symbols in its data
segments, a multiple of 12, so every field then starts at encoder 0, as A/53 requires. The
testbench's fields of 4 data segments start at encoders 0, 4, 8, 0 in turn, and the decoder does
not depend on the difference. The four encoders that own positions 0 to 3 of a segment skip that
turn, because those slots carry sync.

The context of a data symbol is ``12 * channel + encoder`` (0 to 95). A context's turns are its
data symbols, in order. Because each encoder gets exactly 69 turns per data segment, every
encoder starts a field at byte phase 0 when the number of data segments is a multiple of 4.

Byte interleaving
~~~~~~~~~~~~~~~~~

Bytes of a field are taken in transport order. A byte's four dibits, most significant first
(X2 X1 = bits 7 and 6, then 5 and 4, 3 and 2, 1 and 0), are coded in four consecutive turns of
one encoder. An encoder starts a new byte at each of its turns whose index within the field is a
multiple of 4, and byte ``b`` of a field is the byte started at the ``b``-th such turn in symbol
order. This is the interleaver that the reference model's transmitter implements. It is this
design's reading of ATSC A/53 Part 2 (trellis code interleaver) and was not compared with the
standard's interleaving table. Byte 207k of a field is the first byte of the field's data
segment k (its transport packet).

Front end
---------

The front end keeps each channel's framing, blanker, comb delay line and path comparator in
flip-flops. Every per-channel register updates in the cycle that processes that channel's word,
so one channel's words may arrive in consecutive cycles. Two clock gates per channel enable its
registers, one for the framing, blanker and delay line and one for the comparator sums.

Position and lock
~~~~~~~~~~~~~~~~~

The position counter of a channel is set to 0 by a word with ``seg_sync`` and otherwise
advances by one. A segment also starts, as a data segment, when the counter passes 831 with no
``seg_sync``. A segment that starts with ``field_sync`` is a field sync segment.

A channel is locked from its first field sync segment after reset. An unlocked channel decodes
nothing and sends no byte. A channel's first data segment after lock starts every one of its 12
contexts from the start values (see Context word), and the dibits that the trellis puts out in
that segment before position ``4 + 12 * (D - 1)`` (184) are suppressed, because they belong
to symbols before the lock.

Impulse blanker
~~~~~~~~~~~~~~~

Every word of the channel, sync or data, locked or not, passes the blanker. With ``x`` the
symbol:

* ``mag = min(|x|, 511)``
* ``threshold = max((factor * (mean >> 5)) >> 2, floor)``, with ``factor`` the 4-bit
  ``BLANK_FACTOR`` (two fraction bits) and ``floor`` the 9-bit ``BLANK_FLOOR``
* the symbol is blanked when ``mag > threshold``
* a symbol that is not blanked updates the mean as ``mean = mean + floor(((mag << 5) - mean) /
  16)``, with ``mean`` a 14-bit register in units of 1/32
* a blanked symbol raises the mean by one unit of 1/32, and the mean saturates at 16383

``mean`` resets to ``BLANK_MEAN << 5``. The floor bounds the threshold from below, so a silent
input cannot leave every later symbol blanked.

At the reset settings (factor 3.0, floor 160) and a channel's steady level (mean 64, threshold
192) the blanker behaves as follows.

* A burst of full-scale symbols is blanked while ``3 * (mean >> 5)`` stays below 511, which is
  for the first 3,424 symbols (318 us at 10.76 Msym/s).
* A burst of 128 symbols raises the mean by 4 and the threshold by 12, to 204 (6.25%). Where the
  steady mean has fallen below 53.3, the floor sets the threshold before the burst, and the rise
  is at most 12 on 160 (7.5%). The rise stays within the limit of 25% for bursts of up to 512
  symbols (48 us) from any steady mean of 64, and up to 543 from a mean of exactly 64.0. A
  longer burst lifts the threshold by a further 3 for every 32 symbols.
* After a step of the level by a factor of four (levels up to 448), symbols of the new level that
  lie below the threshold update the mean at the normal rate, and every blanked one raises it by
  one unit. The threshold passes 448, the new level's largest symbol, and stays above it
  within 1,100 symbols of the step, and the step's blanking then ends. A step inside data
  segments is followed within about 310 symbols. A step shortly before or inside a field sync segment takes longest, because
  the PN511 symbols at the new level (320) stay blanked until ``3 * (mean >> 5)`` reaches 320,
  which from a mean of 64 takes 1,376 symbols with no smaller symbol to help. The bound holds for
  randomized data, whose smaller levels pass the threshold. Later, as at any steady level, a
  symbol of the largest level is blanked where noise lifts it above the threshold or a long
  run of small symbols pulls the mean down.
* With no symbol below the threshold at all (a constant magnitude ``A`` in place of data), the
  mean reaches the level that ends blanking after ``(ceil(A / 3) - 64) * 32`` symbols, 2,752 for
  ``A`` = 448.

Comb
~~~~

Each channel has a 12-entry delay line of the symbol and its blank flag, shifted by every word of
the channel, so the entry that leaves it is the word 12 slots earlier. At positions 0 to 3 of any
segment the leaving entry is shifted in again in place of the word. Through segment sync the
delay line therefore holds each encoder's previous data symbol, so that the four encoders that
skip a turn at positions 0 to 3 compare with their own previous symbol 24 slots back. After a
field sync segment the delay line holds its repeated last 12 symbols, which are the previous
field's last data symbols.

The comb output is ``y = x - x12`` (11 bits), with ``x12`` the delayed symbol. The comb blank
flag is the symbol's own flag or the delayed flag.

Path comparator
~~~~~~~~~~~~~~~

During a field sync segment, at positions 16 to 514, the comparator accumulates two errors per
symbol against PN511:

* direct: ``e = x - r(p)``, with ``r(p)`` = +80 for a PN bit of 1 and -80 for 0
* comb: ``e = y - (r(p) - r(p - 12))``
* each term is ``(clamp(e, -255, 255))^2 >> 4``, added to a 21-bit accumulator

The direct term is skipped when the symbol is blanked, and the comb term when the comb blank
flag is set. Positions 4 to 15 are left out because their comb reference is data of the previous
segment or a recirculated sync slot. The accumulators clear at position 0 of each field sync
segment. At position 515 the channel's automatic choice becomes comb when the comb sum is less
than the direct sum, and direct otherwise. It resets to direct.

PN511 bit ``n`` (segment position ``4 + n``) is ``a(n)``, with ``a(0..8)`` = 0, 0, 0, 0, 0, 0, 0,
1, 0 and ``a(n+9) = a(n+7) xor a(n+6) xor a(n+4) xor a(n+3) xor a(n+1) xor a(n)``. This is the
generator ``x^9 + x^7 + x^6 + x^4 + x^3 + x + 1`` of ATSC A/53 Part 2 (field sync) with its
pre-load 010000000, and the sequence begins 0000 0001 0111 1111 1100 1010 1010 1110.

Path register
~~~~~~~~~~~~~

At position 0 of every data segment the channel's path is loaded from its ``PATH_MODE`` field:
direct, comb, or the automatic choice. A path change therefore lands at a segment boundary for
all twelve contexts of the channel. Each context converts its trellis state at its first turn
under the new path (see Path conversion).

Front-end output
~~~~~~~~~~~~~~~~

For every word of a locked channel in a data segment the front end sends the decoder a record:
the context, the segment position, whether the slot is data (position 4 or more) or sync, and
for data the decoder input (``x`` on the direct path, ``y`` on the comb path), the blank flag of
that path, the path, the start flag, the output enable, and the previous-symbol sign
(1 when ``x12 > 0``). Sync slots pass the trellis untouched and reach the byte assembler.

Trellis
-------

Encoder and precoder
~~~~~~~~~~~~~~~~~~~~

Each of the 12 encoders takes a dibit X2 X1 per turn. The precoder gives ``Y2 = X2 xor Y2'``,
with ``Y2'`` that encoder's previous ``Y2``, and ``Z2 = Y2``. The 4-state code has state
``(s1, s0)``: ``Z1 = X1``, ``Z0 = s0``, next ``s1 = s0`` and next ``s0 = s1 xor X1``, so
that ``Z0(t+1) = X1(t) xor Z0(t-1)`` as in the trellis encoder of ATSC A/53 Part 2. The 4-state
index is ``2*s1 + s0``.

Direct path (4 states)
~~~~~~~~~~~~~~~~~~~~~~

Each state ``(a, b)`` has two predecessors, one for each ``i`` = X1: state ``(b xor i, a)`` with
branch label ``Z1 = i``, ``Z0 = a``. A label ``k = 2*Z1 + Z0`` has two levels,
``r0 = 16 * (2*k - 7)`` (Z2 = 0) and ``r1 = r0 + 128`` (Z2 = 1).

Comb path (8 states)
~~~~~~~~~~~~~~~~~~~~

The comb output of an encoder is the difference of its current and previous levels, so its
trellis adds the previous ``Z1`` to the state: ``(s1, s0, z1p)`` with index
``4*s1 + 2*s0 + z1p``. The previous ``Z0`` is then ``s1``. Each state ``(a, b, z)`` has
two predecessors, one for each ``j`` = z1p: state ``(b xor z, a, j)``. The branch has
``Z1 = z``, ``Z0 = a``, ``Z1p = j``, ``Z0p = b xor z`` and the coded difference
``c = 2*(Z1 - Z1p) + (Z0 - Z0p)`` (-3 to 3). The uncoded bit appears as ``X2 = Z2 xor Z2p``: a
difference of 0 for X2 = 0 and of +8 or -8 levels for X2 = 1, so the comb path decides X2
directly and needs no postcoder.

Branch metrics
~~~~~~~~~~~~~~

The distance of the decoder input ``v`` to a reference ``r`` is ``d(v, r) = min(|v - r| >> 3,
31)``.

* Direct label ``k``: ``d0 = d(v, r0)``, ``d1 = d(v, r1)``. The metric is ``min(d0, d1)`` and
  the Z2 decision is 1 when ``d1 < d0``.
* Comb difference ``c``: ``d0 = d(v, 32*c)`` and ``d1 = min(d(v, 32*c + 128), d(v, 32*c - 128))``.
  The metric is ``min(d0, d1)`` and the X2 decision is 1 when ``d1 < d0``.

A blanked symbol gets metric 0 on every branch and decision 0.

Add, compare, select
~~~~~~~~~~~~~~~~~~~~

Path metrics are 9-bit and modular. ``u < w`` means that ``(u - w) mod 512`` is 256 or more.
For each state, candidate ``n`` is ``pm[predecessor n] + metric`` (mod 512). Candidate 1 is
chosen when it is less than candidate 0, so ties go to candidate 0. The state's decision dibit is
the chosen branch's (Z2 or X2 decision, X1).

With branch metrics of at most 31, any 8-state path reaches any state in three steps, so the
metrics of live states stay within 93 + 64 of each other and the modular compare never wraps.

Survivors
~~~~~~~~~

Register exchange holds, for each state, the decision dibits of the last ``D`` turns
(``SURVIVOR_DEPTH``, 16), age 0 the newest. The new survivor of a state is the chosen
predecessor's survivor shifted by one age, with the decision dibit at age 0. On the direct path
only states 0 to 3 are live. Entries 4 to 7 are written as zeros there and never read before a
conversion overwrites them.

Best state and output
~~~~~~~~~~~~~~~~~~~~~

The best state is the live state with the least new metric. The search is a tree: pairs (0,1),
(2,3), (4,5), (6,7), then pairs of winners, each compare keeping the lower index on a tie. The
output dibit is age ``D - 1`` of the best state's new survivor, so each turn puts out the dibit
of the context's turn ``D - 1`` earlier.

Path conversion
~~~~~~~~~~~~~~~

A context converts at its first turn whose path differs from the path it stored:

* direct to comb: 8-state ``j`` takes 4-state ``j >> 1``. Its metric is that state's, plus 64
  when ``j``'s low bit differs from the X1 of that state's age-0 dibit. Both take its survivor.
* comb to direct: 4-state ``i`` takes whichever of 8-states ``2i`` and ``2i + 1`` has the lesser
  metric (``2i`` on a tie), with its metric and survivor.

Conversion keeps every survivor dibit, so the trellis state is not lost. The context then runs
the new path's add-compare-select on the converted state.

Postcoder and precoder state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The survivor dibits hold Z2 when decided on the direct path and X2 when decided on the comb
path. The context counts its turns since its last conversion in ``count``, which saturates at
``D - 1``. The output dibit was decided under the old path while ``count < D - 1``.

For each enabled output, with ``q`` the stored precoder state:

* decided on the direct path: ``X2 = Z2 xor q`` and ``q = Z2``
* decided on the comb path: ``X2`` as decided, and ``q = q xor X2``
* at the last old-path output of a comb-to-direct switch (``count = D - 2``), ``q`` instead
  takes the sign that the context saved at the switch, which is ``Z2`` of the encoder's last
  comb-path symbol, read from the raw symbol in the delay line. One wrong comb decision can
  therefore not invert the first direct-path bytes.

A context started from the start values takes the previous-symbol sign as ``q``.

Erasures
~~~~~~~~

Each context keeps a blank history of ``D + 1`` bits, bit 0 the current turn's blank flag (the
comb flag on the comb path). The output dibit is an erasure when bit ``D - 1`` is set, or, when it
was decided on the direct path, when bit ``D`` is set, because the postcoder also used the
previous symbol. A byte is an erasure when any of its four dibits is.

Known limitations
~~~~~~~~~~~~~~~~~

* A start turn clears the blank history, so on the direct path a blanked symbol among the last
  12 of the lock field sync (the previous symbols of the first turns) does not flag the first
  byte, although that byte's first bit is postcoded with it.
* Below a factor of 3.0 (``BLANK_FACTOR`` under 12), the blanker may not follow a step of the
  level by four until the next field sync. The symbols of the lowest level (64) that pass hold
  the mean near 65, and at a factor of 2.75 the threshold (178) stays below the second level
  (192), so three levels in four stay blanked. The blanked PN511 symbols of the next field
  sync then raise the mean, and each of ten model runs followed the step by then. A soft reset with ``BLANK_MEAN`` set to the new
  level, or a higher factor, ends it at once.
* A burst that covers the whole comparison window of a field sync segment (positions 16 to 514,
  499 symbols or more) is blanked, so both sums stay zero and the channel's automatic choice
  becomes direct for the next field. A channel that needs the comb then decodes that field with
  wrong bytes and no erasures. Keeping the choice needs a flag of its own for each channel,
  because a clean field also leaves both sums at zero. A burst over most of the window leaves a
  choice on a few terms.
* The previous-symbol sign that seeds the precoder state at a start or a comb-to-direct switch is
  a raw slicer decision, so it is wrong where noise and interference exceed one level spacing on
  a +1 or -1 symbol.

Memories
--------

Context word
~~~~~~~~~~~~

Three ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros hold one 96-bit context word at the address of
the context id (0 to 95; the upper 160 words are unused). Macro ``k`` holds bits ``32k + 31`` to
``32k``.

======== ========= ===============================================================
bits     field     meaning
======== ========= ===============================================================
71:0     pm        path metrics, state ``s`` in bits ``9s + 8`` to ``9s``
88:72    hist      blank history, bit 72 the newest
89       path      path of the context's last turn (1 comb)
93:90    count     turns since the last conversion, saturating at ``D - 1``
94       q         precoder state
95       saved     sign saved at a comb-to-direct switch
======== ========= ===============================================================

The start values are all zeros, with ``path`` the current path, ``count`` = ``D - 1`` and ``q``
the previous-symbol sign. Survivors read as zeros at a start turn. The macros are never
initialised, and after reset or MBIST they hold old data that only start values replace.

Survivor layout
~~~~~~~~~~~~~~~

``D / 2`` macros (8 at D = 16) hold the survivors, age-sliced. Macro ``m`` holds ages ``2m`` and
``2m + 1`` of all 8 states at the context's address, bit ``16h + 2s + 1`` and ``16h + 2s`` being
the (X2 or Z2, X1) dibit of state ``s`` at age ``2m + h``. A turn's new ages in macro ``m`` come
from its own age ``2m`` and macro ``m - 1``'s age ``2m - 1`` (16 bits), so survivor data only
crosses between neighbouring macros; macro 0 takes the 16 new decision bits.

Context pipeline
~~~~~~~~~~~~~~~~

A context recurs no sooner than 12 cycles after its last turn, because the front end drains one
word per cycle and the 12 encoders of a channel take strict turns, sync slots included. Every
context read must therefore see the write-back of the previous turn, and read to write-back may
take at most 11 cycles. The pipeline reads the context macros (port B) in stage T1, with the
survivor macro 0 so that the direct-to-comb penalty can use age 0. The data is registered at the
macro pins in T2, because the read takes 5.3 to 5.5 ns at the slow corner. T3 converts and adds,
and issues the read of survivor macros 1 to 7. T4 compares, selects and registers the decisions
beside the survivor data. T5 writes the context and survivors (port A) and T6 finds the best
state. Read to write-back is 4 cycles, so no bypass is needed.

Bytes and output
----------------

Byte assembly
~~~~~~~~~~~~~

Each context keeps a byte phase, a partial byte and an erasure flag. The output dibit of a turn
has byte phase ``(n - 15) mod 4``, with ``n`` the turn's index counted from the lock. A field
holds a multiple of 4 data segments (312 in broadcast), so every field starts at phase 0 and the
phase never needs to be set again after the lock. Four dibits of one context, most significant
first, make a byte. The assembler registers each dibit on entry, because it sits in the east
strip, far from the trellis in the spine. It reads a context's state in the next cycle and
writes it back in the one after, which needs no bypass because a context recurs no sooner than
12 cycles after its last turn.

Byte order
~~~~~~~~~~

A byte completes when its last dibit is put out, 18 turns after its first dibit was received.
Bytes of one channel complete out of transmit order when one of them spans a skipped turn. The
assembler restores the order by sending every byte exactly ``12 * (D + 3)`` slots (228) after the
slot of its first dibit, counting data and sync slots of data segments. At slot ``t`` that is
the context's own slot again. A byte that completes at segment position ``p`` with
``p mod 12 < 4`` and ``p < 12 * (D + 2) + 4`` (220) spanned a skipped turn and is sent at once. Any other byte waits
for its context's next slot, data or sync. Bytes of one channel thus leave in transmit order,
never two in one cycle. Bytes of different channels are ordered by their send cycle.

The first byte of each transport packet carries ``seg_start``. A channel counts its sent bytes
modulo 207 from the first field's byte 0 after the lock, whose first dibit is put out at position
``4 + 12 * (D - 1)`` (184) of the first data segment.

Output queue and bus
~~~~~~~~~~~~~~~~~~~~

Sent bytes enter a 64-entry queue in the ``clk`` domain, with their channel tag, erasure and
``seg_start``. The output bus takes one byte every second ``clk`` cycle. A byte that finds the
queue full is dropped and counted. The worst burst, all eight channels releasing 12 bytes in
their own slots at the full input rate, peaks near 59 entries.

Throughput
~~~~~~~~~~

The decoder takes one symbol per cycle whatever the survivor depth. The input bus carries at
most 100 Mwords/s, and eight channels at 10.762 Msym/s need 86.1 Msym/s, so the core never
stalls and the input FIFO only absorbs the crossing.

Clocks and resets
-----------------

======== ====================== ==================== ============================================
clock    source                 rate                 contents
======== ====================== ==================== ============================================
clk      south pad              137 MHz, 7.299 ns    datapath, SRAMs, SPI, MBIST, output bus
rx_clk   west pad               50 MHz, both edges   DDR capture, input FIFO write side
jtag_tck south pad              20 MHz               TAP, boundary register, MBIST command
tx_clk   generated, ``clk``/2   14.598 ns            forwarded output clock
======== ====================== ==================== ============================================

``rx_clk`` and ``jtag_tck`` are asynchronous to ``clk``. SPI is sampled in ``clk``.

=========================== =====================================================================
reset                       effect
=========================== =====================================================================
``rst_n``                   asserts asynchronously, and is released through one synchroniser per
                            domain (``clk``, ``rx_clk``). Clears everything but the TAP.
``jtag_trst_n``, TAP reset  reset the ``jtag_tck`` domain only: TAP state, instruction (IDCODE),
                            MBIST start level. A run in progress carries on.
SPI soft reset              holds the decoder (front end, trellis, byte assembler, output queue,
                            output registers) in reset. SPI registers, counters, the input FIFO
                            pointers and MBIST keep running.
=========================== =====================================================================

The soft reset never touches a FIFO pointer. While it is set, the read pointer follows the
synchronised write pointer every cycle, so the FIFO empties and stays empty. A read-side-ready
level crosses from ``clk`` to ``rx_clk`` through a two-flop synchroniser, and the write side
writes and counts drops only while it is high. The input port therefore drops every word,
without counting it, while either side is in reset or ``clk`` has not started. In
``test_mode`` every asynchronous reset comes straight from ``rst_n``.

Modes
-----

========= ===================================== ==================================================
mode      pins                                  clocks
========= ===================================== ==================================================
func      ``test_mode`` = 0                     all four at their rates
shift     ``test_mode`` = 1, ``test_scan_en`` = 1 ``clk``, ``rx_clk``, ``jtag_tck`` at 25 MHz from
                                                their own pads, in phase
capture   ``test_mode`` = 1, ``test_scan_en`` = 0 as shift
bist      ``test_mode`` = 0, MBIST running      ``clk`` at 137 MHz, ``jtag_tck`` at 20 MHz
========= ===================================== ==================================================

Test
----

Scan
~~~~

Eight chains of equal length within 2% use ``sg13g2_sdfrbpq_1``. They are stitched in placement
order by the project's own odb script, with heads on ``rx_sym[7:0]`` (shared in ``test_mode``)
and tails on ``test_so[7:0]``. A ``sg13g2_dllrq_1`` lockup latch, clocked by the launching
domain, sits wherever a chain passes between ``clk``, ``rx_clk`` and ``jtag_tck``. After each
domain crossing the segment starts with a rising-edge flop. Falling-edge flops sit behind a
lockup latch on their own clock, so a rising-edge flop never feeds a falling-edge flop directly.
Every chain ends on a rising-edge flop, because a falling-edge tail would change half a shift
cycle late at its output pad. The last domain's falling-edge flops therefore go ahead of its
last rising-edge flop, and that hop back to a rising edge needs no latch.
Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``test_scan_en``.
In ``test_mode`` the SRAM wrappers hold every macro enable and BIST_EN low, so shift and
capture never access a macro, whose datasheet forbids an access next to a BIST_EN change. The
macros are tested by MBIST alone.

Capture pulses one domain at a time. Three separate tester clocks cannot be relied on to align
within the 50 ps hold uncertainty, so a pattern that pulses two domains could capture a value
launched by the other. The pattern set for test engineering is built on that rule, and timing in
capture mode covers each domain's own paths.

Memory BIST
~~~~~~~~~~~

The MBIST controller runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0)
at the ``clk`` rate on all 11 macros in parallel, through port A's BIST pins and then through
port B's, with solid data backgrounds. A read result is compared one cycle after its read. The
run takes 2 x 10 x 256 operations plus set-up, about 5,200 cycles, against the bound of 20,000.

It is started and read through the TAP. The start is a level in MBIST_CTRL. The ``clk`` side
arms when it sees the synchronised level low after its own reset, and starts on the next high.
A falling level neither starts nor aborts a run. A start is accepted only while the SPI soft
reset holds the decoder, because the macros' datasheet forbids any access in the cycle before
and after BIST_EN changes, and otherwise MBIST_STATUS reports it refused. The ``sram_2p_256x32``
wrapper forces functional MEN low in the cycles next to a BIST_EN change, and the controller
leaves an idle cycle on each side. Done rises only after the fail flags are final, and
MBIST_STATUS also shows the synchronised ``clk`` reset. The decoder is reset after a run,
because the macros then hold March data, and every channel restarts from start values at its
next field sync.

Floorplan
---------

Outline
~~~~~~~

The die is a 2700 um square and the core a 1980 um square (1980.72 um tall, a whole number of
rows). Each die edge is 360 um from the core:

=================================== =======
band                                width
=================================== =======
bond pad and seal ring              140 um
pad cells (``sg13g2_IOPad*``)       180 um
gap for the core ring               40 um
=================================== =======

so the core side is 2700 - 2 x 360 = 1980 um. Between the 180 um corner cells each side has
2060 um for 20 pad positions of 80 um, and I/O filler closes the gaps. The kit's supply pads
need a filler where they would abut another pad. The outline was set at RTL freeze from the
measured cell area (see Utilization); the layouts before that used a trial outline of a
1930 um core on a 2650 um die. The floorplan scripts place pads, channels, spine and SRAM rows
by query of the outline, and the positions below are those of the floorplan stage at the
1980 um core.

Coordinates below are in micrometres from the core's south-west corner.

Keep-out
~~~~~~~~

The keep-out is a tenth of the core area, 0.1 x 1980 x 1980.72 = 392,183 um2, taken as a
square of 626.3 um at the north-east core corner. Placement blockage and obstructions cover it
from x 1353.6 and y 1353.2 (the site and row grid) to the core's corner, and the Metal3 to
Metal5 obstructions reach 2 um further, so that no via lands at its edge. It holds the
``process_monitor`` macro (610 x 610 um, at x 1370 and y 1370.7), whose abstract has OBS on Metal1 to Metal5 and the pins
``PAD_A``, ``PAD_B``, ``VDD`` and ``VSS`` on TopMetal1. No standard cell is placed there, and only
TopMetal1 and TopMetal2 of the chip cross it. The monitor's pads ``pmon_a`` and ``pmon_b`` are
the two eastmost positions of the north edge.

An empty 610 um square would break the kit's density rules (25% minimum of Activ and of each
metal in 800 um windows). The monitor's GDS cell is therefore a placeholder that holds fill
shapes on the kit's fill datatypes and a label on each pin. Product engineering replaces that
cell, by name, with the monitor's layout.

SRAMs
~~~~~

The eleven macros (702.83 x 136.97 um) stand in two columns, west x 250 to 953 and east
x 1093 to 1796, with a 140 um spine between them. Rows face 100 um logic channels in pairs.
The lower row of a pair is mirrored (MX, pins up) and the upper row is R0 (pins down), so both
rows have their pins on the channel. Pairs are 20 um apart.

These positions, and the two tables below, are the plan's, drawn on the trial outline (1930 um
core). The floorplan stage and the floorplan check both read them from here and scale them to
the core: the spine's and the channels' centres move by 1980 / 1930, while the spine's and
the channels' widths stay. On the 1980 um core the floorplan stage placed the rows as follows
(core coordinates, snapped to the row and site grid):

===== =============== =====================================
row   y (as placed)   columns (as placed)
===== =============== =====================================
F     1285.2 - 1422.2 west x 276.5 - 979.3
E     1050.8 - 1187.8 west x 276.5 - 979.3, east 1119.4 - 1822.2
D     880.7 - 1017.7  west and east as in E
C     646.4 - 783.4   west and east as in E
B     476.3 - 613.3   west and east as in E
A     241.9 - 378.9   west and east as in E
===== =============== =====================================

The channels are then 97.4 um wide between the rows, pairs 33.1 um apart, and the spine runs
from x 979.3 to 1119.4. The plan's tables follow.

===== ============ ====== ============ ===============
row   y            orient west         east
===== ============ ====== ============ ===============
F     1255 - 1392  R0     context 2    none, keep-out
E     1018 - 1155  MX     context 0    context 1
D     861 - 998    R0     survivor 3   survivor 0
C     624 - 761    MX     survivor 2   survivor 1
B     467 - 604    R0     survivor 4   survivor 7
A     230 - 367    MX     survivor 5   survivor 6
===== ============ ====== ============ ===============

======== ============ ========================================================
channel  y            contents
======== ============ ========================================================
3        1155 - 1255  context macro pins, ``trellis`` at the spine end
2        761 - 861    survivors 0 to 3, their BIST comparators
1        367 - 467    survivors 4 to 7, their BIST comparators
======== ============ ========================================================

Survivor macro m takes 16 bits from macro m - 1. In this order every hop crosses a channel or
the spine, except the hop from macro 3 to macro 4, which runs from channel 2 down to channel 1.
Macro 0 takes the decisions from the trellis down the spine, and macro 7, which holds the
oldest age, is nearest the east strip.

Logic regions
~~~~~~~~~~~~~

The logic follows the data from the west pads to the east pads. Extents are those of the
1980 um core, from the rows as placed.

============= ======================== ===========================================================
region        extent                   contents
============= ======================== ===========================================================
west strip    x < 276                  ``rx_capture``, ``input_fifo``, ``rx_clk`` tree
north-west    y > 1422, x < 1354       ``frontend``, ``branch_metrics``
channels      see SRAMs                ``trellis``, survivor datapath, BIST comparators
spine         x 979 - 1119             ``clk`` trunk, MBIST address and data broadcast
east strip    x > 1822, y < 1353       ``byte_assembler``, ``tx_interface``
south band    y < 242                  ``spi_regs``, ``jtag_tap``, ``mbist``
============= ======================== ===========================================================

Boundary-scan cells sit beside their pads.

Pin sides
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 52 30 10

   * - side
     - signals
     - supply
     - reserved
   * - west
     - ``rx_clk``, ``rx_sym[9:0]``, ``rx_tag[2:0]``, ``rx_valid`` (15)
     - 2 VDD, VSS, IOVDD, IOVSS
     - 0
   * - north
     - ``rx_seg_sync`` and ``rx_field_sync`` westmost, ``test_so[7:0]``, ``pmon_a`` and
       ``pmon_b`` eastmost (12)
     - VDD, VSS, 3 I/O supply
     - 3
   * - east
     - ``tx_*`` (15), ``tx_clk`` in the middle
     - VSS below the keep-out, VDD, VSS, IOVDD and IOVSS beside it
     - 0
   * - south
     - ``clk``, ``rst_n``, SPI (4), JTAG (5), ``test_mode``, ``test_scan_en`` (13)
     - VDD, VSS, 3 I/O supply
     - 2

The east edge below the keep-out runs from die y 320 to 1716, room for 1396 / 80 = 17 pads, and
holds the 15 outputs and one VSS (the pinout gives the placed positions). Reserved positions
hold I/O filler with no bond pad.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area (no fill, decap or tap cells) plus the SRAM area, over
the core area less the keep-out. The target is 52%, measured by the project's floorplan check.

================================================ ==============
item                                             area (um2)
================================================ ==============
core, 1980 x 1980.72                             3,921,826
keep-out, a tenth of the core                    392,183
core less keep-out                               3,529,643
SRAMs, 11 x 96,267 (kit's Liberty)               1,058,933
52% of the core less keep-out                    1,835,414
left for standard cells                          776,481
================================================ ==============

The command's ``utilisation_pct`` counts cells and macros, the monitor's 372,100 um2 included,
over the whole core. At the target it reads (1,835,414 + 372,100) / 3,921,826 = 56.3%, about
4 points higher, and it is reported beside the project's figure. The core side was set at RTL
freeze as the square root of (A + 1,058,933 um2) / (0.52 x 0.9), with A the measured
standard-cell area after scan and repair: the final database of the run ``signoff_freeze``
measured 775,407 um2, which gives 1980 um and a die of 2700 um (7,290,000 um2). The trial
outline of 1930 um held 54.7% and fails the check's tolerance of one point. The release run's
measured figure is in the README's target table; the check judges it on the routed database
only, since the tree and repairs add area after placement.

Clocking
--------

======== =============================== ===================================================
clock    route                           sinks
======== =============================== ===================================================
clk      south pad, trunk up the spine   registers in every region, 44 SRAM clock pins on
                                         their own branch
rx_clk   west pad, local tree            16 rising-edge and 16 falling-edge capture flops,
                                         FIFO write side, all in the west strip
jtag_tck south pad                       ``jtag_tap`` and MBIST command and status registers
                                         in the south band, boundary cells around the ring
tx_clk   ``clk`` falling-edge divider    ``tx_clk`` pad, through the EXTEST multiplexer
======== =============================== ===================================================

Every macro has four clock pins (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``), 44 in
all. They hang on a branch of their own that is balanced about 0.5 ns ahead of the register
sinks. The early macro clock covers most of the macros' input hold (DIN hold up to 1.03 ns at
the slow corner, kit's Liberty) at every corner without hold buffers, and adds 0.5 ns to the
read path (Budgets). It takes 0.5 ns from the paths into the macros, which start at registers
in the channels and need at most 0.85 ns of setup (WEN and MEN).

``tx_clk`` comes from a divide-by-2 register on the falling edge of ``clk`` in the east strip,
and reaches its pad, in the middle of the output group, through the same EXTEST multiplexer as
the data. It is a generated clock on the ``tx_clk`` port. The ``jtag_tdo`` flop sits beside its
pad and the ``jtag_tck`` pad beside that.

In shift and capture, ``clk``, ``rx_clk`` and ``jtag_tck`` come from their own pads at 25 MHz
through the same trees. The kit's Liberty limits fanout to 8, and sign-off applies that to the
clock trees too, so no clock buffer drives more than 8 sinks.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 in the 40 um gap is joined to every VDD and VSS pad.
Its VDD and VSS rings are 10 um wide and 5.0 um apart, as the kit's recommended TM2.bR asks
beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um.
TopMetal2 straps run horizontally and TopMetal1 straps vertically over the whole core, the
keep-out included. Metal5 straps run over the standard-cell regions and across every SRAM,
where they join its Metal4 supply stripes (``VDD!``, ``VDDARRAY!``, ``VSS!``). Standard-cell
rows have Metal1 follow-pin rails. No Metal5 or lower supply wire enters the keep-out, and the
monitor takes its supply from its TopMetal1 pins.

The requirement allows 2% static drop per rail at 1.25 times the full-load power, 24 mV at
1.2 V. Static drop is linear in current, so at the workload's power (eight channels on the comb
path, 86.1 Msym/s) the limit is 24 / 1.25 = 19.2 mV, which is 1.6%. The chip is one level, so
the whole of it belongs to this grid.

================================================== ==========
item                                               power
================================================== ==========
SRAM reads per symbol, 3 context + 8 survivor,     286 pJ
11 x 26.0 pJ
SRAM writes per symbol, 11 x 33.4 pJ               368 pJ
SRAMs at 86.1 Msym/s, 654 pJ per symbol            56 mW
logic and clock trees                              64 mW
core                                               120 mW
================================================== ==========

The SRAM energies are typical figures from the kit's Liberty. Sync slots make no access, so
56 mW is an upper bound. The logic figure, and with it the total, is an estimate made before
layout; the power measured from the workload run on the release database, and the drop of
each rail at it, are in the README's target table. At the estimated 120 mW the core draws 100 mA, 20 mA for each of
the five VDD pads, and 19.2 mV at 100 mA allows an effective grid resistance of about 0.19 ohm.

Budgets
-------

All figures are at the slow corner (1.08 V, 125 C) unless stated, with 0.22 ns setup and
0.05 ns hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - item
     - derivation
   * - SRAM read to capture
     - 7.299 - 0.22 - 5.55 x 1.05 (access with 5% OCV) = 1.25 ns, less the capture flop's
       setup, about 0.3 ns at the slews expected there (kit's Liberty). That leaves about
       0.95 ns for wire, plus about 0.5 ns from the early macro clock. The capture register
       therefore sits at the macro pins (T2), which may carry only 64 fF.
   * - DDR input
     - Edges are 10 ns apart. Data is valid from 4.5 ns after one edge to 1.0 ns after the
       next, and is captured by the next, so there are 5.5 ns of setup and 1.0 ns of hold at
       the pins. ``sg13g2_IOPadIn`` passes a rising edge in 0.13 to 0.37 ns but a falling
       one in 0.7 to 0.94 ns at a sharp edge, and about 1.3 ns at the board's 1 ns transition
       (kit's Liberty). Hold at the falling-edge flops is then 1.0 + 0.13 - (0.94 to 1.3) =
       0.19 to -0.17 ns before the ``rx_clk`` insertion and uncertainty, so about 0.7 ns of
       delay goes in front of those 16 flops, sized by the hold check at both corners. It
       comes out of the setup margin and counts in the hold-buffer share.
   * - output bus
     - The data registers load on alternate ``clk`` cycles, and ``tx_clk`` rises 1.5 periods
       (10.95 ns) after the data change. Against the 6.5 ns output delay that is 4.45 ns of
       setup margin, and the next change comes 2 x 7.299 - 10.95 = 3.65 ns after the edge,
       both before uncertainty and OCV. 5% OCV on about 4.9 ns of pad path on each side costs
       about 0.5 ns. Timing uses a multicycle of 2 for setup and 1 for hold from ``clk`` to
       ``tx_clk``, and an RTL assertion holds the data registers to the load cycles.
   * - JTAG
     - 40% of the 50 ns TCK period is 20 ns at each pin. TDI and TMS have 30 ns. TDO changes
       on the falling edge at 25 ns and must reach its pin 20 ns before the rising edge at
       50 ns, which leaves 5 ns from pin to pin. The falling TCK edge takes 0.7 to 1.3 ns
       through its input pad, and ``sg13g2_IOPadTriOut16mA`` takes 4.1 to 4.35 ns at 10 pF
       (kit's Liberty). With clock-to-Q and uncertainty on top, a shortfall near 1 ns is
       expected. The budget is kept, and a miss that remains stays listed with its figure.
       The kit's 30 mA tri-state pad is 0.14 to 0.43 ns faster on each arc at 10 pF, and
       a timing run on the database of the run ``signoff_freeze`` gave 0.150 ns less miss
       with it (``runs/tdo_attempts.rst``), so ``jtag_tdo`` uses ``sg13g2_IOPadTriOut30mA``.
   * - hold buffers
     - Under 8% of the standard-cell area, about 48,000 um2 at the estimated 0.6 mm2 (the
       release run's share is in the README's target table). The
       shares are the 16 DDR delays, the macro inputs that the early clock leaves short, and
       hold in shift at the fast corner between neighbouring chain flops, the largest and
       least known.
   * - cells
     - 31,000 logic cells are planned. The unit estimates add up to about 23,000 (frontend
       8,000, trellis and branch metrics 5,000, byte assembly and output 2,600, MBIST 2,000,
       SPI 1,800, FIFO 1,200, survivor datapath 1,000, TAP 900, rest 500). The first synthesis
       at D = 16 gave 30,583 logic cells without ABC's buffers (trellis 9,627, byte assembler
       6,490, front end 5,376, output queue 5,195, input FIFO 2,120, SPI 842, TAP 625, MBIST
       200, rest 108), 1.3% under the plan, so the planned size stands. The byte assembler and
       the output queue are larger than estimated because their per-context and per-entry
       state is held in flip-flops.
   * - area
     - About 0.6 mm2 of standard cells after scan and repair (estimate) plus 1.059 mm2 of
       SRAM (kit's Liberty) is 1.66 mm2, 49.5% of the trial core less the keep-out. The
       outline was set at RTL freeze from the measured area (0.775 mm2), so that it gives
       52% (see Utilization).

The figures that the sign-off command does not measure are checked by the project's own
scripts: utilization as defined above, keep-out contents, pin sides, chain count and balance,
lockup latches, hold-buffer share, BIST cycles on the final netlist, and the scan shift through
every chain. Faults found in review, their fixes and the runs that cover them are listed in the
design review record.
