Release 1.0
===========

Release 1.0 hands chip integration the Vt recovery ECO of the layout built by
runs 10 and 11, from a clean checkout of commit ``e50b9d1`` (run record
"Closure from a clean checkout"). Runs 12 and 13 are ``signoff run
--release`` of each level on that build, with the checkout moved to commit
``e8f3395``, which adds the figure record of runs 10 and 11 and changes no
input of the layout. Their ``record`` check holds every figure to that
record.

1. Release runs
---------------

The release bars passed at both levels, and nothing was open. The verdicts
and some lines of the reports follow.

::

    run 12, level sccc_dec
    PASS  slack        36 of 36 items passed, 614 s
    PASS  clocks       16 of 16 items passed, 1469 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sccc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    run 13, level sccc_dec_vt
    PASS  slack        36 of 36 items passed, 753 s
    PASS  frozen       22 of 22 items passed, 772 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sccc_dec_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` holds no row. The checks that had nothing to judge are
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view),
``levels`` (no hardened block inside) and ``faults`` (none listed), and
``frozen`` at the frozen level, which freezes nothing.

2. Hand-off
-----------

``make handoff`` wrote every view from the ECO's routed database of run 11,
and ``make handoff-readback`` read each one back (run record "Hand-off views
of the Vt recovery ECO"). The abstract, both models, the functional SDC, the
LVS netlist and the GDS passed their read-back. The flat timing of the shift
SDC read setup 7.7 ps (SS) and 4.4 ps (FF) below sign-off on the lockup-latch
path, in the layout tool's timer, so that target ends with an error. The
failure stays listed as open.

3. Rebuild from the release
---------------------------

Runs 14 and 15 are a plain ``make signoff``, followed by ``make handoff``,
from a clean checkout of commit ``3f4faf3`` with ``build/`` linked to an empty
folder. Both levels gave ``SIGNOFF PASS``, with the ``record`` check holding
every figure to the record, every own check passed, and both targets ended
with exit 0. The final DEF of both levels and the hand-off's LEF, both
Liberty models, netlist and functional SDC are byte for byte those of runs 10
and 11. The GDS files differ, and were not compared further.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sccc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sccc_dec_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

4. Not run
----------

No top was routed to the abstract, and the GDS had no chip-level DRC or LVS.
The release runs used sign-off's sample of DRC windows, as runs 10 and 11 did.
