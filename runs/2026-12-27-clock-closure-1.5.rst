Clock closure of release 1.5
============================

Release 1.4 missed two of its clock targets. The clock report read 32.2 ps
of ``clk`` skew at SS over the 30 ps bound, and 10 hold buffers stood on
paths out of ``u_o2i_odd``. Its worst clock slew, 66.5 ps at SS, was held
to no limit. Release 1.5 builds the tree below the trunk's fixed levels on
estimates that follow extraction, corrects the leaves from routed arrivals,
limits clock-path slew to 60 ps and keeps release 1.4's SRAM branch
(specification, section 12.1). Runs 65 to 72 are the routed trials, and the
release build is in the run record "Release 1.5".

1. Cause
--------

The clock report of release 1.4 (Vt level, run 60) read:

::

    clock clk      mode func  corner slow    registers 20850  insertion  270.7 to  302.9 ps (mean  288.3)  skew  32.2 ps  worst slew  66.5 ps at clkbuf_leaf_4_clknet_trunk_column/A
    clock clk      mode func  corner typical registers 20850  insertion  198.2 to  226.7 ps (mean  213.9)  skew  28.5 ps  worst slew  60.0 ps at clkbuf_leaf_4_clknet_trunk_column/A
    clock clk      mode func  corner fast    registers 20850  insertion  158.5 to  185.1 ps (mean  172.8)  skew  26.6 ps  worst slew  58.5 ps at clkbuf_leaf_4_clknet_trunk_column/A

Each register's arrival at SS was read three ways on release 1.4's tree:
on the tree step's database with clock wires priced as M5 (the flow's
setting), on the same database with the kit's extraction rules, and on the
routed and extracted layout (clock report). The following table compares
the two estimates with the routed figure, register by register, after
removing each set's mean.

=================================  ===================  ===================  ===================
Arrival at SS                      Estimate, M5         Estimate, rules      Routed
=================================  ===================  ===================  ===================
Range (ps)                         289.9 to 314.4       270.4 to 301.3       270.7 to 302.9
Mean (ps)                          303.1                288.5                288.4
Deviation from routed (sd, ps)     3.0                  1.7                  0
Largest deviation (ps)             -13.0, +12.3         -5.0, +7.4           0
Correlation with routed            0.70                 0.92                 1
=================================  ===================  ===================  ===================

The earliest and latest leaves show where the estimate failed. The leaves
of the clock gate behind ``u_permute`` read 5.7 to 11.6 ps early on the M5
estimate and 15.3 to 17.7 ps early once routed, those behind ``u_fetch``
1.4 to 5.0 ps late and 13.3 to 14.1 ps late. The rules foretold both
groups (15.8 to 18.1 ps early, 6.9 to 11.2 ps late). The routed clock wire
of release 1.4 lies 8.8% on M2, 27.0% on M3, 23.4% on M4, 12.9% on M5,
16.1% on M6 and 11.8% on M7 (58.3 mm), and M2 and M3 have 2.4 and 1.9 times
the resistance of M5 per micron, so a leaf's error follows how much of its
wire the router takes down.

The same estimate read the registers' clocks 14.7 ps late on average, so
the hold repair of the tree step and of global routing read the paths out
of the SRAMs 15 ps shorter on hold than they were. On release 1.4's routed
layout the paths out of ``u_o2i_odd`` kept 34.0 ps of hold at SS with the
10 buffers, where 20 ps is the margin. Sign-off's own skew figure (26.4 ps)
covers the same 20,850 registers on sign-off's extraction, which read them
2 to 6 ps closer together than the flow's (section 3).

2. Plan
-------

The plan is in specification section 12.1 and was reviewed before its
scripts landed (design review, section 9, findings 51 to 56).

- Wire estimate: the tree step and the repair after global routing read the
  kit's extraction rules through the tool include's estimate hook.
- Leaf correction: after detailed routing a flow stage extracts the layout,
  finds the 22 ps window of SS late arrivals that holds the most registers,
  and sizes cells of the builder's trees whose registers lie to one side of
  it, under a 54 ps slew guard, then routes them as an ECO, extracts again
  and makes a second pass.
- Clock slew: 60 ps on every clock-path pin in both modes' constraints; the
  tree step sizes clock cells whose loads read over 54 ps at SS.
- The clock report fails on skew over 30 ps as on slew over the limit, and
  both checks fail on a layout whose column tree is swapped for RVT
  (``make clock-report-selftest``: 81.2 ps of skew and 63.5 ps of slew at
  SS).
- The SRAM branch of release 1.4 is kept, because its leads lie inside the
  window at FF and at SS once the estimate is right.

3. Trials
---------

Each trial ran the flow from the netlist to the final layout of the frozen
level in about five minutes and was read by the clock report. Sign-off's
power and timing groups, which take about 20 minutes, read run 72 in full
and run 70 in its timing groups; runs 65 to 69 and 71 were judged by the
clock report alone, and figures that were not read stand as n/a. The following table gives them in order. Skew is the clock
report's at SS, TT and FF; hold buffers are all of the layout's, of which
SRAM pin those at an SRAM's pins.

====  ===========================================  ==================  =========  ===========  ========  ===========
Run   Change                                       Skew SS/TT/FF (ps)  Worst      Lead at FF   SRAM-pin  Hold
                                                                       slew SS    (ps)         buffers   buffers
====  ===========================================  ==================  =========  ===========  ========  ===========
65    Rules in the tree step; SRAM branch one      32.0 / 23.5 / 21.3  60.4       45.0 - 50.7  7         1,386
      BUFx12f stage later
66    BUFx4f tap in place of the later branch      30.9 / n/a / 20.7   57.3       51.6 - 56.8  0         1,362
67    Release 1.4's branch; leaf correction,       30.1 / 23.0 / 21.4  57.7       55.4 - 60.8  0         1,359
      26 ps window, one size step
68    BUFx6f tap; as run 67                        32.2 / 23.8 / 20.7  60.6       54.4 - 60.0  0         1,358
69    Trunk nets at twice width and spacing;       27.6 / 21.4 / 19.2  57.3       63.2 - 68.0  2         1,753
      every size tried
70    No trunk rule; slew sizing at the tree       28.2 / 21.7 / 20.6  56.8       n/a          3         1,362
      step; 22 ps window, slew guard
71    Rules at global routing; second pass         25.3 / 19.7 / 19.4  58.3       56.3 - 61.2  0         1,193
72    Guard on the driver's slew too (release      25.3 / 19.7 / 19.4  58.3       56.3 - 61.2  0         1,193
      scripts, eight threads)
====  ===========================================  ==================  =========  ===========  ========  ===========

Runs 65, 66 and 68 moved the SRAM branch. One BUFx12f stage more (run 65)
brought the leads below the window's lower edge, and hold repair padded the
inputs of three SRAMs with seven buffers. A smaller tap moved the leads by
only 1 to 4 ps, because the tap drives a single BUFx24 input and its delay
is mostly wire. With release 1.4's branch (run 67) each SRAM had at least
9.9 ps to its own lower edge at FF and 17.9 ps to its upper edge at SS
(specification, section 12.1).

Run 69 gave the trunk's three long nets a rule of twice the width and
spacing from M4 up, to lower the slew at the side buffers' inputs. That
slew stayed at 57.3 ps, while the builder built its trees 7 ps later
(mean insertion at SS 291.5 ps in the clock report), the SRAMs led by
5 ps more, and hold repair added 390 buffers, two of them at SRAM pins. The
rule was dropped.

Run 70 showed that the repair after global routing still padded paths on
the platform's wire values: 226 hold buffers for 352 ends, three of them on
paths out of ``u_i2o_odd``. With the rules there too (run 71) it padded 79
ends with 57 buffers, and no SRAM pin. Run 70 also showed that rerouting
the sized cells moved arrivals again (25.4 ps before, 28.2 ps after, late
at SS in the flow's extraction), so run 71 added the second pass. The
stage's lines of run 72 read:

::

    Clock leaves: 20850 registers, spread 47.8 ps at SS, 647 outside a 22.0 ps window
    Clock leaves: 50 buffers sized, spread 47.8 -> 25.2 ps at SS, 31 registers outside the window
    Clock leaves after routing, pass 1: spread 25.9 ps at SS, 45 registers outside the window, worst slew 48.6 ps at the sized cells' loads
    Clock leaves: 5 buffers sized, spread 25.9 -> 25.0 ps at SS, 16 registers outside the window
    Clock leaves after routing, pass 2: spread 25.0 ps at SS, 16 registers outside the window, worst slew 34.3 ps at the sized cells' loads
    Clock leaves: 55 cells sized in all

Figures of this stage are late arrivals (5% derate); the clock report's are
midway between early and late. The spread before correction (47.8 ps,
against 34.8 ps in run 67) was not traced register by register. After the
first pass's sizing one register still read 315.8 ps, behind a subwindow
store's gate in tile 2, and none did after the rerouting.

4. Release 1.4 against release 1.5
----------------------------------

The following table compares the two releases by corner. The clock report's
figures are those of the frozen level (runs 59 and 73), sign-off's those of
runs 59 and 73; hold buffers and clock power by part come from ``make
power-report`` on the Vt level (runs 60 and 74). Times are in ps.

===================================  ======================  ======================
Figure                               Release 1.4             Release 1.5
===================================  ======================  ======================
Skew, clock report, SS / TT / FF     32.2 / 28.5 / 26.6      25.3 / 19.7 / 19.4
Skew, sign-off, SS / TT / FF         26.4 / 23.0 / 22.0      26.8 / 22.1 / 21.0
Insertion, clock report, SS          270.7 to 302.9 (288.4)  274.0 to 299.3 (284.7)
Insertion, clock report, TT          198.2 to 226.7 (213.9)  200.5 to 220.2 (210.6)
Insertion, clock report, FF          158.5 to 185.1 (172.8)  158.6 to 178.0 (169.9)
Mean insertion, sign-off, SS/TT/FF   283.9 / 210.0 / 168.9   280.7 / 206.9 / 166.2
Worst clock slew, SS                 66.5 at a column leaf   58.3 at the root buffer
                                     buffer's input          behind ``u_i2o_odd``'s
                                                             gate
Worst clock slew, TT / FF            60.0 / 58.5             52.0 / 50.2 (side
                                                             buffer's input)
``ring_clk`` skew, SS                11.7                    9.1
===================================  ======================  ======================

The SRAMs lead the register mean at FF and at SS as follows (clock report,
frozen level, in ps).

================  ===========  ===========  ===========  ===========
SRAM              1.4, FF      1.4, SS      1.5, FF      1.5, SS
================  ===========  ===========  ===========  ===========
``u_chbuf_0``     61.3         99.2         58.5         95.4
``u_chbuf_1``     59.3         96.7         56.3         92.9
``u_i2o_even``    64.8         102.8        59.7         94.8
``u_i2o_odd``     63.7         100.3        61.2         98.0
``u_o2i_even``    63.2         100.2        59.6         96.4
``u_o2i_odd``     63.6         101.9        59.6         96.8
``u_phase``       63.1         100.5        60.7         97.3
================  ===========  ===========  ===========  ===========

Hold buffers by class of their chain and the clock network's power by part
of the tree follow (``make power-report``, Vt level, power at TT on the
workload).

===================================  ===========  ===========
Figure                               Release 1.4  Release 1.5
===================================  ===========  ===========
Hold buffers, scan shift             721          705
Hold buffers, register paths         81           32
Hold buffers, port                   620          456
Hold buffers, SRAM pin               10           0
Hold buffers, all                    1,432        1,193
Clock power, full rate               1.428 mW     1.357 mW
Clock power, behind an engine gate   1.549 mW     1.647 mW
Clock power, behind a register gate  0.535 mW     0.491 mW
Clock power, ``ring_clk``            0.017 mW     0.012 mW
Clock network                        3.529 mW     3.507 mW
===================================  ===========  ===========

The tree below the engine gates draws 0.10 mW more and the leaves behind
register gates 0.04 mW less. The two causes at hand, the 55 cells that the
leaf correction sized and the leaves' aim of 46.2 ps, were not separated.
The hold buffers fell by 239, 164 of them at ports; in the trials the
repair after global routing placed 57 buffers with the estimate of the
extraction rules and 226 without it (runs 71 and 70).

5. Not done
-----------

- The worst clock slew, 58.3 ps at SS at the input of the root buffer
  behind ``u_i2o_odd``'s gate in runs 71 and 72, has 1.7 ps to the limit.
  The tree step sized that gate's load to 54 ps on the estimate, which read
  about 4 ps low there. The leaf correction guards only the cells it sizes
  and their drivers.
- The side buffers' inputs read 57.3 to 57.7 ps at SS in every trial; the
  trunk's root is already the largest buffer and stays as planned.
- The correction works on SS alone, and the skews at TT and FF follow it
  (section 3 of the specification's review, finding 52).
