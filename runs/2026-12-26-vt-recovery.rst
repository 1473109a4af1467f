ECO record, release 1.0
=======================

This record gives the Vt shares, leakage and slack of the Vt recovery ECO that
release 1.0 hands to chip integration. The frozen layout is run 10 and the ECO
run 11, both from one ``make signoff`` in a clean checkout of commit
``e50b9d1`` (run record "Closure from a clean checkout"). The method is the
one of the run record "Vt recovery ECO", with two changes: the hold guard is
12 ps in place of 5 ps, and the seven SRAM clock buffers are left out with the
rest of the clock network, which run 9 had swapped because its test for clock
drivers never matched.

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
LVT cells                        9,498 (12.3%)   4,617 (6.0%)
RVT cells                        67,749 (87.7%)  72,630 (94.0%)
All cells                        77,247          77,247
LVT leakage                      7.02 uW         3.66 uW
RVT leakage                      11.02 uW        11.38 uW
Standard-cell leakage            18.04 uW        15.04 uW
SRAM leakage (estimate)          903.00 uW       903.00 uW
Total leakage (estimate)         921.05 uW       918.03 uW
===============================  ==============  ==============

The swap took 9,490 LVT cells as candidates, left out seven that drive a clock
net and the lockup latch, and kept 4,881 swaps in 25 rounds. It gave back
1,136 cells. Standard-cell leakage fell by 17%, against 24% in run 9 with
6,595 swaps. The frozen layout of run 10 starts with fewer LVT cells than run
8's (9,498 against 10,724), so fewer were left to swap.

2. Slack
--------

The following table gives the worst slack of each mode and corner after the
swap (``make eco-check``, each mode with its own case analysis, sign-off's
parasitics of the frozen layout). Sign-off of the ECO level (run 11) read the
same: setup +19.4 ps at SS and hold +12.2 ps at FF.

=====  =======  ===========  ==========
Mode   Corner   Setup (ps)   Hold (ps)
=====  =======  ===========  ==========
func   SS       +19.4        +28.6
func   TT       +329.4       +17.6
func   FF       +424.7       +12.2
shift  SS       +4,470.0     +28.6
shift  TT       +4,511.8     +17.6
shift  FF       +4,535.4     +12.2
=====  =======  ===========  ==========

The ECO left no slew, capacitance or fanout violation. The frozen check of
run 11 found placement, pins, outline and every metal and via layer unchanged.

3. Sign-off
-----------

Run 11 gave ``SIGNOFF PASS sccc_dec_vt: 29 passed``, with the frozen check's
22 items among them. Its clock skew is 35.2 ps, port skew 16.7 ps, power
46.1 mW on the workload and static IR drop 1.75% (estimates, from the SRAMs'
typical views). The release run of this level is described in the run record
"Release 1.0".
