Vt recovery ECO
===============

The frozen decoder already meets the RVT floor, with 85.7% of its 74,833
logic cells in RVT, 14.3% in LVT and none in SLVT. The recovery ECO
therefore spends spare slack on leakage. LVT cells whose paths keep enough
setup slack are swapped to their RVT twins of the same footprint on the
routed database, so no cell moves and no wire changes. Only the GDS is
streamed again. The ECO is built by ``make eco`` into ``build/eco`` and is
signed off as ``sccc_dec_vt``.

1. Method
---------

The swap runs in one layout-tool session on the frozen ``6_final.odb``,
with the frozen level's sign-off parasitics read for each corner (SS, TT
and FF) and the functional constraints with ``scan_en`` left free, so that
shift paths are timed as well. Cells that drive a clock net and the
dont_touch lockup latch are left out. The margins are these:

=====================  =======  =============================================
Margin                 Value    Use
=====================  =======  =============================================
Setup margin           50 ps    least setup slack through a cell to be tried
Setup guard            20 ps    least endpoint setup slack after a batch
Hold guard             5 ps     least endpoint hold slack after a batch
Batch                  250      cells tried together, most slack first
=====================  =======  =============================================

RVT is about a quarter slower than LVT at SS (INVx1 at its smallest load:
9.9 ps against 8.0 ps). After each batch, every endpoint below a guard
gives back the batch's cells on its worst path, or the batch's cells that
load the path's nets where none lies on it. Given-back cells are not tried
again. Slew, capacitance and fanout violations would give back the cells
on the violating net; none arose.

The first version gave back every batch cell on the nets that a failing
path crossed, in batches of 1,000, and kept 6,009 swaps. Giving back the
path's own cells first and trying 250 at a time kept 6,595. With the
flow's own extraction in place of sign-off's, the setup guard left 28.4 ps
at sign-off, so the guard is about 8 ps conservative there.

Each mode is then timed on its own, with its own case analysis, at all
three corners (``make eco-check``). The check fails on a database swapped
with every margin and guard ignored (``make eco-check-selftest``: -353.6 ps
at SS, 1,217 failing endpoints).

2. Results
----------

The figures before and after the swap are given below. Leakage is at TT,
25 C, from the typical libraries with no workload. The SRAM figure comes
from the kit's typical-only placeholder views, so it and the total are
estimates.

===============================  ==============  ==============
Figure                           Frozen          ECO
===============================  ==============  ==============
SLVT cells                       0 (0.0%)        0 (0.0%)
LVT cells                        10,724 (14.3%)  4,129 (5.5%)
RVT cells                        64,109 (85.7%)  70,704 (94.5%)
Leakage, LVT cells               8.28 uW         3.12 uW
Leakage, RVT cells               10.67 uW        11.20 uW
Leakage, standard cells          18.95 uW        14.32 uW
Leakage, SRAMs (estimate)        903.0 uW        903.0 uW
Leakage, total (estimate)        921.95 uW       917.33 uW
Setup slack, func SS             +43.0 ps        +20.3 ps
Hold slack, func FF              +7.2 ps         +5.7 ps
Slew, capacitance, fanout        0 violations    0 violations
===============================  ==============  ==============

Slack in this table is the ECO session's, with sign-off's parasitics. The
standard cells leak 24% less. The swap list is ``build/eco/.../swaps.tsv``:
6,595 cells, of which 2,177 are INVx1, 583 FAx1, 154 scan flip-flops and
51 tie cells. Another 1,189 cells were given back. The rest of the LVT
cells lie on paths with less than 50 ps of setup slack.

3. Sign-off
-----------

The whole sign-off of ``sccc_dec_vt`` ran once on the ECO's DEF and GDS,
after the frozen level's own sign-off had passed (run 8), and wrote the
level's figures to ``runs/signoff.csv``. Every check passed.

::

    PASS  frozen       22 of 22 items passed, 908 s
    PASS  electrical   13 of 13 items passed, 1016 s
    PASS  slack        36 of 36 items passed, 1024 s
    PASS  drc          3 of 3 items passed, 2015 s
            note: 32210 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        2 of 2 items passed, 0 s
            note: leakage_power_mw = 0.91717, with no bound
    SIGNOFF PASS sccc_dec_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off slack of both levels is compared below, with extracted
parasitics and the specification's derates. The shift mode keeps more than
4.4 ns of setup slack at every corner, and its hold slack equals the
functional mode's.

=======  ======  ==============  ==============  ==============  ==============
Mode     Corner  Setup, frozen   Setup, ECO      Hold, frozen    Hold, ECO
=======  ======  ==============  ==============  ==============  ==============
func     SS      +43.9 ps        +20.6 ps        +21.1 ps        +21.0 ps
func     TT      +357.9 ps       +325.5 ps       +13.8 ps        +13.8 ps
func     FF      +434.3 ps       +416.8 ps       +7.2 ps         +5.6 ps
=======  ======  ==============  ==============  ==============  ==============

Sign-off's leakage on the workload at TT fell from 0.9231 mW to 0.9172 mW
and total power from 45.38 mW to 45.32 mW. Both figures include the SRAM
placeholders and are estimates. Cell area, wire length (554,453 um),
placement and every metal and via layer are unchanged, as the frozen check
confirms. Hold at FF lost 1.6 ps where swapped scan flip-flops need a
longer hold time.

4. Not run or not judged
------------------------

Leakage by Vt comes from Liberty tables at TT with the default state
probabilities, not from the sign-off workload. The SRAMs' leakage is that
of the placeholder views and hides the standard-cell saving in the total.
The clock tree is not held by the frozen check, because 154 of its sinks
changed flavour.
