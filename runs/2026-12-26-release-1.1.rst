Release 1.1
===========

Release 1.1 hands chip integration the Vt recovery ECO of the layout built by
runs 28 and 29, from a clean checkout of commit ``866d390`` (run record "Power
recovery of release 1.1"). Runs 30 and 31 are ``signoff run --release`` of
each level on that build, in the same checkout with the figure record of runs
28 and 29, which changes no input of the layout. Their ``record`` check holds
every figure to that record.

1. Release runs
---------------

The release bars passed at both levels, and nothing was open. The verdicts
and some lines of the reports follow.

::

    run 30, level sccc_dec
    PASS  slack        36 of 36 items passed, 580 s
    PASS  clocks       16 of 16 items passed, 1636 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sccc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    run 31, level sccc_dec_vt
    PASS  slack        36 of 36 items passed, 431 s
    PASS  frozen       22 of 22 items passed, 534 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sccc_dec_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` holds no row. The checks that had nothing to judge are
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view),
``levels`` (no hardened block inside) and ``faults`` (none listed), and
``frozen`` at the frozen level, which freezes nothing.

2. Hand-off
-----------

``make handoff`` wrote every view from the ECO's routed database of run 29,
and ``make handoff-readback`` read each one back. The abstract's 233 signal
pins match the pin plan, and so release 1.0's pins, to the nanometre. Both
models' 864 port figures lie within 5 ps of the block's, the functional SDC
gives sign-off's slack at SS, TT and FF, and the LVS netlist and the GDS passed
their read-back. The flat timing of the shift SDC read setup 3.5 ps below
sign-off at SS on the lockup-latch path (4.45 ns of slack), against a limit of
2 ps, so that target ends with an error; at FF it now agrees within 1.5 ps.
The failure stays listed as open. ``make handoff-check-selftest`` and ``make
handoff-readback-selftest`` passed on this build, each of its planted faults
failing.

::

    PASS  233 signal pins on the layer and rectangle of the pin plan
    PASS  SS: 432 port figures within 5.0 ps of the block's, every pin shaped and on the edge
    PASS  FF: 432 port figures within 5.0 ps of the block's, every pin shaped and on the edge
    shift SS setup  4449.23 ps, sign-off  4452.76 ps, difference -3.52 ps
    FAIL  shift SS setup: more than 2 ps from sign-off

3. Timing
---------

``make signoff`` of runs 28 and 29 took 71 minutes (4,261 s), with ``make
handoff`` and its read-back running beside the ECO's sign-off. ``make
handoff`` took 66 s. The release runs took 1,839 s (run 30, beside the
landing checks) and 1,314 s (run 31).
