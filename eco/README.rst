Release 1.1 ECO
===============

Release 1.1 changed one rule of the impulse blanker, so that long bursts stay blanked, as a
functional ECO on release 1.0's final database. The files here made it: the RTL and test
patches, the copy, the gate-level difference, the ECO and repair stages, the layout picture and
their make rules (``eco.mk``). Its sign-off configuration is ``signoff/granville_eco.toml``.

The design has since taken both patches into its own sources, and the current layout is a new
run of the whole flow, so neither the build nor CI uses these files. They run at commit 8036189,
where ``make eco-gds`` builds release 1.1 on release 1.0's database and ``make signoff`` signs
off both (run ``release_1_1``). ``eco_image.py`` drew ``doc/granville_eco.png``, the layout of
release 1.1 with the ECO's new cells marked.

No register, port, pin or clock changed, so the scan chains, the clock tree, the pad ring and
the interface were release 1.0's.

Change
------

In release 1.0 the mean's next value chose among three sums: the magnitude, the floor and the
product term, each clipped by the threshold. Release 1.1 keeps the magnitude sum for a symbol
that is not blanked and gives a blanked symbol the mean plus one, saturating. The floor and
product sums, with their multiplier, go. The sum that forms ``ceil(mean / 16)`` is one bit
wider, because the mean now reaches 16383, where release 1.0's 14-bit sum would wrap.

The patch to the RTL and the patch to the bench, cases and model are kept apart from release
1.0's sources. The build applies both to a copy, which has its own design description, cases
and synthesis.

ECO stage
---------

The patched copy is synthesized with release 1.0's settings, and only the blanker's module
differs in function from release 1.0's synthesis. Its gate-level change is found by simulating both
versions of the module on the same random values of its inputs and register outputs. Walking
back from each register input and module output of the new version, a net whose values equal
an old net's is taken from the old logic, and only the cells above it are new. The patched
module is then proved equal to the new synthesis with the registers cut out (Yosys SAT), and a
counterexample joins the vectors until the proof holds. Every register keeps its name and its
place.

The ECO stage on release 1.0's final database then:

* removes the metal fill and the row fill cells
* gives each changed register input's net its new driver, so that the net keeps its wiring
  and its repair buffers
* adds the new cells, and removes every cell of the module, repair buffers included, that
  nothing reads any more
* puts the new loads of a net that would exceed the fanout limit of eight behind buffers
* places each new cell at the mean of the pins it connects and legalizes the new cells alone,
  with every other cell locked
* routes only the nets whose pins changed (global route in incremental mode, then detailed
  route with the antenna repair of the flow)
* repairs setup and hold on the extracted routing by sizing new cells and by buffering, with
  every other cell locked and given its own size back
* fills again and writes the GDS with seal ring and fill through the flow's own finish stages

The base has no spare cells, so the ECO changes the base layers where new cells sit.

Targets
-------

The change list gives the ECO's own targets, which its sign-off checks on the frozen figures
against release 1.0's final database:

* ``cells_moved``: 0. Every cell of release 1.0 that stays is locked.
* ``cells_added``: the blanker's 281 new cells and the buffers that keep every net within the
  kit's fanout limit of eight (23, where the new cells read nets that repair had already
  split into groups of eight), with room for a few buffers of setup and hold repair. The bound
  is 330.
* ``nets_rerouted``: the 548 nets whose pins change, and the neighbours that the detailed
  router rips up and routes again to make room, about one for each. The bound is 1,200.

Ports, pins, pin order, the outline, the placement of every other cell and the clock tree
are held to release 1.0's. The removed cells and the row fill cells around the new ones are
left out of the placement comparison. The ECO keeps the limits of release 1.0.
