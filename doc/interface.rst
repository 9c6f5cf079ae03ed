Rampion-CTX interface
=====================

Rampion-CTX keeps the 256-bit connection contexts of one 400G port in a
1,024-entry cache. You look up a context by its queue-pair number (QPN), send
acknowledgment updates to single fields of it, and ring doorbells that fetch it
ahead of need. Contexts that are not cached are fetched from host memory through
the DMA engine, and dirty contexts are compressed and written back when they are
evicted. A 544-bit bus of the packet path crosses the block in two flop stages.

Every port is valid/ready. A transfer takes place at a rising clock edge at which
both valid and ready are high. Every input goes straight into a flop and every
output comes straight from one, except the descriptor fields that are zero by
definition, which are tied low. Ready never depends combinationally on valid.
Once an output valid is high, it and the data that go with it hold until the
transfer, except across a reset of their domain.

Parameters
----------

=================  =======  =====================================================
Name               Value    Meaning
=================  =======  =====================================================
``LOG_ENTRIES``    16       Pending-update log entries (16 to 48)
``FILLS``          4        Fills in flight, ``LOG_ENTRIES / 4``
``RSP_CREDITS``    12       Lookups in flight, from acceptance to response
``SPILL_BEATS``    4        Spill buffer depth in host beats
=================  =======  =====================================================

Ports
-----

The ring ports belong to ``ring_clk``, and every other functional port, the
pass-through included, to ``core_clk``. The clock, reset, mode and scan ports
belong to no clock domain.

==================  =====  ====  ============================================
Port                Dir    Bits  Meaning
==================  =====  ====  ============================================
``core_clk``        in     1     Core clock, 850 MHz
``core_rst_n``      in     1     Core reset, active low, asynchronous
``ring_clk``        in     1     Register ring clock, 100 MHz
``ring_rst_n``      in     1     Ring reset, active low, asynchronous
``shift_clk0..3``   in     1     Scan shift clocks of groups 0 to 3
``test_mode``       in     1     Selects the shift clocks
``scan_en``         in     1     Scan shift enable
``scan_in``         in     16    Scan chain inputs, chains 4g to 4g+3 in group g
``scan_out``        out    16    Scan chain outputs
``lkp_valid``       in     1     Lookup request
``lkp_ready``       out    1
``lkp_qpn``         in     24    Queue-pair number
``lkp_opcode``      in     8     Returned with the response, not interpreted
``rsp_valid``       out    1     Lookup response
``rsp_ready``       in     1
``rsp_data``        out    256   Context, field i in bits 16i+15 to 16i
``rsp_qpn``         out    24
``rsp_opcode``      out    8
``upd_valid``       in     1     Acknowledgment update
``upd_ready``       out    1
``upd_data``        in     64    Update word (see below)
``dbl_valid``       in     1     Doorbell
``dbl_ready``       out    1
``dbl_data``        in     32    QPN in bits 23 to 0, kind in bits 31 to 24
``host_rq_valid``   out    1     Fill request to the DMA engine
``host_rq_ready``   in     1
``host_rq_desc``    out    64    Descriptor
``host_rd_valid``   in     1     Fill beat from the DMA engine
``host_rd_ready``   out    1
``host_rd_desc``    in     64    Descriptor
``host_rd_data``    in     256   Packed context
``host_wr_valid``   out    1     Spill beat to the DMA engine
``host_wr_ready``   in     1
``host_wr_desc``    out    64    Descriptor
``host_wr_data``    out    256   Packed context
``ring_in_valid``   in     1     Register ring, upstream byte
``ring_in_ready``   out    1
``ring_in_data``    in     8
``ring_out_valid``  out    1     Register ring, downstream byte
``ring_out_ready``  in     1
``ring_out_data``   out    8
``ptb_in_data``     in     512   Pass-through bus in (west)
``ptb_in_ctrl``     in     32    Bit 0 is the bus's valid
``ptb_out_data``    out    512   Pass-through bus out (east)
``ptb_out_ctrl``    out    32
==================  =====  ====  ============================================

While ``test_mode`` is high, each register of the block, the ring node's
included, is clocked by the shift clock of its scan group, and ``core_clk`` and
``ring_clk`` clock nothing. With ``scan_en`` low each register loads its
functional input at the edges of its own shift clock, so a reset asserted in
test mode is taken on the shift clocks alone.

Update word
-----------

=======  =========  =====================================================
Bits     Name       Meaning
=======  =========  =====================================================
23:0     qpn        Queue-pair number
27:24    op         Bit 24 selects the operation, bits 27 to 25 are ignored
31:28    field      Field index, 0 to 15
47:32    mask       Bits written by a masked write
63:48    value      Operand
=======  =========  =====================================================

A masked write (op bit 24 low) sets the field to ``(old & ~mask) | (value & mask)``.
An add (op bit 24 high) sets it to ``old + value`` modulo 2^16 and ignores the
mask.

Descriptor
----------

The three host channels share one 64-bit descriptor layout.

=======  =========  =====================================================
Bits     Name       Meaning
=======  =========  =====================================================
23:0     qpn        Queue-pair number
27:24    fill       Fill number, 0 to ``FILLS - 1`` (zero on ``host_wr``)
29:28    halves     128-bit halves of the beat that hold fields: 0, 1 or 2
31:30    (zero)
47:32    mask       Presence mask, bit i set when field i is held in the beat
63:48    (zero)
=======  =========  =====================================================

A ``host_rq`` descriptor carries only qpn and fill, with halves and mask zero.
The DMA engine answers it with exactly one ``host_rd`` beat carrying the same
qpn and fill number, and the mask and halves of the last spill of that QPN. A
context that was never spilled is returned with mask 0 and halves 0, and reads as
all zeros.

Packing. The compressor sends the nonzero fields in field order. The k-th nonzero
field is in bits 16k+15 to 16k of the beat, and every other bit of the beat is
zero. Halves is 0 when no field is nonzero, 1 for 1 to 8 nonzero fields and 2 for
9 to 16. The unpacker reads the mask alone, so a field whose mask bit is clear
reads as zero.

Lookups
-------

A lookup returns the context of its QPN, with ``rsp_qpn`` and ``rsp_opcode``
copied from the request. A lookup that hits in the cache is answered six cycles
after acceptance: accepted at edge t, ``rsp_valid`` is high from edge t+6, while
nothing conflicts and ``rsp_ready`` is high. The lookup port accepts up to one
lookup per cycle while fewer than ``RSP_CREDITS`` lookups are unanswered and its
two-entry buffer has room. A lookup is unanswered from its acceptance until
``rsp`` takes its response. The buffer fills while a lookup waits at issue, for
example behind a conflict.

A lookup that misses starts a fill, unless a fill of that QPN is already open, and
waits. It is answered after the install. A lookup to a cached context is answered
within 128 cycles while ``rsp_ready`` is high, unless an update of its QPN, or of
the lookup ahead of it in the port, waits for a fill in the update port or the
retry queue (see Updates). It then waits for that fill.

Ordering, for one QPN:

- A lookup returns every update accepted before it or in the same cycle.
- It may also return updates accepted after it, up to the cycle of its response.
  Updates always appear in acceptance order, so the returned context is the
  initial context with a prefix of the QPN's updates applied.
- Responses to lookups of one QPN are returned in acceptance order.

Responses to lookups of different QPNs may be returned in any order.

Updates
-------

The update port accepts up to one update per cycle. Updates to one QPN take
effect in acceptance order. An update to a context that is not cached starts a
fill, unless one is open, and is held in the pending-update log until the fill
returns. The port stops accepting when the log is full, and when its two-entry
buffer fills while an earlier update waits to retry its tag read for a free log
entry, fill or way. Every later update waits behind that one, whatever its
context, so an update to a cached context can wait for the fills of the misses
ahead of it. While lookups that miss also wait for fills, installs give their
freed fills to lookups and updates in turn, so an update that waits for a fill
gets one from the first or second install that frees what it lacks (any fill,
or a way of its set when all four are reserved).

Conflict rule. A lookup and an update conflict when they need one store macro in
the same cycle, when an update finds its macro's write buffer full, when an
install holds the pipeline, when the lookup's QPN matches an update accepted
no later than it that is still in the update port, an update in the update
pipeline or an update waiting to retry its tag read, or when a write buffer
holds any context of the lookup's set. The lookup then waits.

A context sits in store column (way + set) mod 4, where set is the low 8 bits of
the QPN, and a fill takes the lowest-numbered free way of its set, so after a
reset the first context of set s sits in column s mod 4. Lookups to contexts in
columns 0 and 1 and updates to contexts of other sets in columns 2 and 3 use
different macros. They run together at one each per cycle when consecutive
updates either go to one context or rotate over the four macros of columns 2
and 3.

Doorbells
---------

A doorbell names a QPN whose context will soon be needed. The kind byte is not
interpreted. Doorbells enter a 16-entry queue. A doorbell that finds the queue
full is accepted and dropped, and counted in ``DBL_DROPPED``. Up to three more
doorbells can be held in the port and in the prefetcher's stages, so a doorbell
is dropped only when 16 to 19 are held. The prefetcher checks each queued QPN
against the last 16 QPNs that it checked and drops repeats. Otherwise it reads
the tags. If the context is not cached and no fill is open for it, it opens a
fill, which installs the context clean. A prefetch that finds no free fill or
way is dropped, and so is one that comes while a fill freed by an install is
kept for a lookup or an update that missed. Doorbells never change a context. While
``PREFETCH_EN`` is clear, new doorbells are accepted and discarded, and those
already queued are still served. Setting ``FLUSH`` discards the queued
doorbells and clears the recent-fetch filter. Doorbells discarded for either
reason are not counted.

Host port
---------

Fill requests leave on ``host_rq``, one per fill. At most one fill is open for a
QPN. A fill request for a QPN whose spill has not yet been accepted on ``host_wr``
waits until it has been. The DMA engine must not let a read overtake an earlier
write to the same slot.

``host_rd_ready`` is high whenever the core is out of reset, since the fill buffer
holds one beat for every fill in flight. A beat is dropped and counted in
``FILL_ERRORS`` when its fill number is not open, when ``host_rq`` has not yet
taken its fill's request, when its QPN differs from the open fill's, or when it
is the second beat for its fill. A beat taken on ``host_rd`` at the edge at
which ``host_rq`` takes its fill's request is dropped as one whose request has
not yet been taken, while one taken at the next edge or later can be installed.

A victim that is dirty is spilled on ``host_wr`` as one beat. A clean victim is
not spilled. The spill buffer holds ``SPILL_BEATS`` beats and sends one per cycle
while ``host_wr_ready`` is high.

Pass-through
------------

``ptb_out_data`` and ``ptb_out_ctrl`` equal ``ptb_in_data`` and ``ptb_in_ctrl``
two ``core_clk`` cycles earlier, in every cycle in which the output valid
(``ptb_out_ctrl[0]``) is high. While it is low, the other output bits hold their
last value. A core reset clears the valid in both stages, and the other output
bits are undefined from the reset until the first valid beat after it.

Register ring
-------------

The ring carries frames of six bytes: a header, a register address, and four
data bytes, least significant first.

=======  ==========  ====================================================
Bits     Name        Meaning
=======  ==========  ====================================================
7        response    0 for a request, 1 for a response
6        write       1 for a write
5        error       Set in a response when the access failed
4:0      hops        Nodes still to pass in a request, zero in a response
=======  ==========  ====================================================

A node takes a request whose hop count is zero and sends its response in its
place. It forwards any other request with the hop count less one, and forwards
responses unchanged. A response carries the write bit and the register address
of its request. A read response carries the register's value. A write
response carries the data written. A frame is forwarded only once all six bytes
have arrived.

An access to an unknown address is answered with the error bit set. A read of
one returns zero, and a write has no effect. An access while the core is in
reset is answered with the error bit set and data zero. An access is
interrupted when a core reset is asserted between the ring node taking the last
byte of the request and sending the first byte of its response. An interrupted
access is answered either normally or with the error bit and data zero, and a
write in it may or may not take effect.

Registers
---------

==========  ================  ======  =========================================
Address     Name              Access  Meaning
==========  ================  ======  =========================================
0x00        ``ID``            RO      0x52435458
0x01        ``CONTROL``       RW      Bit 0 ``FLUSH``, bit 1 ``PREFETCH_EN``
                                      (reset 1)
0x02        ``STATUS``        RO      Bit 0 ``FLUSH_DONE``, bit 1 ``BIST_BUSY``,
                                      bit 2 ``BIST_DONE``, bit 3 ``BIST_FAIL``
0x03        ``BIST_START``    WO      Writing 1 to bit 0 starts memory BIST
0x04        ``BIST_FAILS``    RO      Bit i set when macro i failed
0x05        ``DBL_DROPPED``   WC      Doorbells dropped at a full queue
0x06        ``FILL_ERRORS``   WC      Fill beats dropped
==========  ================  ======  =========================================

``DBL_DROPPED`` and ``FILL_ERRORS`` are 16-bit counters in bits 15 to 0. They
stop at 0xFFFF. A write of any value clears them (WC), and a read leaves the
count. An event in the cycle of the clearing write leaves the count at 1. Writes
to read-only registers have no effect and no error. A read of ``BIST_START``
returns zero. Bits that the table does not define (``CONTROL`` bits 31 to 2, for
example) read as zero, and writing them has no effect.

Macro numbers in ``BIST_FAILS``: 0 ``tag_a0``, 1 ``tag_a1``, 2 ``tag_b0``,
3 ``tag_b1``, then ``store_c0_h0``, ``store_c0_h1``, ``store_c1_h0`` and so on
up to 11 ``store_c3_h1``.

Flush
-----

Setting ``FLUSH`` closes the lookup, update and doorbell ports, and clearing it
opens them again. Their ready outputs fall, and after a write that clears
``FLUSH`` rise again where nothing else holds them, within two core cycles of
the write taking effect, which is before its response leaves the ring node. Lookups
already accepted are answered, updates already accepted take effect, fills in
flight are installed, and then every dirty context is written back on
``host_wr``. ``FLUSH_DONE`` is set when no request is in flight anywhere in the
block, ``rsp`` has taken every response, the log, fill tracker, miss queue and
both buffers are empty and no context is dirty. Contexts stay cached and clean.
Clearing ``FLUSH`` clears ``FLUSH_DONE``.

Memory BIST
-----------

Writing 1 to bit 0 of ``BIST_START`` while ``FLUSH_DONE`` is set and
``BIST_BUSY`` is clear runs a March C- test over all twelve macros at once. Such
a write at any other time is answered with the error bit and has no effect. A
write with bit 0 clear starts nothing, and is answered with the error bit at the
same times as a write of 1. A run takes 2,562 cycles. ``BIST_BUSY`` is set while
it runs. At the end ``BIST_DONE`` is set, ``BIST_FAILS`` shows the failing
macros, ``BIST_FAIL`` is their OR, and every context is invalid, since the test
overwrote the macros. ``BIST_DONE`` and ``BIST_FAILS`` hold until the next run
starts or a core reset clears them. The ports stay closed until ``FLUSH`` is cleared.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are synchronized into their own domains. Hold
either low for at least four cycles of its clock, with the clock running.
At power-up, assert both and keep ``core_rst_n`` low until ``ring_rst_n`` has
been low for at least four ``ring_clk`` cycles. The ring node's request to the
core is unknown until its own reset has acted, and the core must not sample it
before then.

A core reset clears the directory (every context becomes invalid), the log, the
fill tracker, the miss queue, the prefetcher, both buffers, the response queue,
the registers and the pass-through valids. Dirty contexts are lost, so you write
them back with a flush first. The lookup, update, doorbell and ``host_rd`` ports
are not ready, and ``rsp_valid``, ``host_rq_valid`` and ``host_wr_valid`` are
low, from at most three cycles after ``core_rst_n`` falls until after it rises.
The ports are ready again within four cycles after ``core_rst_n`` rises. The DMA
engine shares ``core_rst_n``, so no host transfer crosses a core reset.

A ring reset clears the ring node. A register access in flight is dropped without
a response, and a write in flight may or may not take effect. ``ring_in_ready``
and ``ring_out_valid`` are low while the ring node is in reset.
