===============================================================
Oberalp-SCCC return-link burst decoder: interface specification
===============================================================

1. Ports
========

``sccc_dec`` has the ports below. Every input is sampled and every output
launched on the rising edge of the clock in the last column.

=====================  ====  =====  =========  =========================================
Port                   Dir   Width  Clock      Function
=====================  ====  =====  =========  =========================================
``clk``                in    1      (clock)    core clock, 800 MHz
``rst_n``              in    1      (async)    core reset, active low, synchronized inside
``s_axis_tdata``       in    128    ``clk``    eight symbols, symbol ``i`` in bits ``16i+15:16i``, I low byte
``s_axis_tuser``       in    16     ``clk``    burst tag, taken from the first beat
``s_axis_tvalid``      in    1      ``clk``    symbol beat valid
``s_axis_tlast``       in    1      ``clk``    last beat of a burst
``s_axis_tready``      out   1      ``clk``    loader accepts a beat
``m_axis_tdata``       out   32     ``clk``    32 decisions, bit 0 earliest
``m_axis_tuser``       out   16     ``clk``    tag of the burst
``m_axis_tvalid``      out   1      ``clk``    decision beat valid
``m_axis_tlast``       out   1      ``clk``    last beat of a burst
``m_axis_tready``      in    1      ``clk``    router accepts a beat
``ring_clk``           in    1      (clock)    ring clock, 50 MHz, asynchronous to ``clk``
``ring_rst_n``         in    1      ring_clk   ring reset, active low, launched on ``ring_clk``
``ring_in_data``       in    8      ring_clk   ring byte in
``ring_in_valid``      in    1      ring_clk   ring byte valid
``ring_out_data``      out   8      ring_clk   ring byte out
``ring_out_valid``     out   1      ring_clk   ring byte valid
``scan_en``            in    1      (static)   scan shift enable, 0 in functional mode
``scan_in``            in    6      both       scan chain inputs
``scan_out``           out   6      both       scan chain outputs
=====================  ====  =====  =========  =========================================

2. Symbol stream
================

A beat transfers when ``s_axis_tvalid`` and ``s_axis_tready`` are both high. A
burst is 256 beats, 2,048 symbols in order, with ``s_axis_tlast`` on beat 256
alone. Symbol ``8 n + i`` of a burst is in beat ``n``, bits ``16 i + 15`` to
``16 i``, with I in the low byte and Q in the high byte, both two's complement.
The tag on ``s_axis_tuser`` of the first beat is the burst's tag. The values of
``s_axis_tuser`` on later beats are ignored.

``s_axis_tready`` is high while a channel half is free or being filled, and low
during a core reset. The loader fills one half while the other is decoded. A
half is free again once the last inner pass of its burst has ended.

Framing faults are handled as follows.

- ``s_axis_tlast`` on beat ``n`` < 256 (early): the burst is discarded, the
  malformed-burst counter is incremented, and the next beat starts a new burst.
- Beat 256 without ``s_axis_tlast`` (missing): the burst is discarded, the
  counter is incremented, and the loader discards beats up to and including the
  next beat with ``s_axis_tlast``. The beat after it starts a new burst.

A discarded burst produces no decisions. ``s_axis_tready`` stays high while
beats are discarded.

3. Decision stream
==================

Each decoded burst gives 32 beats of 32 bits. Information bit ``32 n + i`` is in
beat ``n``, bit ``i``. Every beat carries the burst's tag on ``m_axis_tuser``,
and beat 32 has ``m_axis_tlast``. ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` are held while ``m_axis_tvalid`` is high and
``m_axis_tready`` is low. Bursts leave in the order in which they were loaded.
If the decisions of one burst have not drained when the next burst reaches its
last outer pass, the decoder waits.

4. Register ring
================

4.1 Frames
----------

The ring links the decoders of the payload and the ring master. Each node
registers the ring once, so a byte leaves ``ring_out_*`` one ``ring_clk``
cycle after it enters ``ring_in_*``. A frame is three bytes on consecutive
cycles with ``ring_in_valid`` high. A frame can follow another in the next
cycle: the fourth valid byte in a row starts a new frame. A cycle with
``ring_in_valid`` low ends a frame. A frame cut short is forwarded under the
byte rules below, byte 0 included, and is not acted on (0x00, 0x85 and an idle
cycle leave as 0x80, 0x85).

The following table gives the frame's bytes.

======  ==========  ===============================================================
Byte    Name        Content
======  ==========  ===============================================================
0       hop         bit 7: done; bits 6:0: number of nodes still to pass
1       command     bit 7: 1 for a write, 0 for a read; bits 6:0: register address
2       data        write data, or the slot for the read reply
======  ==========  ===============================================================

A node forwards byte 0 as follows: a done frame passes unchanged, a hop count of
zero means the frame is for this node and leaves with the value 0x80 (done),
and any other count leaves decremented. The master addresses the ``n``-th node
downstream with the hop count ``n - 1`` and knows, from the done bit of the
returning frame, that a node took it. Byte 1 passes unchanged. For the
addressed node, byte 2 of a read leaves carrying the register's value, and a
write is applied when byte 2 arrives and forwarded unchanged. A read or write of
an address not in the map is forwarded with the data unchanged and has no
effect.

4.2 Registers
-------------

The following table is the register map. Defaults are the values after a ring
reset.

=========  =============  ====  ========  ==================================================================================
Address    Name           Bits  Default   Function
=========  =============  ====  ========  ==================================================================================
0x00-0x07  ``TABLEn``     3:0   table     shadow correction entry ``n``, read and write
0x08       ``SCALE``      4:0   12        shadow extrinsic scale in sixteenths, read and write
0x09       ``COMMIT``     --    --        write commits the shadow set, reads 0
0x0A       ``STATUS``     3:0   note      status, write 1 to bit 2 to clear it
0x10-0x17  ``CTABLEn``    3:0   table     committed correction entry ``n``, read only
0x18       ``CSCALE``     4:0   12        committed extrinsic scale, read only
0x20       ``BURSTS``     7:0   0         bursts decoded, counted when the last outer pass of each ends, modulo 256, read only
0x21       ``MALFORMED``  7:0   0         bursts discarded for framing, modulo 256, read only
=========  =============  ====  ========  ==================================================================================

The default table is 3, 2, 2, 1, 1, 1, 0, 0 for entries 0 to 7. ``STATUS``
reads 0x1 (``PENDING``) right after a ring reset and 0x2 (``LOADED``) once the
core has taken the default set. A ring reset leaves ``BURSTS`` and ``MALFORMED``,
which count in the core.

Unused bits read as 0. ``STATUS`` holds:

=====  ==============  =============================================================
Bit    Name            Meaning
=====  ==============  =============================================================
0      ``PENDING``     an offer is outstanding, from the commit until the core's acknowledge has dropped
1      ``LOADED``      the core holds the committed set and no offer is outstanding
2      ``REJECTED``    sticky: a commit arrived while an offer was outstanding and was ignored
3      ``CORE_RESET``  the core is in reset
=====  ==============  =============================================================

4.3 Configuration hand-over
---------------------------

The committed set reaches the core by a four-phase handshake. A commit write
while no offer is outstanding copies the shadow set into the committed set and
raises the offer. The core copies the committed set at its next burst start, or
at once while no burst is in decode, and acknowledges. The node then drops the offer, and the core drops its
acknowledge. The committed set is frozen from the commit until the acknowledge
has dropped, which is the time ``PENDING`` is high. A commit in that interval is
ignored and sets ``REJECTED``, and a commit while ``PENDING`` is low is always
taken. Shadow writes are always accepted and never disturb an outstanding offer.
After a ring reset the node offers the default set in the first ``ring_clk``
cycle, so a master waits for ``PENDING`` to fall before its first commit.

The outcome where requests meet is as follows.

- A ring write while a burst starts: shadow writes never reach the core
  directly, so the burst uses the committed set that was offered before it
  started, or the one before.
- A commit and a burst start in the same period: the burst decodes with the
  old set or the new one, whole, never a mixture. ``PENDING`` falls once the
  core has taken the new set.
- Loading the idle channel half while the other is decoded: they are different
  macros, so both go on at full rate.
- The last outer pass against a decision buffer still draining: the pass waits
  until the last beat of the previous burst has been accepted.

4.4 Counter reads
-----------------

``BURSTS`` and ``MALFORMED`` count in the core and cross to the ring in Gray
code. A core reset clears them in one step, so a read during the reset or in the
two ``ring_clk`` cycles after it may return a mixed value.

5. Resets
=========

The specification (section 10.2) gives what each reset does and its minimum
length: ``rst_n`` 8 ``clk`` cycles, ``ring_rst_n`` 3 ``ring_clk`` cycles. No port
accepts a transfer while the logic behind it is in reset.

``s_axis_tready`` is low at the first four rising edges of ``clk`` after
``rst_n`` rises, and a beat can first transfer at the fifth. After ``rst_n``
falls, the reset passes the synchronizer and a local reset register before it
reaches ``s_axis_tready`` and ``m_axis_tvalid``. Either stream can therefore
still transfer at the first four rising edges of ``clk``, and neither does
from the fifth. A symbol beat taken then is lost with the reset, and a
decision beat taken then is valid.

The node takes a ring beat at the first rising edge of ``ring_clk`` at which
``ring_rst_n`` is high.

6. Metal-only ECO level
=======================

The level ``sccc_dec_metal`` leaves out SRAM accesses whose data the decoding
never uses (specification, section 7.4). Nothing changes at the ports. Every
port, register of the ring, transfer, cycle of a burst and decided bit is the
same as in the frozen design, and the same testbench runs on both.
