=====================================================
Oberalp-SCCC return-link burst decoder: specification
=====================================================

1. Design
=========

``sccc_dec`` decodes the bursts of one return-link channel of a regenerative
payload. A burst carries 1,024 information bits in 2,048 pi/2-BPSK symbols,
coded by a serial concatenation of a four-state, rate-1/2, tail-biting
convolutional code (outer), a quadratic permutation polynomial (QPP)
interleaver and an accumulator (inner, rate 1). The decoder runs a fixed eight
iterations, each an inner pass and then an outer pass, with max-log-MAP engines
that add an 8-entry correction term on every compare-select of the state
recursions. Every result is bit-exact against the reference model.

The block is one flat macro on the ASAP7 kit, clocked at 800 MHz (1,250 ps).
Symbols arrive on an AXI4-Stream input at the north edge, decisions leave on an
AXI4-Stream output at the south edge, and a byte-wide register ring on its own
clock carries configuration and status.

The window count ``WINDOWS`` (package ``sccc_pkg``) is 4. A burst is split into
four windows decoded side by side, one trellis step per cycle in each window,
by one inner and one outer engine per window. The kit holds extrinsic memories
of the right shape only for 4 windows (256x32) and 8 windows (128x64), and the
SRAMs have no write mask, so the count is 4 or 8. The first synthesis gave the
size that fixed it at 4 (section 11).

2. Code
=======

2.1 Outer code
--------------

The outer code is the feed-forward (7,5) code in octal, with the state held in
a two-bit shift register. For information bit ``u[k]``, ``k`` = 0 to 1023, the
coded bits are

- ``c[2k]   = u[k] xor u[k-1] xor u[k-2]`` (generator 7),
- ``c[2k+1] = u[k] xor u[k-2]`` (generator 5),

with indices taken modulo 1,024 (tail-biting: the encoder starts in the state
``(u[1023], u[1022])`` and ends in it). Coded bit ``c[2k]`` precedes
``c[2k+1]``. The recursive systematic form of the same code gives the same set
of codewords with other information bits, so a terminal must use the form given
here.

The trellis state before step ``k`` is ``s = 2 u[k-1] + u[k-2]``. Input ``u``
leads to state ``2u + u[k-1]``.

2.2 Interleaver
---------------

The interleaved sequence is ``b[j] = c[pi(j)]`` for ``j`` = 0 to 2047, with

    ``pi(j) = (31 j + 64 j^2) mod 2048``.

2.3 Inner code and modulation
-----------------------------

The accumulator gives ``a[j] = a[j-1] xor b[j]`` with ``a[-1] = 0`` at the
transmitter. The decoder assumes nothing of the start or end state, so a
180-degree phase error decodes alike. Symbol ``j`` is transmitted as
``(1 - 2 a[j]) i^(j mod 4)``.

3. Number formats and the max-star unit
=======================================

The following table lists the formats used throughout.

==================  ========  ==========================================
Quantity            Bits      Format
==================  ========  ==========================================
Channel sample      8         two's complement, I and Q
Channel LLR         8         two's complement, saturated to +/-127
Extrinsic LLR       8         two's complement, saturated to +/-127
State metric        10        modulo 1,024, no normalization
A-posteriori sum    12        two's complement, re-referenced metrics
Correction entry    4         unsigned, 0 to 15
Extrinsic scale     5         unsigned, in sixteenths (default 12)
Log-weight          6         magnitude of a non-positive weight, 0 to 63
Phase sum           10        two's complement
==================  ========  ==========================================

An LLR is ``log P(0) / P(1)``: positive favours bit 0. Arithmetic shifts round
toward minus infinity. ``sat(x, n)`` limits ``x`` to ``[-n, n]``.

3.1 Branch metrics
------------------

A branch whose bit ``x`` has the LLR ``L`` contributes ``L`` when ``x`` is 0 and
0 when ``x`` is 1. This differs from the symmetric form ``+/-L/2`` by a constant
in each step, which the max-log recursions ignore.

3.2 Max-star
------------

For candidates ``x`` and ``y`` (10-bit, modulo 1,024):

1. ``d = (x - y) mod 1024``, read as a 10-bit two's-complement number;
2. the result is ``x`` if ``d >= 0``, else ``y`` (ties take ``x``);
3. ``index = min(|d| >> 1, 7)``;
4. ``max*(x, y) = (selected + table[index]) mod 1024``.

The correction table has eight 4-bit entries, written over the ring
(section 9). Its default is 3, 2, 2, 1, 1, 1, 0, 0 for indices 0 to 7, which is
``log(1 + exp(-|d| / 5))`` in channel-LLR units at a typical operating point,
rounded. The modular compare in step 1 is right while ``|x - y|`` stays below
512. Section 3.4 bounds it.

3.3 A-posteriori sums
---------------------

Before the a-posteriori maxima are formed, the forward metrics of a step are
re-referenced to state 0 (``alpha'(s) = alpha(s) - alpha(0)``, read as a
10-bit two's-complement number), and so are the backward metrics. The sums are
formed in 12 bits, which holds them without overflow. A-posteriori maxima use a
plain maximum, without correction.

3.4 Bound of the modulo compare
-------------------------------

The compare of 3.2 is right while the difference of its two candidates, which
is the metric spread plus the branch-metric range plus at most one correction,
stays below 512. Let ``A`` be the largest a-priori magnitude and ``C`` = 15 the
largest correction entry.

Inner trellis. With the channel LLR and the a-priori LLR each within +/-127,
one forward step gives a spread ``|alpha(0) - alpha(1)|`` of at most
``|La| + |Lc| + C`` = 269, and the candidates into one state differ by the
spread plus ``|La|``, at most 396. The backward spread is at most
``|La| + C`` = 142, and its candidates differ by at most 142 + 254 = 396. The
inner engine therefore takes the full 8-bit a-priori range.

Outer trellis. Every state is reached from every state in exactly two steps, so
the spread after any step is at most the range of a two-step path metric plus
two corrections: ``4A + 2C``. A branch metric lies in
``{0, La1, La2, La1 + La2}``, a range of ``2A``. The candidate difference is
therefore at most ``6A + 2C``, which stays below 512 for ``A`` up to 80. The
outer engine clips each a-priori LLR to +/-80 as it reads it. Without the clip,
saturated inputs (confident zeros, ``A`` = 127) give a spread of 381 and a
candidate difference of 635, which the 10-bit compare reads with the wrong
sign. The reference model checks the bound on every compare and stops on a
violation.

The a-posteriori sums of the outer engine reach ``2 (4A + 2C) + 2A`` = 860 in
magnitude, within the 12-bit range.

3.5 Extrinsic output
--------------------

An extrinsic ``e`` is the difference of two 12-bit maxima. The bounds of 3.4
keep it within 12 bits. It is scaled by the scale register ``k`` (sixteenths),
rounded half away from zero and saturated:

    ``m = (|e| k + 8) >> 4``; ``out = sign(e) min(m, 127)``.

The default ``k`` = 12 scales by 3/4. Both engines use the same scale.

4. Channel LLR and phase hypotheses
===================================

4.1 Derotation
--------------

Symbol ``j`` arrives as ``(I, Q)``. It is derotated by ``j mod 4`` quarter
turns, in 9 bits:

==========  ======  ======
j mod 4     I'      Q'
==========  ======  ======
0           I       Q
1           Q       -I
2           -I      -Q
3           -Q      I
==========  ======  ======

4.2 Phase hypotheses
--------------------

A residual carrier phase is covered by four hypotheses ``h`` = 0 to 3 at -33.75,
-11.25, 11.25 and 33.75 degrees. Each projects the derotated symbol onto its
phase with 7-bit coefficients (cos 11.25 = 126/128, sin 11.25 = 25/128,
cos 33.75 = 106/128, sin 33.75 = 71/128):

- ``y0 = (106 I' - 71 Q') >>> 7``
- ``y1 = (126 I' - 25 Q') >>> 7``
- ``y2 = (126 I' + 25 Q') >>> 7``
- ``y3 = (106 I' + 71 Q') >>> 7``

Each ``y`` lies in [-177, 177] and fits 9 bits.

4.3 Weighted max-log channel LLR
--------------------------------

A segment is 16 consecutive symbols (``j div 16``), 128 in a burst. Each segment
has four log-weights ``-m[h]`` (``m`` in 0 to 63). The channel LLR of symbol
``j`` is

    ``Lc = sat(( max_h(y_h - m_h) - max_h(-y_h - m_h) ) >>> 1, 127)``.

4.4 Phase sums and weight refresh
---------------------------------

While the inner engine decides symbol ``j`` (section 5.4), it accumulates over
the segment ``SI = sum(+/-I')`` and ``SQ = sum(+/-Q')``, taking the sign ``+``
where the decision is ``a[j] = 0``. At the end of the segment the four phase
sums are

- ``S0 = (106 SI - 71 SQ) >>> 10``
- ``S1 = (126 SI - 25 SQ) >>> 10``
- ``S2 = (126 SI + 25 SQ) >>> 10``
- ``S3 = (106 SI + 71 SQ) >>> 10``

each within +/-354. The weights that a segment uses in an inner pass are
refreshed from the stored weights and sums of the previous inner pass:

    ``e_h = min(max(S) - S_h, 63)``; ``m_h(new) = (m_h(old) + e_h + 1) >> 1``.

On the first iteration of a burst the stored word reads as ``m`` = 0 and ``S`` =
0, which gives equal weights. After the segment, its word is written back with
the weights that were used and the new sums.

5. Inner engine
===============

5.1 Trellis
-----------

The state is the accumulator output ``a``. Step ``j`` has input ``b = b[j]`` with
a-priori LLR ``La`` (outer-to-inner extrinsic, 8-bit) and output
``a = s xor b`` with channel LLR ``Lc``. The branch metric is
``gamma = (b ? 0 : La) + (a ? 0 : Lc)``.

- Forward: ``alpha_j(s') = max*(alpha_{j-1}(s') + gamma(b=0), alpha_{j-1}(s' xor 1) + gamma(b=1))``,
  the ``b`` = 0 candidate first.
- Backward: ``beta_{j-1}(s) = max*(beta_j(s) + gamma(b=0, a=s), beta_j(s xor 1) + gamma(b=1, a=s xor 1))``,
  the ``b`` = 0 candidate first.

5.2 Extrinsic
-------------

With re-referenced ``A1 = alpha'_{j-1}(1)`` and ``B1 = beta'_j(1)``:

    ``Le = max(Lc, A1 + B1) - max(B1, A1 + Lc)``

which is the a-posteriori LLR of ``b[j]`` less its a-priori term. It is scaled
and saturated as in 3.5 and written for coded bit ``pi(j)``.

5.3 Windows and sub-windows
---------------------------

Window ``t`` holds steps ``512 t`` to ``512 t + 511``. The forward recursion
runs over the whole window. The window is divided into 32 sub-windows of 16
steps, each one phase segment. The backward recursion runs over each sub-window
separately, starting from the metric at the sub-window's end:

- sub-window ``n`` < 31: the backward metric that the same window computed at
  the start of sub-window ``n + 1`` in the previous iteration (zero on the first
  iteration of a burst);
- sub-window 31 of window ``t`` < 3: the backward metric at the start of window
  ``t + 1``, computed in the same pass;
- sub-window 31 of window 3: zero (the end state is unknown).

The forward recursion of window 0 starts at zero (the start state is unknown).
That of window ``t`` > 0 starts from the forward metric at the end of window
``t - 1`` in the previous iteration, zero on the first.

5.4 Symbol decisions
--------------------

The decision on ``a[j]`` is 0 when
``max(La + Lc, A1 + Lc) >= max(A1 + La + B1, B1)``, else 1.

6. Outer engine
===============

6.1 Trellis
-----------

Step ``k`` has a-priori LLRs ``La1`` and ``La2`` of ``c[2k]`` and ``c[2k+1]``
(inner-to-outer extrinsics, clipped to +/-80). The clipped values enter the
branch metrics and every a-posteriori sum. The branch from state
``s = (u1, u2)`` with input ``u`` has ``c1 = u xor u1 xor u2`` and
``c2 = u xor u2`` and metric ``gamma = (c1 ? 0 : La1) + (c2 ? 0 : La2)``.

- Forward: ``alpha_k(s')`` for ``s' = (u, u1)`` is the max-star of the
  candidates from ``(u1, 0)`` and ``(u1, 1)``, in that order.
- Backward: ``beta_{k-1}(s)`` for ``s = (u1, u2)`` is the max-star of the
  candidates through ``u`` = 0 and ``u`` = 1, in that order.

6.2 Outputs
-----------

With re-referenced metrics, the four branches with ``c1`` = 0 and the four with
``c1`` = 1 give

    ``Le1 = max_{c1=0}(alpha' + (c2 ? 0 : La2) + beta') - max_{c1=1}(...)``

and ``Le2`` alike with ``La1``. Both are scaled and saturated as in 3.5. On the
last pass of a burst, ``u[k]`` is decided 1 when the largest full sum
``alpha' + gamma + beta'`` over ``u`` = 1 exceeds that over ``u`` = 0.

6.3 Windows and sub-windows
---------------------------

Window ``t`` holds steps ``256 t`` to ``256 t + 255``, in 16 sub-windows of 16
steps. The backward start of sub-window ``n`` < 15 is taken from the previous
iteration as in 5.3. Sub-window 15 of window ``t`` starts from the backward
metric at the start of window ``(t + 1) mod 4`` in the same pass, so the
recursion wraps from window 3 to window 0 (tail-biting). The forward recursion
of window ``t`` starts from the forward metric at the end of window
``(t - 1) mod 4`` in the previous iteration, zero on the first.

7. Memory organization
======================

7.1 Extrinsic memories
----------------------

Coded bit ``i`` (outer order) belongs to window ``i div 512`` at offset
``o = i mod 512``. It is stored in bank ``o mod 2`` (even or odd), at word
``o div 2``, in lane (byte) ``i div 512``. Each 32-bit word therefore holds the
four windows' LLRs of one offset, and all engines of one kind access one word
address in each cycle.

- The outer engines at local step ``k'`` read (or write) both banks at word
  ``k'``.
- The inner engine of window ``t`` at local step ``j'`` accesses bank
  ``j' mod 2`` at word ``(pi(j') mod 512) >> 1``, lane
  ``(pi(j') div 512 + 3 t) mod 4``.

The second rule holds because ``pi(j + 512 t) = pi(j) + 31 * 512 t`` modulo
2,048, so the offset is the same for every window and the lanes form a
rotation. ``pi(j)`` has the parity of ``j``. Only ``j'^2 mod 32`` enters
``pi(j') mod 2048``, so the address generator computes the address directly
from ``j'``.

7.2 Channel buffer
------------------

Two 256x128 macros hold one burst each, eight symbols a word, symbol ``j`` in
word ``j div 8``, bits ``16 (j mod 8) + 15`` to ``16 (j mod 8)``, I in the low
byte. The loader fills one while the other is decoded.

7.3 Phase memory
----------------

The 128x64 phase memory holds one word per segment:

==========  ==========================
Bits        Field
==========  ==========================
5:0         ``m0``
11:6        ``m1``
17:12       ``m2``
23:18       ``m3``
33:24       ``S0``
43:34       ``S1``
53:44       ``S2``
63:54       ``S3``
==========  ==========================

On the first iteration of a burst every read of the outer-to-inner memory gives
zero and every read of the phase memory gives an all-zero word, through a
multiplexer after the macro output register, so no state of an earlier burst
and no unwritten word after reset reaches a burst.

7.4 Memory schedule of the metal-only ECO level
-----------------------------------------------

The level ``sccc_dec_metal`` leaves out the SRAM accesses whose data the
decoding never uses. Its logic differs from the frozen design's in four
request terms only, and every other cycle, port and result stays as in
sections 7.1 to 7.3 and 8.

The following table gives the requests that are masked and the signal that
masks each one.

=================  ==============================  ===============================
SRAM               Requests masked                 Condition, at the request
=================  ==============================  ===============================
``u_o2i_*``        reads of the inner pass         ``first_iteration``, from the
                                                   burst start until the first
                                                   step of iteration 2
``u_o2i_*``        writes of the outer pass        ``last_pass``, from the first
                                                   step of iteration 8 until the
                                                   next burst start
``u_phase``        reads of the inner pass,        the phase unit's mask
                   preloads included               register, loaded from
                                                   ``preload_first`` at each
                                                   preload
``u_phase``        write-backs of the inner pass   ``last_pass``
=================  ==============================  ===============================

A masked read still sends its tag down the read pipeline, so the inner
engines receive zero a-priori values and the weights refresh to zero exactly
as in section 7.3, in the same cycles. A masked phase write still clears its
pending flag, so the later write-backs keep their slots. Each SRAM clock
gate is enabled by its wrapper's ``chip_enable`` register, which follows the
masked requests, so a macro receives no clock edge in a removed slot.

After a burst the outer-to-inner banks hold the extrinsics of iteration 7
and the phase memory the words of iteration 7's inner pass. Nothing reads
them. The first iteration of the next burst reads neither memory, and
iteration 2 reads only the words that iteration 1 wrote. A core reset in
mid-burst returns the sequencer to idle with ``first_iteration`` set and
``last_pass`` clear, so the next burst starts as a first iteration. The ring
reset does not reach these signals.

The following table gives the accesses per burst at four windows.

==========  ================  ================  ====================
SRAM        Reads             Writes            Macro clock cycles
==========  ================  ================  ====================
u_chbuf_0   1,024             128               1,152
u_chbuf_1   1,024             128               1,152
u_i2o_*     2,048             2,048             4,096
u_o2i_*     1,792 (-256)      1,792 (-256)      3,584 (-512)
u_phase     896 (-128)        896 (-128)        1,792 (-256)
==========  ================  ================  ====================

The channel buffer figures are those of a burst that is both loaded and
decoded. In each pass the counts are exact. Iteration 1 reads neither the
outer-to-inner banks nor the phase memory, iteration 8 writes neither, and
every other inner pass reads 256 words of each outer-to-inner bank and 128
phase words, while every other outer pass writes 256 words of each bank and
every other inner pass writes back 128 phase words. The saving is 1,280 gated
macro clock cycles per burst. The kit's SRAM views charge 1.345 pJ on each
edge, 2.69 pJ a cycle, so a burst saves 3.44 nJ, about 0.41 mW at the
workload's 8.32 us per burst (typical-only SRAM views, an estimate).

8. Schedule and throughput
==========================

8.1 Passes
----------

An iteration is an inner pass over 512 steps and then an outer pass over 256
steps, all windows in lock-step. In a pass the forward recursion runs over
sub-window ``n`` while the backward recursion runs over sub-window ``n - 1`` in
reverse, so a pass over ``M`` steps takes ``M + 16 + P`` cycles, where ``P`` is
the depth from the memory read to the memory write. The engines never stall
inside a pass. Between passes the last write of one pass lands before the first
read of the next.

8.2 Bursts
----------

A burst takes ``8 (512 + 256) + 16 (16 + P) + S`` cycles, where ``S`` is the
start-up of a burst. The limit is 7,000 cycles, which holds for ``P`` up to 24
and ``S`` up to 200. The loader fills the idle channel half while the other is
decoded, and the decision buffer drains while the next burst decodes. The
sequencer waits only at a burst start (no burst loaded) and at the start of the
last outer pass (decisions of the previous burst not yet drained). The
configuration in force is taken at each burst start and held for the whole
burst.

9. Configuration and status
===========================

The correction table, the extrinsic scale and the status counters are reached
over the register ring (the interface specification, section 4, gives the ring
protocol and the register map). Ring writes go to shadow registers. A commit
write copies the shadow set into the committed set and offers it to the core,
which takes it at the next burst start, or at once while no burst is in
decode. The committed set is frozen from the
commit until the core has acknowledged its copy, so every burst decodes with one
whole set. A commit that arrives while an offer is outstanding is ignored and
flagged in the status register.

10. Clocks, resets and modes
============================

10.1 Clocks
-----------

``clk`` runs at 800 MHz and clocks everything but the ring node, which runs on
``ring_clk`` (50 MHz, asynchronous). Each inner and each outer engine has its
own clock gate, opened by the sequencer a few cycles before the engine's pass
and closed after it, so the engines are gated between bursts and during the
other kind's passes. Inside the units, synthesis puts kit clock gates on
register enables, with up to 48 bits behind one gate, so that a metric set
of an engine hangs on one gate and one leaf of the tree.

Each SRAM is clocked through a clock gate in its wrapper, enabled by the
wrapper's ``chip_enable`` register, which also drives the macro's ``ce_in``.
The macro therefore sees a clock edge exactly in the cycles of its accesses,
and the wrapper's own registers stay on ``clk``. The kit's SRAM views charge
1.345 pJ on every clock edge whatever ``ce_in`` is, so ungated the seven
macros draw about 15 mW of clock power at any access rate. On the workload at
TT the gates bring the macros' own power from 16.1 to 7.6 mW (run record "SRAM
clock gates"). The figures rest on the placeholder typical-only Liberty views
of the SRAMs and are estimates. The test enable of every clock gate is
``scan_en``, so the SRAMs are clocked in every shift cycle.

10.2 Resets
-----------

Both resets are active low and act synchronously, because the kit's scan
flip-flops have no reset pin.

``rst_n`` is asynchronous to everything. A two-stage synchronizer turns it into
the core reset, which reaches the registers through at most two further
register stages. While the core is in reset every engine clock gate is held
open, so every register sees the reset, ``s_axis_tready`` and ``m_axis_tvalid``
are low, the decision buffer is empty, both channel halves are free, the
status counters are zero, the active configuration is the default set, and the
configuration-loaded flag is clear. A core reset alone leaves the ring node as
it is. The ring node sees the cleared loaded flag and offers its committed set
again, so every burst loaded after the reset decodes with the committed set.
The minimum assertion of ``rst_n`` is 8 ``clk`` cycles: two for the
synchronizer, two for the reset distribution and four of margin for the
engines' input registers, which the reset clears.

``ring_rst_n`` is launched on ``ring_clk`` by the ring master and timed like
the ring inputs, with no synchronizer, so the node takes a beat at the first
rising edge of ``ring_clk`` at which ``ring_rst_n`` is high. While it is low the node ignores
``ring_in_valid`` and holds ``ring_out_valid`` low. A ring reset alone returns
the shadow and committed sets to the defaults and then offers the default set to
the core, which takes it at its next burst start, or at once when idle. The committed set changes
only in the third cycle of the reset, after the core's view of an outstanding
offer has cleared, so a copy in flight never sees a mixed set. The minimum
assertion of ``ring_rst_n`` is therefore 3 ``ring_clk`` cycles.

10.3 Port budgets
-----------------

Port delays count from the mean clock arrival at the registers. The symbol,
decision and ring budgets are those of the requirements. The specification sets
the rest as given in the following table.

============================  =====  ==========  ==========  ============
Ports                         Mode   Input       Output      Clock
============================  =====  ==========  ==========  ============
``ring_rst_n``                func   10 ns                   ``ring_clk``
``scan_in``, ``scan_out``     func   250 ps      250 ps      both
every port                    shift  2 ns        2 ns        both
============================  =====  ==========  ==========  ============

``rst_n`` is asynchronous and has no budget. Its path to the synchronizer is
bounded to one ``clk`` period. ``scan_en`` is held by case analysis in each mode.

10.4 Modes
----------

=======  ==========================================================
Mode     Use
=======  ==========================================================
func     functional operation, ``scan_en`` = 0
shift    scan shift, both clocks at 100 MHz from the tester, ``scan_en`` = 1
=======  ==========================================================

Full scan has six chains of balanced length, stitched by placement. A chain
that passes from one clock domain to the other does so through a lockup latch.

11. Size and floorplan
======================

11.1 Size
---------

The requirements estimate about 50,000 cells and accept 2 to 8 windows once a
trial synthesis gives the area. The first synthesis at four windows gave 61,356
cells and 20,993 registers, about 12,500 um2 of standard cells with scan
flip-flops and 4,575 um2 of SRAM (run record "Run r01: first synthesis and the
window count"). This count is the planned size of the block.

Four windows come nearest to the estimate. The engines are the largest part of
the cells, about 6,300 (inner) and 6,700 (outer) cells each and 52,000 in all,
most of it the sub-window and boundary stores. Eight windows double the engines
and come to about 120,000 cells. Two windows cannot be built from the kit's
macros, because an extrinsic bank then needs 512 words of 16 bits, which the
kit lacks, and the SRAMs have no write mask to store half of a wider word
(design review, finding 6). Even with such a macro, halving the engines would
leave about 35,000 cells, further below the estimate than four windows are
above it.

11.2 Outline
------------

The core holds the cells and the SRAMs at the starting utilization of 54%:
``(12,509 + 4,575) / 0.54 = 31,636 um2``. At an aspect ratio of 3.5 this is a
core of 335.232 x 94.230 um (349 rows of 0.27 um) inside a die of
337.392 x 96.390 um. A channel buffer is 84.0 um tall and stands upright, which
needs 312 rows plus a halo of four rows at each end, 320 rows in all, so the
core has 29 rows to spare.

The outline was sized once, from the netlist of the RTL freeze, and is fixed in
the floorplan from then on. A later netlist changes only the utilization that
results, so that the Vt recovery ECO always starts from the frozen outline.

11.3 Placement
--------------

The strip is divided, from west to east, into the ring node (8 um at the west
end), engine tiles 1 and 0, the SRAM column, and engine tiles 2 and 3. The
tiles are about 51 um wide each, so the windows that exchange boundary metrics
(0 and 1, 2 and 3) are neighbours, and the exchanges between 1 and 2 and
between 3 and 0 are registered once at the top level.

The column lies between the two channel buffers, ``u_chbuf_0`` on its west wall
in MY and ``u_chbuf_1`` on its east wall in R0, so that both pin edges face into
the column. Every SRAM pin is on M4 at the macro's west edge (east edge when
mirrored), and no macro is turned, because an M4 pin on an edge parallel to M4
cannot be reached. The four extrinsic macros stand in a row, ``u_i2o_even`` and
``u_i2o_odd`` in MY and ``u_o2i_even`` and ``u_o2i_odd`` in R0, each pin edge
facing a pin channel of 5.4 um (10.8 um where two pin edges share one), and
the phase SRAM sits 5.4 um above the row. The column is 80.36 um wide between
the walls, which holds the column logic at 45% density plus the macros'
keep-out. Every macro has a halo of 1.08 um, which leaves room for the hold
buffers at the SRAM inputs.

The following table gives the pin edges and layers.

==============================================  ======  ==========
Pins                                            Edge    Layers
==============================================  ======  ==========
``clk``, ``rst_n``, ``s_axis_*``                north   M5, M7
``m_axis_*``                                    south   M5, M7
``ring_clk``, ``ring_rst_n``, ``ring_in_*``,    west    M4, M6
``scan_*``
``ring_out_*``                                  east    M4, M6
==============================================  ======  ==========

The north and south pins lie in the middle third, between the walls of the
column. ``ring_out_*`` is driven across the strip from the ring node, within its
10 ns budget.

12. Clock tree, scan and power
==============================

12.1 Clock tree
---------------

``clk`` enters on M5 at the north middle of the strip, at (172.9, 96.4) um.
The farthest flip-flops lie at the ends of tiles 1 and 3, 268 um from the pin
along the strip and across it. The levels from the pin to the eight engine
clock gates and the tap of the SRAM branch are fixed by this plan (the trunk
below); the tree builder builds every level below them from the settings
that follow, which come from that distance and from the kit's figures at SS.

The trunk is fixed because the builder, left to split the top of the tree
itself, split it differently after a small change of the placement: with the
spare cells of section 12.4 it put one more buffer level above the engine
gates (10 levels against 9, 1,760 ``clk`` buffers against 1,697), which
raised the clock network's power by 0.26 mW and the mean insertion delay at
SS by 16 ps, and moved the block's clock pin. The run record "Clock trunk of
release 1.4" gives the cause from the builder's own output.

Release 1.2 had rejected a trunk built ahead of the builder, because the
builder builds the tree below each trunk cell alone and does not balance one
such tree against another. Trials of this trunk confirm it: a stage added
above the column's buffer left the 1,729 buffers below it exactly as they
were, and direct sinks given buffers of their own came out 100 to 160 ps
ahead of the rest. The trunk therefore balances its taps by construction.
Every tap leads into the same kind of tree, a builder's tree of register
gates and leaves behind an engine gate or the column's buffer, and the
trunk's delays to the engine gates' inputs and to the column buffer's output
differ by about the delay of an engine gate. In the routed trial the
registers below the west side, the east side and the column read 287.1,
287.9 and 291.2 ps on average at SS (clock report), so that the spread lies
within the trees, not between them.

Trunk
~~~~~

The trunk is built before the tree by a flow script that finds the clock
pin, the engine gates (the clock gates on ``clk`` with other clock gates
behind them), their registers and the column's sinks by query, and stops
where the design does not match the plan. It has three levels.

- Root: one BUFx24 on the port net, below the pin on the strip's centre
  line, at half the core's height (172.9, 48.2 um). The port net runs 48 um
  down the strip and loads the block's clock pin with one buffer input. Half
  the height lies between the outer engine gates (y about 25 um) and the
  inner ones (about 70 um), so that both rows are reached alike.
- Side buffers: one BUFx24 for the four engine gates of tiles 0 and 1 and
  one for those of tiles 2 and 3, each at the centroid of its four gates
  (59.8, 48.1 and 278.7, 47.9 um). The root reaches them over 113 and
  106 um, within the 167 um at which a BUFx24 stage on M6 is fastest per
  micron; each drives its four gates over 47 to 51 um, an H whose arms
  differ by 4 um.
- Engine gates: each of the eight gates is placed at the centroid of the
  1,964 to 2,045 flip-flops behind it, so that the builder's tree behind the
  gate starts amid its registers.
- Column buffer: one BUFx16f, the builder's root cell, at the centroid of the
  872 other sinks that ``clk`` reaches directly (513 flip-flops and 359
  register gates; 170.4, 62.6 um). The builder builds one tree below it. 79
  of these sinks stand in the tiles, among them the engines' ``gate_open``
  and reset registers, up to 160 um from the buffer. They stay on the
  column's tree, because on buffers of their own the builder leaves them
  early (above).
- SRAM tap: the BUFx12f of the SRAM branch beside the root, on the root's
  net, the earliest net below the port's own (see below).

The trunk cells and the engine gates are kept from sizing and moving, and
the trunk's four nets are left out of the builder's work. The builder
decides all below: the trees behind the engine gates, the column buffer and
every register gate, their cells, sizes and leaves, and the delay that it
adds where a branch of one tree would come early. The 100 um buffer distance
below applies to its trees; the trunk's stages are set by the BUFx24 stage
on M6, so the builder's warning that cells stand up to 114 um apart refers
to the trunk. The router takes the trunk's long nets on M6 (64%) and M7
(35%).

The builder builds for balance alone and does not look at the data paths
(tool notes, section 8). Built with regard to the data paths, the same trunk gave a
clock network of 3.87 mW and 29.7 ps of skew at sign-off, and without it
3.53 mW and 26.4 ps, with setup at SS of +87.0 and +84.1 ps and hold at FF
of +13.9 and +15.8 ps at the frozen level (runs 54 and 55).

The following table gives the trunk's arrivals at SS from the tree step
(estimate of the extraction rules, ``make clock-trunk-report``) and the
registers' insertion delay after routing and leaf correction, from the
release build (run 73, the run record "Release 1.5").

=======================  ==================  ===============
Point                    Arrival at SS (ps)  Cells
=======================  ==================  ===============
Root output              63                  BUFx24
Column buffer output     103                 BUFx16f
Side buffer output       118 to 119          BUFx24
Engine gate input        124 to 126          ICGx1 (LVT)
Engine gate output       154 to 160
Register, tree step      260 to 296 (283)
Register, routed         274 to 299 (285)    clock report
Register, sign-off       281 (mean)
=======================  ==================  ===============

The spread at the tree step (36 ps) is that of the builder's trees after the
SRAM gates are hung on them and hold repair has placed its buffers; the
leaf correction after routing takes it to 25 ps. Release 1.5's scripts
run on the placement without spares (release 1.2's) give the same cells and
drives on every fixed level. Their targets lie at most 0.2 um apart (root
at (172.9, 48.2) um on both, column buffer at (170.4, 62.6) and (170.6,
62.7) um), and their legal places at most 0.8 um apart (run 73 and the tree
step on release 1.2's placement).

The tree uses the LVT buffers BUFx4f, BUFx6f, BUFx12f, BUFx16f and BUFx24,
which are about a fifth faster at SS than the RVT buffers that the builder
picks unasked. Every clock gate is replaced by the LVT cell of its size
before the tree is built, and the Vt recovery ECO leaves every cell on a
clock net alone. The following table gives each buffer's input pin, its
intrinsic delay and drive resistance from a straight-line fit of its Liberty
tables at SS and an input slew of 20 ps, and the stage that is fastest per
micron when it drives its own kind over M5 or M6 (``make clock-plan``).

=========  ======  =====  ======  ============  =============
Buffer     Cin     t0     R       Stage on M5   Stage on M6
=========  ======  =====  ======  ============  =============
BUFx4f     0.98    20.0   1.248   113 um, 69    143 um, 75
BUFx6f     1.16    19.0   0.891   110 um, 59    138 um, 64
BUFx12f    2.26    19.2   0.464   111 um, 54    139 um, 56
BUFx16f    2.26    22.8   0.346   119 um, 59    150 um, 60
BUFx24     2.27    28.4   0.255   132 um, 69    167 um, 70
=========  ======  =====  ======  ============  =============

Capacitance is in fF, delay in ps and resistance in kOhm. No stage of the
tree runs longer than 100 um (the builder's buffer distance). At 100 um a
BUFx16f stage on M5 is 1% slower per micron than at its best length and
9 ps shorter, which leaves room for the detours around the channel-buffer
walls. The builder starts a tree below the trunk's column buffer and behind
each clock gate with its root cell, BUFx16f, which has the input pin of BUFx12f and
BUFx24, two thirds of BUFx24's internal energy, and drives the 48
flip-flops that synthesis puts behind one gate. Skew is bounded at 30 ps,
and each leaf drives at most 64 clock pins and aims at a slew of 46.2 ps at
its flip-flops, which the builder takes from the constraints' 60 ps limit
on clock paths (below). The builder gives the upper levels of its trees double
spacing at the default width, while the leaf nets keep the default rule.
Wires are estimated as described under "Wire estimate" below.

Release 1.2 derived the longest branch, pin to a flip-flop at the far end of
tile 1 or 3, as nine levels and about 310 ps at SS (the run record "Clock
structure of release 1.2"). With the trunk the branch runs root, side
buffer and engine gate (139 ps to the gate's input at SS), then the
builder's root behind the gate, one or two branch levels, the register gate
and the leaf, seven to nine levels in all. Within each of its
trees the builder balances every branch to the longest within the 30 ps
bound, and the trunk brings its trees out alike.

Each engine's clock gate is placed by the trunk at the centroid of its
flip-flops, and each register clock gate beside its flip-flops (half
of them within 1 um of their centroid). Synthesis puts up to 48 bits behind
one register gate, so that a metric set of an engine hangs on one gate and
one leaf, and launch and capture of a recursion share their clock path.
``ring_clk`` has a small tree of its own at the west end.

Wire estimate
~~~~~~~~~~~~~

The builder balances its trees on estimated wires, so the routed tree has
the skew of the estimate plus the estimate's error. Release 1.4 priced every
clock wire as M5 (19 ohm and 0.17 fF per um). The router lays the clock
nets on the layers of the following table (release 1.4, run 61, 58.3 mm of
clock wire). Leaf nets, which end on M1 pins in the rows, run mostly on M2
to M4, the builder's upper levels on M4 and M5, and the trunk on M6 and M7.
M3 has about twice the resistance of M5 per micron, M2 2.4 times.

=====  ========  ===========================
Layer  Share     Resistance (ohm/um, est.)
=====  ========  ===========================
M2     8.8%      46
M3     27.0%     36
M4     23.4%     20
M5     12.9%     19
M6     16.1%     12
M7     11.8%     13
=====  ========  ===========================

Compared register by register with the routed and extracted layout at SS
(clock report), the M5 estimate of release 1.4's tree read 14.7 ps late on
average and was off by up to 13 ps either way about that mean (standard
deviation 3.0 ps), so registers that the builder saw as balanced spread by
32 ps once routed. The estimate is therefore made to follow the router, not
the reverse: the tree step reads the kit's extraction rules, the same ones
by which the routed layout is extracted, and prices each net on the layers
that its length and fan-out will give it. On the same tree this estimate
reads 0.1 ps from the routed mean, with a deviation of 1.7 ps and at most
7.4 ps. A layer range for clock nets was not chosen, because every leaf
net must come down to M1 pins in 0.27 um rows, so a range from M4 up would
add a via stack at each of the 20,850 register pins and still leave the pin
access on M2 and M3. The whole tree step, the builder and the repairs after
it, works on these estimates, and so does the repair after global routing,
which had padded paths out of the SRAMs on the platform's own wire values.

Leaf correction after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

What the estimate still misses, and what the builder leaves unbalanced
between small gated branches, is corrected from routed arrivals. After
detailed routing and before the post-route hold repair, the layout is
extracted, and each ``clk`` register's late clock arrival at SS is read
(derated by 5%, as sign-off reads it). The registers are sorted, and the
22 ps window that holds the most of them is found. 22 ps late is about
21 ps at mid derate, which leaves 9 ps of the 30 ps bound for sign-off's
own extraction, which has read up to 6 ps apart (below). The flow script finds the
cells of the builder's trees by walking up from each register's clock pin
through buffers and register clock gates until it meets a cell kept from
sizing (the trunk and the engine gates). Among the cells whose registers
all lie on one side of the window's middle with some of them outside it, the
one with the most registers outside is tried in every other size of its
kind (BUFx4f to BUFx24, or ICGx1 to ICGx5). A smaller cell loads its
driver less, so it can come out earlier as well as later. A size is
refused where any pin that the cell or its driver drives would exceed
54 ps of slew at SS, because a small cell on a full leaf (48 flip-flops and
their wire, about 35 fF) reaches 73 ps with BUFx6f and over 100 ps with
BUFx4f, and a large one loads a register gate past its own limit. Of the other
sizes, the one that brings the registers closest to the window is kept if
it brings them closer at all, and the cell is not tried again otherwise.
Timing is updated after each trial on the extracted wires. The sized cells
are then placed with every other cell locked, their nets are routed again,
the layout is extracted again and the stage reports the registers' spread
and the sized cells' worst load slew. The rerouted nets move some arrivals
by a few ps, so a second pass runs on the new extraction. The post-route
hold repair follows, and the clock report checks both bounds on the final
layout. A sized cell stays on its leaf, so a
one-cycle recursion, whose launch and capture registers share a leaf,
keeps its clock path, and a scan hop or data path between two leaves sees
the change like any skew, which the hold repair after it covers.

Clock slew
~~~~~~~~~~

Both modes' constraints hold every clock-path pin to 60 ps of transition
(``set_max_transition -clock_path``) at every corner. The figure comes from
the kit's tables at SS. SDFHx1's clock-to-output (fall, 1.44 fF) is 85.6,
92.5 and 103.3 ps at clock slews of 20, 40 and 80 ps, and its binding hold
time (20 ps data slew) 2.9, 9.0 and 19.9 ps, so above 40 ps each ps of
clock slew costs 0.27 ps of clock-to-output and as much of hold. ICGx1's
clock to gated clock into 2.88 fF is 29.0, 31.1 and 33.6 ps. Two registers
whose clock pins lie at 20 and 60 ps of slew differ by about 12 ps of
clock-to-output and 11 ps of hold time, which a launch and capture pair
reads like skew, and beyond 60 ps the difference grows by a third of the
added slew. The limit equals sign-off's on register clock pins at TT and is
extended to every pin of the tree and to every corner. The following table
gives the load at which each clock cell's output reaches 60 ps at SS, and
54 ps, to which the flow sizes the tree.

=========  ======  ======  =========  ======  ======
Cell       60 ps   54 ps   Cell       60 ps   54 ps
=========  ======  ======  =========  ======  ======
BUFx4f     19.0    16.9    ICGx1      4.8     4.3
BUFx6f     28.1    25.0    ICGx2      9.6     8.6
BUFx12f    51.7    46.0    ICGx3      14.2    12.6
BUFx16f    64.0    56.8    ICGx4      18.7    16.6
BUFx24     78.4    69.1    ICGx5      22.7    20.0
=========  ======  ======  =========  ======  ======

Loads are in fF, including wire. The builder aims its leaves at 46.2 ps
from this limit. After the tree, every cell of the builder's trees and of the
SRAM branch whose loads read more than 54 ps at SS on the estimate is
given the next size up until they do not. The trunk's cells are kept from
sizing. Its root drives the side buffers over 106 and 113 um, and their
inputs read 57.3 to 57.7 ps at SS once routed (runs 67 and 69), the worst
pins of the tree. Routing the three trunk nets at twice the width and
spacing left that figure at 57.3 ps, moved the builder's trees 7 ps later
and added 390 hold buffers (run 69), so the trunk keeps the default rule. The clock report reads the slew at
every pin from each clock port to the register and macro clock pins, through
buffers and gates, at SS, TT and FF in both modes, and fails where one is
over the constraints' limit.

Skew figures
~~~~~~~~~~~~

The skew bound of 30 ps over every ``clk`` register is this
specification's own. Sign-off reports a skew figure without a limit and
bounds only the registers on port paths (within 5% of the period of their
mean), while the clock report enforces the 30 ps bound and fails above it.
Two figures of skew are therefore recorded for each layout. Sign-off's clock
skew is the spread of the clock latency over every ``clk`` register clock
pin of the block, without macro pins, on sign-off's own extraction at each
corner. The clock report's figure is the spread over the same 20,850
register clock pins, each taken midway between its early and late arrival,
on the flow's extraction of the same layout at SS, TT and FF in both modes.
The two extractions differ by a few ps on leaves with long M2 and M3 wires.
On release 1.4 the clock report read 32.2 ps at SS against sign-off's
26.4 ps, and on release 1.5, whose leaves are corrected on the flow's
extraction, 25.3 against 26.8 ps (run 73). Macro clock pins are held to the
SRAM window below instead, and ``ring_clk`` registers to the same 30 ps
bound.

SRAM clocks
~~~~~~~~~~~

The SRAMs are clocked ahead of the registers around them. Each macro view asks
50 ps of hold at its inputs (55 ps with the SRAM derate), more than a
flip-flop's clock-to-output at FF, and gives 218 ps from clock to output. An
SRAM whose clock arrives with the registers that launch into it needs, at FF,
the 55 ps of hold, the 8 ps hold uncertainty, the 20 ps hold margin and the 5%
derates on the clock paths that the two do not share (about 17 ps), less the
launching flip-flop's 40 ps of clock-to-output, about 60 ps of delay on every
input when the launching flip-flop drives the SRAM pin straight. The lead of
an SRAM is the time by which its clock pin's arrival comes before the mean
arrival at the registers, and it is bounded at both ends. A larger lead
gives the inputs more hold, and takes hold from the paths out of the macro
into the registers.

The window of leads is derived at FF and at SS from routed paths without
hold buffers at the macro pins (run 67, ``make clock-report``, which gives
each SRAM's lead and the worst hold and setup slack of the paths into and out
of it at each corner). Each hold slack moves one ps with each ps of lead, so
the lower edge is the lead less the input hold slack above the 20 ps margin,
and the upper edge the lead plus the output hold slack above it. The lower
edge binds at FF, where the macro's hold time is largest against the
flip-flops' clock-to-output, and the upper edge at SS, where the lead is
about 1.6 times that at FF while the shortest paths out of the macro start
from the macro's slow clock-to-output. The other two edges lie far off
(lower edge at SS below 0 ps, upper edge at FF above 140 ps). Release 1.4's
window (44 to 72 ps at FF) was taken from paths out of ``u_o2i_odd`` that
held 10 hold buffers. Those buffers were put in by the hold repair after the
tree, where the M5 estimate read the registers' clocks about 15 ps late and
so the paths out of the macros 15 ps short of hold. With the estimate of
the extraction rules the same lead needs none.

The following table gives each SRAM's lead and hold slacks at FF and SS in
run 67, and the two binding edges.

================  ==========  ===========  ==========  =============  ============  ============
SRAM              Lead, FF    Hold in, FF  Lead, SS    Hold out, SS   Lower edge,   Upper edge,
                                                                      FF            SS
================  ==========  ===========  ==========  =============  ============  ============
``u_chbuf_0``     57.1        40.8         93.9        47.3           36.3          121.2
``u_chbuf_1``     55.4        30.7         91.9        48.1           44.7          120.0
``u_i2o_even``    59.5        32.8         94.9        64.0           46.7          138.9
``u_i2o_odd``     60.8        36.8         97.3        37.9           44.0          115.2
``u_o2i_even``    59.2        34.6         95.9        56.2           44.6          132.1
``u_o2i_odd``     59.1        39.1         96.2        54.7           40.0          130.9
``u_phase``       59.9        29.9         96.3        48.2           50.0          124.5
================  ==========  ===========  ==========  =============  ============  ============

Times are in ps. Each SRAM's lead lies inside its own window with at least
9.9 ps to its lower edge at FF (``u_phase``) and 17.9 ps to its upper edge
at SS (``u_i2o_odd``), so the whole branch may come 9.9 ps later or 17.9 ps
earlier. The target is 5 ps to each edge. A branch one BUFx12f stage later
(run 65) led by 45.0 to 50.7 ps at FF and needed seven hold buffers at the
inputs of three SRAMs, and a BUFx4f or BUFx6f tap (runs 66 and 68) left
5.2 and 7.8 ps to the lower edge. The branch of release 1.4 is therefore
kept.

The seven SRAM clock gates hang on one branch of their own. A BUFx24 amid the
gates drives them, and a BUFx12f beside the trunk's root drives the BUFx24
from the root's net, so that the trunk sees one more input pin and none of
the wire to the column. The root's net is the earliest one below the clock
port's own net, which would load the block's clock pin. The tap is thus part
of the trunk and fixed by the plan. After the tree the flow reports the
guards: setup into the macros and the gates' enables, and hold of the paths
from the macro outputs. Where an SRAM input still misses the hold margin,
hold repair pads it. Each SRAM
keeps a BUFx12f of its own between its gate and its clock pin, because the
pin loads 25 fF. Every driver from ``clk`` to the tap must be a buffer, and
the flow stops where one is an inverter, because a gate fed from an inverted
clock would pass its enable in the wrong phase.

The registers that capture the symbol and decision stream inputs stay on the
tree with the others. Their port budgets count from the mean register
arrival, and sign-off bounds the skew of every register to 30 ps, while one
tree level moves a branch by 25 to 48 ps at SS, so a port register can't be
clocked early enough to meet input hold without leaving that bound. Its hold
need at FF is the 8 ps uncertainty, the flip-flop's hold time of about
8 ps, the 20 ps margin and the derates on the clock paths that it does not
share with the constraints' reference register (about 17 ps), less the input
buffer and its wire (about 15 ps), about 40 ps or four hold buffers on each
of the 150 stream inputs.

Three settings of release 1.1 are kept. Up to 48 bits stand behind one gate,
which took the register gates from 3,052 to 742. The ``clk`` part of each
scan chain is put in order leaf by leaf after the tree (section 12.2), so
that a shift path needs hold delay only where the chain passes from one leaf
to the next. Hold is repaired only at ends below the margin.

After the tree the constraints are read again, so that port budgets count
from the mean register arrival, and timing is repaired.

Hold is repaired to a margin of 20 ps, after the tree and after global
routing, and only at ends below the margin. Flat timing of a block inside its
top has read hold a few ps worse than the block alone, so the block keeps at
least 10 ps at FF for the chip. The routed and extracted layout has read up
to 8 ps less than the global routes, and 11 ps less on a scan hop into a
gated branch of release 1.3, so after detailed routing the layout is
extracted and every end below 12 ps at FF gets a hold buffer, placed and
routed as an ECO while every other cell stays in place. The Vt recovery ECO
keeps 12 ps.
Setup is repaired to a margin of 55 ps. Sign-off's extraction has read the
worst setup path about 20 ps above the flow's placement estimate, and hold
buffers placed on a recursion's fan-out must not take the loop below the
slack of release 1.1 at sign-off.

12.2 Scan
---------

Every flip-flop is replaced by the kit scan flip-flop after the floorplan, and
six chains of 3,497 to 3,498 flip-flops are stitched by location after the first
global placement. Once the tree is built, the ``clk`` part of each chain is
put in a new order, leaf by leaf of the tree, so that a shift path joins two
leaves only where the chain passes from one to the next and needs no hold
buffer inside a leaf. The one chain that passes from ``ring_clk`` to ``clk`` does so
through a lockup latch. No chain ends on a synchronizer's first stage.
``scan_en`` drives the clock gates' test enables and the scan multiplexers
through a buffer tree of its own, and holds the core reset off during shift.

12.3 Power
----------

The supply pins are a mesh of 1.6 um straps on M8 and M9 at a pitch of
10.8 um. M7 straps (0.544 um, 21.6 um pitch), M6 straps (0.288 um) and M5
straps (0.12 um), both at 10.8 um, carry the supply down to the M1 and M2
rails. Each SRAM has a macro grid of M5 straps at a pitch of 2.16 um that meets
its M4 supply bars. The M6-to-M7 and M8-to-M9 vias use the cut pitches that the
kit's spacing rules need. Static IR drop is checked at the workload's power
with the SRAM powers of the requirements added.

12.4 Spare cells
----------------

The base layers carry spare gates, so that a later fix of the logic can be
made in the metal layers alone. They stand in clusters of the following
twelve RVT cells, 68 sites (3.67 um) and 0.99 um2 each.

===============  =====  ===================================================
Cell             Count  Use
===============  =====  ===================================================
``NAND2x1``      1      any function, with the inverters
``NOR2x1``       1      any function, an enable term with one inverted input
``AND2x2``       1      an enable term
``OR2x2``        1      a set term
``AOI21x1``      1      an enable with a bypass, inverted
``OAI21x1``      1      a set with a qualifier, inverted
``AO22x1``       1      a 2:1 multiplexer, with an inverter on the select
``INVx1``        2      polarity and the multiplexer's select
``BUFx4``        1      a long net or a weak driver
``TIEHIx1``      1      a constant 1
``TIELOx1``      1      ties every input of the cluster, and a constant 0
===============  =====  ===================================================

The spares enter the frozen design of release 1.3, so both the frozen level
and the Vt recovery ECO are built and signed off again with them, and the
metal-only change starts from that Vt level.

A fix puts a spare gate into a path and adds the detour to the spare and back.
It must keep the Vt recovery ECO's guard of 20 ps, so on a path with at least
100 ps of setup slack at SS the gate and its detour may take 80 ps. A
single-stage x1 gate of the kit (``NAND2x1``, ``NOR2x1``, ``INVx1``,
``AOI21x1``, ``OAI21x1``) takes 16 to 22 ps at SS with a few fF of load. The
detour to a spare at Manhattan distance ``D`` adds ``2D`` of signal wire at
0.173 fF/um, driven by the path's own driver on the way out and by the spare
on the way back, each about 6.5 ps/fF for an x1 drive at SS, which gives
2.2 ps per um of ``D``. ``D`` may therefore be 26 um, and the plan bounds the
largest distance from any standard cell to the nearest spare of each kind to
25 um. After the Vt recovery ECO of release 1.2, 98% of the 43,332 timed
endpoints had at least 100 ps at SS, and the registers that the memory
schedule change of section 7.4 feeds had 535 to 957 ps.

The bound is derived for single-stage spares and x1 drivers. ``AND2x2`` and
``OR2x2`` take 31 to 37 ps, and ``AO22x1`` and ``BUFx4`` 41 to 51 ps, so at
25 um they need about 100 ps of slack beyond the guard, and a path driven by
an xp33 cell adds up to 3 ps per um more on the way out. Such fixes are
judged by timing after mapping. A new input of a fix that changes only once a
pass or a burst (an iteration flag or a mask) may come from any distance,
since its paths have hundreds of ps of slack, and the distance rule holds
from the spare to the pins that it drives.

The clusters lie on a grid of 32.4 um along the strip and 11.34 um across it
(three strap pitches and 42 rows), alternate grid rows offset by half a pitch.
A grid point inside a macro or its halo moves to the nearest free row outside
it. Where a placed cell is still more than 25 um from a spare of some kind,
as in the narrow channels between the extrinsic macros, a further cluster is
put on the free row nearest to that cell, until the bound holds for every
cell. The clusters are placed after global placement and legalized with the
other cells. Every spare input is tied to its cluster's ``TIELOx1``, and the
spares and their tie nets are marked dont_touch, so that repair leaves them
alone. They take no part in scan or the clock tree.

On the layout of release 1.3 the grid gives 95 clusters, 13 of them moved off
a macro by 1.4 to 13.8 um, and no further cluster is needed, because the cells
in the 5.4 um channels lie within reach of the clusters in the 10.8 um
channels beside them. The 1,140 spare cells take 94.2 um2, 0.74% of the
standard-cell area, and leak 0.10 uW at TT, 25 C. The largest distance from a
cell to a spare of one kind is 19.0 to 20.8 um.

RVT is chosen because a spare draws only leakage until it is used, and the
budget above rests on RVT delays. The x1 drives keep the input load of a
spare near 1 fF, so a spare can be hung on a weak net. There are no spare
flip-flops. A spare flip-flop would load a leaf of the tree and would stand
unpaired in every equivalence proof, and the fixes that a block of this kind
expects late are enable, select and polarity terms, which need no new state.

12.5 Metal-only changes
-----------------------

A metal-only change starts from the routed database of ``sccc_dec_vt``. The
RTL change is a patch that the build applies to a copy of the RTL, which is
synthesized with the frozen design's script. The points that change are
the register inputs, clock gate enables, macro inputs and outputs whose
function differs between the layout's netlist and the resynthesized copy.
They are found by simulating both netlists from random values at the
register outputs and inputs, in functional mode with scan held off.

For each changed point, a set of sink pins of one net of the layout moves
onto a new net, the old net combined with one register output of the copy by
an AND or an OR, where that makes every point behind the moved pins right and
reaches no other point. One move of the pins behind a shared enable therefore
serves every register behind it. Clock gates are compared through the enable
that each register sees, since synthesis names them afresh. A point that no
such move can mend gets a new function of at most four nets of the layout, true
or inverted, on its own data pin. The functions are mapped by synthesis onto
the spare kinds alone. Each gate takes, among the free spares of its kind
within 25 um of the pins that it drives, the one nearest to the mean place
of the pins that it joins, and the gate with the fewest such spares chooses
first. The step stops with an error where a
point stays wrong or a gate finds no free spare, and then no cell is added.
Before the layout is touched, the patched netlist is simulated against the
copy at every point. The simulation only screens the patch. Sign-off's
equivalence check proves the routed netlist against the copy.

The touched nets are routed again incrementally. The router may also move
wires of untouched nets nearby, so the step counts every net whose wiring
changed on each layer, clock nets apart. The kit's LEF views carry no antenna
rules, so no diode is needed, and since no cell moves, the filler cells stay
as they are.
