Release 1.3
===========

Release 1.3 puts 1,140 spare cells into the base layers of ``sccc_dec``, and
on the routed database of its Vt level makes the memory schedule of the
specification, section 7.4, as a metal-only change, the new level
``sccc_dec_metal``, which chip integration now takes. Runs 48, 49 and 50 are
one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``4331d8a``: the frozen level, the Vt recovery ECO and the metal-only ECO,
each with its sign-off, and the project's own checks. Runs 51 to 53 are
``signoff run --release`` of each level on that build.

1. Spare cells
--------------

The flow places the spares after global placement (``flow/spare_cells.tcl``,
specification 12.4). The next table gives the plan and the measured figures
of run 48 (``make spare-report``).

==========================================  ================  ======================
Figure                                      Plan              Run 48
==========================================  ================  ======================
Clusters                                    grid, 32.4 x      95, 13 moved off a
                                            11.34 um          macro, none added
Cells, each of 10 kinds / INVx1             95 / 190          95 / 190
Cells in all                                1,140             1,140
Area                                        94 um2            94.2 um2 (0.74%)
Leakage at TT, 25 C                         small             0.10 uW
Largest distance to a spare of each kind    25 um             19.0 to 20.8 um
Placed utilization (floorplan check)        54% +/- 1%        53.8%
==========================================  ================  ======================

Legalization moved the spares by 0.5 um on average and 2.5 um at most. Every
spare kept its tie and dont_touch to the final database, and the repair steps
left the 95 tie nets alone (RSZ-9918). The Vt recovery ECO leaves them as
they are, since they are RVT and dont_touch.

2. Hold after routing
---------------------

With the spares, sign-off read hold at FF 9.6 ps (run 44), below the block's
floor of 10 ps. The worst path is a scan hop from ``u_i2o_even.read_returned``
to ``u_chbuf_0.read_data[15]/SI``, whose capture clock passes the channel
buffer's clock gate 22 ps after the launch. The global routes had given it
20 ps or more, so the repair after global routing left it alone, and routing
and extraction took 11 ps. The flow now extracts the routed layout and puts a
hold buffer at every end below 12 ps (``flow/route_hold.tcl``, specification
12.1), placed and routed as an ECO with every other cell in place. In run 45
it put two buffers at the two ends below 12 ps (9.5 and 10.9 ps) and routed
four nets again, with no DRC marker, and sign-off read hold 15.4 ps.

::

    Post-route hold, round 1: 2 ends below 12.0 ps
      u_chbuf_0.read_data[15]$_DFFE_PP_/SI                            9.5 ps
      g_tile[0].u_inner.symbol_q[12]$_DFF_P_/SI                      10.9 ps
    Post-route hold, round 1: 2 buffers, 4 nets routed again
    Post-route hold, round 2: 0 ends below 12.0 ps

3. Sign-off
-----------

Every level passed, and the project's own checks passed in the same run.
Some lines of the reports follow.

::

    run 48, level sccc_dec
    PASS  slack        36 of 36 items passed, 692 s
    PASS  clocks       16 of 16 items passed, 1376 s
    PASS  power        4 of 4 items passed, 1590 s
    SIGNOFF PASS sccc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    run 49, level sccc_dec_vt
    PASS  frozen       22 of 22 items passed, 500 s
    PASS  slack        36 of 36 items passed, 372 s
    SIGNOFF PASS sccc_dec_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    run 50, level sccc_dec_metal
    PASS  frozen       4 of 4 items passed, 492 s
    PASS  equiv        6 of 6 items passed, 680 s
    SIGNOFF PASS sccc_dec_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``record`` check wrote the figures and compared none, as ``--record``
does. The whole ``make signoff`` took 6,055 s (101 minutes).

4. Targets
----------

The next table holds release 1.3 to every figure of release 1.2, as its plan
asks.

===========================================  =====================  ==============================  =======
Target                                       Limit                  Run 48 to 50                    Status
===========================================  =====================  ==============================  =======
Setup at SS, frozen level                    at least +70.3 ps      +89.0 ps                        met
Setup at SS, after the Vt recovery ECO       at least +20 ps        +20.3 ps                        met
Setup at SS, metal level                     at least +20 ps        +20.3 ps                        met
Hold at FF, every level                      at least +10 ps        +15.4 ps                        met
Clock skew at SS, TT and FF                  30 ps                  sign-off 26.6; clock report     met
                                                                    28.0, 21.1 and 24.3 ps
Mean ``clk`` insertion at SS                 340 ps                 298.8 ps sign-off, 305.0 ps     met
                                                                    clock report
Port and SRAM-pin hold buffers               at most 1,439          672 (port 672, SRAM pin 0)      met
Standard-cell power at ``sccc_dec_vt``       13.86 mW + 0.0001      14.16 mW                        missed
RVT share after the Vt recovery ECO          at least 35%           91.7%                           met
SLVT share                                   at most 25%            0%                              met
Outline                                      337.392 x 96.390 um    the same                        met
Signal pins on the pin plan                  233                    233                             met
LEF pins                                     release 1.2's          equal, line for line            met
===========================================  =====================  ==============================  =======

The clock report's figures are those of the metal level's layout, with the
report's own extraction. The spares' own leakage is 0.10 uW, so the power
limit is 13.8601 mW.

5. Standard-cell power
----------------------

Standard-cell power at ``sccc_dec_vt`` is 14.16 mW (clock network 4.03,
sequential 5.77, combinational 4.36), 0.30 mW above release 1.2's 13.86 mW,
and the target is missed. The spares themselves draw leakage alone. The
difference lies in the clock network (+0.26 mW): on the layout with spares
the tree builder split the top of the ``clk`` tree differently and gave it
one more level. The following table gives the clock nets by level, from the
root (``make clock-tree-image``).

==========  ==============  ==================
Level       Release 1.2     Release 1.3
==========  ==============  ==================
0 to 3      1, 1, 3, 13     1, 1, 2, 4
4 to 6      26, 111, 416    16, 23, 69
7 to 10     978, 870, 26    357, 820, 1174, 41
Nets, wire  2,445, 59.9 mm  2,508, 60.5 mm
==========  ==============  ==================

The builder made 1,760 ``clk`` buffers in place of 1,697, 16 more BUFx24 and
11 more BUFx12f, with paths of 8 to 10 levels in place of 7 to 9, and the mean
insertion at SS rose from 282.9 to 298.8 ps. The netlist and the flow's
settings before the tree are those of release 1.2 but for the spares, whose
legalization moved the cells around them. Why the builder split the top of
the tree differently for that spread of sinks was not traced in this release.
A trunk split fixed by the clock plan, as for the SRAM branch, is the next
step, and the item stays open.

6. Release 1.2 against release 1.3
----------------------------------

The next table compares the two releases at level ``sccc_dec_vt`` unless a
row names another level.

===============================  ================  ================
Figure                           Release 1.2       Release 1.3
===============================  ================  ================
Mean ``clk`` insertion, SS       282.9 ps          298.8 ps
Mean ``clk`` insertion, TT / FF  209.4 / 168.7 ps  221.3 / 178.6 ps
Clock skew (sign-off)            23.9 ps           26.6 ps
Tree levels, pin to flip-flop    7 to 9            8 to 10
Clock tree buffers, both clocks  1,736             1,801
SRAM lead at FF                  61 to 66 ps       49 to 53 ps
Hold buffers, scan shift         715               692
Hold buffers, register paths     34                87
Hold buffers, port               669               672
Hold buffers, SRAM pin           0                 0
Hold buffers, other              2                 8
Clock network power              3.77 mW           4.03 mW
Sequential power                 5.77 mW           5.77 mW
Combinational power              4.32 mW           4.36 mW
Standard cells                   13.86 mW          14.16 mW
Total (estimate)                 34.43 mW          34.73 mW
Total at the metal level         n/a               34.29 mW
Setup at SS, frozen / ECO        +93.5 / +20.9 ps  +89.0 / +20.3 ps
Hold at FF, frozen / ECO         +16.1 / +16.1 ps  +15.4 / +15.4 ps
Cells, synthesized / placed      59,140 / 65,545   59,140 / 66,851
Spare cells                      0                 1,140
Cell area                        12,593 um2        12,725 um2
Swaps of the Vt recovery ECO     8,688             6,278
Leakage at TT, standard cells    22.15 uW          22.32 uW
Static IR drop, VDD (estimate)   1.73%             1.44%
===============================  ================  ================

Hold buffers are counted by the class of their chain (``make power-report``),
1,459 in all at release 1.3. The register-path row adds the classes of
register-to-register paths and paths through logic.

7. Release runs and hand-off
----------------------------

The release bars passed at all three levels, and nothing was open. The
verdicts and some lines of the reports follow.

::

    run 51, level sccc_dec (1,778 s)
    PASS  slack        36 of 36 items passed, 812 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sccc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    run 52, level sccc_dec_vt (1,460 s)
    PASS  frozen       22 of 22 items passed, 535 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sccc_dec_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

    run 53, level sccc_dec_metal (1,620 s)
    PASS  frozen       4 of 4 items passed, 427 s
    PASS  equiv        6 of 6 items passed, 732 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sccc_dec_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` holds no row. The checks that had nothing to judge are
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view),
``levels`` (no hardened block inside) and ``faults`` (none listed), and
``frozen`` at the frozen level, which freezes nothing. The runs were made in
the checkout of runs 48 to 50 with the figure record that they wrote.

``make handoff`` wrote every view from the metal level's routed database of
run 50 and its sign-off parasitics, and ``make handoff-readback`` read each
one back. The abstract's 233 signal pins match the pin plan, and its pin
sections equal release 1.2's, line for line. Both models' 432 port figures lie
within 5 ps of the block's, and the LVS netlist and the GDS passed their
read-back. Flat timing of the hand-off netlist, parasitics and SDC agrees with
sign-off within 0.4 ps in every hold figure and in functional setup at SS and
FF. The parasitics leave 1,157 drivers without a load unannotated, the spares
among them.

Two setup figures miss the check's 2 ps, as in release 1.2, so the target
ends with an error. Shift mode at SS reads 4,457.0 against 4,460.0 ps on the
lockup-latch path. Functional setup at TT reads 391.2 against 397.6 ps,
where the layout tool times a decision output with its reference register's
early clock arrival (run record "Release 1.2", section 2).

::

    PASS  233 signal pins on the layer and rectangle of the pin plan
    PASS  SS: 432 port figures within 5.0 ps of the block's, every pin shaped and on the edge
    func  TT setup   391.21 ps, sign-off   397.58 ps, difference -6.36 ps
    FAIL  func TT setup: more than 2 ps from sign-off
    shift SS setup  4457.00 ps, sign-off  4460.02 ps, difference -3.02 ps
    FAIL  shift SS setup: more than 2 ps from sign-off

8. What failed or was not checked
---------------------------------

- The first ``make signoff`` of release 1.3 (run 47, commit ``fc01bdf``)
  passed the frozen level's sign-off, but the clock hook self-test missed its
  message. With the spares the SRAM branch of its fault stopped at the guard
  on hold out of the macros, one level below the top of the tree. The fault
  was made stronger in ``4331d8a`` and the whole run was made again.
- Standard-cell power at the Vt level is over release 1.2's by 0.30 mW
  (section 5), and the target is missed.
- The SRAM clocks lead their registers by 49 to 53 ps at FF, below the 60 to
  150 ps window of the specification, section 12.1. Every SRAM input still
  meets hold with at least 24.0 ps at FF and no buffer (path report).
- The hand-off read-back misses two setup figures (section 7).
- Trials 44 to 46 were judged by sign-off's checks named in the run table
  alone, not by whole runs.
- The spares' leakage (0.10 uW) comes from the layout tool's leakage tables
  at TT, 25 C for their tied-low inputs as the timer takes them; the state
  dependence was not checked.
