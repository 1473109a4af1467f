ECO record, release 1.1
=======================

This record gives the Vt shares, leakage and slack of the Vt recovery ECO that
release 1.1 hands to chip integration. The frozen layout is run 28 and the ECO
run 29, both from one ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit ``866d390``. The method, margins and guards are those of
release 1.0 (ECO record, release 1.0): 50 ps of setup slack on every path
through a swapped cell, guards of 20 ps of setup and 12 ps of hold, and no
swap of a cell that drives a clock net.

1. Vt shares and leakage
------------------------

The following table gives the figures before and after the swap (``make
eco-report``). Leakage is at TT, 25 C, from the typical libraries with no
workload. The SRAM figure comes from the kit's typical-only placeholder
views, so it and the total are estimates.

===============================  ==============  ==============
Figure                           Frozen          ECO
===============================  ==============  ==============
SLVT cells                       0 (0.0%)        0 (0.0%)
LVT cells                        10,210 (14.9%)  3,845 (5.6%)
RVT cells                        58,263 (85.1%)  64,628 (94.4%)
All cells                        68,473          68,473
LVT leakage                      7.78 uW         3.13 uW
RVT leakage                      9.85 uW         10.33 uW
Standard-cell leakage            17.63 uW        13.46 uW
SRAM leakage (estimate)          903.00 uW       903.00 uW
Total leakage (estimate)         920.63 uW       916.46 uW
===============================  ==============  ==============

The swap took 10,202 LVT cells as candidates, left out seven that drive a
clock net, and kept 6,365 swaps in 31 rounds, giving back 1,218 cells that
broke a guard. Standard-cell leakage fell by 24%, against 17% in release 1.0.
The frozen layout has more setup slack than release 1.0's (+70.3 against
+42.6 ps), so more of its LVT cells could be swapped.

2. Slack
--------

The following table gives the worst slack of each mode and corner after the
swap (``make eco-check``, each mode with its own case analysis, sign-off's
parasitics of the frozen layout).

=====  =======  ===========  ==========
Mode   Corner   Setup (ps)   Hold (ps)
=====  =======  ===========  ==========
func   SS       +20.3        +42.4
func   TT       +332.5       +27.9
func   FF       +424.5       +14.5
shift  SS       +4,449.2     +42.4
shift  TT       +4,494.5     +27.9
shift  FF       +4,522.1     +14.5
=====  =======  ===========  ==========

The ECO left no slew, capacitance or fanout violation.

3. Sign-off
-----------

Run 29 gave ``SIGNOFF PASS sccc_dec_vt: 29 passed``, with the frozen check's
22 items among them, which found placement, pins, outline and every metal
and via layer unchanged. It read setup +20.6 ps at SS and hold +14.6 ps at
FF, clock skew 33.1 ps, port skew 19.1 ps, power 34.8 mW on the workload and
static IR drop 1.45% (estimates, from the SRAMs' typical views). The
standard cells drew 14.25 mW of it (4.05 clock network, 5.75 sequential,
4.45 combinational), against 16.99 mW in release 1.0.
