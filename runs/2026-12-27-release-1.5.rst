Release 1.5
===========

Release 1.5 builds the ``clk`` tree below the trunk's fixed levels on
estimates that follow extraction, corrects its leaves from routed arrivals
and holds every clock-path pin to 60 ps (specification, section 12.1). The
RTL, the testbench, the trunk, the SRAM branch, the spare cells and the
metal-only change are those of release 1.4. Runs 73 and 74 are one
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``78beaa4``: the frozen level and the Vt recovery ECO, each with its
sign-off, and the project's own checks. Run 75, the metal-only ECO and its
sign-off and checks, is the rest of that run on the same build (below).
Runs 76 to 78 are ``signoff run --release`` of each level on that build. The run record
"Clock closure of release 1.5" gives the cause, the plan and the trials.

A first record run from commit ``7d34adf`` signed off the frozen level
with the same figures as run 73, but the clock hook self-test stopped on a
missing setting of its own (the extraction rules file outside the flow), so
the self-test was mended in ``78beaa4`` and the whole run repeated. That
run signed off the frozen and Vt levels and passed every own check, and
then stopped where the metal-only ECO's script sources the global-route
hook, which found no rules file outside the flow either. Commit ``4f08ef9``
mended the estimate hook (tool notes, section 9), and the rest of the run
(``make metal metal-signoff metal-checks``) was made on the same build
with that commit. The hook is an input of the tree and routing stages, so
that commit changes the content of an input of the frozen level, though
not its behaviour inside the flow, which sets the rules file itself. A
whole run from a clean checkout of ``4f08ef9`` was not repeated here,
because it and the release runs did not both fit the session; the run
record "Release 1.5 from one commit" gives that run.

1. Clock tree
-------------

The trunk came out as planned and as in release 1.4. The following lines are
from the tree step's log, the leaf correction and ``make clock-report`` of
run 73.

::

    Clock trunk: root at (172.9, 48.2), west (59.8, 48.1), east (278.7, 48.0) um
    Clock trunk: column buffer at (170.6, 62.7) um for 872 sinks
    Clock schedule: SRAM branch on clknet_trunk_root, hold 25.7 ps in, 49.3 ps out, setup 750.7 ps in, 727.6 ps at the gate enables
    Clock slew: u_phase_update.clockgate$_9                        ICGx1_ASAP7_75t_L -> ICGx2_ASAP7_75t_L, 55.2 -> 30.1 ps
    Clock leaves: 20850 registers, spread 47.8 ps at SS, 647 outside a 22.0 ps window
    Clock leaves after routing, pass 1: spread 25.9 ps at SS, 45 registers outside the window, worst slew 48.6 ps at the sized cells' loads
    Clock leaves after routing, pass 2: spread 25.0 ps at SS, 16 registers outside the window, worst slew 34.3 ps at the sized cells' loads
    Clock leaves: 55 cells sized in all
    clock clk      mode func  corner slow    registers 20850  insertion  274.0 to  299.3 ps (mean  284.7)  skew  25.3 ps  worst slew  58.3 ps at clkbuf_0_u_i2o_odd__078_/A
    clock clk      mode func  corner typical registers 20850  insertion  200.5 to  220.2 ps (mean  210.6)  skew  19.7 ps  worst slew  52.0 ps at clkbuf_trunk_west/A
    clock clk      mode func  corner fast    registers 20850  insertion  158.6 to  178.0 ps (mean  169.9)  skew  19.4 ps  worst slew  50.2 ps at clkbuf_trunk_west/A

The fixed levels have the cells and drives of release 1.4, at places within
1.1 um of its. Below them the builder made a tree of 2,200 ``clk`` nets and
58.4 mm of wire (release 1.4: 2,446 nets and 59.9 mm), fewer at the deepest
levels, with leaves that aim at 46.2 ps from the new limit instead of
37.5 ps. The following table
gives the ``clk`` nets by level from the clock pin (``make
clock-tree-image``).

==========  ==============  ==============
Level       Release 1.4     Release 1.5
==========  ==============  ==============
0 to 3      1, 1, 4, 11     1, 1, 4, 12
4 to 6      27, 118, 384    28, 123, 515
7 to 10     968, 881, 51    995, 509, 12
Nets, wire  2,446, 59.9 mm  2,200, 58.4 mm
==========  ==============  ==============

The picture shows the routed tree of release 1.5, coloured by level as in
the run record "Release 1.4".

.. image:: 2026-12-27-clock-tree-1.5.png

2. Sign-off
-----------

Every level passed, and the project's own checks passed, among them the
clock report at SS, TT and FF in both modes and its self-test, the leaf
correction's self-test and the clock hook self-test. Some lines of the
reports follow.

::

    run 73, level sccc_dec
    PASS  electrical   13 of 13 items passed, 401 s
    PASS  slack        36 of 36 items passed, 437 s
    PASS  clocks       16 of 16 items passed, 1155 s
    SIGNOFF PASS sccc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    run 74, level sccc_dec_vt
    PASS  frozen       22 of 22 items passed, 524 s
    PASS  power        4 of 4 items passed, 1111 s
    SIGNOFF PASS sccc_dec_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    run 75, level sccc_dec_metal
    PASS  frozen       4 of 4 items passed, 456 s
    PASS  equiv        6 of 6 items passed, 759 s
    SIGNOFF PASS sccc_dec_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``record`` check wrote the figures and compared none, as ``--record``
does. The run from the clean checkout took 69 minutes to the metal-only
ECO, and the metal level's part 36 minutes. The electrical check holds
every clock-path pin to the constraints' 60 ps at each corner.

The Vt recovery ECO swapped 6,312 cells (2,231 LVT cells on clock nets left
out), which leaves 91.3% of the cells RVT and 0% SLVT, and took the
standard cells' leakage at TT and 25 C from 25.13 to 21.03 uW. The
metal-only change was derived and applied again by its scripts on run 74's
database, with no edit by hand. It took the same four AND2x2 spares as
release 1.4, rewired 15 nets (all touched, no untouched and no clock net)
on M2 to M7, and added, removed, moved or resized no cell. Each SRAM lost
exactly the accesses of specification section 7.4, which saved 0.410 mW of
SRAM power against 0.414 mW derived (estimates).

3. Targets
----------

The next table holds release 1.5 to its targets. The clock report's figures
are those of the frozen level's layout with the report's own extraction;
the Vt and metal ECOs change no cell or wire of the clock network, and the
metal level's clock report reads the same.

============================================  ======================  ==============================  ======
Target                                        Limit                   Runs 73 to 75                   Status
============================================  ======================  ==============================  ======
Clock skew, clock report, SS / TT / FF        30 ps                   25.3 / 19.7 / 19.4 ps           met
Clock skew, sign-off, SS / TT / FF            30 ps                   26.8 / 22.1 / 21.0 ps           met
Clock slew at every tree pin, SS, TT, FF,     60 ps                   58.3 / 52.0 / 50.2 ps           met
both modes
Sign-off clock and electrical checks          pass                    pass at every level             met
SRAM-pin hold buffers                         none                    none                            met
SRAM lead to each edge, FF and SS             at least 5 ps           11.4 ps (FF), 16.5 ps (SS)      met
Mean clk insertion at SS, sign-off            290 ps                  280.7 ps                        met
Standard-cell power at sccc_dec_vt            13.73 mW                13.56 mW                        met
Total power, sccc_dec_vt and sccc_dec_metal   34.51 and 34.07 mW      34.13 and 33.70 mW              met
Setup at SS, frozen level                     at least +70.3 ps       +91.3 ps                        met
Setup at SS, Vt and metal levels              at least +20 ps         +20.4 ps                        met
Hold at FF, every level                       at least +10 ps         +11.7 ps                        met
Port hold buffers                             at most 620             456                             met
RVT share after the Vt recovery ECO           at least 35%            91.3%                           met
SLVT share                                    at most 25%             0%                              met
Outline                                       337.392 x 96.390 um     the same                        met
Signal pins on the pin plan, LEF pins         233, release 1.2's      233, equal                      met
Spares within 25 um of every cell             each kind               19.4 to 20.7 um                 met
Trunk on release 1.2's placement              same cells and drives   the same                        met
Metal level: accesses, cells, power           section 7.4, none,      exactly so, none, 33.70         met
                                              below Vt level          against 34.13 mW
============================================  ======================  ==============================  ======

4. Open points
--------------

- The worst clock slew, 58.3 ps at SS at the input of the root buffer
  behind ``u_i2o_odd``'s clock gate, has 1.7 ps to the limit. The tree step
  sized that gate's loads to 54 ps on the estimate, which read about 4 ps
  low there.
- Hold at FF is +11.7 ps at every level against +15.8 ps in release 1.4. The
  leaf correction moves arrivals after the repair at global routing, and
  the post-route repair pads only ends below 12 ps of the flow's
  extraction; sign-off reads the worst end at 11.7 ps.
- The record run was made in two parts (above), and a whole run of the
  mended commit ``4f08ef9`` from a clean checkout was not repeated.
- Static IR drop rose from 1.57% to 1.86% on ``VDD`` at the Vt level, at
  the trunk's root buffer as in release 1.4, within the 3% limit.
- The leaf correction keeps its figures on the flow's extraction; sign-off
  reads the skew 1.5 ps higher at SS (26.8 against 25.3 ps).

5. Release runs and hand-off
----------------------------

The release bars passed at all three levels, and nothing was open. The
verdicts and some lines of the reports follow.

::

    run 76, level sccc_dec (1,527 s)
    PASS  slack        36 of 36 items passed, 491 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sccc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    run 77, level sccc_dec_vt (1,928 s)
    PASS  frozen       22 of 22 items passed, 866 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sccc_dec_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

    run 78, level sccc_dec_metal (1,581 s)
    PASS  frozen       4 of 4 items passed, 475 s
    PASS  equiv        6 of 6 items passed, 1087 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sccc_dec_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 77 ran beside the landing checks, which took it longer.

``make handoff`` and ``make handoff-readback`` ran on the metal level of the
same build. The read-back found all 233 signal pins on the pin plan, 432
port figures within 5 ps of the block's at SS and FF, the supply pins and
the GDS as expected, and every functional slack within 2 ps of sign-off's.
The LEF's pin sections equal release 1.4's, which equal release 1.2's, line
for line. It missed one setup figure, on the lockup-latch path, as in
releases 1.2 to 1.4; the two functional misses of release 1.4 on the
``m_axis_tvalid`` path are gone.

::

    shift SS setup  4457.19 ps, sign-off  4460.00 ps, difference -2.81 ps

CI (``bash .ci/run``, fresh clone, empty HOME) gave "11 passed, 0 failed" at
``d18751c`` in 16 minutes, beside the release runs. An earlier CI run at
``7d34adf`` beside the record run stopped in sign-off's mutant check with an
error of the command itself (a proof file missing as it was removed); its
repeat at the same commit passed with "11 passed, 0 failed". Later commits
change documents only.

6. Release 1.4 against release 1.5
----------------------------------

The next table compares the two releases at level ``sccc_dec_vt`` unless a
row names another level. The run record "Clock closure of release 1.5"
compares the clock tree by corner.

================================  ==================  ==================
Figure                            Release 1.4         Release 1.5
================================  ==================  ==================
Mean clk insertion, SS, sign-off  283.9 ps            280.7 ps
Mean clk insertion, TT / FF       210.0 / 168.9 ps    206.9 / 166.2 ps
Mean ring_clk insertion, SS       114.0 ps            104.0 ps
Clock skew, sign-off, SS          26.4 ps             26.8 ps
Clock skew, clock report, SS      32.2 ps             25.3 ps
Worst clock slew, SS              66.5 ps             58.3 ps
clk nets, wire                    2,446, 59.9 mm      2,200, 58.4 mm
SRAM lead at FF                   59 to 65 ps         56 to 61 ps
Hold buffers, scan shift          721                 705
Hold buffers, register paths      81                  32
Hold buffers, port                620                 456
Hold buffers, SRAM pin            10                  0
Clock network power               3.53 mW             3.51 mW
Sequential power                  5.76 mW             5.76 mW
Combinational power               4.30 mW             4.29 mW
Standard cells                    13.59 mW            13.56 mW
Total (estimate)                  34.17 mW            34.13 mW
Total at the metal level          33.73 mW            33.70 mW
Setup at SS, frozen / ECO         +84.1 / +20.5 ps    +91.3 / +20.4 ps
Hold at FF, every level           +15.8 ps            +11.7 ps
Cells, synthesized / placed       59,140 / 66,745     59,140 / 66,232
Cell area                         12,664 um2          12,617 um2
Swaps of the Vt recovery ECO      6,743               6,312
Leakage at TT, standard cells     22.07 uW            21.03 uW
Static IR drop, VDD (estimate)    1.57%               1.86%
================================  ==================  ==================
