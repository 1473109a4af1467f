Power recovery of release 1.1
=============================

Release 1.0 draws 46.05 mW at level ``sccc_dec_vt`` on the workload at TT,
25 C, in sign-off's default mode and corner (run 11). The SRAMs take 29.06 mW
of it, on the kit's typical-only views, so that part is an estimate. The
standard cells take 16.99 mW: 6.72 mW of clock network, 5.72 mW of
flip-flops and 4.55 mW of combinational cells. This record finds where that
power goes, changes the causes, and gives the figures before and after.

The tables of section 1 come from ``make power-report`` on the ECO level of
release 1.0 (sign-off output and routed database of run 15). The trial runs
of section 2 each built the frozen level to the final DEF and ran sign-off's
power, slack and clock checks alone (``signoff run --only``), so their
figures are those of level ``sccc_dec``.

1. Where the power goes
-----------------------

1.1 Groups and units
~~~~~~~~~~~~~~~~~~~~

The following table gives release 1.0's power by sign-off group. Sign-off's
macro and total figures add the limits' assumed SRAM power (13.0 mW) to the
power of the macro instances.

=============  ======  ========  =========  =======  ======
Group          Cells   Internal  Switching  Leakage  Total
=============  ======  ========  =========  =======  ======
clock           7,378     3.099      3.622    0.002   6.723
sequential     20,988     4.967      0.743    0.007   5.718
combinational  48,881     1.629      2.915    0.007   4.551
macro               7    15.106      0.055    0.902  16.063
=============  ======  ========  =========  =======  ======

By unit, the clock tree cells take 5.95 mW, each SRAM 2.29 to 2.32 mW, each
inner engine 1.27 to 1.29 mW and each outer engine 0.70 to 0.71 mW. The
cells that layout added come next: repair buffers 0.58 mW, hold buffers
0.29 mW.

1.2 Clock network
~~~~~~~~~~~~~~~~~

Synthesis put 3,052 kit clock gates (ICG) on register enables, none with more
than eight flip-flops behind it, and the tree builder gave each gate a leaf
buffer of its own. The tree had 4,253 buffers in nine levels, 2,461 of them at
level 8, and 45 mm of clock wire. The following table splits it by the rate at
which its parts run.

==================================  =======  =====  ======  ============  =======  =======
Part                                Buffers  Gates  Flops   Sink load pF  Wire um  Tree mW
==================================  =======  =====  ======  ============  =======  =======
full rate                               474    854     497          0.41    5,869    2.777
behind an engine gate                   989  2,180   3,804          1.81   12,793    3.584
behind a register gate                2,797      -  16,549          7.89   26,427    0.350
==================================  =======  =====  ======  ============  =======  =======

The register gates open for 5% of cycles on average, so the flip-flops
behind them cost little. The power sits in the part that runs at the engine
gates' rate (0.38 for the outer, 0.68 for the inner engines) and at full
rate: there the tree reaches 3,034 gate clock pins, each of which is a sink
that needs a leaf and wire of its own. BUFx12f cells alone draw 2.45 mW and
the ICG cells 0.77 mW.

1.3 Hold buffers
~~~~~~~~~~~~~~~~

The tree's repair added 6,336 hold buffers and the repair after global
routing 1,384. The following table classes them by the path they fix, with the
slack each path had before repair (estimated wires, all buffers taken out).

====================  ======  =======  ======  ======  ======  ======
Class                 Chains  Buffers  < 0 ps  0-10    10-15   >= 15
====================  ======  =======  ======  ======  ======  ======
scan shift             5,175    5,806     231   1,579   2,776     589
register to register      93       96       1       4      12      76
port                     164      528     159       3       1       1
SRAM pin                 552    1,288     289     128      79      56
other                      2        2       -       -       1       1
====================  ======  =======  ======  ======  ======  ======

Three quarters of the buffers sit on shift paths. The chains were stitched
by place before the tree existed, so a quarter of the shift paths joined two
leaves whose arrivals differ by more than the clock-to-output delay. Most of
those paths met hold without a buffer and were below the 15 ps margin only.

1.4 SRAM accesses
~~~~~~~~~~~~~~~~~

The next table gives the accesses per burst of each SRAM, from the workload's
chip-enable and write-enable activity, against what the decoding needs.

==========  ========  ======  =====  ===================
SRAM        Accesses  Writes  Reads  Not needed (r / w)
==========  ========  ======  =====  ===================
u_chbuf_0      1,152     128  1,024  0 / 0
u_chbuf_1      1,152     128  1,024  0 / 0
u_i2o_*        4,096   2,048  2,048  0 / 0
u_o2i_*        4,096   2,048  2,048  256 / 256
u_phase        2,048   1,024  1,024  128 / 128
==========  ========  ======  =====  ===================

The accesses that are not needed are the first iteration's outer-to-inner
and phase reads, which a multiplexer replaces by zero, and the last pass's
writes, which nothing reads. The kit's SRAM views charge 1.345 pJ on every
clock edge whatever ``ce_in`` is, and 94% of each macro's 2.29 mW is that
clock power, so in these views an access that is left out saves nothing
while the macro's clock runs.

2. Fixes
--------

2.1 Clock gates of up to 48 bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis chose the size of its gates by cost and drive, and took the
layout's tree behind a gate to be free. A bank of metrics that loads on one
enable therefore hung on several gates of five or six flip-flops, each a sink
of the engine's tree with a leaf buffer behind it. Synthesis now puts up to 48
bits behind one gate, so that a 40-bit metric set of an outer engine shares
one gate and one leaf. Launch and capture of a recursion then share their
whole clock path, and clock pessimism gives the derate back in full.

A bound of 24 bits (run 17) gave 1,033 gates and 14.76 mW of standard cells;
48 bits (run 18) gave 742 gates, 2,090 tree buffers in place of 4,253 and
14.43 mW. Clock wire rose from 45 to 58 mm, because a gate's bits lie
farther apart than five of them, and insertion at SS from 366-392 to
436-455 ps, but the clock network fell from 6.72 to 4.07 mW.

2.2 Scan chains by clock leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree, each chain keeps its flip-flops, its domains and its lockup
latch, and the order of its ``clk`` part is rebuilt leaf by leaf: leaves in
serpentine order of their centres, flip-flops in serpentine order inside each
leaf. A shift path then joins two leaves only where the chain passes from one
to the next. On release 1.0's netlist (run 19) the tree's repair found 1,392
ends below the margin in place of 5,270 and added 2,289 buffers in place of
6,336.

The first version moved the whole path from the last flip-flop to
``scan_out`` onto the new last flip-flop. Where repair had put a repeater on
that path that also drove logic, the logic then read the wrong flip-flop, and
the final netlist of run 20 failed every bench test from every start
(sign-off's gate-level check, 12 of 24 items). Only the part of the path that
serves ``scan_out`` alone moves now, and run 21 passed all 24 items. The
equivalence check of the flow reads the placed netlist, before the reorder,
so it could not see this fault; sign-off's gate-level run and its check of the
final netlist against the RTL do.

2.3 Hold repair where the margin is missed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout tool's hold repair keeps slack in hand at ends that already meet
the margin. After global routing in run 21 it found 104 ends between +2.3 and
+15 ps and added 1,008 buffers for them. Repair now pads only ends below the
margin. With that alone it added 102 buffers, but sign-off then read +8.5 ps
at FF, because the routed and extracted layout reads up to 8 ps less than the
global routes. The margin rose to 18 ps (run 22: +11.7 ps, 2,801 buffers) and
then to 20 ps (runs 25 and 26: +12.3 and +12.5 ps).

Hold buffers also decide setup. In run 20 two of them sat on the output of a
recursion register, ahead of its fan-out into the loop, and the worst setup
path read +19.8 ps; in run 21, +39.4 ps. A setup margin of 25 ps in the repair
(run 23: +55.7 ps) keeps the loops at or above release 1.0's +42.6 ps
wherever the hold buffers land.

2.4 SRAM clock gates
~~~~~~~~~~~~~~~~~~~~

Each SRAM wrapper now clocks its macro through a kit clock gate, enabled by
the registered chip enable that drives ``ce_in``, with ``scan_en`` as test
enable. The macro then sees an edge only in cycles with an access, so its
power in the kit's views follows the accesses of section 1.4. The change was
reviewed before it was built (design review, section 5, findings 25 to
29). The gate is taken off ``clk`` before the tree, placed at the macro's
clock pin and fed from one tree level above the former tap, so that the
SRAM's arrival stays beside the registers around it; the SRAM's own buffer
stays between gate and pin. On release 1.0's netlist (run 24) the macro
figure fell from 29.07 to 20.57 mW and the total from 46.1 to 37.6 mW. Both
rest on the typical-only SRAM views and are estimates.

2.5 Tree levels and buffer sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder picks its own levels and sizes. With 742 gates in place of
3,052, the level below each gate carries 20 to 48 flip-flops, and the buffers
at the gates' outputs replace one leaf buffer per five or six flip-flops. The
large cells (BUFx12f to BUFx24) sit on the trunks that cross the strip on M5
and M6, where a smaller cell would need more levels and more insertion, so
neither the buffer list nor the cluster size was restricted. The deeper tree
behind the gates raised insertion at SS by about 60 ps. Port budgets count
from the mean register arrival, so the ports do not pay for it, and the
recursions, whose launch and capture now share their clock path, lost no
slack.

2.6 SRAM accesses that are not needed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first iteration's outer-to-inner and phase reads and the last pass's
writes (section 1.4) are left in. With the gated SRAM clocks they cost about
0.4 mW in the kit's views (256 of 4,096 reads and 256 of 4,096 writes of each
outer-to-inner bank, 128 and 128 of 2,048 accesses of the phase SRAM).
Leaving them out changes the memory schedule, which needs a design review
of its own, and gives less than the standard-cell changes above; it stays
open.

3. Release 1.1
--------------

Runs 28 and 29 are one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``866d390``, with ``build/`` linked to an empty folder: the
frozen level and its sign-off (run 28), the project's own checks, the Vt
recovery ECO and its sign-off (run 29). Both levels gave ``SIGNOFF PASS``.
The tables below come from ``make power-report`` on run 29's sign-off output
and routed database. The following table compares the two releases at level
``sccc_dec_vt`` on the same workload, corner and mode.

============================  ===========  ===========  ======
Figure                        Release 1.0  Release 1.1  Change
============================  ===========  ===========  ======
Clock network (mW)            6.72         4.05         -40%
Sequential (mW)               5.72         5.75         +1%
Combinational (mW)            4.55         4.45         -2%
Standard cells (mW)           16.99        14.25        -16.1%
SRAM macros (mW, estimate)    29.06        20.59        -29%
Total (mW, estimate)          46.05        34.84        -24%
============================  ===========  ===========  ======

The standard cells' power target of release 1.1 (at most 15.29 mW, 10% below
release 1.0) is met with 1.04 mW to spare. Sixteen instances now draw about
557 mW on the workload, against 737 mW (estimates).

The clock network now reaches 374 gate clock pins at full rate and 364
behind the engine gates, against 854 and 2,180. Its tree has 2,130 buffers
in place of 4,253, and 2,942 cells in all in place of 7,378.

The following table gives the hold buffers by path class.

====================  ===========  ===========
Class                 Release 1.0  Release 1.1
====================  ===========  ===========
scan shift                  5,806          877
register to register           96          168
port                          528          864
SRAM pin                    1,288        2,014
other                           2           11
all                         7,720        3,934
====================  ===========  ===========

The shift paths lost 85% of their buffers. Ports and SRAM pins gained some,
and their worst paths before repair went from -25 to -59 ps (ports) and from
-23 to -57 ps (SRAM pins): the mean ``clk`` insertion at SS rose from 348 to
420 ps with the deeper trees behind the 48-bit gates, and an input with a
minimum delay of 0 ps, or an SRAM input driven from a register near the top
of the tree, then needs more delay to meet hold.

The SRAM accesses per burst are unchanged (section 1.4). With the gates, the
macros' own power on the workload is 7.59 mW in place of 16.06 mW; the
requirements' assumed 13.0 mW is added on top in sign-off's macro figure.

The following table gives the timing and Vt figures of both levels.

=================================  ===============  ===============
Figure                             Release 1.0      Release 1.1
=================================  ===============  ===============
Setup at SS, frozen / ECO          +42.6 / +19.4    +70.3 / +20.6
Hold at FF, frozen / ECO           +12.2 / +12.2    +14.6 / +14.6
Clock skew                         35.1 ps          33.1 ps
Mean ``clk`` insertion at SS       348.4 ps         420.0 ps
Cells, synthesized / placed        62,079 / 77,247  59,140 / 68,473
RVT after the ECO                  94.0%            94.4%
SLVT                               0%               0%
Leakage at TT, before / after ECO  18.04 / 15.04    17.63 / 13.46
=================================  ===============  ===============

Leakage is in uW for the standard cells; the SRAMs' 903 uW (estimate) comes
on top. The outline stayed fixed, so with fewer cells sign-off's final
utilization fell from 58.8% to 55.5%, and the floorplan check read 53.5% on
the placed layout against the 54% of the RTL freeze (within its 1% band). The ECO record of release 1.1 gives the Vt shares and leakage in
full.

4. Not done
-----------

- The SRAM accesses that the decoding does not need (section 2.6) are still
  made.
- The deeper trees behind the 48-bit gates raised insertion by 72 ps and the
  hold buffers at ports and SRAM pins. A shallower tree behind each gate was
  not tried.
- The power figures rest on the gate-level workload without cell delays, so
  glitch power is left out, and the SRAM parts on the kit's typical-only
  views.
