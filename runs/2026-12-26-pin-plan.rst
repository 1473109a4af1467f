Signal pins fixed at release 1.0
================================

The demodulator bank that abuts the north edge is built to the pin positions
of release 1.0. Until this run, the floorplan gave each edge a region and the
pin placer ordered the pins inside it on every run, so a new layout could move
a pin. The floorplan now draws all 233 signal pins from a pin plan written from
the release 1.0 layout (the frozen level's final DEF), and marks them fixed.
``place_pins`` then finds no pin to place and leaves them.

``place_pin`` was tried first. It draws a pin of even size about its centre,
and the release has M6 and M7 pins 69 nm long, so it gave 70 nm pins, with the
north ones 1 nm past the die edge. The shapes are therefore drawn as planned
through the database.

1. Run
------

Run 16 is ``make final`` with ``NUM_CORES=4`` on the layout inputs of commit
``1543682``, from synthesis on. Synthesis gave the netlist of the release
build byte for byte. The I/O placement step read as follows.

::

    Pins: 233 signal pins fixed at the pin plan
    [INFO PPL-0002] Number of I/O             0

The following table compares the run with the release 1.0 layout.

========================================  ===================  ===================
Item                                      Release 1.0          Run 16
========================================  ===================  ===================
Signal pins, layer and rectangle          233                  233, all identical
Pin status in the DEF                     ``PLACED``           ``FIXED``
Placed DEF, every other line              reference            identical
Final DEF, every other line               reference            identical
Worst setup and hold (flow estimate)      +30.1 ps, +12.5 ps   +30.1 ps, +12.5 ps
========================================  ===================  ===================

2. Checks
---------

``make check-floorplan`` passed every item on the placed layout, among them
the new one.

::

    PASS  233 signal pins on their edge, span and layer (0 not: )
    PASS  233 signal pins fixed on the layer and rectangle of the pin plan (0 not: )
    CHECK PASS

``make check-floorplan-selftest`` passed. Its copy of the layout with ``clk``
moved 0.908 um along the north edge failed on the new item alone.

::

    FAIL  233 signal pins fixed on the layer and rectangle of the pin plan (1 not: {clk (M5 171.988 96.306)})
    CHECK FAIL: 1 targets missed

The abstract check compares every signal pin with the plan. The release 1.0
LEF passed it with 233 pins, and the abstract of ``handoff-check-selftest``,
with ``ring_clk`` 1 um down the west edge, failed on that pin.

::

    FAIL  ring_clk lies at M6 0.000 62.744 0.069 62.776, the pin plan gives M6 0.000 63.744 0.069 63.776

``make flow-ci``, ``equivalence-ci``, ``signoff-early`` and
``check-constraints-selftest`` passed. ``make handoff-readback``, run on the
release 1.0 hand-off views, passed the new pin item and gave the known shift
setup differences of the record of the hand-off (7.73 ps at SS, 4.40 ps at
FF), so it still ends with an error.

3. Not run
----------

Neither level was signed off on this layout, and no new hand-off views were
written, since the final DEF repeats the release's. The abstract check ran on
the release 1.0 LEF only.
