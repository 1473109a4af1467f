Clock tree, hold repair and global route
========================================

The first pass of the layout beyond placement took the stock clock tree
step and its repair. Its log showed two faults. Input ports were timed
against an ideal clock while the registers behind them saw about 400 ps of
tree, so the first hold violation was 394 ps on a symbol input, and the
repair inserted 13,208 hold buffers. Global routing then overflowed on 174
tracks, most of them on M6 at the two ends of the west channel-buffer wall,
where the horizontal wires between the west tiles and the column meet.

::

    [INFO RSZ-0046] Found 15776 endpoints with hold violations.
         0 |  ... | -393.936 | -100663.780 | u_loader.write_data\[125\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 13208 hold buffers.
    M6              551634        241227           43.73%       1 /  0 / 120
    Total          4225612       1108076           26.22%       5 /  0 / 174

1. Changes
----------

The tree step now skips its own repair. A hook after the tree hangs the
SRAM clock pins back on the register tree, reads the functional SDC again
so that the port budgets count from the mean register arrival, and then
repairs setup and hold and legalizes. The tree is built with its clock
wires estimated on M5 and with a skew bound of 30 ps.

The SRAM clock pins (25 fF each) are taken off ``clk`` before the tree. The
first attempt hung each pin on the leaf net of the nearest register, which
gave SRAM insertion delays of 181 to 503 ps: the nearest sink was a clock
gate for two of them, which the tree feeds early, and a leaf buffer sized
for six flip-flops slowed down under the SRAM load. Each SRAM now gets a
leaf driver of its own at its pin, fed from the net above the nearest
ungated flip-flop's leaf, and clock gates are no taps.

With the budgets from the tree, the hold misses at a 20 ps margin were
mostly scan shift paths a few picoseconds short (9,882 endpoints, -18 ns in
total). The sign-off SDC already carries 8 ps of hold uncertainty and 5%
early derates, so the margin was lowered to 5 ps.

2. Results
----------

The figures after each step are given below (slow corner, functional SDC,
the flow's own estimates).

============================  ==================  ==================
Figure                        Stock tree          Tree with hooks
============================  ==================  ==================
Hold buffers at the tree      13,208              3,910
Hold endpoints before repair  15,776              1,321 (5 ps margin)
Worst hold before repair      -393.9 ps           -57.9 ps
``clk`` insertion (tree)      308 to 389 ps       407 to 426 ps
``clk`` skew (tree)           81.4 ps             19.2 ps
SRAM insertion from the mean  separate tree       +11 to +20 ps
Setup WNS after the tree      +25.0 ps            +23.7 ps
Utilization after the tree    60.4%               58.1%
Global route overflow         174 tracks          0
Setup WNS at global route     met                 +16.2 ps
============================  ==================  ==================

The remaining hold miss before repair (-57.9 ps) is a symbol input into
the loader. Its budget counts from the mean arrival of all registers, and
the loader's registers lie 28 ps later in the tree, with 5% derates on both
sides. It is repaired like the rest.

Global routing of the new tree step's database with the stock 25% cut on
every layer gave 5 overflowing tracks, so the fall from 174 comes mostly
from the 8,361 fewer hold buffers. M6 now keeps 90% of its tracks, since
it is the only horizontal layer over the walls, and the overflow is zero.
The densest area (117.4, 85.5 um) reads 119% of what detailed routing can
fill on 0.9% of the die, and detailed routing finished with no violations.

3. Not checked here
-------------------

The flow's slack is an estimate with one parasitic file for both corners.
Sign-off figures are in the record of the first sign-off run.
