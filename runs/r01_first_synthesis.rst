======================================================
Run r01: first synthesis and the window count
======================================================

The first synthesis of the whole RTL at four windows gave the size that fixes
``WINDOWS`` and the outline. It ran flat at the slow corner with LVT and RVT
cells, registers kept as written, on the RTL of commit ``4336e0a``.

The following table gives the figures from the synthesis log.

==========================  ===========
Figure                      Value
==========================  ===========
Cells                       61,356
Registers                   20,993
Area with the SRAMs         15,331 um2
SRAM area                   4,575 um2
Worst slack, no wires       -486 ps
Estimate after layout       -28 ps
==========================  ===========

The largest units are the engines (about 6,300 cells an inner engine and 6,700
an outer engine), the decision buffer with its output (2,271) and the symbol
fetch (2,088). The worst path is the forward metric loop of the inner engine.

Decision. At eight windows the engines double, the extrinsic memories become
128x64 and the block comes to about 120,000 cells, against about 61,000 at
four. Four windows are nearer to the planned 50,000 cells, so ``WINDOWS`` stays
4. The design is neither padded nor cut to reach the plan's figure. The count is
above the plan's 58,000 because the sub-window and boundary stores of each
engine are flip-flops with their read selectors, as the review of the plan
found.

Outline. The core holds the cells (scan flip-flops counted) and the SRAMs at the
starting utilization of 54%:

    ``(12,509 + 4,575) / 0.54 = 31,636 um2``

At an aspect ratio of 3.5 this gives a core of 335.232 x 94.230 um (349 rows)
and a die of 337.392 x 96.390 um. The minimum height for upright channel
buffers is 320 rows (312 plus a halo of four rows at each end), so the buffers
stand with 5.1 um to spare above and below.
