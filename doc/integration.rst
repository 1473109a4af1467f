=========================================================
Oberalp-SCCC return-link burst decoder: integration notes
=========================================================

1. Design
=========

``sccc_dec_metal`` is the return-link burst decoder in the form that the chip
takes in release 1.5. It is the last of three levels built on one layout, as
follows.

- ``sccc_dec`` is the frozen design. Its base layers carry 1,140 spare cells
  (specification, section 12.4), and its routed layout gets a hold repair
  (specification, section 12.1).
- ``sccc_dec_vt`` is its Vt recovery ECO, which swapped 6,312 LVT cells to RVT
  cells of the same footprint on the routed database (run 80).
- ``sccc_dec_metal`` is a metal-only ECO on the routed database of
  ``sccc_dec_vt``. It leaves out the SRAM accesses whose data the decoding
  never uses (specification, section 7.4), and nothing changes at the ports
  (interface specification, section 6).

The outline, pins and placement are therefore those of ``sccc_dec``, and the
top module keeps that name in every view.

The block is a flat ASAP7 macro of 337.392 x 96.390 um, a strip with the burst
demodulator bank abutting its north edge and the on-board packet router across
a channel to the south. The chip holds sixteen instances, each decoding one
return-link channel, linked on one register ring. An instance runs on two
asynchronous clocks, ``clk`` at 800 MHz and ``ring_clk`` at 50 MHz, and has one
supply (``VDD``, ``VSS``) whose pins are the straps of its mesh on M8 and M9.
Signals use M1 to M7, and the seven SRAMs lie inside the block.

All three levels are signed off. The figures in these notes and the views
of section 2 come from one ``make signoff`` from a clean checkout of commit
``5adf56f`` (run records "Release 1.5 from one commit", "Release 1.5" and
"Clock closure of release 1.5"), which signed off each level in a run of its
own. Each figure is marked with its run.

- Run 79 is the sign-off of the frozen design.
- Run 80 is the sign-off of the Vt recovery ECO on run 79's layout.
- Run 81 is the sign-off of the metal-only ECO on run 80's layout.

Most of them stand in the tables of sections 3.1, 4.2, 5.1, 8 and 9, which
are replaced from each new sign-off run. Figures that rest on the SRAMs'
typical-only models are estimates.

2. Hand-off views
=================

``make handoff`` writes the views below into ``build/handoff/`` from the routed
database of the metal-only ECO (level ``sccc_dec_metal``) and its sign-off
parasitics (run 81), and ``make handoff-readback`` reads each of them back.
The following table lists them.

==================================================  ======================================================
File                                                Content
==================================================  ======================================================
``sccc_dec.gds``                                    merged layout, a copy of the metal level's GDS
``sccc_dec.lef``                                    abstract, 337.392 x 96.390 um
``sccc_dec.v``                                      netlist without taps, fillers and decap cells
``sccc_dec_lvs.v``                                  netlist with ``VDD`` and ``VSS``, decap cells included
``sccc_dec_SS.lib``, ``sccc_dec_FF.lib``            timing models of the functional mode
``sccc_dec_SS.spef``, ``_TT.spef``, ``_FF.spef``    sign-off parasitics at SS (max RC), TT and FF (min RC)
``sccc_dec_func.sdc``, ``sccc_dec_shift.sdc``       constraints of each mode
==================================================  ======================================================

The abstract places the signal pins on the edges and layers of section 3 and
the supply pins ``VDD`` and ``VSS`` on the M8 and M9 straps (section 4.1).
Every layer from M1 to M9 is blocked over the whole die, so no wire of the top
crosses the block. The SRAMs are empty cells in the GDS, as in the kit, and
must be replaced by the memories' own layout at the chip (section 10).

Each timing model was written in a session with its own corner alone, from the
functional SDC without its driving cells, with sign-off's parasitics.
``scan_en`` is held at 0, so it has no arc and the shift mode is not modelled.
The setup and hold arcs already hold the block's 5% derates, so a check derate
on the block's instance would count them twice. The clock-to-output arcs are
written without derates, and the top's cell derate (0.95 early, 1.05 late)
must apply to the block's instance as to any other cell. ``rst_n`` has a plain
setup arc to ``clk``, and the chip must keep its own asynchronous bound on it.
Clock uncertainty is left to the top.

The SDC files need no other file. They are written from the routed database
of each mode. Their port budgets keep the specification's values and count
from one register clock pin (``-reference_pin``) that lies nearest the mean
clock arrival at all three corners, so they apply wherever the block's netlist
is read. The kit has one set of extraction rules, so the three SPEF files hold
the same extraction, read with each corner's Liberty, and the spread between
the corners comes from the cells alone.

3. Pins
=======

3.1 Positions
-------------

Each signal pin lies on the edge that the specification gives its interface
(section 11.3): north and south pins on M5 and M7, west and east pins on M4 and
M6. The following table gives their spans as placed in run 79's layout, which
neither ECO changed. Positions are pin centres along the edge, measured from
the lower-left corner of the die.

=======  ===========================================  ====  ======  ====================
Edge     Ports                                        Pins  Layers  Span (um)
=======  ===========================================  ====  ======  ====================
North    ``clk``, ``rst_n``, ``s_axis_*``             149   M5, M7  x 172.908 to 200.940
South    ``m_axis_*``                                 51    M5, M7  x 136.976 to 186.348
West     ``scan_in``, ``scan_en``                     7     M4, M6  y 4.044 to 53.648
West     ``ring_clk``, ``ring_rst_n``, ``ring_in_*``  11    M4, M6  y 58.000 to 65.040
West     ``scan_out``                                 6     M4      y 88.236 to 93.228
East     ``ring_out_*``                               9     M4, M6  y 54.060 to 67.344
=======  ===========================================  ====  ======  ====================

``clk`` enters at x = 172.908 um on M5, and ``ring_clk`` at y = 63.760 um on
M6.

Every signal pin is fixed at its place in release 1.0, on the same layer and
with the same shape, because the demodulator bank is built to those positions.
The floorplan draws the pins from a pin plan that was written from the release
1.0 layout, and the pin placer leaves them where they are. The floorplan check
of the placed layout and the read-back of the abstract compare every pin with
the plan to the nanometre. The chip takes the positions from the LEF of the
hand-off that it integrates.

3.2 North edge
--------------

The demodulator bank abuts the north edge. Its pins must meet those of the
block at the same positions and on the same layers, with no channel wire
between its outputs and the block's inputs. The symbol budget of 440 ps and the
load of 4 fF on ``s_axis_tready`` (section 5.2) assume this short connection.
``clk`` and ``rst_n`` come in through the same edge, near the root of the
block's clock tree.

3.3 South edge
--------------

The router lies across a channel from the south edge. The decision budget of
560 ps and the load of 20 fF on each output include the wire across that
channel, and ``m_axis_tready`` comes back within the same 560 ps.

3.4 West and east edges
-----------------------

The ring enters on the west edge and leaves on the east edge, so the ring of
section 7 runs along the strip from west to east. The scan pins are on the west
edge beside the ring inputs.

4. Supply
=========

4.1 Supply pins
---------------

The supply pins are the straps of the block's top mesh, 1.6 um wide on M8 and
M9 at a pitch of 10.8 um, with the ``VDD`` and ``VSS`` straps of each pair
1.2 um apart. The following table gives their positions in um, as the power
grid script sets them and run 79's layout holds them. The count is for each net.

=====  ==========  ======  ===================  ===================  =====================
Layer  Direction   Straps  ``VDD`` centres      ``VSS`` centres      Extent
=====  ==========  ======  ===================  ===================  =====================
M9     vertical    31      x 5.88 to 329.88     x 3.08 to 327.08     y 1.071 to 95.319
M8     horizontal  9       y 5.88 to 92.28      y 3.08 to 89.48      x 1.080 to 336.312
=====  ==========  ======  ===================  ===================  =====================

Sign-off fed each net as an ideal supply over its 31 M9 straps, along their
whole length. The chip grid must therefore reach each M9 strap of both nets,
and the drop along those straps and in the grid that feeds them falls in the
chip's share (section 4.2). A chip mesh that continues the block's M9 straps at
the same positions and pitch meets this. Below the pins, straps on M7, M6 and M5
carry the supply down to the cell rails, and each SRAM has a macro grid
(specification, section 12.3).

4.2 Power and static IR drop
----------------------------

The specification allows a static IR drop of 3% per rail for the block and the
chip together, because their drops add. The block keeps its sign-off figure,
and the chip grid has the rest. The block's figure is the drop on ``VDD``, the
worse rail, in run 81 at a power of 33.70 mW on the workload at TT, 1.84%
(12.9 mV), with 1.41% on ``VSS``. Runs 79 and 80 gave 1.86% on ``VDD``,
against 1.57% in release 1.4. The worst point lies at the clock trunk's root
buffer, the largest cell that switches at the full clock rate. These figures
rest on the SRAMs' typical views and the SRAM powers of the
requirements, so they are estimates. The following table shares the limit.

=========================  =====  ==============
Share                      Drop   At 0.7 V (TT)
=========================  =====  ==============
Block, run 81 (estimate)   1.84%  12.9 mV
Chip grid                  1.16%  8.1 mV
Limit per rail             3.00%  21.0 mV
=========================  =====  ==============

Sixteen instances draw about 539 mW on the same workload (run 81, estimate),
against 540 mW in release 1.4, 549 mW in release 1.3, 551 mW in release
1.2, 557 mW in release 1.1 and 737 mW in release 1.0.

5. Clocks and port budgets
==========================

5.1 Insertion delay and skew
----------------------------

The ``clk`` tree is fixed by the clock plan from the north middle pin to the
engine clock gates: a root buffer below the pin, one buffer for the engine
gates of each side and one for the column, and the tree builder's trees
below them. ``ring_clk`` has a small tree at the west end (specification,
section 12.1). The following table gives, for each clock and corner, the
insertion delay from the clock pin to the register clock pins, with a BUFx4
(RVT) driving the pin as the constraints set it. The range, mean and skew
come from the clock report of the metal level's layout (``make
metal-reports``, with the report's own extraction). The mean arrival that
sign-off measured and the largest offset of a port register from it come
from run 81. The shift mode gives the same figures. The Vt recovery ECO
leaves every cell on a clock net alone, and the metal-only ECO rewired no
clock net.

============  ======  ==============  =========  =========  =================  ===================
Clock         Corner  Insertion (ps)  Mean (ps)  Skew (ps)  Run 81 mean (ps)   Port registers (ps)
============  ======  ==============  =========  =========  =================  ===================
``clk``       SS      274.0 to 299.3  284.7      25.3       280.8              9.6
``clk``       TT      200.5 to 220.2  210.6      19.7       207.0              10.0
``clk``       FF      158.6 to 178.0  169.9      19.4       166.3              9.9
``ring_clk``  SS      99.1 to 108.2   105.8      9.1        104.0              2.2
``ring_clk``  TT      73.9 to 80.6    77.8       6.7        76.1               2.6
``ring_clk``  FF      60.3 to 66.2    62.5       5.8        61.0               3.4
============  ======  ==============  =========  =========  =================  ===================

Sign-off reads the skew of ``clk`` as 26.8 ps at SS (run 81). Both figures
are held to the specification's 30 ps bound, which covers every ``clk``
register (specification, section 12.1).

Release 1.5 brings sign-off's mean ``clk`` arrival from release 1.4's
284.0 ps to 280.8 ps at SS, from 210.0 to 207.0 ps at TT and from 168.9 to
166.3 ps at FF, and ``ring_clk``'s from 114.0 to 104.0 ps at SS, from 84.2
to 76.1 ps at TT and from 68.0 to 61.0 ps at FF, within its 10 ns budgets.
A chip tree balanced to release 1.4 would clock the block's registers 3 ps
early at SS, which takes that much from the hold of the symbol inputs. The chip must balance both clock pins to the figures of the table
above. The upper levels of ``clk`` are fixed by the plan and its leaves are
corrected to a window after routing, so later releases that keep the plan
are expected to stay within a few ps of these figures.

The seven SRAMs are clocked 93 to 98 ps ahead of the register mean at SS
and 56 to 61 ps ahead at FF, at least 11.4 ps (FF) and 16.5 ps (SS) inside
the window that each SRAM's routed paths allow (specification, section
12.1). This happens inside
the block. The port budgets count from the registers, and no SRAM pin is a
port.

5.2 Port budgets
----------------

The following table gives the budgets of the symbol, decision and ring
interfaces, set by the requirements. The minimum delays are zero, and the
constraints drive the inputs from a BUFx4 (RVT). ``ring_rst_n`` has the budget
of the ring inputs. The scan ports, ``rst_n`` and the shift mode have the
budgets of the specification, section 10.3.

==========================  ============  ======  ======  =====
Ports                       Clock         Input   Output  Load
==========================  ============  ======  ======  =====
``s_axis_*`` inputs         ``clk``       440 ps
``s_axis_tready``           ``clk``               440 ps  4 fF
``m_axis_*`` outputs        ``clk``               560 ps  20 fF
``m_axis_tready``           ``clk``       560 ps
``ring_in_*``               ``ring_clk``  10 ns
``ring_out_*``              ``ring_clk``          10 ns   10 fF
==========================  ============  ======  ======  =====

Every budget counts from the mean clock arrival at the block's registers, not
from the clock pin. The constraints take as their reference the register whose
clock arrives nearest that mean, and the port registers lie within 10 ps of it
(section 5.1). For the chip this has two consequences.

- The clock pin of the block must be balanced as a sink whose registers lie
  the mean insertion delay behind it, which for ``clk`` is 280.8 ps at SS,
  207.0 ps at TT and 166.3 ps at FF as sign-off measures it (run 81).
- The launching registers of the demodulator and the capturing registers of
  the router must be clocked when the edge reaches the block's registers on
  average. Where the demodulator is clocked later than that, the input budget
  shrinks by the difference. Where it is clocked earlier, the difference must
  be made up by the demodulator's minimum output delay, because the block
  assumes a minimum of zero. For the router the directions are reversed.

The same holds for ``ring_clk``, whose 10 ns budgets leave ample room.

The symbol stream is timed on ``clk`` alone. The demodulator must launch it on
``clk``, or on its 3.2 GHz sample clock in the phase whose edge coincides with
the rising edge of ``clk``.

6. Resets
=========

Both resets are active low and act synchronously inside the block. The
following table gives their minimum lengths, from the specification, section
10.2, which also states what each reset clears, alone or with the other.

==============  ============  =======================  ============  ==========================
Reset           Domain        Minimum assertion        Synchronizer  Port timing
==============  ============  =======================  ============  ==========================
``rst_n``       ``clk``       8 ``clk`` cycles         two stages    asynchronous, no budget
``ring_rst_n``  ``ring_clk``  3 ``ring_clk`` cycles    none          ring input budget of 10 ns
==============  ============  =======================  ============  ==========================

``rst_n`` can come from any reset source of the chip, in any phase.
``ring_rst_n`` must be launched on ``ring_clk`` by the ring master and reach
every instance within the ring input budget, because the ring node has no
synchronizer and takes a beat at the first rising edge of ``ring_clk`` at
which ``ring_rst_n`` is high. Held low together for 3 ``ring_clk`` cycles (60 ns), the two resets
meet both minimums. The rising edges of ``clk`` at which the streams can
transfer after ``rst_n`` falls and after it rises are given in the interface
specification, section 5.
While ``scan_en`` is high, the core reset is held off.

7. Register ring
================

The frame format, the register map and the configuration hand-over are given
in the interface specification, sections 4.1 to 4.3. The sixteen instances and
the ring master form one chain. The master drives ``ring_in_*`` of the first
instance, ``ring_out_*`` of each instance drives ``ring_in_*`` of the next, and
``ring_out_*`` of the last returns to the master. The master addresses the
n-th instance along the chain with the hop count n - 1 and learns from the done
bit of the returning frame that the instance took it (interface specification,
section 4.1).

Each node registers the ring once, and a byte returns to the master 16
``ring_clk`` cycles after it left, plus any register that the chip puts on the
wires between instances. Such a register does not count as a hop.
``ring_clk`` must be one clock at the master and at all sixteen instances,
because each link is timed as one instance's output budget followed by the
next instance's input budget, 10 ns each of the 20 ns period.

8. Scan
=======

The block has six scan chains, stitched by placement, each taking a slice of
the strip from west to east, and reordered leaf by leaf of the clock tree once
the tree is built. The following table gives them as stitched in run 79's
layout, with the lengths that the scan shift check of its netlist (``make
scan-check``) found when it passed on all six. Neither ECO changed a scan
connection.

=======  ===============  ================  ==========  ==================  =============
Chain    Input            Output            Flip-flops  Clocks, in order    Output bits
=======  ===============  ================  ==========  ==================  =============
0        ``scan_in[0]``   ``scan_out[0]``   3,497       ``ring_clk``,       inverted
                                                        ``clk``
1 to 5   ``scan_in[n]``   ``scan_out[n]``   3,498 each  ``clk``             as shifted in
=======  ===============  ================  ==========  ==================  =============

Each stage shifts through the inverted output of its scan flip-flop. A chain
with an odd number of stages, chain 0 here, therefore delivers its bits
inverted. Chain 0 holds the ring node at the west end and passes from
``ring_clk`` to ``clk`` through one lockup latch, which is not counted as a
stage. A load takes 3,498 shift cycles, 35.0 us at 100 MHz.

In shift the tester drives ``clk`` and ``ring_clk`` at 100 MHz, each high for
half the period, and holds ``scan_en`` at 1. ``scan_en`` selects the scan
input of the flip-flops, opens the clock gates of the engines and the SRAMs
through their test enables and holds the core reset off. It must be 0 in
functional operation. The SRAMs are clocked in every shift cycle with enables
taken from shifting flip-flops, so their contents are not kept across a scan
load.

In every shift cycle the rising edges of ``clk`` and ``ring_clk`` must lie
within 4 ns of each other, because the lockup latch holds the bit of the
``ring_clk`` part only while ``ring_clk`` is high. The latch opens when
``ring_clk`` falls. A ``clk`` edge after that lets the first ``clk`` flip-flop
of chain 0 take the bit that the ``ring_clk`` part shifted in the same cycle,
and one more than 5 ns ahead of the ``ring_clk`` edge takes the bit of the
cycle before, so the chain loses or gains a stage. Inside the block ``clk``
reaches its flip-flops up to 0.2 ns later than ``ring_clk`` reaches the latch
at SS (section 5.1), and the latch's delay from its opening edge (at least 32
ps) nearly cancels the flip-flop's hold time (at most 36 ps), so a ``clk``
edge up to about 4.8 ns after the ``ring_clk`` edge still takes the right bit.
The 4 ns limit leaves 0.8 ns for the tester's edge placement. No timing check
covers this window, because the shift constraints bound the paths between the
two clocks to one period and give them no hold check.

Capture cycles, with ``scan_en`` at 0, are timed by the functional mode within
each clock. A capture cycle pulses ``clk`` or ``ring_clk``, not both, because
the paths between the two clocks are not timed for hold in any mode. The
order of the flip-flops follows the placement and changes with each layout,
and test patterns must be made from the netlist of the hand-off that the chip
integrates.

9. Spare cells and metal-only changes
=====================================

9.1 Spare cells
---------------

The base layers carry spare gates in 95 clusters spread over the strip, so
that a later fix of the logic can be made in the metal layers alone
(specification, section 12.4). The following table gives their kinds and
counts in run 79's layout (``make spare-report``) and the spares that the
metal-only ECO of release 1.5 uses.

===========  ======  ====================
Cell         Count   Used in release 1.5
===========  ======  ====================
NAND2x1      95
NOR2x1       95
AND2x2       95      4
OR2x2        95
AOI21x1      95
OAI21x1      95
AO22x1       95
INVx1        190
BUFx4        95
TIEHIx1      95
TIELOx1      95
All          1,140   4
===========  ======  ====================

Every spare is an RVT cell, and all but AND2x2, OR2x2 and BUFx4 have x1
drive, which keeps the input load of a spare near 1 fF. Every standard cell
lies within 25 um of a spare of each kind, close enough for a single-stage x1
spare and its detour to fit a path with 100 ps of setup slack at SS. In run
73's layout the largest distance is 19.4 to 20.7 um. Every spare input
is tied low to its cluster's TIELOx1, and the spares and their tie nets are
dont_touch, so repair leaves them alone. The spares take no part in scan or
the clock tree. Release 1.5 uses four AND2x2 spares (``spare_58_and2``,
``spare_68_and2``, ``spare_79_and2`` and ``spare_89_and2``) for the change of
section 9.2.

A metal-only fix of the block changes none of its base layers, as sign-off's
frozen check confirmed for the change of run 81. The chip's own base layers
therefore need no change when it takes such a fix, and only the metal layers
are made again.

9.2 Memory schedule of ``sccc_dec_metal``
-----------------------------------------

The metal-only ECO of release 1.5 leaves out the reads of the outer-to-inner
banks and the phase memory in the first iteration, and their writes in the
last, whose data the decoding never uses (specification, section 7.4). The
following table gives the reads per burst at four windows of each SRAM that
changed, as the power report of each level counts them on the workload
(``make metal-report``). Each SRAM takes as many writes as reads.

==================  ==================  ==================
SRAM                Reads, run 80       Reads, run 81
==================  ==================  ==================
``u_o2i_even``      2,048               1,792
``u_o2i_odd``       2,048               1,792
``u_phase``         1,024               896
==================  ==================  ==================

The channel buffers and the inner-to-outer banks keep their accesses. Each
SRAM clock gate follows the masked requests, so a removed access also
removes its clock edge, which saves 0.41 mW of SRAM power at TT on the
workload (run 81 against run 80, an estimate on typical-only views). The
change has no effect at the ports. Every port, transfer, cycle and decided
bit stays as in the frozen design (interface specification, section 6).

10. What the block leaves to the chip
=====================================

The following points were not checked at block level, or rest on estimates.

- Outer code. The form of the outer code (feed-forward (7,5), coded-bit order
  and tail-biting start state) is stated in the specification, section 2.1. It
  has been confirmed neither by the owner of the payload's waveform nor by a
  burst from a terminal's own encoder. A burst from a terminal that uses the
  recursive systematic form of the same code decodes to other information
  bits.
- SRAM models. The seven SRAMs have typical-only timing and power views. Their
  paths carry twice the derate of the standard cells, and the block's timing,
  power, leakage and IR drop are estimates until real views replace them. Each
  SRAM is clocked only in the cycles of its accesses, through a clock gate in
  its wrapper, and the power that the gates save rests on the same views.
- DRC coverage. Sign-off ran the deck on 68 of the die's 340 windows of 10 um
  in runs 79 to 81. It also left 33,578 markers unjudged, in 13 rules that
  stock blocks break too (run 81). The chip's DRC must cover the whole block.
- Hold margin. The block keeps +11.7 ps of hold at FF (run 81) for the chip's
  flat timing, which has read hold a few ps worse than a block alone.
- SRAMs in DRC and LVS. The SRAMs are black boxes, checked only as their LEF
  pins. LVS traced the metal and vias to the cells' pins and extracted no
  devices, because the kit has no LVS deck.
- Dynamic IR drop. Only the static drop was checked.
