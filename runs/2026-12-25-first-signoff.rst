First sign-off of the routed layout
===================================

The whole sign-off ran once on the first routed layout (commit 6d5e344 with
the clock report of b037d54), from the final DEF and the merged GDS. Every
check of timing and layout passed. The run failed on three items of the
project's configuration and left the mutants open.

::

    PASS  slack        36 of 36 items passed, 720 s
    PASS  lvs          7 of 7 items passed, 856 s
    PASS  routing      6 of 6 items passed, 1878 s
    PASS  drc          3 of 3 items passed, 1934 s
            note: 30840 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  clocks       16 of 16 items passed, 2037 s
    PASS  ir           2 of 2 items passed, 2073 s
    FAIL  structure    5 of 6 items passed, 82 s
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
    FAIL  crossings    1 of 2 items passed, 324 s
            fail unlisted/func: 58 crossings with no [[crossing]] entry: rst_n (asynchronous)
            to u_reset.u_sync.first_stage (clk), u_config.ack (clk) to u_ring.u_ack_sync.first_stage
            (ring_clk), u_config.loaded (clk) to u_ring.u_loaded_sync.first_stage (ring_clk) and 6 more.
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sccc_dec: run once with --record, and commit it
    SIGNOFF FAIL sccc_dec (not signed off): 25 passed; failed: structure, crossings, record; open: mutants

1. Timing
---------

Slack at each mode and corner, with extracted parasitics and the
specification's derates, is given below. SRAM paths rest on the typical
SRAM views and are estimates.

=======  ======  ============  ===========
Mode     Corner  Setup (ps)    Hold (ps)
=======  ======  ============  ===========
func     SS      +35.6         +20.4
func     TT      +351.0        +13.3
func     FF      +433.2        +6.2
shift    SS      +4,442.5      +20.4
shift    TT      +4,488.6      +13.3
shift    FF      +4,516.4      +6.2
=======  ======  ============  ===========

No endpoint fails, so the total negative slack is zero in every mode and
corner. The flow's own estimate at the end was +26.6 ps of setup slack at
SS, 9 ps below the sign-off figure.

2. Clocks, layout and power
---------------------------

The main figures of the run are listed below.

===============================  ======================================
Figure                           Value
===============================  ======================================
``clk`` mean arrival             382 ps (SS), 270 ps (TT), 207 ps (FF)
``ring_clk`` mean arrival        168 ps (SS), 117 ps (TT), 89 ps (FF)
Clock skew (sign-off)            45.5 ps
Port skew                        9.8 ps
Clock-pin slew at TT             29.0 ps (limit 60 ps)
Placed cells                     75,587 (SLVT 0%, LVT 12.2%, RVT 87.8%)
Cell area                        13,709 um2
Utilization                      58.4%
Wire length                      576,253 um, 721,494 vias
Router and DRC violations        0 and 0
Static IR drop                   1.80% (12.6 mV) at 46.2 mW
===============================  ======================================

The project's clock report agrees: at SS the ``clk`` registers lie between
376 and 424 ps (47 ps apart), the worst clock-pin slew is 62.5 ps at a
clock gate, and the SRAM clock pins arrive 19 to 30 ps after the register
mean. The SDC sets no clock slew limit.

3. Failures and fixes
---------------------

``structure``: the lockup latch that the scan stitch puts where a chain
passes from ``ring_clk`` to ``clk`` was not listed. It is now allowed in
the sign-off configuration, and the structure check passes on its own.

``crossings``: none of the crossings has a ``[[crossing]]`` entry yet. They
are the four two-flop synchronizers into the ring node, the reset
synchronizer on ``rst_n``, the core resets into the ring node, and the
configuration words from the ring node into the core, which stay stable
while their request is synchronized. The entries and their reasons belong
with the crossing design and stand in the open items.

``record``: the project had no record of its sign-off figures. A second
whole run with ``--record`` (commit 71d606d) wrote it. That run passed
every check but the crossings, with the same slack, area and wire length
as the first.

4. Not run or not judged
------------------------

The deck ran on 68 of the die's 340 windows. Levels and faults were not
applicable. The SRAMs are black boxes in DRC and LVS, and their power and
timing come from typical views, so IR drop and SRAM paths are estimates.
