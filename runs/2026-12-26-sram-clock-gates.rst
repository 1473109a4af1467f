SRAM clock gates
================

Run 24 built the layout with a clock gate in front of each SRAM (design
review, findings 25 to 29) and ran the timing and power groups of the
sign-off on it. The kit's SRAM views charge 1.345 pJ on every clock edge
whatever ``ce_in`` is, so the seven macros drew about 15 mW of clock power
at any access rate. Each wrapper now clocks its macro through
``sccc_clock_gate`` on its ``chip_enable`` register, and the clock tree hooks
hang each gate one level above the former tap of its SRAM.

1. Functional fault of the chain reorder
----------------------------------------

The first build passed the equivalence job on the placed netlist, but the
workload failed on the final netlist in the power check:

::

    ERROR: cycle 7042: burst workload#0 beat 0: expected 695fbf42, got e8070028 (16 bits differ)
    cycle 40645: 6 bursts checked, 4 ring frames, 192 errors

The same netlist with the seven macro clocks put back on ``clk`` failed in
the same way, so the gates were not the cause. Tracing every register
output through buffers and inverters in the placed and the clock tree
databases found three groups of logic that had changed register. One of
them is below.

::

    u_permute.inner_extrinsic_in[23]/D <- ... <- load_slew8877 BUFx4 <- u_phase_update.pending_words[181]/QN

Before the tree this pin took ``g_tile[2].u_inner.out_extrinsic[7]``. The
chain reorder after the tree moved the first repeater on the way to each
``scan_out`` onto the new last flop, and where placement had put a buffer
there that also drives logic, the logic went with it. Only repeaters that
serve the port alone are moved now. After the fix the same trace finds only
pin swaps on commutative inputs, and the workload passes on the final
netlist with no error. The fault came with the chain reorder of commit
``d1c9804``, after release 1.0. The equivalence job cannot see it, because it
proves the placed netlist, and the same job on the clock tree database of
the faulty build ended with no answer after its 900 s.

2. Results
----------

The following table compares release 1.0, a build of the same flow without
the gates (the chain reorder and its fix included), and run 24. Clock
arrivals and hold buffers come from the path report at SS and FF, timing
and power from the sign-off.

===================================  ===============  ===============  ===============
Figure                               Release 1.0      Without gates    Run 24
===================================  ===============  ===============  ===============
SRAM clock pins, SS                  328.6 to 335.5   328.1 to 335.4   359.2 to 363.6
Registers, SS                        331.7 to 366.8   331.4 to 366.4   367.7 to 392.3
Register mean, SS                    348.4            348.2            378.7
SRAM mean from the register mean     -15.5            -15.6            -17.2
SRAM input pins with hold buffers    511 of 517       508 of 517       515 of 517
Hold buffers at SRAM inputs          1,284            1,338            1,337
Worst hold into an SRAM input, FF    +12.2            +13.9            +14.6
Setup slack, SS (sign-off)           +42.6            not run          +37.7
Hold slack, FF (sign-off)            +12.2            not run          +12.8
Register skew, SS (sign-off)         35.1             not run          24.7
Macro power (sign-off)               29.06 mW         not run          20.57 mW
Block power (sign-off)               46.10 mW         not run          37.57 mW
Cell area                            13,863 um2       13,514 um2       13,540 um2
===================================  ===============  ===============  ===============

Arrivals and slacks are in ps. The macro and block power add the SRAM powers
of the requirements (13 mW in all) to what Liberty gives. Of the macros'
Liberty power, the internal part fell from 15.08 to 6.58 mW, close to the
15.06 and 6.70 mW that the access rates had predicted. Clock power moved from
6.72 to 6.74 mW, sequential from 5.73 to 5.76 mW and combinational from 4.59
to 4.50 mW. Every power figure rests on the SRAMs' typical-only views and is
an estimate.

The gate takes the place of one tree buffer, and the SRAMs stay 17 ps ahead
of the register mean, where they were 16 ps ahead before, so the SRAM inputs
need as many hold buffers as before. The whole tree is 30 ps later than in
the build without gates, with 10 ps less skew. The seven gates moved the
placement a little, and the tree builder then chose another trunk, with a
BUFx16f at the root where the other build has a BUFx24. The port budgets
count from the mean arrival, so the integration notes' insertion delays
change with it.

The timing group of the sign-off (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions) passed on run 24, and so did its
gate-level runs of the bench on the synthesized and the final netlist from
random starts and from all ones. The clock report at every corner and mode,
the SLVT share, the floorplan check with its new item, its selftest, the
scan shift simulation and the path report passed as well.

3. Equivalence
--------------

The equivalence job (``make equivalence-ci``) proved the placed netlist of
run 24 equal to the RTL in 52 s. A copy with the enable of
``u_phase.u_clock_gate.u_icg`` tied to 1 ended not equivalent (exit 1) after
854 s, with the difference at ``u_phase.u_macro.clk``. The budget is 900 s,
so that margin is small.

4. Not checked here
-------------------

The whole sign-off was not run, so the equivalence of the final netlist
with the synthesized one and with the RTL, the crossings, the layout checks,
IR drop, DRC and LVS, the release bars and the figure record are unchecked
on this layout. Neither were the Vt recovery ECO and its sign-off or the
hand-off views. The record check will fail until the figures are written
again, since power, setup slack, skew and cell area moved by more than 2%.
