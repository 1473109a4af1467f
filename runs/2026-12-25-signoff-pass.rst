Sign-off of the frozen RTL
==========================

The layout was rebuilt from synthesis after the configuration hand-over
change (commit ``def9f0c``) and its declaration fix (``a97b749``), and the
whole sign-off ran on it from the working tree of commit ``1029993`` with
``--record``. Every check passed:

::

    PASS  slack        36 of 36 items passed, 766 s
    PASS  clocks       16 of 16 items passed, 2434 s
    PASS  routing      6 of 6 items passed, 1523 s
    PASS  drc          3 of 3 items passed, 2131 s
    PASS  lvs          7 of 7 items passed, 846 s
    PASS  ir           2 of 2 items passed, 2251 s
    PASS  gatesim      24 of 24 items passed, 1892 s
    PASS  mutants      2 of 2 items passed, 2206 s
    PASS  rtl          7 of 7 items passed, 2406 s
    SIGNOFF PASS sccc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures against the previous sign-off (run 7, the RTL before the idle
take) are listed below. The change adds a few gates to the configuration
capture, and the layout moved only within the flow's own variation.

=================================  ===========  ===========
Figure                             Run 7        Run 8
=================================  ===========  ===========
Setup slack, func, SS              +35.6 ps     +43.9 ps
Hold slack, FF                     +6.2 ps      +7.2 ps
Clock skew (sign-off)              45.5 ps      61.1 ps
Port skew                          9.8 ps       9.7 ps
Clock-pin slew at TT               29.0 ps      25.6 ps
Synthesized cells                  62,460       62,423
Placed cells                       75,587       74,833
Cell area                          13,709 um2   13,637 um2
Utilization                        58.4%        58.1%
Wire length                        576,253 um   554,453 um
Power (workload)                   46.2 mW      45.4 mW
Static IR drop                     1.80%        1.74%
=================================  ===========  ===========

The following points were not checked or rest on estimates. The SRAMs have
typical-only timing and power views and no layout, so their paths, their
power and the IR drop are estimates, and DRC sees only their LEF pins. The
deck ran on 68 of the die's 340 windows of 10 um. IR drop is fed over the
block's own M9 supply pins, as the chip's grid will feed them, and leaves the
chip level's share of the drop to the chip. The hold slack at FF (+7.2 ps)
is thin; it was held by a 5 ps hold margin in the flow.

The project's own scripts on the same layout: the scan shift check passed on
all six chains (``make scan-check``), and the SLVT share is 0% of 74,833
cells (``make vt-share`` on the final DEF: LVT 14.3%, RVT 85.7%).
