Hand-off views of the Vt recovery ECO
=====================================

Chip integration takes the block from the routed database of the Vt recovery
ECO (level ``sccc_dec_vt``). ``make handoff`` writes the views from it into
``build/handoff``, and ``make handoff-readback`` reads each view back as the
chip will. The figures below come from ``make handoff handoff-readback`` in
the clean checkout of run 11, on its ECO database, GDS and sign-off
parasitics, with the scripts of commit ``e8f3395``. The first trial of the
scripts, on the ECO database of run 9, gave the same picture, and its
figures are not repeated here.

1. Views
--------

The views written and their sizes are listed below. ``make handoff`` took
about a minute and the read-back about five, at 4 threads.

======================================  ============  =======================================
File                                    Size          Content
======================================  ============  =======================================
``sccc_dec.gds``                        104.8 MB      copy of the ECO's merged GDS
``sccc_dec.lef``                        41.9 kB       abstract, 235 pins
``sccc_dec.v``                          17.0 MB       77,247 cells, no taps, fillers or decaps
``sccc_dec_lvs.v``                      23.1 MB       with supplies and 57,068 decap cells
``sccc_dec_SS.lib``                     627 kB        functional mode, SS
``sccc_dec_FF.lib``                     618 kB        functional mode, FF
``sccc_dec_SS.spef``, ``_TT``, ``_FF``  120.9 MB      sign-off parasitics, each file
``sccc_dec_func.sdc``                   123 kB        functional mode, ``scan_en`` at 0
``sccc_dec_shift.sdc``                  123 kB        shift mode, ``scan_en`` at 1
======================================  ============  =======================================

The abstract check found every signal pin on its edge and layers and both
supply pins on M8 and M9 alone, and the same 235 ports and directions as the
LVS netlist. The three SPEF files are byte for byte the same, because the kit
has one set of extraction rules, so sign-off's SS (maximum RC) and FF (minimum
RC) parasitics do not differ.

2. Models and constraints
-------------------------

Each model was written in a session with its own corner alone, from the
functional SDC without its ``set_driving_cell`` lines. A model written with
those lines left in came out the same file, so the layout tool does not count
the driver. The lines stay out for tools that do. The models' setup and hold
arcs hold the block's 5% derates, but the clock-to-output arcs do not. At SS,
``s_axis_tvalid`` needs 74.74 ps of setup with the derates and 43.25 ps with
them unset, and the model gives ``m_axis_tlast`` at 20 fF 554.41 ps where the
block has 581.62 ps (1.05 x 553.9 ps). The read-back top therefore applies the
SDC's global cell derates to the model, as the chip's timing will, and the
integration notes (section 2) state it.

The hand-off SDC is written from the routed database: each mode's SDC is read
with the clocks propagated and all three corners loaded, then written out.
Every budget keeps its value and a ``-reference_pin``, which is
``g_tile[0].u_inner.u_boundary_store.entry[22][6]$_DFFE_PP_/CLK`` for ``clk``
and ``u_ring.committed_table[6]$_DFFE_PP_/CLK`` for ``ring_clk``. The writer
named the SS library in each ``set_driving_cell``, which the script takes
out, since the chip reads other files at FF. The functional file holds
``scan_en`` at 0 whatever ``SCAN_EN_FREE`` says.

3. Read-back
------------

The abstract and each model were read as a black box into a generated top,
placed at (20, 20) um in a die of 377.392 x 136.390 um. All 235 pins have
shapes on the block's edge, and LEF and Liberty share the same 233 signal
pins. For 216 ports (every ``s_axis_*`` bit, ``m_axis_*``, ``ring_in_*`` and
``ring_out_*``), the model's setup and hold, or latest and earliest output
arrival, were compared with the routed block's own at the same corner, with
sign-off's parasitics, the same SDC and no clock uncertainty. The following
table is an excerpt, in ps.

=====================  ======  ========  =======  =======  ==========
Port                   Corner  Figure    Liberty  Block    Difference
=====================  ======  ========  =======  =======  ==========
``s_axis_tdata[0]``    SS      setup     -131.62  -131.62  0.00
``s_axis_tdata[0]``    SS      hold      226.35   226.35   0.00
``s_axis_tvalid``      SS      setup     91.11    91.11    0.00
``s_axis_tlast``       SS      hold      206.70   206.70   0.00
``s_axis_tready``      SS      latest    662.04   661.78   +0.26
``m_axis_tvalid``      SS      latest    683.06   682.92   +0.14
``m_axis_tready``      SS      setup     44.88    44.88    0.00
``ring_in_valid``      SS      setup     490.11   490.11   0.00
``ring_out_valid``     SS      earliest  555.72   556.07   -0.35
``s_axis_tvalid``      FF      setup     24.19    24.19    0.00
``s_axis_tvalid``      FF      hold      134.15   134.15   0.00
``m_axis_tready``      FF      hold      153.95   153.95   0.00
``m_axis_tvalid``      FF      latest    352.26   352.05   +0.21
``ring_in_valid``      FF      hold      56.03    56.03    0.00
=====================  ======  ========  =======  =======  ==========

All 864 figures lie within 1 ps of the block's. The worst are -0.74 ps
(earliest arrival of ``ring_out_data[3]`` at SS) and +0.49 ps (latest of
``m_axis_tdata[16]`` at FF):

::

    worst setup     SS +0.18 ps at ring_in_data[0]
    worst latest    SS +0.43 ps at m_axis_tdata[10]
    worst earliest  SS -0.74 ps at ring_out_data[3]
    PASS  SS: 432 port figures within 5.0 ps of the block's, every pin shaped and on the edge
    PASS  FF: 432 port figures within 5.0 ps of the block's, every pin shaped and on the edge

The netlist, the parasitics and each SDC were timed together, flat, and held
to the worst slack of the level's sign-off within 2 ps. Every driver with a
load has parasitics (143 unloaded outputs have none, as in sign-off). The
results are given in the following table.

=====  ======  ============  ============  =========  =========
Mode   Corner  Setup         Sign-off      Hold       Sign-off
=====  ======  ============  ============  =========  =========
func   SS      +19.42 ps     +19.43 ps     +28.61 ps  +28.59 ps
func   TT      +329.41 ps    +330.06 ps    +17.62 ps  +17.62 ps
func   FF      +424.73 ps    +425.10 ps    +12.22 ps  +12.22 ps
shift  SS      +4,470.03 ps  +4,477.77 ps  +28.61 ps  +28.59 ps
shift  FF      +4,535.38 ps  +4,539.78 ps  +12.22 ps  +12.22 ps
=====  ======  ============  ============  =========  =========

The functional mode matches at every corner, but shift setup fails the check,
by 7.73 ps at SS and 4.40 ps at FF, so ``make handoff-readback`` ends with an
error. The worst shift path in the layout tool's timer is the half-cycle path
into the lockup latch (``u_ring.u_malformed_sync.second_stage[6]`` to
``scan_lockup_0``), which it times below sign-off. The same netlist,
parasitics and shift SDC read in OpenSTA give sign-off's setup exactly
(+4,477.77 ps at SS), but a shift hold of +44.54 ps against sign-off's
+28.59 ps, since that timer drops the scan flip-flops' data checks under the
case analysis of ``scan_en``. Both differences lie in the timers' handling of
the latch and of conditional checks, not in the views, and both paths keep
4.47 ns of setup or 28 ps of hold. The routed database of run 11, timed in
the layout tool with the same parasitics and the project's shift SDC (the
ECO level's path report in ``make eco-reports``), gives the same +4,470.0 ps
at SS, so the views reproduce the database, and the difference lies between
the two timers. The check stays as it is and its failure is listed as open.

The LVS netlist linked against the kit's LEF with 77,247 logic cells, 57,068
decap cells and 7 SRAMs, every supply pin on ``VDD`` or ``VSS``. KLayout read
the GDS as one top cell ``sccc_dec`` of 337.392 x 96.390 um with every pin
labelled. The three SRAM cells in it are empty, as the kit ships them.

4. Self-tests
-------------

In the first trial, ``make handoff-check-selftest`` failed the abstract check
on ``clk`` moved to M3, ``ring_out_data[0]`` moved to the west edge, ``VDD``
on M7 and ``scan_in[5]`` left out, and the SDC check on the project's own SDCs
(source, environment, absolute path) and on a functional SDC without the case
analysis of ``scan_en``. ``make handoff-readback-selftest`` failed on the FF
model read as the SS one (``s_axis_tlast`` setup -6.89 ps against 12.35 ps),
on an abstract without ``scan_in[5]``, on a functional SDC at 1,200 ps, on an
LVS netlist with one supply pin crossed, and on a GDS against an abstract 300
um wide. The first bad model tried, one written with the drivers in its SDC,
could not serve, since it equals the good one.

5. Not read back or not judged
------------------------------

- No top routed to the abstract. The whole-die obstructions on M1 to M9 also
  cover the pin shapes, and the chip's router has not been seen to reach them.
- The GDS was not merged into a chip, and no DRC or LVS ran on it here. The
  SRAM cells must be replaced by the memories' own layout.
- The LVS netlist was linked, but not compared with the GDS by an LVS tool.
- There is no model of the shift mode and none at TT. ``scan_en`` has no arc,
  and ``rst_n`` has a plain setup arc, not its asynchronous bound.
- The models leave out the exceptions between the two clocks, which lie
  inside the block and touch no port figure.
- The block figures were taken with the layout tool's timer, which reads the
  worst setup slack 0.2 to 0.4 ps below sign-off's.
