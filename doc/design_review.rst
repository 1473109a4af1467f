==========================================================
Oberalp-SCCC return-link burst decoder: design review
==========================================================

1. Scope
========

The architecture plan was reviewed against the requirements before design work
began. Each finding below was shown with a failing case worked through the plan.
The specification and the interface specification carry the fixes, and no
requirement was eased. A second round of cases on the plan was taken along with
the first implementation. Its findings follow in section 3. A third round read
the implementation after both levels had signed off once, and its findings
follow in section 4. A fourth round reviewed the clock gates in front of the
SRAMs before they were built, and its findings follow in section 5. A fifth
round reviewed the clock plan of release 1.2 after its first trial layouts,
and its findings follow in section 6. A sixth round reviewed the memory
schedule of the metal-only ECO level and the spare cells of release 1.3
before they were built, and its findings follow in section 7. A seventh
round reviewed the clock trunk of release 1.4 after its tree-step trials and
before its scripts landed, and its findings follow in section 8.

2. First round
==============

The following table lists the findings, their severity, the fix and the run or
check that covers each.

====  ============================================  ========  ====================================================  ==================================
No.   Failing case                                  Severity  Fix                                                   Covered by
====  ============================================  ========  ====================================================  ==================================
1     Outer engine with saturated a-priori values:  serious   Candidate-difference bound derived (specification     bench run saturated; the model
      the metric spread of 384 passes a spread                3.4); outer a-priori clipped to +/-80 so that 6A +    checks the bound on every compare
      test, but the candidates into one state                 2C stays below 512; a-posteriori sums re-referenced
      differ by 640, which the 10-bit compare                 and formed in 12 bits
      misreads
2     A burst decoded after another reads that      serious   On the first iteration, outer-to-inner reads give     bench run twice; four-state reset
      burst's outer-to-inner extrinsics and phase             zero and phase words give equal weights and zero      run
      sums, or unwritten words after reset                    sums, through a multiplexer after the macro output
                                                              registers (specification 7.3)
3     rst_n in mid-pass: the sequencer closes the   serious   Engine clock gates held open while the core is in     bench run core_reset
      engine clock gates and the engine registers             reset; the minimum rst_n length of 8 cycles covers
      never see the reset                                     the synchronizer and the reset distribution
                                                              (specification 10.2)
4     Channel buffers turned by 90 degrees have     serious   Both buffers upright as the walls of the middle       routing trial of the floorplan;
      their M4 pins on an edge parallel to M4,                column, pins facing it; a core of at least 312 rows   floorplan check of macro
      which cannot be reached legally                                                                               orientation
5     The plan's own stores come to about 12,000    serious   Estimate from stored bits and the add-compare-select  first synthesis count in the run
      flip-flops, so the cell and area estimate               count; the first synthesis sets the outline           records
      was low
6     At two windows an extrinsic bank needs 512 x  serious   Window count limited to 4 or 8 (specification 1)      none needed
      16 bits, which the kit lacks, and the SRAMs
      have no write mask
7     Eight ring writes of a table straddle a       serious   Shadow registers, a commit, a copy only at a burst    bench run config; ring unit test
      burst start about once in fifty updates, and            start and status bits (specification 9; interface
      that burst decodes with a mixed table                   specification 4.3)
8     Ring beats sent in the first two ring_clk     serious   ring_rst_n launched on ring_clk and timed like the    bench run ring; ring unit test
      cycles after a synchronized ring reset are              ring inputs, with no synchronizer
      lost, and the ring has no back-pressure
9     The window-end backward start was said to     minor     The value of the current pass is used (specification  bit-exact comparison with the
      come from the previous iteration, but it is             5.3 and 6.3)                                          model from the second iteration on
      written about 480 cycles before it is read
      in the same pass
10    Back-to-back pairs of extrinsic macros leave  minor     All four in a row, each pin edge facing a pin         floorplan check of macro
      a pin edge facing the tiles or another macro            channel of at least 5 um                              orientation and pin channels
11    A ring output register at the east end sits   minor     The register stays with the node at the west end,     port-skew figure of the first
      about 290 um down the ring_clk tree and is              and ring_out_* is driven across the strip within its  sign-off run
      clocked 100 to 200 ps late                              10 ns budget
====  ============================================  ========  ====================================================  ==================================

3. Second round
===============

The cases of the second round came from reading the plan and the requirements.
Each held for the plan. The following table gives the fix and its test.

====  ============================================  ========  ====================================================  ==================================
No.   Failing case                                  Severity  Fix                                                   Covered by
====  ============================================  ========  ====================================================  ==================================
12    A ring write of one table entry between a     serious   The committed set is frozen from the commit until     ring unit test of the hand-over;
      commit and the next burst start mixes two               the core's acknowledge has dropped; a second commit   bench run config
      sets, and a copy that meets the write can               in that interval is ignored and flagged (REJECTED)
      capture a mixture of bits
13    The outer code was not defined: the feed-     serious   Generators, feed-forward form, coded-bit order and    model self-test; a burst from a
      forward (7,5) and the recursive systematic              the tail-biting start state are stated                terminal's own encoder is still to
      (1,5/7) encoders give the same codewords                (specification 2.1)                                   be obtained (open)
      with other information bits
14    A core reset alone leaves the ring reporting  serious   The core holds a loaded flag that its reset clears;   ring unit test; bench run
      a set that is no longer in use, and a toggle            the node sees it and offers the committed set again   core_reset
      handshake can lose a pending commit                     over a level handshake (specification 10.2)
15    Sixteen decoders on one ring cannot be        serious   Frames carry a hop count; a node acts on a count of   ring unit test with two chained
      addressed separately, because every node                zero and marks the frame done (interface              nodes
      matches the same register address                       specification 4.1)
====  ============================================  ========  ====================================================  ==================================

4. Third round
==============

The cases of the third round came from reading the RTL, the flow and the ECO as
they stood after the first sign-off of both levels. Each was fixed at its cause,
and the last column names the run or check that covers it. Run 10 is the
sign-off from a clean checkout (run record "Closure from a clean checkout").

====  ============================================  ========  ====================================================  ==================================
No.   Failing case                                  Severity  Fix                                                   Covered by
====  ============================================  ========  ====================================================  ==================================
16    The floorplan sized the die from the netlist  serious   Die and core fixed at the figures of the RTL freeze   outline goal of both levels'
      on every run, so any later netlist moved the            (specification 11.2); the utilization is only         sign-off; run 10 with the changed
      frozen outline and the ECO's start                      reported                                              RTL kept the outline
17    The engines' boundary stores were read at     minor     The schedule rests the read index at 0 outside the    bench assertion on every store's
      index 31 of 31 entries (15 of 15 in the                 internal loads, and the store reads zero past its     read index; equivalence with
      outer engine) in the first and last                     last entry; this review is the reason for the RTL     paired registers and planted
      sub-window of every pass. No output                     change after the freeze                               faults (tool notes)
      depended on it, but the reference held x,
      so equivalence had to take x as free and
      a planted gate fault ended with no answer
18    Hold at FF was +7.2 ps (frozen) and +5.6 ps   serious   Hold repaired to 15 ps in the flow and guarded at     hold at FF of both levels in
      (ECO); flat timing of a block in its top                12 ps in the ECO (specification 12.1)                 run 10
      has read hold a few ps worse, so the block
      can fail hold in the chip
19    Clock skew of 61 ps stood against the tree    minor     Where a branch buffer drives one leaf alone, the      path report in run 10: skew
      builder's 30 ps bound with no cause given.              SRAM's clock buffer hangs one level higher            35 ps, and the 40 worst endpoints
      The SRAM clock buffers of u_chbuf_0 and                 (specification 12.1). The rest comes from ten small   hold no tail register
      u_chbuf_1 loaded branch buffers sized for               branches with over 300 ps of setup slack, and costs
      one leaf, which clocked 13 registers and                no slack
      two SRAMs up to 40 ps late
20    The Vt recovery ECO swapped the seven SRAM    serious   Clock drivers found by the clocks that reach their    ECO log (7 cells left out); frozen
      clock buffers to RVT, since its clock test              output pins                                           check of run 10
      read a pin property that the timer never
      sets; the SRAMs were clocked about 10 ps
      later, and the worst hold moved to an SRAM
      input
21    The ECO chose the frozen level's parasitics   minor     The ECO reads the frozen level's sign-off             make signoff order; the ECO stops
      by file date, so its result depended on the             parasitics by name, and make signoff runs that        when they are missing
      order of runs                                           sign-off first
22    CI judged constraints and taps early on the   minor     Early sign-off of both levels on the placed layout    CI step of the early sign-off
      frozen level only
23    The premises of the two memory mutant         minor     Three assertions bound into the design's stores and   assertion runs of the bench in
      survivors were checked once with probes                 extrinsic memories (testbench notes, section 6)       CI and make signoff
24    The size was reported as 25% above the        minor     The planned size is the first synthesis count at      specification 11.1
      planned 50,000 cells, which was only the                four windows; two and eight windows lie further
      requirements' estimate                                  from the estimate
====  ============================================  ========  ====================================================  ==================================

5. Fourth round
===============

The cases of the fourth round came from the change that clocks each SRAM
through a clock gate in its wrapper (specification 10.1). Each was fixed before
the change was built, and the last column names the run or check that covers
it.

====  ============================================  ========  ====================================================  ==================================
No.   Failing case                                  Severity  Fix                                                   Covered by
====  ============================================  ========  ====================================================  ==================================
25    The clock tree step stops when a macro clock  serious   The gate is found through the macro's clock net, its  floorplan check of the SRAM clock
      pin is not on clk. Relaxed, it would move                 CLK is taken off clk and the gate is placed at the    gates on the placed layout; the
      the macro pin onto a new buffer from the                  macro pin. After the tree the gate's CLK joins the    clock tree step's log
      ungated trunk, so the gate would be                       trunk and the SRAM's buffer stays between the gate
      bypassed without a message                                and the macro pin. The flow stops where a driver
                                                                above the gate is an inverter (specification 12.1)
26    The gate adds 38 to 42 ps at SS and about     serious   The gate is fed one tree level above the former tap,  path report: SRAM clock arrivals
      15 ps at FF to the SRAM clock, which costs                so the SRAM arrival stays beside the registers        and hold buffers at the SRAM
      hold at the 517 SRAM input pins, each with                (specification 12.1)                                  inputs before and after; sign-off
      50 ps of hold                                                                                                   hold at FF
27    The power saving was stated as a fact,        minor     The specification (10.1) and the integration notes    sign-off power figure, marked as
      although it rests on the placeholder                      give it as an estimate                                an estimate
      typical-only Liberty views of the SRAMs
28    A bypassed or always open gate passes every   minor     The floorplan check traces each macro clock pin to    floorplan check selftest: a copy
      functional check, because a wrapper loads                 its own wrapper's gate, and the gate's ENA to that    with one macro pin on clk and one
      its output register only after a read                     wrapper's chip_enable register and SE to scan_en      ENA on scan_en fails the item
29    The path report counted every gate named      minor     Gates of SRAM wrappers are counted apart, and the     path report: 8 engine and 7 SRAM
      u_clock_gate as an engine gate (15), and                  search for the branch buffer passes the SRAM's own    gates
      looked for a branch buffer that also feeds                buffer and gate
      an SRAM at the gate, not at the tree
      buffer
====  ============================================  ========  ====================================================  ==================================

6. Fifth round
==============

The cases of the fifth round came from the clock plan of the specification,
section 12.1: LVT clock cells, stages of at most 100 um, BUFx16f roots, and
the SRAM clocks scheduled ahead of the registers on a branch of their own.
The plan was reviewed after its first trial layouts and before the release
build, and each fix went into the flow or the documents before that build.
The plan replaces the fixes of findings 19 and 26, which kept the SRAM
clocks beside the registers around them.

====  ============================================  ========  ====================================================  ==================================
No.   Failing case                                  Severity  Fix                                                   Covered by
====  ============================================  ========  ====================================================  ==================================
30    Where the top of the tree is not early        medium    The walk stops below the root buffer's input and      clock hook self-test: the SRAM
      enough for the SRAM inputs, the branch walk               leaves the rest to hold repair, with a message. A     hold time tripled must climb to the
      takes the clock port's own net as the next                tap on the port net would also load the block's       top and pass
      tap and the clock tree step stops with a Tcl              clock pin
      error
31    The specification gave about 20 ps of input   low       The window is stated with the FF clock-to-output and  path report: hold at the SRAM
      delay for an SRAM clocked with its                        the unshared derates: 60 to 150 ps ahead at FF        inputs; hold buffers at the SRAM
      registers. With the FF clock-to-output and                                                                      pins by class
      the 5% derates on unshared clock paths it
      is about 60 ps
32    The mean insertion delay falls from 420 to    medium    The integration notes (section 5) give the new        sign-off clock latency against the
      about 290 ps at SS and from 234 to about                  insertion at every corner, and the chip must          integration notes' table
      175 ps at FF. A chip balanced to release                  balance the block again
      1.1 would clock the block 130 ps early, and
      the symbol input budget would shrink by that
      much
33    The rule for the port registers can never     low       The rule and its code are taken out. The              hold buffers by class: port
      move a branch, because one tree level moves               specification states the delay that each stream
      a branch by 25 to 48 ps while the register                input needs instead
      window is about 27 ps wide at SS
34    The output-side guard of the walk read each   low       The guard times only the paths that start at the      clock tree step's log: hold out of
      capture pin's worst path, so an unrelated                 macro outputs                                         the macros
      path below the margin would stop the walk
      at the first level
35    The LVT clock gates and roots raise leakage   low       Stated in the ECO record. The ECO leaves every cell   ECO leakage report before and after
      at TT, 25 C by several uW, which the Vt                   on a clock net alone, so that the tree it was
      recovery ECO can't take back                              signed off with stays
36    The plan was built before it was reviewed,    medium    This round, and the run record "Clock structure of    design review (this section)
      and findings 19 and 26 were left standing                 release 1.2" with the measured figures
      against it
37    The derived branch priced the trunk on M6,    low       The trunk's wire takes M6 along the strip and M5      make clock-plan
      while 96 um of the way runs across the                    across it, in their shares of the way (308 ps)
      strip, where M6 does not run
====  ============================================  ========  ====================================================  ==================================

7. Sixth round
==============

The cases of the sixth round came from the memory schedule of the metal-only
ECO level (specification, section 7.4), the spare cells (section 12.4) and
the mapping of a metal-only change onto them (section 12.5). The plan was
reviewed before any of it was built. The reviewer also simulated a copy of
the RTL with the change and with one deliberate slip. Each fix went into the
plan before the build.

====  ============================================  ========  ====================================================  ==================================
No.   Failing case                                  Severity  Fix                                                   Covered by
====  ============================================  ========  ====================================================  ==================================
38    Release 1.2 has no spare cells, so a metal-   serious   The spare step enters the frozen design of release    sign-off of both levels of release
      only change has no base to start from, and              1.3, and both levels are built and signed off again   1.3; the metal level's [frozen]
      the slack figures of the spare plan come                with it before the change (section 12.4)              table against the Vt level
      from a layout without spares
39    Replacing whole nets can't mend the phase     serious   A set of a net's sink pins moves onto the new net,    the mapping step leaves no point
      SRAM points: the write request ``_3624_``               and clock gates are compared through the enable that  wrong, and its simulation of the
      also feeds the pending flags and the read               each register sees, since synthesis names the gates   patched netlist against the copy
      request feeds the address registers, so no              afresh (section 12.5)                                 passes; sign-off equivalence
      net reaches changed points alone
40    The ``last_pass`` flip-flop lies 40 to 46 um  medium    The distance rule holds from a spare to the pins      the step's report of spare
      from the o2i write term, so no spare lies               that it drives. A quasi-static input may come from    distances; metal level timing at
      within 25 um of all of a gate's pins                    any distance and is judged by timing                  SS and FF
41    Cells in the 5.4 um channels between the      medium    The spare step adds a cluster on the free row         the spare report's largest
      extrinsic macros lie about 33 um from the               nearest to any cell still beyond 25 um, until the     distance per kind, and its self-
      nearest spare when no grid column falls into            bound holds for every cell                            test with one cluster removed
      a channel
42    The 80 ps budget fits single-stage spares.    low       The specification gives the budget for single-stage   metal level timing at SS
      An ``AO22x1`` at 25 um takes about 98 ps,               x1 gates and states what the compound kinds and weak
      and a driver of xp33 drive adds 3 ps per um             drivers cost. Such fixes are judged by timing after
                                                              mapping
43    The ECO's detailed routing also moves wires   medium    The step counts every net whose wiring changed, by    the step's report; sign-off hold
      of untouched nets, which the plan called                layer and with clock nets apart, and hold at FF is    at FF
      touched nets alone                                      judged at sign-off
44    The saving of 0.4 mW counts 1,280 clock       low       The table and the estimate count gated macro clock    sign-off power and SRAM accesses
      edges at 1.345 pJ, which gives 0.21 mW. The             cycles, two edges each                                of the metal level's workload
      views charge 1.345 pJ per edge
45    A mask taken one cycle late keeps 896 phase   low       The test patch checks the accesses of every pass:     the assertion bench of the metal
      reads in most bursts, and the workload run              none of the o2i and phase reads in iteration 1 and    level's copy, in every run
      passes, so counts per burst can hide a slip             none of their writes in iteration 8, and exact
                                                              counts in every other pass
====  ============================================  ========  ====================================================  ==================================

The reviewer worked and found sound the cycles of the masks
(``first_iteration`` falls one cycle before iteration 2's first o2i request,
``last_pass`` rises about 575 cycles before iteration 8's first o2i write and
285 cycles after iteration 7's last phase write-back, and the phase mask
loads with the first preload read), what the skipped reads give the engines
(zero through the existing multiplexers), what the skipped writes leave in
the macros (nothing reads it, for back-to-back bursts, a stall before the last
pass and a core reset at any point, and the ring reset reaches none of the
signals), the clock gates that follow the wrapper registers, and that no port
or register of the interface specification changes. On a simulated copy with
the change, all twelve bench runs passed, and each of 81 bursts gave 1,792
reads and 1,792 writes per outer-to-inner bank and 896 and 896 for the phase
memory.

8. Seventh round
================

The cases of the seventh round came from the clock trunk of release 1.4
(specification, section 12.1) and from the spare cells and metal-only
changes beside it (sections 12.4 and 12.5). The plan was reviewed after the
tree-step trials of the draft, on release 1.2's placement and on the one
with spares, and before the scripts landed. The trial databases were timed
on estimated wires at SS, TT and FF in both modes, with the register
insertion split by trunk branch, and release 1.3's tree-step and routed
databases were timed the same way for comparison. An edit of an engine
gate's enable was also tried on a copy in memory.

The following cases held. The branch means (west and east sides, the column,
and behind one or two clock gates) lie within 5.4 ps of one another at SS
(295.7 to 301.1 ps), 3.7 ps at TT and 3.0 ps at FF, in the same order at
every corner, with a skew of 25.8, 18.9 and 18.6 ps. Shift mode runs on the
same tree, and its worst hold at FF equals the functional one (17.8 ps at a
symbol input, 20.0 ps on a scan hop). The SRAMs lead the register mean by
63.2 to 68.6 ps at FF and 99.3 to 105.7 ps at SS. Release 1.3's lead fell
by 3.0 ps (FF) and 4.8 ps (SS) from estimate to extraction, which leaves
about 60 ps at FF, and the SRAM inputs keep 35.6 ps of hold at FF and the
gate enables 731 ps of setup at SS. Every trunk cell has a spare of each
kind within 14.4 um, and the tree step moved no spare by more than 1.2 um.
The trunk cells are dont_touch, so that an edit of an engine gate's enable
stops with ODB-0370, but the metal-only step lifts the mark for each edit.
``ring_clk`` is untouched (112.0 to 113.7 ps, skew 1.8 ps, as in release
1.3). The port net runs 48 um and loads the pin with 9.3 fF, against 48 um
and 8.5 fF in release 1.3, and the trunk nets carry the builder's
double-spacing rule. The engine gates are found by structure, and any other
count stops the trunk (FLW-951). Electromigration of the root net (46.9 fF)
was not checked, because the kit's LEF has no current-density rules.

The following table lists the findings, their severity, the fix and the run
or check that covers each.

====  ============================================  ========  ====================================================  ==================================
No.   Failing case                                  Severity  Fix                                                   Covered by
====  ============================================  ========  ====================================================  ==================================
46    The column buffer's 872 direct sinks are      medium    Tried and rejected: on a BUFx16f of their own on the  tree-step trials (run record
      said to lie in the column, but 79 stand in              side's net or on the root's net, the builder left     "Clock trunk of release 1.4");
      the tiles (30 west, 49 east, out to x = 330             them 100 to 160 ps early, since it builds each tree   branch means of the clock report
      um, 160 um from the buffer), among them the             alone. They stay on the column's tree, and section
      engines' ``gate_open`` and reset registers,             12.1 says why and corrects its claim that the
      so the builder runs column branches across              builder balances trees against one another
      both walls
47    At TT on estimated wires the side buffers'    medium    No change. Routed and extracted (run 55), the side    clock report at TT on the routed
      inputs read 58.5 and 62.2 ps and two buffers            buffers' inputs read 48.6 and 45.4 ps at TT. Sign-    layout; sign-off clock check
      on the column buffer's net 62.0 and 64.6 ps,            off's 60 ps bounds the register pins (32.3 ps
      above sign-off's 60 ps for clock pins at                worst). The worst tree pin is a column buffer's
      typical where it counts buffer inputs.                  input at 60.0 ps at TT, which is listed open
      Release 1.3's routed layout reads at most
      48.1 ps, and the register pins 36.3 ps
48    The skew of 22 to 24 ps is the builder's      medium    Confirmed. Routed, the clock report reads 32.2, 28.5  clock report of the routed layout
      estimate. The same estimate read release 1.3            and 26.6 ps at SS, TT and FF and sign-off 26.4 ps     at every corner; sign-off
      at 20.5 ps at SS and its extracted layout at            (run 55). A tighter builder bound left the tree as
      28.9 ps. The trunk reads 25.8 ps (23.5 ps               it was (the builder stops near 25 ps), and the
      without spares), so about 32 to 34 ps is to             builder with data paths read 36.0 ps (run 57). The
      be expected after routing                               SS figure of the clock report is listed open
49    The specification says that no stage runs     low       Section 12.1 says that the 100 um distance applies    the tree step's log
      longer than 100 um, while the root reaches              to the builder's trees and that the trunk's stages
      the side buffers over 108 and 112 um, and               follow the BUFx24 stage on M6, so the warning is
      the builder now warns that cells stand up to            expected
      114 um apart, which it did not
      for release 1.3
50    The trial with spares, whose figures the      low       The plan's figures come from runs 55 to 58 with the   the tree step's log line "SRAM
      plan quotes, ran the earlier schedule that              scripts as they landed                                branch on clknet_trunk_root" on
      walked the tap up the tree, so the draft's                                                                    the placement with spares
      schedule and its enable guard ran only on
      release 1.2's placement (747.5 ps at the
      enables)
====  ============================================  ========  ====================================================  ==================================

9. Eighth round
===============

The cases of the eighth round came from the clock tree below the trunk's
fixed levels (specification, section 12.1): the wire estimate from the
extraction rules, the leaf correction after routing, the 60 ps limit on
clock-path slew, the two skew figures and the SRAM window at FF and SS. The
plan was reviewed after the first routed trials of the draft (runs 65 to 68)
and before its scripts landed, with the kit's tables and layer values and
without running the flow. Slews on wires were estimated from the tables and
an Elmore delay, so those figures are estimates.

The following cases held. A size that moves a group by 1.5 ps at SS can
move it 1.0 ps the other way at FF, but cell delays at FF are about half
those at SS and the kit has one set of wire values, so a 26 ps spread at
SS reads about 21 ps at FF and 26 ps at TT, and SS stays the binding corner.
A scan hop into a leaf that the correction delays by a BUFx16f to BUFx6f
swap loses about 5.2 ps of hold at FF, and the post-route hold repair,
which runs after the correction with scan enable free, pads ends below
12 ps. The correction walks up from register clock pins and never enters the
SRAM branch, whose cells are not on a register's path, so it moves no
SRAM's clock. All fourteen edges of the SRAM window table recompute from
its leads and slacks. A later metal-only change keeps every cell in place,
so a sized cell is an ordinary placed cell to it, and its spares stay
within 25 um with 4.2 um to spare.

The following table lists the findings, their severity, the fix and the run
or check that covers each.

====  ============================================  ========  ====================================================  ==================================
No.   Failing case                                  Severity  Fix                                                   Covered by
====  ============================================  ========  ====================================================  ==================================
51    The leaf correction chooses sizes by arrival  serious   A size is refused where any pin that the cell or its  clock report at SS, TT and FF in
      alone. A 48-flop leaf (about 35 fF) that a              driver drives would exceed 54 ps at SS on the         both modes on the final layout;
      BUFx6f brings 14 ps later has 73.5 ps of                extracted wires. After the sized cells are routed,    the stage's lines "Clock leaves
      slew at SS, BUFx4f 106 ps, and nothing                  the stage extracts again and reports the sized        after routing"
      checks clock slew after the correction                  cells' worst load slew. The clock report fails any
                                                              pin over 60 ps. The flow itself does not stop, so
                                                              that the layout whose figures fail can still be read
52    The 26 ps late window leaves 5.2 ps of the    serious   Window narrowed to 22 ps late (21 ps at mid derate).  clock report at every corner;
      30 ps bound at mid derate, while the two                After the routing of the sized cells the layout is    sign-off's clock skew recorded
      extractions have read 5.8 ps apart, so a                extracted again, the spread reported and a second     beside it in the run record
      group corrected to the window's early edge              pass made. Sign-off's skew figure is recorded beside
      can read 30.3 ps at sign-off. Arrivals are              the clock report's
      not read again after the rerouting
53    The plan says that sign-off bounds the skew   low       Section 12.1 calls 30 ps the specification's own      clock report self-test (a weak
      of every register to 30 ps, while it bounds             bound, enforced by the clock report, which fails      leaf must fail skew and slew)
      only registers on port paths (5% of the                 above it
      period) and reports the skew as a figure
54    A recursion's registers may sit on two        low       No change. The correction walks every cell of the     post-route hold repair; sign-off
      leaves of one register gate, and a resized              builder's trees. Hold on paths between two leaves is  setup at SS on the final layout
      leaf then costs the loop up to 14.8 ps of               repaired after it, and sign-off times setup on the
      setup at SS and 5.2 ps of hold at FF                    final layout (+84.1 ps at SS on release 1.4)
55    The SRAM text gives 9.9 ps to the common      low       Margins stated against each SRAM's own edges (9.9 ps  clock report's SRAM lines at FF
      window's lower edge, while ``u_chbuf_1``                at FF, 17.9 ps at SS) and as the shift that the       and SS
      leads it by only 5.4 ps                                 whole branch may take
56    The slew derivation quotes a hold arc that    low       The binding hold arc is quoted (0.27 ps per ps of     the tree step's "Clock slew"
      does not bind, and a BUFx4f stage whose own             slew above 40 ps), and the BUFx4f example is          lines; clock report
      output slew is 71 ps                                    replaced by a table of the loads at which each clock
                                                              cell reaches 60 and 54 ps at SS
====  ============================================  ========  ====================================================  ==================================
