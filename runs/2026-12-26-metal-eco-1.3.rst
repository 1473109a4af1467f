ECO record, release 1.3: memory schedule as a metal-only change
================================================================

Level ``sccc_dec_metal`` is the Vt level ``sccc_dec_vt`` of release 1.3 with
the memory schedule of the specification, section 7.4: the outer-to-inner
reads of iteration 1 and writes of iteration 8, and the phase reads of
iteration 1 and write-backs of iteration 8, are no longer sent to the SRAMs.
The change was made on the routed database of ``sccc_dec_vt`` in the metal
layers alone, on spare cells that the base layers of release 1.3 carry
(specification, section 12.4). Run 50 is its sign-off, in the ``make signoff
SIGNOFF_FLAGS=--record`` of runs 48 to 50 from a clean checkout of commit
``4331d8a``. Run 49 is the Vt level that it starts from.

1. Patch
--------

``eco/memory_schedule.patch`` changes four request terms in two units of a
copy of the RTL. The copy is synthesized with the frozen level's script, and
``eco/metal_map.py`` compares its netlist with the Vt level's at every
register (through its clock gates), macro input and output, from 4,096 random
values at register outputs and inputs. 95 of 21,068 points differ: both
outer-to-inner banks' ``chip_enable``, ``read_issued`` and eight address
registers, the phase memory's ``chip_enable``, ``read_issued``,
``write_enable``, seven address and 64 write-data registers, and
``u_permute.o2i_write_both``. The 83 registers of the copy that the layout
lacks are those that the flow removed as unread in both.

Four moves of sink pins mend all 95 points. The following table gives each
one, with the nets as the Vt level's netlist names them.

====================  ============  ==============================  ====  ======
Term                  Old net       AND with                        Pins  Points
====================  ============  ==============================  ====  ======
phase write-back      ``_3624_``    ``last_pass`` (inverted)        4     65
o2i read, both banks  ``_1035_``    ``first_iteration`` (inverted)  4     20
phase read            ``net3407``   phase mask (inverted)           4     9
o2i write             ``net10597``  ``last_pass`` (inverted)        1     1
====================  ============  ==============================  ====  ======

The write-back move takes the two clock gates of the 64 write-data registers,
``write_enable`` and the gate that forms the chip enable, and leaves the
pending flags on the old net. Synthesis onto the spare kinds mapped each of
the four functions onto one ``AND2x2``, and the assembled patch agreed with
the copy at every point in a second simulation from new random values.

2. Spares and routing
---------------------

Each gate took the nearest free ``AND2x2`` within 25 um of the pins that it
drives. The table gives the spare, the farthest pin that it drives and the
farthest driver of its inputs.

=================  ===========  =======  =======
Spare              Term         Drives   Inputs
=================  ===========  =======  =======
``spare_68_and2``  o2i write    24.8 um  44.1 um
``spare_89_and2``  phase write  12.3 um  12.1 um
``spare_79_and2``  phase read   24.1 um  22.5 um
``spare_58_and2``  o2i read     20.8 um  38.1 um
=================  ===========  =======  =======

The inputs that lie 38 to 44 um away are the ``last_pass`` and
``first_iteration`` flip-flops, which change once a pass. Fifteen nets were
routed again: the four new nets, the seven nets that gained or lost a pin
and the spares' four tie nets. No other net's wiring changed, and no clock
net. The following table gives the nets whose wiring changed on each
layer.

============  ==  ==  ==  ==  ==  ==  ==
Layer         M1  M2  M3  M4  M5  M6  M7
============  ==  ==  ==  ==  ==  ==  ==
Nets changed  0   15  13  11  8   5   0
============  ==  ==  ==  ==  ==  ==  ==

The vias below each of those layers changed on the same nets. Detailed
routing left no marker, edits and routing took under 5 s, and no cell was
added, removed, moved or resized (sign-off's ``frozen`` check: 0, 0, 0 and
0 cells, 15 nets rerouted). The kit's LEF views carry no antenna rules, and
no filler cell changed.

.. image:: 2026-12-26-metal-eco-1.3.png
   :width: 800
   :alt: spares of the strip, the four used AND2x2 and the rerouted nets

.. image:: 2026-12-26-metal-eco-1.3-zoom.png
   :width: 500
   :alt: the rerouted nets between the phase SRAM and the extrinsic macros

3. Before and after
-------------------

The following table gives the Vt level (run 49) and the metal level (run 50)
on the same workload. Accesses per burst come from each level's workload
activity, and power is sign-off's at TT (``make metal-report``). The SRAM
parts rest on the kit's typical-only SRAM views and are estimates.

=====================================  ==================  ==================
Figure                                 ``sccc_dec_vt``     ``sccc_dec_metal``
=====================================  ==================  ==================
``u_o2i_even`` reads / writes a burst  2,048 / 2,048       1,792 / 1,792
``u_o2i_odd`` reads / writes a burst   2,048 / 2,048       1,792 / 1,792
``u_phase`` reads / writes a burst     1,024 / 1,024       896 / 896
Other SRAMs                            unchanged           unchanged
SRAM power (estimate)                  20.573 mW           20.163 mW
Clock network                          4.032 mW            4.023 mW
Sequential                             5.768 mW            5.754 mW
Combinational                          4.356 mW            4.353 mW
Standard cells                         14.156 mW           14.130 mW
Total (estimate)                       34.729 mW           34.293 mW
Setup at SS, worst                     +20.3 ps            +20.3 ps
Hold at FF, worst                      +15.4 ps            +15.4 ps
Hold buffers at SRAM inputs            0                   0
Cells, placed                          66,851              66,851
Wire length                            609,009 um          609,225 um
Static IR drop, VDD (estimate)         1.44%               1.43%
LVT / RVT / SLVT cells                 5,555 / 61,296 / 0  5,555 / 61,296 / 0
RVT share                              91.7%               91.7%
Leakage at TT, 25 C, standard cells    22.32 uW            22.33 uW
Leakage with SRAMs (estimate)          925.32 uW           925.33 uW
=====================================  ==================  ==================

The measured SRAM saving is 0.410 mW, against 0.414 mW derived from 1,280
gated macro clock cycles at 2.69 pJ every 6,657 cycles (specification 7.4).
The standard cells lose 0.026 mW more, since the wrapper registers behind
the masked requests toggle less. The copy's assertion bench checks the counts
of every pass and every burst in all twelve runs (``make metal-assertions``),
and it fails on the frozen RTL and on a phase mask taken one cycle late.

4. Paths through the patch
--------------------------

The next lines give the worst setup path at SS and hold path at FF through
each new net, from run 50's parasitics (``scripts/patch_paths.tcl``, shift
mode alike, with over 9 ns of setup).

::

    eco_function_3   setup func      867.9 ps  u_permute.rst$_SDFF_PP0_/QN -> u_permute.o2i_write_both$_DFF_P_/D
    eco_function_3   hold  func       61.6 ps  u_permute.rst$_SDFF_PP0_/QN -> u_permute.o2i_write_both$_DFF_P_/D
    eco_function_0   setup func      428.6 ps  u_sequencer.step[4]$_DFFE_PP_/QN -> u_phase.clockgate$_5/ENA
    eco_function_0   hold  func       74.3 ps  u_sequencer.last_pass$_DFFE_PP_/QN -> u_phase.write_enable$_DFF_P_/D
    eco_function_2   setup func      429.1 ps  u_sequencer.step[5]$_DFFE_PP_/QN -> u_phase.clockgate$_5/ENA
    eco_function_2   hold  func       64.7 ps  u_phase_update.mask$_DFFE_PP_/QN -> u_phase.read_issued$_DFF_P_/D
    eco_function_1   setup func      806.8 ps  u_sequencer.first_iteration$_DFFE_PP_/QN -> u_o2i_odd.clockgate$_3/ENA
    eco_function_1   hold  func       51.1 ps  u_sequencer.first_iteration$_DFFE_PP_/QN -> u_o2i_odd.read_issued$_DFF_P_/D
    PASS  every path through the patch meets timing

The worst paths of the level lie elsewhere and are those of the Vt level.

5. Sign-off
-----------

Run 50 passed every check. Some lines of its report follow.

::

    PASS  frozen       4 of 4 items passed, 492 s
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed, 1545 s
            note: not a full proof: 20 of 63600 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 1052 s
    PASS  slack        36 of 36 items passed, 465 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15
    SIGNOFF PASS sccc_dec_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The level's RTL is the patched copy, and its bench is the locked testbench,
which passed unchanged on the copy and on both of its netlists. ``equiv``
proved the routed netlist equal to the resynthesized copy, and ``rtl`` proved
it against the copy's RTL but for 20 extrinsic outputs, which rest on random
cycles, as at the other levels.

6. Self-tests and what was not checked
--------------------------------------

Every error exit that this change added was seen to fail on a bad input.
The mapping stops when a search that can't move pins leaves the 87
clock-gated points unmapped, and when one function's gate is cut from the
mapped netlist (``make metal-map-selftest``). The layout step stops on a
patch that asks for more ``AND2x2`` spares near one SRAM than there are
(FLW-0945) and on a net that does not exist (FLW-0946), and it checks that no
cell moved (FLW-0947, seen on a copy that moves one cell). The comparison
with the Vt level fails on the Vt level against itself, and the path report
fails on a missing parasitics file.

The mapping's simulation draws 4,096 random values, so it screens the patch
and does not prove it; sign-off's equivalence check is the proof. The kit's
views carry no antenna rules, so no antenna was judged. Timing, power and IR
drop of the SRAMs rest on their typical-only views. Hold is read at FF on the
block alone, and not in a top.
