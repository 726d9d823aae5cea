Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete
cases through it: pin and area counts against the floorplan, budgets across boundaries and
corners, clocks, power, and the design's own hazards. Every fault below was shown with a
failing case, and the Granville-VSB specification carries its fix. Where the specification
settled a fix differently from the first proposal, the row gives the fix as built. Section
names refer to the specification.

Severity is high where the chip would deliver wrong data, lose a function or miss a target
outright, medium where a case breaks a budget or a rule, and low where the fault is one of
definition or bookkeeping.

Runs of the top-level testbench are named ``test=NAME``. Timing items name the check, mode and
corner.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An encoder index counted on every slot, sync included, puts the first data symbol after
       a field sync segment on encoder 4, not 0. Once a field every context then decodes
       with another encoder's metrics, survivors and precoder state.
     - high
     - The index advances on data-segment slots only and holds through the field sync
       segment (Encoder index).
     - model test of the index sequence, ``test=workload`` and ``test=direct`` across
       several field syncs
   * - 2
     - TDO is launched on the falling TCK edge and strobed on the next rising edge, which
       leaves 5 ns from pin to pin. The TCK pad, clock-to-Q and an output pad at 10 pF take
       about 6 ns at the slow corner, and a plain 4 mA output pad cannot be tri-stated.
     - high
     - ``sg13g2_IOPadTriOut16mA``, high impedance outside Shift-IR and Shift-DR, with its
       flop beside the pad and the ``jtag_tck`` pad beside it. The budget is kept. A miss
       near 1 ns is expected and stays listed with its figure (Budgets).
     - timing of ``jtag_tdo`` in func and bist at slow, ``test=tap``
   * - 3
     - A toggle start for MBIST crosses two separately reset domains. After a finished run,
       ``rst_n`` clears the ``clk`` side's copy but not the TCK side's, so the next cycle
       looks like a start, and March data overwrites all eleven macros in traffic. A TAP
       reset does the same from the other side.
     - high
     - The start is a level. The ``clk`` side arms on a low level seen after its own reset
       and starts on the next high, and a falling level neither starts nor aborts a run
       (Memory BIST).
     - ``test=mbist``: ``rst_n``, ``jtag_trst_n`` and Test-Logic-Reset each alone after a
       finished run, with traffic
   * - 4
     - The macros forbid any access in the cycle before and after BIST_EN changes. At full
       load a functional access falls there most of the time, and port B then hands March
       data to the trellis.
     - high
     - A start is accepted only while the SPI soft reset holds the decoder, otherwise
       refused in MBIST_STATUS. The wrapper holds MEN low next to every BIST_EN change, the
       controller idles a cycle either side, and every channel restarts from start values
       after the run.
     - ``test=mbist`` (refused start while decoding, run under soft reset), SRAM model
       assertion in every run
   * - 5
     - A soft reset that clears the FIFO read pointer alone replays stale words. With
       ``rx_clk`` running before ``clk``, the write side fills the FIFO and counts drops
       while the read side is still in reset.
     - high
     - The soft reset never touches a pointer, and the read pointer follows the
       synchronised write pointer while it is set. A read-side-ready level, synchronised
       into ``rx_clk``, gates writes and the drop count (Clocks and resets).
     - ``test=resets``: soft reset in mid-traffic, ``rx_clk`` started before ``clk``, a word
       in the first cycle after each reset
   * - 6
     - A blanker mean at zero after reset, or decayed through a silent stretch, puts every
       symbol above the threshold. Blanked symbols never raise the mean, so the channel
       stays blanked.
     - high
     - ``BLANK_FLOOR`` bounds the threshold, the mean resets to ``BLANK_MEAN``, and a blanked
       symbol updates the mean with its magnitude clipped to the threshold (Impulse
       blanker).
     - model test of the threshold at nominal noise, ``test=silent``, ``test=resets``
   * - 7
     - A blanked impulse stays in the comb delay line, so the comb output 12 symbols later
       carries it unflagged and with full branch metrics.
     - medium
     - The delay line carries each symbol's blank flag, and the comb flag is the symbol's
       own flag or the delayed one (Comb).
     - ``test=impulses``: every byte correct or flagged as an erasure
   * - 8
     - The input pad passes a falling ``rx_clk`` edge 0.7 ns or more after the pin edge at
       the slow corner, and a rising data edge in as little as 0.13 ns, so hold at the
       falling-edge capture flops is negative at the slow corner and about zero at the fast
       corner.
     - high
     - About 0.7 ns of delay in front of the 16 falling-edge capture flops, counted in the
       hold-buffer share (Budgets).
     - timing, hold of the ``rx_*`` inputs in func at slow and fast
   * - 9
     - With data launched at a falling ``tx_clk`` edge, the output margin is about 0.1 ns
       once uncertainty and 5% OCV on about 4.9 ns of pad path on each side are taken.
     - medium
     - ``tx_clk`` comes from a divide-by-2 register on the falling edge of ``clk`` and rises
       10.95 ns after the data change. Multicycle 2/1 from ``clk`` to ``tx_clk``, held by an
       RTL assertion that the data registers change only on load cycles (Budgets).
     - timing of the outputs in func at slow and fast, the assertion in every run
   * - 10
     - The east edge has room for 17 pads below the keep-out, and 18 were planned there.
     - medium
     - The 15 outputs and one VSS sit below the keep-out, and VDD, the second VSS, IOVDD and
       IOVSS beside it (Floorplan).
     - the project's floorplan check (pin sides)
   * - 11
     - Pair writes stepped the FIFO's Gray write pointer by two codes, which a synchronised
       Gray pointer does not allow.
     - medium
     - Eight entries, each a word pair with a valid bit per word. The pointer advances by one
       on each rising ``rx_clk`` edge that carries a valid word.
     - crossings, ``test=workload``, ``test=backtoback``
   * - 12
     - The unit cell estimates add up to about 23,000 cells, not the planned 31,000, so the
       outline rests on a figure that the plan does not support.
     - medium
     - The estimates are stated as such. The first synthesis count decides, and the
       specification corrects the planned size if it is more than 10% off. Nothing is padded
       or cut.
     - first synthesis, in the runs record
   * - 13
     - MBIST done and the fail flags cross into ``jtag_tck`` through separate synchronisers,
       so the TAP can read done before a fail flag is set.
     - low
     - Done rises only after the fail flags are final.
     - ``test=mbist`` with a fault injected at the last compare
   * - 14
     - At the first PN511 positions the comb reference is data of the previous segment. The
       delay line also holds its entries at sync slots, so positions 12 to 15 compare with a
       recirculated entry. Both bias the comparator against the comb path.
     - low
     - Accumulate over positions 16 to 514 only, skipping blanked symbols, with the comb
       blank flag on the comb path (Path comparator).
     - model test of the decision near the switch point, ``test=margins``
   * - 15
     - A rising-edge flop that feeds a falling-edge flop of the same clock in a chain loses a
       shift stage.
     - low
     - Falling-edge flops sit behind a lockup latch on their own clock (Scan).
     - the project's floorplan check (chains), scan shift simulation
   * - 16
     - Utilization was defined two ways. The command's ``utilisation_pct`` counts the monitor
       and the whole core and reads about 5 points above the plan's figure.
     - low
     - The target is the specification's definition, measured by the project's floorplan
       check, and the command's figure is reported beside it (Floorplan).
     - the project's floorplan check on the routed design
   * - 17
     - The output bus was said to carry no test multiplexer, but EXTEST puts one on every
       output pad.
     - low
     - The EXTEST multiplexer is identical on ``tx_clk`` and the data outputs and is part of
       the output budget.
     - timing of the outputs in func, ``test=tap`` (EXTEST)

Specification review
--------------------

A second reading of the plan against the requirements gave the cases below. Each was worked
through the design as built and is fixed as shown.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Only ``jtag_trst_n`` and Test-Logic-Reset reset the TAP, so the chip can power up in
       EXTEST with the output bus driven from the boundary register.
     - high
     - The integration notes require ``jtag_trst_n`` low at every power-up, from the board's
       power-on reset or a pull-down that a tester overrides, and no pull-up on it.
     - ``test=tap``, which starts with ``jtag_trst_n`` low. Static timing cannot see this
       board rule.
   * - 2
     - On the direct path the postcoder uses the previous symbol's Z2. A blanked symbol at
       the end of a byte therefore corrupts the first bit of the next byte without
       flagging it.
     - medium
     - The blank history holds ``D + 1`` bits, and a direct-path dibit is also an erasure
       when the encoder's previous symbol was blanked (Erasures).
     - model test, ``test=impulses``
   * - 3
     - Reset does not clear the SRAMs, so after ``rst_n``, a soft reset or MBIST the first
       turns read old metrics and survivors, or March data, and put out wrong bytes.
     - high
     - A channel locks at its first field sync after reset. Each context's first turn uses
       the start values and reads zero survivors, and outputs before position 184 of that
       first segment are suppressed (Position and lock).
     - model test, ``test=resets``, ``test=mbist`` (decoder restart after a run)
   * - 4
     - A capture that pulses two domains relies on three tester clocks aligned within the
       50 ps hold uncertainty, or a flop can capture a value launched in the same pulse.
     - medium
     - Capture pulses one domain at a time, a pattern rule for test engineering. After a
       domain crossing a chain segment starts with a rising-edge flop, and falling-edge flops
       sit behind a latch on their own clock (Scan).
     - the project's chain check and the scan shift simulation, both passing on the final
       netlist of ``runs/signoff_freeze.rst``, where every chain ends on a rising-edge flop
   * - 5
     - On the comb path the precoder state follows the decisions, so one comb-path error
       inverts it, and the first direct-path bits after a switch come out inverted.
     - medium
     - At a comb-to-direct switch the context saves the sign of the encoder's last comb-path
       symbol, and that sign is loaded as the precoder state at the last old-path output
       (Postcoder and precoder state).
     - model test, ``test=switch``

The testbench runs named here pass on the RTL, and the model tests pass. The chain check, the
scan shift simulation and MBIST through the TAP pass on the final netlist. Timing rows rest on
the routed sign-off run of the frozen RTL (``runs/signoff_freeze.rst``), which gives their
figures.

Release 1.1 change review
-------------------------

Release 1.1 changes the blanker's mean update, so that long impulse bursts stay blanked (Impulse
blanker). The change's plan was reviewed in the same way against the requirements and the
specification, apart from the change's own design and before the RTL patch was committed. The cases worked were
bursts from the reset mean and from a steady level, across segment and field sync, across lock
and a comb-to-direct switch, at the largest factor and the smallest floor, a register write and
a soft reset in mid-burst, the level step, silence, trains of short impulses and saturation of
the mean. Six faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A burst of 499 symbols or more over positions 16 to 514 of a field sync segment, on a
       channel that needs the comb (interference 15, noise 3). Every term of both sums is
       skipped, both sums are 0, and the rule "comb when the comb sum is less" picks direct.
       The channel then decodes the next field on the direct path, with 8 to 91 wrong bytes
       and no erasure.
     - high
     - None in release 1.1. Keeping the choice when the direct sum is zero was tried and
       dropped, because a clean field also leaves both sums at zero and would then keep the
       comb, unlike release 1.0. A correct fix needs a flag for each channel (a register).
       Known limitations states the case.
     - ``test=levelstep``, whose channel 6 takes the burst and turns direct as Known
       limitations states, and the model test of that case
   * - 2
     - The threshold after a burst, for bursts longer than 128 symbols. It is
       ``3 * ((2048 + N) >> 5)`` after N blanked symbols: 240 (+25%) up to 543 symbols, 243
       (+26.6%) at 544, 285 at 1,000.
     - high
     - None in the rule, because any rise fast enough to follow a level step breaks 25% on a
       long enough burst. The specification states the bound, 512 symbols (48 us) from any
       steady mean of 64 and 543 from a mean of exactly 64.0.
     - model test of bursts of 543 and 544 symbols from the reset mean
   * - 3
     - A step of the level by four at ``BLANK_FACTOR`` 11 or 10, with clean data. The
       passing symbols of the lowest level hold the mean at 65, the threshold (178 at 2.75)
       stays below the second level (192), and three symbols in four stay blanked while no
       field sync comes. Release 1.0 followed the step in 10 to 35 symbols. (Over transmitted
       fields the model test found factor 11 following every step, after the next field sync
       at the latest, because the blanked PN511 symbols raise the mean.)
     - high
     - None in the rule, since a rise fast enough for 2.5 breaks the burst limit. The
       specification states that a level step is followed at ``BLANK_FACTOR`` 12 (3.0) and
       above, and lists the case under Known limitations.
     - model tests of the step at ``BLANK_FACTOR`` 11, 12 and 13, on clean data from the
       steady mean and over transmitted fields. The second fails, because factor 11 follows
       the step after the next field sync, or at once where the mean is 70 or more.
   * - 4
     - The figure of 512 symbols for a level step. A step shortly before or inside a field
       sync segment leaves the PN511 symbols at 320 blanked until ``3 * (mean >> 5)`` reaches
       320, 1,376 symbols from a mean of 64, and blanking ends up to 1,040 symbols after the
       step.
     - medium
     - The bound is 1,100 symbols, derived from the field sync case, for randomized data.
     - model test of 1,000 steps, half of them shortly before or inside a field sync
       segment, and ``test=levelstep``
   * - 5
     - The figure of 2,731 symbols for a constant magnitude of 448. The threshold uses
       ``mean >> 5``, so blanking ends when that reaches 150, after 2,752 symbols.
     - medium
     - The formula is ``(ceil(A / 3) - 64) * 32``.
     - model test of a constant magnitude of 448
   * - 6
     - Strong NTSC interference with no burst (interference 80, noise 3). Peaks are blanked,
       and from then on the mean differs from release 1.0's: ``BLANKED`` reads 40 against 34
       and erasures 48 against 42 over two fields. (The review's "60 and below agree" did not
       hold in the model test, where peaks are blanked from about interference 30.)
     - medium
     - None, since a lone peak cannot be told from the first symbol of a burst without more
       state. The specification states that release 1.1 matches release 1.0 while no symbol
       is blanked.
     - model test comparing the two releases at interference 80 and 60 with noise 3. It
       fails at 60, where peaks are blanked as well.
