Rampion-CTX specification
=========================

Rampion-CTX caches the 256-bit connection contexts of one 400G port of an RDMA
NIC. The NIC carries two engines, one per port, and this block is one of them.
The transport pipeline looks up a context by its queue-pair number (QPN) and
sends acknowledgment updates to single fields of it. Contexts that are not
cached are filled from host memory through the DMA engine, and dirty contexts
are compressed and spilled when they are evicted. Doorbells start fills ahead of
need. A 544-bit bus of the neighbouring packet path crosses the block in two
flop stages.

The block is built flat as one level, ``rampion_ctx``, in ASAP7 at 850 MHz
(``core_clk`` period 1.176 ns), with 12 SRAMs and a planned size of about
77,000 cells (see Size). The ports, registers and the
outcome of colliding requests are specified in the Rampion-CTX interface, which
you should read first. This document describes how the block meets that
contract. The limits are in ``signoff/rampion_ctx.limits.toml``, which is
locked.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Contents
     - Size
   * - Context directory
     - Tags in four ``fakeram7_256x32``, valid and dirty bits in flops,
       allocator and victim choice
     - 256 sets of 4 ways
   * - Context store
     - Contexts in eight ``fakeram_256x128``, one write buffer per macro
     - 1,024 contexts of 256 bits
   * - Lookup pipeline
     - Copy A tag read, compare, store read, column select, response queue
     - 6 cycles on a hit
   * - Update pipeline
     - Copy B tag read, read-modify-write of one store half, forwarding,
       update retry queue
     - 1 update per cycle
   * - Pending-update log
     - ``LOG_ENTRIES`` entries of a QPN and an update, fill tracker, miss
       queue
     - 16 entries, 4 fills
   * - Install unit
     - Working register for the returned context, victim register, install
       sequence
     - 1 install at a time
   * - Doorbell prefetcher
     - Doorbell queue and recent-fetch filter
     - 16 and 16 entries
   * - Spill/fill unit
     - Compressor, spill buffer, unpacker, fill buffer
     - 4 spill beats, 4 fill beats
   * - Pass-through
     - Two flop stages of 544 bits
     - 2 cycles
   * - Register ring node
     - Ring framing in the ring domain, register file in the core domain
     -
   * - Memory BIST
     - March C- over all twelve macros
     -

SRAMs, clock gates, clock muxes and synchronizers are instantiated only through
wrappers (``ctx_sram_256x128``, ``ctx_sram_256x32``, ``ctx_clock_gate``,
``ctx_clock_mux``, ``ctx_sync``, ``ctx_reset_sync``). The fakeram models in the
kit OR a write into the old word, so all simulations use a model of each macro
written for the project instead, with a plain write and an X read after a
deselected cycle. The clock-gate wrapper enables on its functional enable or on
the synchronized reset of its domain, so that a synchronous reset always reaches
the flops behind a gate.

Size
----

The planned size is about 77,000 cells. ``LOG_ENTRIES`` stands at 16, the
floor of its range of 16 to 48, so ``FILLS`` is 4. The flow's flat synthesis
gives the counts below, the 12 SRAMs included. Placement, the clock tree and
repair add buffers to the synthesized count.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Netlist
     - Cells
     - Flops
     - Source
   * - Synthesis of the RTL at freeze
     - 76,568
     - 15,408
     - Runs C and E
   * - Synthesis of the RTL with the miss-queue rule of commit dd1e013
     - 76,758
     -
     - Run L
   * - Synthesis of the current RTL
     - 80,333
     - 15,408
     - Run M
   * - Routed database of the RTL at freeze
     - 85,867
     -
     - Run F

The current RTL is 4% over the planned size. The step of 3,575 cells and no
flop from the RTL before it is the update merge beside each store macro, which
replaces one shared merge (see Directory and store). The
sign-off size check allows 1.5 times the 100,000 cells of the specification's
limits, and run F passed it.

The table below gives each unit of the current RTL from ``make unit-cells``,
which runs the same synthesis again with the hierarchy kept. It optimizes
nothing across units, so its total is higher than the flat count. Cells and
area include the SRAMs. A unit whose RTL has not changed can still move by some
hundreds of cells from one synthesis to the next, as ``ctx_miss_queue`` did
(3,314 and 3,911 cells on the same RTL).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells
     - Area (um2)
   * - ``ctx_directory``
     - 15,887
     - 3,250.9
   * - ``ctx_spill``
     - 12,676
     - 1,689.4
   * - ``ctx_update_pipe``
     - 9,235
     - 1,067.5
   * - ``ctx_store``
     - 7,574
     - 11,911.3
   * - ``ctx_unpacker``
     - 5,756
     - 738.1
   * - ``ctx_lookup_pipe``
     - 4,379
     - 560.2
   * - ``ctx_response_queue``
     - 4,355
     - 669.0
   * - ``ctx_prefetch``
     - 3,980
     - 604.2
   * - ``ctx_miss_queue``
     - 3,911
     - 527.1
   * - ``ctx_log``
     - 3,894
     - 671.5
   * - ``ctx_install``
     - 3,797
     - 486.2
   * - ``ctx_fill_buffer``
     - 3,003
     - 461.7
   * - ``ctx_passthrough``
     - 2,182
     - 365.6
   * - ``ctx_fill_tracker``
     - 1,792
     - 212.9
   * - ``ctx_bist``
     - 1,098
     - 118.0
   * - ``ctx_ring_node``
     - 620
     - 83.2
   * - ``ctx_regfile``
     - 478
     - 58.1
   * - ``ctx_allocator``
     - 201
     - 24.7
   * - ``ctx_clock_mux`` (5 instances)
     - 10
     - 0.9
   * - ``ctx_reset_sync`` (2 instances)
     - 10
     - 1.6
   * - Top-level glue
     - 27
     - 2.0
   * - Total, hierarchy kept
     - 84,865
     - 23,504.3

The first estimate of about 50,000 cells was made before any synthesis. Three
kinds of cell that it did not count make up most of the difference:

* Registers. The architecture registers the 256-bit data path in the eight
  store write buffers, the fill buffer (one beat per fill), the response queue
  (four entries and the output register), the install's working and victim
  registers, the unpacker, the compressor stages and the spill buffer. The two
  pass-through stages add 1,088 flops, and the valid and dirty bits of 1,024
  contexts add 2,048. The 15,408 flops are a fifth of the cells.
* Inverters. ``DFFHQNx1`` and its scan twin ``SDFH`` have only an inverted
  output, and the flow maps without ABC (``SYNTH_ARGS = -noabc``), so the
  inversions stay as cells. The flat netlist of run C holds 7,567 inverters.
  ``ctx_passthrough``, which holds little more than its 1,088 flops, counts
  2,182 cells.
* Buffers. The same netlist holds 6,790 buffers, so inverters and buffers
  together are 19% of the cells.

The log is 3,894 cells at 16 entries, and each further 16 entries add about
6,700 cells. With ABC mapping, a trial synthesis of the RTL before run A's path
cuts gave 61,624 cells (15,472 flops) at 16 entries and 68,336 at 32. The
flow maps without ABC, which adds about 18,000 cells on nearly the same flops,
since the flow's synthesis of a snapshot from before the same cuts counted
79,653 cells and 15,529 flops (the record of run A). No value of
``LOG_ENTRIES`` therefore brings the block near 50,000, and no logic is cut or
added to move the count.

Directory and store
-------------------

The low 8 bits of the QPN select the set and the high 16 bits are the tag. A
32-bit tag word holds the tags of two ways, so two macros hold one full copy of
the directory and the four macros hold two copies. Copy A serves lookups and
replays, and copy B serves updates, update retries and prefetch checks, so a
lookup and an update can both read tags in one cycle. A tag write goes to
all four macros in the same cycle, so the copies always agree. The tag macros
have no write mask, which is why an install must know the current tag of the
partner way (see Installs).

Valid and dirty bits, 1,024 of each, are flops. A core reset clears them in one
cycle. The dirty bit is set by the store write itself.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Macro
     - Contents
   * - ``tag_a0``, ``tag_a1``
     - Copy A, ways 0 and 1, ways 2 and 3
   * - ``tag_b0``, ``tag_b1``
     - Copy B, the same
   * - ``store_c0_h0`` to ``store_c3_h0``
     - Columns 0 to 3, fields 0 to 7
   * - ``store_c0_h1`` to ``store_c3_h1``
     - Columns 0 to 3, fields 8 to 15

Way w of set s is kept in store column (w + s) mod 4. A small working set that
fills way 0 of consecutive sets is therefore spread over all four columns rather
than piled into one pair of macros. A lookup reads both halves of its column. An
update changes one 16-bit field, so it reads and writes only the half that holds
the field.

Each store macro is single-ported and does one access per cycle, in this order
of priority: an install or flush access, a lookup read, an update read. The
one-entry write buffer of the macro writes back in any cycle in which the macro
is not read. An update that reads a half with a write pending takes the
buffered data instead, and forwarding is always of the whole 128-bit half. When
the update in stage 3 will deposit a different set from the one its buffer
holds, the macro is reserved for a write-back in the next cycle. A deposit to
the same set overwrites the buffer, so a stream of updates to one context never
needs a write-back cycle.

Each macro has its own field merge, which reads only that macro's half or its
own buffer and feeds only that buffer, so that the merge can be placed with the
buffer in the macro's pin channel. A single merge shared by the eight macros
puts two die-wide wires into every buffer path. On run K's global route that
wire took about 545 ps of each of the 200 worst setup paths (Store
write-buffer setup paths and useful skew on run K, section Where the
write-buffer paths go). An update targets exactly one half, so the word that a
buffer takes at its deposit is the same as with a shared merge.

Pipelines
---------

A lookup accepted at edge t is answered with ``rsp_valid`` high from edge t+6.
The Rampion-CTX interface, section Updates, gives when the update port accepts.
In the table, cycle k is the cycle after edge t+k.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Lookup
     - Update or prefetch check
   * - 0
     - In the port skid buffer, issue decided, copy A read for the candidate
     - The same, copy B
   * - 1
     - Stage 1: tag word from the macro, valid bits of the set
     - The same
   * - 2
     - Stage 2: tag compare, allocator, miss-queue match, store macro claimed
     - Tag compare, allocator, log match and merge, store macro claimed
   * - 3
     - Stage 3: both halves of the hit column read
     - One half read
   * - 4
     - Stage 4: column select in each pin channel, registered
     - Field merge beside the target macro, with forwarding from its buffer,
       result into that buffer at the end of the cycle
   * - 5
     - Stage 5: halves joined, into the response queue or the output register
     -
   * - 6
     - ``rsp_valid`` high
     -

The hit latency is thus 6 cycles against the limit of 8. Stage 1 keeps its tag
word in a capture register when stage 2 stalls, because the macro goes on
reading for the next candidate. The valid bits cannot change while any request
is in stages 1 to 5.

Issue into stage 1 is arbitrated on each side. On the lookup side an install
comes first, then the replay register, which the miss queue loads with a woken
entry, then the head of the lookup port. The head is offered in the cycle after
each cycle in which the replay register was offered, whether or not that replay
issued, so replays that wait or miss again cannot hold new lookups back for
long. In other cycles the head also waits while a woken entry has not yet been
loaded into the replay register. On the update side an install comes first,
then the head of the retry queue, then a new update, and a prefetch check only
when neither of those issues.

Stalls and conflicts
--------------------

The conflict rule between lookups and updates is stated in the Rampion-CTX
interface, section Updates. The RTL applies it as follows.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - A lookup waits
     - Where
   * - While an update of its QPN that was accepted no later than it is still
       in the update port (a new lookup only)
     - At issue
   * - While an update of its QPN is in update stages 1 to 4, issues in the
       same cycle, or waits in the retry queue
     - At issue
   * - While any write buffer holds a context of its set
     - At issue
   * - While its QPN is being installed, while an install has stopped all
       issue, during the flush walk and during BIST
     - At issue
   * - While a macro of its column is claimed by the update in stage 2 or
       reserved for a write-back in the next cycle
     - In stage 2
   * - While a write buffer of its column holds a context of its set
     - In stage 2
   * - While the response queue has no room
     - In stage 2

The write-buffer checks compare the set only, so a lookup also waits for other
contexts of its set, which costs lookups on random QPNs some of their rate. A
hit checks the buffers of its column again in stage 2 because stage 3 reads
only the macros, never the buffers. Younger updates of its QPN can pass a hit
that waits in stage 2, and when the buffer of one half has written back and the
other has not, the two halves would come from different points of the update
stream.

Updates are held at issue for the installing QPN, during the issue stop of an
install, the flush walk and BIST. An update hit in stage 2 waits one cycle when
its macro is reserved for a write-back.

The lookup side counts the cycles that it loses to updates. These are the
cycles in which a hit waits in stage 2 for a macro or write buffer of its
column, and those in which the candidate at issue waits for an update of its
QPN in update stages 1 to 4, in the retry queue or issuing in the same cycle,
or for a write buffer of its set. After 4 such cycles, new updates and prefetch
checks are held at issue until the count is cleared. The count is kept through
install stops and replay turns, because the short issue windows between
installs would otherwise each start it afresh. In a cycle that loses nothing
to updates, the count is cleared when the head of the lookup port issues, when
the head waits for an older update of its QPN in the update port, or when the
lookup port is empty. It is cleared in the second case because holding new
updates would keep that older update in the port.

The head's issues alternate with replay turns while both candidates wait, so
this count could be cleared between any two losses of a replay, and a replay
that finds a write buffer of its set busy at each turn would never reach the
hold. Replays therefore keep a count of their own while any miss-queue entry is
loaded in the replay register or woken. It takes their lost turns and the
cycles in which a hit waits in stage 2 while a replay waits, and new updates
are also held while it stands at 4. A lookup that issues carries the count of
its candidate through stages 1 and 2, and when it joins the miss queue behind
an older lookup of its QPN it hands that count to the replays. The replays'
hold ends when ``RSP_CREDITS`` (12) replays have issued under it, when no
entry is loaded or woken, or when a hit waits in stage 2 for room in the
response queue, which no update can free. A lookup that joins with a count
above 0 starts the 12 again. Without the limit, lookups that keep arriving for a QPN whose
replays are still in flight would each join and be woken at once, and new
updates would be held for as long as they came.

Two facts of the pipelines are used below. An update that issues in cycle c
claims its macro in update stage 2 in cycle c + 2 and holds a write buffer from
cycle c + 5. A lookup that issues in cycle t is in stage 2 in cycle t + 2, and
when it joins the miss queue there it is in the replay register in cycle t + 4.

The wait of a lookup to a cached context, from acceptance to the edge from
which ``rsp_valid`` is high, is derived below from the RTL. It holds while
``rsp_ready`` and ``host_wr_ready`` are high, the context stays cached, no
flush, BIST or core reset takes place, and no update of the lookup's QPN, or of
the QPN of the lookup ahead of it in the port, waits in the update port or the
retry queue.

The parts of the wait are these. An install stops all issue from DRAIN to
WRITE, at most 11 cycles, and at least 5 cycles are open after each WRITE. In
an open stretch the first cycle can go to loading a woken entry into the replay
register and the second to the replay, and the head of the port then has every
second cycle, so 5 open cycles give it at least two turns. After 4 turns lost
to updates, new updates are held, and update stages 1 to 4 and the write
buffers are empty within 6 cycles. The port holds at most one lookup ahead of
the one that you measure.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the wait
     - Cycles
   * - Lookup ahead in the port, to its issue: 4 lost turns over two open
       stretches and two stops, a stop that empties the update side, and 3
       cycles of the next stretch
     - 46
   * - The lookup itself, to its issue, starting 2 cycles before its first
       turn
     - 48
   * - Stage 2, 4 cycles lost and 6 for the update side to empty
     - 10
   * - Issue to ``rsp_valid``
     - 6
   * - Total
     - 110

A lookup to a cached context can also find, in stage 2, an older lookup of its
QPN that still waits in the miss queue or is in flight. It then joins the queue
behind it, is woken at once and replays after it, because responses of one QPN
keep their order. The older lookups wait for the fill of the same QPN, so the
WRITE that installed it woke them before the lookup was accepted. Let k be the
number of older lookups of its QPN that are woken and ahead of it. A stretch of
5 open cycles gives the replay register at least two turns, and each turn
issues a replay once the update side is empty. The lookup and the replays
ahead of it share one budget of 4 lost turns and 6 cycles for the update side
to empty while it joins behind replays that are still loaded or woken, because
the replays' count is then kept until its own replay issues, and the hold lasts
for 12 replays, more than the k + 1 of the chain. After the lookup's own
replay issues, an update that issues once the hold ends reaches neither its
column nor a write buffer before the lookup leaves stage 2.

If the lookup joins while replays ahead of it are still loaded or woken, its
wait is bounded by the replays from that WRITE.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the wait, from the WRITE that woke the older lookups
     - Cycles
   * - Loading the first entry into the replay register
     - 1
   * - k + 1 replay turns that issue and 4 that are lost, two turns in each
       period of 5 open cycles and a stop of 11
     - 16 x ceil((k + 5) / 2)
   * - The update side emptying after the hold
     - 6
   * - Issue to ``rsp_valid``
     - 6
   * - Total for k = 2, and for k = 9
     - 77, and 125

Otherwise it first waits at the head of the port, or joins after the replays
ahead of it have issued and the replays' count has been cleared. The first two
rows of the 110-cycle table (94 cycles) bound its first issue and hold a budget
of 4 lost turns and 6 cycles of emptying. By then the replays ahead of it have
had at least 11 turns, of which at most 4 were lost, so at most k - 7 of them
remain. It joins with the c turns that it lost at the head, so its replay loses
at most 4 - c more before new updates are held, and those fall within the
budget that the head did not use. When c is 4, the hold on new updates ends as
it leaves the head and starts again when it joins, so up to 2 updates issue
between, and its replay waits for them to leave the write buffers.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the wait, from acceptance
     - Cycles
   * - Lookup ahead in the port and the lookup itself, to its first issue
     - 94
   * - Stages 1 and 2, the write into the miss queue and the load into the
       replay register
     - 4
   * - The updates that issued between its first issue and the join, leaving
       the write buffers
     - 6
   * - An install stop before its turn, and the turn
     - 13
   * - Each replay still ahead of it, two turns for each period of 16 cycles
     - 8 x max(0, k - 7)
   * - Issue to ``rsp_valid``
     - 6
   * - Total for k up to 7, and for k = 8
     - 123, and 131

The wait of such a lookup is therefore within 128 cycles for k up to 7. The
lookup port accepts at most ``RSP_CREDITS`` (12) unanswered lookups, so k can
reach 10 beside the lookup and the one ahead of it. For k from 8 to 10 the
sums above pass 128, and no bound is derived. The derivation also does not
cover an older lookup of another QPN that a later install wakes, which is
picked ahead of the lookup because the miss queue replays its oldest woken
entry first.

When the lookup ahead is of a QPN that is being installed, it is also held at
issue from HOLD to the end of WRITE, which lasts at most n + 15 cycles for a
fill that merges n log entries (HOLD 1, MERGE n + 2, ROOM 1 and at most 11 from
DRAIN to WRITE). The update retry queue is not held after 4 lost turns, and its
at most 3 entries can still take the lookup's column after each install. The
table above does not cover these two cases, and no bound of 128 cycles is
derived for them. Adding the hold to the table gives 125 + n cycles, and n can
reach ``LOG_ENTRIES``.

The testbench measures both cases instead. In the run ``test=miss``,
``test_cached_wait_bounds`` queues a lookup of a cached context behind a lookup
of a QPN whose fill merges ``LOG_ENTRIES`` - 2 log entries, at 12 offsets from
the first returned fill, once alone and once with a retry burst (an update that
cannot open a fill and two hits behind it), and fails any wait over 128 cycles.
It also fails if any of its three cached contexts is evicted. Earlier tests in
the run can leave every way of their sets valid, and one of them can then take
another's way as a random victim, so the test looks them up again until one
pass hits all three.
Scratch searches on the RTL of commit ba7c6f5, which are not kept in the
repository, varied n, the offset, the fills installed before and after, the
replays each install wakes, the update mix, retry bursts and a DMA latency of 8
to 40 cycles, and measured the waits below. The test does not yet reach the
worst traffic that they found.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - ``LOG_ENTRIES`` = 16
     - ``LOG_ENTRIES`` = 48
   * - Longest wait found
     - 82 cycles (n = 14)
     - 109 cycles (n = 44)
   * - ``test_cached_wait_bounds``
     - 40 cycles
     - not run

The last condition above cannot be dropped. An update that waits in the retry
queue for a fill, a way or a log entry is released only by an install, and every
update accepted behind it waits too (Rampion-CTX interface, section Updates). A
lookup waits for such an update of its own QPN, and a lookup behind it in the
port waits with it, so the wait then follows the DMA engine's latency. Scratch
runs with a DMA latency of 200 and 400 cycles measured 214 and 414 cycles.

Pending-update log
------------------

An update that misses is held in the log until its fill returns. Each entry
holds the QPN, the field, the operation, the mask and the value. The match and
merge is done in one cycle in stage 2, against the newest entry for the same QPN
and field, so back-to-back updates to one field see each other in order.

A masked write is written W below and an add A. A full write is a masked write
with mask 0xFFFF. When the newest entry and the arriving update form one of the
pairs in the table, they merge into that entry. Any other pair takes a new
entry.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Newest entry
     - Arriving update
     - Merged entry
   * - W (m1, v1)
     - W (m2, v2)
     - W with mask m1 | m2 and value (v1 & ~m2) | (v2 & m2)
   * - A (v1)
     - A (v2)
     - A with value v1 + v2 modulo 2^16
   * - Full W (v1)
     - A (v2)
     - Full W with value v1 + v2 modulo 2^16
   * - A (v1)
     - Full W (v2)
     - Full W (v2)

A partial write followed by an add, or an add followed by a partial write,
cannot be expressed as one operation, so each needs its own entry. Sixteen
updates that alternate in this way fill the log with one field of one context,
and the update port then stops accepting (Rampion-CTX interface, section
Updates).

Allocation and victims
----------------------

One allocator in stage 2 serves lookups, updates, update retries and the
prefetcher. In one cycle it matches the fill tracker, opens fills and chooses
victims. The lookup side allocates first. It takes the lowest free tracker
entry and the lowest-numbered way that is invalid and not reserved by a fill.
When every unreserved way is valid, it takes an unreserved way chosen by a
16-bit LFSR. The update side then excludes that way when its set is the same and
takes the second free tracker entry, or joins the new fill when its QPN is the
same. One QPN therefore gets at most one fill, and two misses in one set get
different ways.

The LFSR (x^16 + x^14 + x^13 + x^11) shifts toward bit 15 at every edge of
``core_clk``, and bit 0 takes lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]. It holds
0x0001 while the core is in reset. The reset synchronizer releases it at the
second edge at which ``core_rst_n`` is sampled high, and it advances at every
edge after that one. When every eligible way of a side is valid, that side
starts at the way given by its LFSR bits below and takes the first eligible way
counting upward modulo 4 (from way 3 with way 3 reserved, way 0 comes next).
Otherwise it takes its lowest-numbered invalid eligible way without the LFSR.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Side
     - Start way
     - Eligible ways
   * - Lookup side: lookups and replays
     - lfsr[1:0]
     - Every way that no fill reserves
   * - Update side: updates, update retries and prefetch checks
     - lfsr[3:2]
     - Every way that no fill reserves, except the way on which the lookup
       side opens a fill in the same cycle and set

Both sides read the LFSR in the cycle in which their request is in stage 2. For
a lookup or update accepted at edge t that does not wait at issue, that is the
cycle after edge t + 2. If r is the first edge at which ``core_rst_n`` is
sampled high after a core reset, the state is then the one reached from 0x0001
in t - r + 1 advances.

After an install, the freed tracker entry can be kept for one side (see Miss
queue, update retry and responses). While it is kept for the replay of a
miss-queue entry, no other lookup, update or prefetch check opens a fill. While
it is kept for the retried update, no lookup or prefetch check opens one, and
the update side allocates as usual. A request that is kept from a fill fares as
when no tracker entry is free, and can still join a fill that is already open.

The fill tracker reserves the chosen set and way until the install. Until then
the victim stays valid and can still hit.

Installs
--------

An install writes a returned fill into the directory and store. It drains the
whole pipeline, so that no request in flight carries a tag read older than the
install. Fills are installed one at a time, in the order in which their beats
arrive, through the states below.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - State
     - Action
     - Leaves when
   * - START
     - Takes the oldest returned fill
     - Next cycle
   * - HOLD
     - Holds every request for the fill's QPN at issue and copies the
       fill-buffer slot into the working register
     - No request for the QPN is in stage 1 or 2 of either pipeline
   * - MERGE
     - Applies the fill's log entries to the working register, one per cycle
       in arrival order, and frees each
     - Every entry is merged
   * - ROOM
     - Waits for room in the spill unit if the victim is valid and dirty
     - 4 cycles have passed since the previous WRITE, and there is room
   * - DRAIN
     - Stops all issue
     - Lookup stages 1 to 3, update stages 1 to 4 and every write buffer are
       empty
   * - VREAD
     - Reads both copy A tag words of the set and, for a valid and dirty
       victim, both halves of its column
     - Next cycle
   * - VDATA
     - Registers the victim
     - Next cycle
   * - WRITE
     - Writes the tag word into copies A and B with the partner tag from
       VREAD, both store halves, the valid bit and the dirty bit (set if any
       entry merged). Releases the tracker entry, wakes the miss queue and the
       retry queue, and hands the victim to the spill unit.
     - Next cycle, and a new install can start in it

The spill room is checked in ROOM, before issue stops, because a stalled
``host_wr`` would otherwise stop all issue. Nothing else writes the spill unit
while the ports are open, so the room cannot be taken before WRITE. Because the
pipeline is empty and the copies are equal, the tag word read in VREAD is
current, and no partner tag has to be tracked per fill. The HOLD and DRAIN
conditions include stage 1, because the state is registered one cycle after the
decision to enter it.

Miss queue, update retry and responses
--------------------------------------

A lookup that misses starts a fill, unless one is already open for its QPN, and
enters the miss queue. The queue has one entry per response credit, 12 in all.
An entry waits on a fill number, or on its set when all four ways are reserved,
or on any install when it cannot open a fill for want of a tracker entry. A
lookup whose QPN matches an older entry (any entry for a new lookup, an older
one for a replay) takes that entry's wait condition in stage 2 instead of its
own hit or miss. If that entry is already woken or being replayed, the lookup
is woken at once and replays behind it, because the entry's wait has already
been met.

An install wakes every entry that waits on its fill, and on a lookup turn
(below) at most one more, called the chosen entry. This is the oldest entry
that waits on any install or on the installed set. The other entries that wait
on the installed set keep waiting on it until the install's claim (below) ends.
If no fill has taken the freed way by then, they wait on any install from that
cycle on, because the set has a way that no fill reserves. If the chosen replay
or the retried update took the way, the set is full again and they keep waiting
on it. Each install therefore wakes at most one replay that can miss again. Woken entries
are loaded into the replay register one at a time, the chosen entry first and
then the others oldest first, and replay through stage 1 in the order given in
Pipelines. A replay that misses again starts a new fill and keeps its place.
Responses for one QPN therefore return in order, while responses for different
QPNs can overtake each other.

Each install gives its freed tracker entry to one side. The retry queue
records whether its head waits for a fill, from the head's last failure in
stage 2. It does when the head lacked a tracker entry or a way, and not when it
lacked only a log entry. A head that has not been tried since it became the
head waits for a fill. The head can use an install when it waits for a fill and
either the install is in its set or its set has a way that no fill reserves.
The fill tracker gives the second condition for the head's set, one cycle
late, which is current at every install because an install empties stage 2
three cycles before it writes. A head that fails under a lookup claim sees the
claimed way as free, so the condition is read at the install and not taken from
that failure. A turn bit, cleared by reset, decides between the
sides. An install is an update turn when the head can use it and either the
turn bit is set or no miss-queue entry waits on any install or on the installed
set. Any other install is a lookup turn. The turn bit changes at every install
that the head can use and at which such an entry waits. While lookups and updates that miss both wait, the installs
that both can use therefore go to the two sides in turn. The head gets an
update turn at the first or second install that it can use after it fails, and
a lookup that waits on any install, or on a set, gets at least every second
install that it can use. Turns are counted only at installs that the head can
use because a head that lacks a way of one set could otherwise spend its turns
on installs of other sets while lookups refill its set at theirs, and a lookup
that waits on a set could lose every install of its set the same way. This
needs five or more fills (``LOG_ENTRIES`` of 20 or more).

On an update turn no entry is chosen, and the freed entry is kept from the
lookup side and the prefetcher until the retried update leaves stage 2, the
retry queue empties or 8 cycles pass. A new lookup that misses would otherwise
take it, since the retried update reaches stage 2 three cycles after the
install.

On a lookup turn the freed entry is kept for the chosen entry from the install
until its replay reaches stage 2, or for at most 8 cycles. The retried update
that the same install wakes reaches stage 2 earlier than the replay and would
otherwise take the entry. In stage 2 the replay allocates first as usual, and
an update beside it can take a second free entry. The claim ends when the
replay leaves stage 2, or after the 8 cycles, and its end wakes the update
retry queue again.

When either claim ends while a tracker entry is still free and no install takes
place, the miss queue chooses again in the next cycle and claims the entry for
the oldest entry that waits on any install, or on the last installed set while
its freed way is untaken, as on a lookup turn. A chosen
replay that hits, or joins an open fill of its own QPN, and a retried update
that fails for want of a log entry or a way, leave the freed entry unused, and
the entries that wait on any install have no other wake, so without this they
could wait with no fill open.

An update that misses joins the open fill for its QPN, or opens one, and merges
into the newest log entry of its QPN and field or takes a free entry. An update
that cannot be logged, because the log is full, no tracker entry is free or all
four ways of its set are reserved, goes into the retry queue in front of stage
1 of the update side. The queue holds three updates. Any update that reaches
stage 2 while the queue is not empty joins it without a tag compare, and a new
update issues only while the queue is empty. Three entries are needed because
the port decides issue on the registered state of the queue, so two more
updates can be in flight when the first one fails. The head re-issues after an
install, a freed log entry or the end of a lookup claim. A new head issues as
soon as the update before it succeeds, or when it enters an empty queue. The
head stays in the queue until its stage 2 succeeds. Updates do not use the miss
queue, which is reserved for lookups that hold a response credit.

Protocol models, section Findings and decisions, gives the two cases that need
the retry queue and its place in the conflict rule.

The response queue holds four responses, and the output register a fifth. A hit
reads the store only when the queue, the output register and the lookups in
stages 3 to 5 hold fewer than five, and otherwise waits in stage 2, so a
stalled ``rsp_ready`` never loses a read. The Rampion-CTX interface, section
Lookups, gives when ``lkp_ready`` is high.

Spill, fill and compression
---------------------------

A dirty victim is compressed as 16 fields of 16 bits with a presence mask. Zero
fields are dropped and the others are packed in field order into one 128-bit
half (up to 8 fields) or two. The mask and the number of halves travel in the
64-bit descriptor. The DMA engine keeps the spill descriptor with the context's
slot and returns it with the fill, and the unpacker restores the fields from the
mask alone. The descriptor layout, the packing and the encodings of a
never-spilled and an all-zero context are given in the Rampion-CTX interface,
section Descriptor.

The compressor has three stages, and ``SPILL_BEATS`` counts every beat from the
hand-over to its acceptance on ``host_wr``, including those stages. A beat
handed over at edge t is offered from edge t+4. A clean victim is not spilled.
A victim is spill-pending from its install until ``host_wr`` accepts its beat,
and a fill request for a spill-pending QPN waits, so a fill cannot return an
older host copy. The spill unit answers this query over all its stages and
entries. The query is combinational over nine 24-bit compares, so the core
registers what it derives from it.

The unpacker registers the beat at the port, unpacks it and registers the
result, so a beat accepted at edge t is in the fill buffer from edge t+3. The
beats that are dropped and counted in ``FILL_ERRORS`` are listed in the
Rampion-CTX interface, section Host port.

Host port rates
---------------

The fill buffer holds one beat per fill in flight, so ``host_rd_ready`` stays
high and up to 4 fills can return back to back. The spill buffer holds 4 beats
and sends one per cycle while ``host_wr_ready`` is high. Both directions
therefore move 256 bits per cycle (217.6 Gb/s at 850 MHz) in bursts of up to 4
fills and 4 spills, and the workload run measures these bursts.

The sustained rate is set by installs, which run one at a time. With no other
traffic and no log entries an install takes HOLD 1, MERGE 1, ROOM 3 (the 4
cycles count from the previous WRITE), DRAIN 1, VREAD 1, VDATA 1 and WRITE 1
cycles, 9 in all. With n log entries for the fill the gap is already met and an
install takes n + 8 cycles. Under full traffic DRAIN waits up to 5 more cycles
for the pipelines and write buffers. A fill with at most one log entry is
therefore installed in T = 9 to 14 cycles.

The install unit stays busy only while the fills in flight cover the time it
takes to refill a tracker entry. There are ``FILLS`` = ``LOG_ENTRIES`` / 4 = 4
of them. The entry released in WRITE at cycle w wakes the miss queue, the
replay reaches stage 2 and opens a fill at about w + 3, ``host_rq`` offers it
at w + 4, and its beat is in the fill buffer 3 cycles after ``host_rd`` accepts
it. With a DMA engine that answers in L cycles, the new fill is ready at about
w + L + 7, while the three other fills keep the install unit busy for at least
3 T = 27 cycles. Up to L = 20 the install unit never waits, and the rate is one
install per T cycles. Beyond that, fills in flight set it at ``FILLS`` fills
per L + 7 + T cycles. For example, a DMA engine that takes 1 us (850 cycles)
allows 4 fills per 866 cycles, 1.2 bits per cycle. Each install of a dirty
victim sends one spill beat, so when every victim is dirty the spill rate
equals the fill rate.

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 14 16

   * - Traffic between installs
     - Cycles per install
     - Fills per cycle
     - Fill bits per cycle
     - Gb/s at 850 MHz
   * - None
     - 9
     - 0.11
     - 28.4
     - 24.2
   * - Lookups and updates every cycle
     - 14 at most
     - 0.071
     - 18.3
     - 15.5
   * - Measured by the workload run at commit 563149b, stream of misses
       that evict dirty contexts
     - 10.5
     - 0.095
     - 24.4
     - 20.7

The bounds of the sustained figures follow from T = 14 and L = 8, which is the
latency of the bench's DMA model:

.. list-table::
   :header-rows: 1
   :widths: 38 18 26 18

   * - Figure
     - Bound
     - Derivation
     - Measured
   * - ``host_rd_sustained_bits_per_cycle``
     - at least 18.3
     - 256 / 14
     - 24.4
   * - ``host_wr_sustained_bits_per_cycle``
     - at least 18.3
     - 256 / 14, one spill per install
     - 24.4
   * - ``installs_per_100_cycles``
     - at least 7.1
     - 100 / 14
     - 9.5

The workload run measures them over 4,000 cycles of a stream that looks up and
updates new contexts in 16 sets, after every way of those sets holds a dirty
context and as many again have been evicted. Each fill then carries one log
entry and every victim is dirty. Installs are counted by the responses to the
stream's lookups, one per installed context. The run fails when a figure falls
more than 2% below its bound. The margin allows for the up to 4 fill beats and
4 spill beats that the buffers hold at either end of the window, about 1.4% of
the 286 installs that the bound gives.

Under back-to-back installs, issue stops for up to 9 cycles in each install.
The 256 bits per cycle of the host port therefore hold only for bursts of up to
4 fills and 4 spills. A drain of the victim's set and way alone would be
shorter, but it leaves requests on the other ways of the set with tag reads
older than the install (Rampion-CTX design review, rows A1 and A3).

Flush and memory BIST
---------------------

Flush closes the lookup, update and doorbell ports, and empties the prefetcher
as the Rampion-CTX interface, section Doorbells, gives. When the pipeline, the
log, the fill tracker, the miss queue, the retry queue, the write buffers and
the fill buffer are empty, a walker visits all 1,024 sets and ways and sends
each dirty context to the spill unit, clearing its dirty bit. ``FLUSH_DONE`` is
set only when the walk is over, the spill unit is empty and nothing is in flight
anywhere, including the skid buffers, the port registers and every update stage.
An update accepted one cycle before flush starts is written to the store and
spilled before done.

Memory BIST starts only while ``FLUSH_DONE`` is set. While it runs the core
issues nothing. A run is 2,560 operations, and the engine is busy for 2,562
cycles. When busy falls the engine pulses a valid clear for one cycle, and the
core clears all valid and dirty bits, because the march test has overwritten
the tags and contexts. The ports stay closed until ``FLUSH`` is cleared.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 1.176 ns
     - Everything except the ring node
   * - ``ring_clk``
     - 10 ns
     - Ring node, asynchronous to ``core_clk``
   * - ``shift_clk0`` to ``shift_clk3``
     - 5 ns
     - Scan shift of groups 0 to 3, rising edges at 0, 1.25, 2.5 and 3.75 ns

Setup uncertainty is 35 ps and hold uncertainty is 8 ps on all clocks. Each
core scan group has a clock mux at the root of its tree, which passes
``core_clk`` while ``test_mode`` is low and its own shift clock while it is
high. The ring node has its own mux, which passes ``shift_clk0`` in shift mode.
Each clock gate is an ``ICGx1_ASAP7_75t_R`` whose test enable is ``scan_en``.
The log, store, pipelines, miss and response queues, fill buffer, install unit
and the second pass-through stage are gated this way. The compressor, spill
buffer, unpacker and prefetcher load their wide registers through enables
instead, because these units have no test-enable input.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``ring_clk``
   * - ``shift``
     - 1
     - 1
     - ``shift_clk0`` to ``shift_clk3``

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each is synchronized by two flops into its own domain and drives an active-high
synchronous reset inside. No flop has an asynchronous reset, because ASAP7 has
no scan flop with one. What a reset of one domain alone does, and when each port
is ready again, is given in the Rampion-CTX interface, section Resets.

The ring crossing uses a four-phase request and acknowledge pair through
two-flop synchronizers, with address and data held stable while the request is
high. The reset state of the core reaches the ring node through a two-flop
synchronizer, so that an access during a core reset is answered with an error.
A core reset shorter than about two ring cycles can be missed by the ring side.
The register file therefore answers a request that is already high when it
leaves reset, and that it has not answered yet, with the error bit and data
zero, and its request synchronizer has no reset for that reason. A core reset
leaves an answer that was already given in place, with its acknowledge, until
the request falls. The ring node samples the answer up to two ring cycles after
the acknowledge, so it reads either that answer or, when it sees the reset
first, the error answer.

Port budgets
------------

Every input goes straight into a flop and each output comes straight from one.
The budgets below are the delays outside the block. They count from the mean
clock arrival at the port registers, with a minimum of 0. Each port is driven
by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. In shift mode the functional
ports keep their budgets. Inputs are timed against ``shift_clk0`` and outputs
against ``shift_clk3``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Interface
     - Budget (ns)
     - Left inside, ``func`` (ns)
     - Left inside, ``shift`` (ns)
   * - Lookup and response
     - 0.47
     - 0.706
     - 0.78
   * - Updates
     - 0.53
     - 0.646
     - 0.72
   * - Doorbells
     - 0.59
     - 0.586
     - 0.66
   * - Host port
     - 0.64
     - 0.536
     - 0.61
   * - Pass-through, each side
     - 0.59
     - 0.586
     - 0.66
   * - Register ring
     - 4.0
     - 6.0 on ``ring_clk``
     - 1.0 on ``shift_clk0``
   * - Scan
     - 2.5
     -
     - 2.5 on the group's clock

The setup uncertainty of 35 ps comes off each entry. In shift, an input
launched at 0 ns by ``shift_clk0`` is captured by a register of group 1 at
1.25 ns, group 2 at 2.5 ns, group 3 at 3.75 ns or group 0 at 5 ns. The tightest
is group 1, which leaves 1.25 - 0.64 = 0.61 ns for the host port. An output
launched by group 2 at 2.5 ns is captured by ``shift_clk3`` at 3.75 ns, which
again leaves 0.61 ns, and the other groups leave 1.86, 3.11 and 4.36 ns. Each
port on ``core_clk`` thus has 74 ps more inside the block in shift than in
``func``, where the relation is the full 1.176 ns period. The ring ports meet
only the ring flops, which shift on ``shift_clk0``, so they are timed over the
whole 5 ns period.

Floorplan
---------

The outline is 1.4 times as tall as it is wide, at 52% starting utilization
including the macros. The macro area is taken from the LEF outlines:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macro
     - Outline (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 11,235.8
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 4
     - 1,404.5
   * - Total
     -
     - 12
     - 12,640.3

The cell area comes from the flow's own synthesis. The flow runs Yosys through
OpenROAD-flow-scripts with ``SYNTH_ARGS = -noabc``, so no ABC mapping is done,
with LVT, RVT and SLVT cells at the WC corner. Its synthesis of the RTL with the
path cuts (run C) gave these figures.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells, macros included
     - 76,568
   * - Standard-cell area
     - 10,273.8 um2
   * - Flops (``DFFHQNx1``)
     - 15,408
   * - Cells by threshold
     - 17,298 LVT, 50,169 RVT, 9,089 SLVT (11.9% SLVT)

The ABC trial counts in Size are not comparable with these. The outline
follows from the area:

* core area = (10,273.8 + 12,640.3) / 0.52 = 44,066 um2,
* width = sqrt(44,066 / 1.4) = 177.41 um, rounded to the 0.054 um site to
  177.390 um,
* height = 1.4 x 177.390 = 248.35 um, rounded to the 0.27 um row to
  248.400 um,
* die = core plus a 1.08 um margin on each side, 179.550 x 250.560 um.

The outline was fixed at RTL freeze and does not follow later synthesis. The
die-area goal of the specification's limits holds the die at 44,980 to
44,995 um2. The current RTL has 10,673.5 um2 of cells, which starts the frozen
core at 52.9% utilization (the record of run M, section Synthesis and
placement).

The data macros stand in two rows of four, fields 0 to 7 (``h0``) in the upper
row and fields 8 to 15 (``h1``) in the lower. In each row, columns 0 and 1 face
each other across a 10 um pin channel, and so do columns 2 and 3, with a 2 um
gap between the pairs. The macros are mirrored so that their M4 pins face the
channel. Each channel holds its two macros' column select, write buffers,
update merge, BIST muxes and hold buffers. The rows start 14 um from the west
edge of the core and end at 14 + 4 x 16.72 + 2 x 10 + 2 = 102.88 um, which
leaves an east region about 74.5 um wide. The two rows and the 24 um channel
between them take 2 x 84 + 24 = 192 um of the height, so the north and south
strips are (248.40 - 192) / 2 = 28.2 um each, give or take the macro grid
below. The four tag macros stand in one row at the top of the east region, 4 um
east of the store rows, mirrored in pairs in the same way, near the lookup and
update ports. Macro origins are placed on a 2.16 um grid, which is both a row
boundary and an M4 track, so a macro can sit up to half that grid from the
figures above.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Region
     - Place
     - Contents
   * - North strip
     - Above the upper row, about 28 um
     - Lookup, update and response registers, response queue
   * - West strip
     - West of the rows, 14 um
     - Pass-through stage 1
   * - Row channel
     - Between the rows, 24 um
     - Pass-through bus
   * - East region, upper
     - East of the upper row
     - Tags, directory, allocator, log, stage 2 at its east edge
   * - East region, lower
     - East of the lower row
     - Fill buffer, unpacker, compressor, spill buffer, prefetcher, BIST
   * - South strip
     - Below the lower row, about 28 um
     - Host, doorbell and ring port registers, ring node

No strip or channel may be filled past 60% of its rows at global placement. The
CI floorplan script reports the density of each region and fails above that.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Edge
     - Ports
     - Pins
     - Layers
   * - North
     - ``lkp_``, ``rsp_``, ``upd_``
     - 390
     - M5, M7
   * - South
     - ``host_``, ``dbl_``, ``ring_in_``, ``ring_out_``, clocks, resets,
       ``test_mode``, ``scan_``
     - 806
     - M5, M7
   * - West
     - ``ptb_in_``
     - 544
     - M4, M6
   * - East
     - ``ptb_out_``
     - 544
     - M4, M6

Signals route on M2 to M7, and M1 serves only cell pins. M2, M4 and M6 are
horizontal and M3, M5 and M7 are vertical. The macros block M1 to M4. The
pass-through runs east on M4 in the row channel and on M6. The 24 um channel
gives 500 M4 tracks at 48 nm pitch and 375 M6 tracks at 64 nm, so the 544 bits
use 62% of them. Store data crosses the rows vertically to the north edge on M5
and M7 over the macros.

Scan
----

The block has full scan in 16 chains of equal length, four chains in each of
four groups. Chains 4g to 4g + 3 belong to group g and run from ``scan_in`` to
``scan_out`` of the same index. Synthesis maps flops to ``DFFHQN``, and a script
swaps each for ``SDFH`` after floorplan, because ``scan_replace`` does not work
on ASAP7.

The same script gives ``scan_en`` a buffer tree, so that placement never sees
one net of 15,474 pins. The ``SE`` pins of the flops and clock gates are grouped
by the unit that holds them, each unit is cut into runs of whole registers of
at most 200 loads, and each run gets a ``BUFx4f_ASAP7_75t_R``. Above 100 such
leaves, the leaves of each top unit share a second-level buffer, at most 16 to
one. ``scan_en`` holds one value in each mode and starts no timed path, so the
tree needs no faster cell, and repair sizes it later. Its nets are marked
don't-touch until the stitch after global placement, because timing-driven
global placement begins by removing buffers and would put every pin back on
``scan_en``. The script stops the floorplan if the ``SE`` pin of any flop or
clock gate is not reached through the tree (the record Global placement: where
the time goes and the -6.25 ns worst slack, section Buffer tree for
``scan_en``).

After global placement the stitch script first copies every clock gate whose
loads exceed 32. The loads are halved along the longer side of their bounding
box until each cluster holds at most 32, and each cluster gets its own copy of
the gate on the same clock, enable and test enable, placed at its centre. The
pass-through's second stage, for example, spreads over the whole east region
under one gate in the RTL, and its own subtree would otherwise set the latency
of every other branch. The script then draws the four groups by region, with
the store macros in view.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Group
     - Region
     - Clock branches
   * - 0
     - West
     - West of the store rows, and inside the store field between the rows'
       outer edges (row channel and pin channels), and every ring-domain
       flop
   * - 1
     - South
     - Below the lower store row, then the east region from the bottom up
   * - 2
     - North
     - Above the upper store row, then the east region from the top down
   * - 3
     - East
     - The rest of the east region

A branch is a flop on a mux net or a gate with all its loads, and it is placed
by its centre. The north and south groups are filled from the east region until
they hold a quarter of the flops, and single flops then move from the largest
group to the nearest group until the four differ by at most one. The clock mux
of each group stands at the group's centre. The chains are first stitched by
location, and again after the clock tree, leaf by leaf, so that consecutive flops
of a chain share a leaf wherever they can (section Clock trees). In the second
stitch each chain starts at the free flop of its group nearest its ``scan_in``
pin and ends at the free flop nearest its ``scan_out`` pin, and its share of the
leaf order runs between them. All scan pins are on the south edge, so the
chains of the north and east groups end as near their pins as their regions
allow. On run J's tree the chains of groups 0 and 1 end within 8 um of their
pins, those of group 3 about 127 um away and those of group 2 about 233 um
away. No chain ends on the first stage of a synchronizer.

No chain crosses a group boundary, so every shift path starts and ends on one
shift clock and no lockup latch is needed. ``SDFH`` has only a ``QN`` output, so
each flop inverts, and a chain of n flops returns its input inverted when n is
odd. The shift simulation expects this. In shift mode ``scan_en`` deselects
all SRAMs.

Shifting random patterns toggles far more logic than functional operation, and
the resulting IR drop can make a good part fail on the tester. *Logic BIST:
State-of-the-Art and Open Problems* (Li, Carlsson, Dubrova and Petersén),
section "Disadvantages of LBIST", describes this effect and notes that it
applies equally to scan tested from an external tester. Its section "What has
been done" lists a slower shift clock and a power grid designed for both
functional and test operation among the remedies. The block uses both. Shift
runs at 200 MHz, and the grid is checked for IR drop in shift as well as in
functional mode. The stagger of the four shift clocks additionally spreads the
shift edges of the groups over the period.

Clock trees
-----------

Each group's mux drives a tree of its own, built by the tree builder from
``BUFx12`` (LVT) cells, with leaves of at most 16 sinks within 30 um. Clock
wires are estimated on M5, whose resistance is about a third of the platform's
default estimate, and routed on M4 to M7. The SRAM clock pins are taken off
the tree before it is built, since the tree builder would give the macros a
tree of their own clocked well ahead of the flops. They are hung on the finished
tree instead (see below).

The trees must meet these targets with routed parasitics, at SS unless the
table gives another corner.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - Skew within each group, and between the four groups in ``func``
     - 58.8 ps, 5% of the core period
   * - Port registers of ``core_clk`` from their mean arrival
     - 58.8 ps
   * - Clock-pin slew
     - 60 ps at TT, the sign-off command's limit
   * - Insertion
     - As short as the structure allows

Before the tree is built, every clock gate net and the ring clock net is cut
wherever its loads straddle a macro or leave a gap of more than 20 um, and each
part gets its own gate copy (for the ring, its own ``BUFx12``) at its centre.
Without the cut, a gate whose loads lie in both pin channels of a store row,
such as the lookup column select, gets one subtree that reaches across the
macros with leaf wires of 60 to 70 um. Such a subtree reached 333 ps of clock
slew at global routing in run I (the record of run J). On run I's placement
the cut makes 139 gate copies on 53 nets and splits the ring net in two.

Each group tree is built whole. Splitting a group into two fields, each under
a buffer at its centre, adds insertion to every group, because the tree builder
delays every branch to the deepest. On run E's placement with the groups above
and the copied gates, a split of the two widest groups added about 190 ps (mean
latency 716 to 775 ps at SS, against 553 to 576 ps without it) and improved the
skew of those two groups by 17 and 18 ps only.

After the tree:

#. Flops that the tree builder left on a branch net move to the nearest leaf
   buffer on that net.
#. A leaf of flops whose sinks span more than 80 um (half perimeter of their
   box) is cut along its longer side into parts of equal count, one for every
   60 um of span, and each part but the one nearest the driver gets a copy of
   the driver at its centre. The tree builder drew one such leaf over 115 um
   of the west edge's sparse flops, with 69.4 ps of clock slew at TT on its
   far flops in run N (the record of run O).
#. The chains are stitched again (section Scan). Each group's leaves are
   visited along a serpentine of 20 um bands, and the flops of each leaf in the
   same order, and the sequence is cut into four chains of equal length between
   the chains' end flops.
#. A clock gate more than 30 um from its driver moves to the net of its tree
   that clocks gates from a buffer within 30 um of it and whose arrival is
   nearest to that of its own net. The tree builder clusters the gates of a mux
   net four to a leaf within 168 um, which can leave a gate clock pin 100 um
   from its driver (116 ps of slew in run I). A cluster limit of 30 um is not
   used instead, because it lengthens the trunks of group 0 and delays its
   latest leaf by 55 ps under the platform's wire estimate (the record of
   run J, section Results).
#. A ``BUFx12`` stage is measured on the tree, as the median over its buffer
   pairs that stand within 5 um of each other (23 ps at SS and 14 ps at FF).
#. Each leaf that arrives ahead of the latest leaf of its group gets, in front
   of its driver, the number of stages that leaves it closest to that leaf at
   both corners.
#. The four group trees are brought to one mean latency in both modes. An early
   group gets stages at its mux output, which delay it in both modes, and an
   early shift clock then gets stages at its own mux input, which delay shift
   mode only. Each shift clock's arrival counts from its own edge, so the
   stagger of the tester's clocks is kept. The ring tree gets stages at its mux
   output until it matches group 0 on ``shift_clk0``. A stage at a mux output
   can add almost nothing, because it also takes the wire off the weak mux, so
   the counts are taken again on the new tree, for up to four rounds, toward the
   targets of the first round.
#. Each SRAM gets its own ``BUFx12`` beside its clock pin. Its target is the
   mean latency of the flops that drive its inputs or take its outputs, and the
   buffer is fed from the nearest net of its group's tree, above the clock gates,
   that arrives at least one stage before that target. Nets that clock flops are
   not used. A macro that still arrives more than half a stage late is fed again
   from an earlier net, and stages in front of its buffer make up what is left.

Timing is then repaired against the built tree, for setup and then for hold at
both corners with a cap of 5% new cells, and again on global-route parasitics
(section Routing).

The table gives the figures of this tree as run J built it on run I's placement
(the record of run J, section Results). They come from the clocks report on
placement parasitics, with the platform's clock wire estimate and, where the
two differ, with the M5 estimate that the tree is balanced on. Run J was not
routed, so none of them is a sign-off figure.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Run J
   * - Worst clock-pin slew, SS and FF
     - 50.4 and 43.6 ps
   * - Skew in groups 0 to 3, SS
     - 85, 34, 68, 47 ps
   * - The same, M5 estimate
     - 28, 24, 29, 29 ps
   * - Latest flop in shift mode, groups 0 to 3, FF
     - 462, 381, 426, 411 ps
   * - The same, M5 estimate
     - 363, 365, 381, 371 ps
   * - Latest flop in ``func``, SS
     - 698 ps
   * - Port registers off their mean, SS
     - 51.2 ps
   * - SRAM clock against its flops, SS, M5 estimate
     - -7 to +10 ps
   * - Farthest chain end from its ``scan_out``
     - 234 um
   * - Setup and hold after the tree's repair
     - -3.5 and +0.45 ps
   * - Hold buffers of that repair
     - 2,030
   * - ``BUFx12`` in the tree, leaf delays among them
     - 4,424, 2,129

Group 0 reads 85 ps of skew with the platform's estimate against 28 ps with the
M5 estimate, because its gated leaves at the top of the pin channels hang at the
end of trunks of about 120 um. Which of the two the routed tree follows is not
known until it is routed. On the current RTL, run M's tree reads 88.5, 39.6,
47.7 and 43.4 ps of skew in groups 0 to 3 and 42.1 ps for the port registers,
at SS with the platform's estimate, so group 0 is still over its target (the
record of run M, section Synthesis and placement).

Routing
-------

Global routing and its repair run in one OpenROAD process, because an
incremental route needs the routes that the same process built. The router
keeps half the tracks of M2 and 45% of M3 back, and a fifth of M4 to M7, to
push longer nets to the upper layers. Without these reserves run E's global
route used 48% of M2 and 52% of M3 but 15% of M7, and the detailed router's
markers were mostly M2 and M3 spacing and end-of-line errors (the record of
run E, section Global and detailed routing, and the record RC calibration,
section What was compared).

On the routes, the stage repairs slew, capacitance and fanout to 35% under
each limit, then hold to a margin of 15 ps in one pass capped at 3% new
cells, then gives each endpoint that the hold repair leaves under 0 ps a delay
cell in front of its pin, and repairs slew once more, since the hold buffers
load their drivers' nets; an incremental route follows each repair. The
margins cover what the extraction after detailed routing adds: run N's repair,
without a slew margin and with 5 ps of hold margin, read no slew miss and
+1.97 ps of hold on the stage's parasitics, and 29 slew misses and -9.33 ps of
hold on the extraction (the record of run O); run P2's, at 20% under each slew
limit, left pins whose extracted slew was 27% to 37% over their estimate at
this stage (the record of run Q). The hold repair stops short of some store
macro address and write-enable pins (RSZ-0064), which the delay cells mend.
Setup is left to the post-route ECO, because the repair stalled on the store
write-buffer paths in run K (the record of run K, section Global routing).

The flow's constraints hold both modes at once. ``scan_in`` carries its
group's shift clock and, as the functional constraints require, ``core_clk``
with the pass-through budget, so that the hold repair sees the functional
``scan_in`` paths to the ``SI`` pins too.

The layer resistance and capacitance of the estimate are fitted to run F's
sign-off extraction. The fit brings the mean setup error of the worst 1,000
endpoints from +33 to +17 ps, with a spread of about 34 ps that comes from nets
the detailed router lays out differently (the record RC calibration, section
Result).

Detailed routing then runs to zero violations, with no iteration cap. Cells are
not padded in detailed placement, since one site of padding left run K's
iteration 0 at the count of run I's (the record of run K, section Detailed
routing). Runs N and P reached zero violations after iterations 4 and 6,
under a cap of 15 iterations that did not bind (the records of runs N and P).

Power grid and bumps
--------------------

The grid has rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and
M9 fed from bumps. The M4 supply pins of the macros connect to the M5 straps
that cross them.

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 36

   * - Layer
     - Direction
     - Width (um)
     - Pitch for each rail (um)
   * - M1, M2
     - Horizontal
     - 0.018
     - 0.54, along the rows
   * - M5
     - Vertical
     - 0.12
     - 5.4
   * - M6
     - Horizontal
     - 0.288
     - 5.4
   * - M7
     - Vertical
     - 0.544
     - 10.8
   * - M8
     - Horizontal
     - 2.0 over the store rows, 1.6 elsewhere
     - 10
   * - M9
     - Vertical
     - 2.0 over the store columns, 1.6 east of them
     - 10

M9 carries a VDD and a VSS strap in every 10 um, so every 16 um bump pad covers
straps of both rails. M8 and M9 are widest over the store macros, which draw
most of the current.

Bumps stand on a 50 um pitch with VDD and VSS alternating in both directions,
and the first VDD bump is centred 25 um from the die's lower-left corner in x
and y. The nearest bumps of one rail are diagonal neighbours, 50 x sqrt(2) =
70.7 um apart, and no point inside the array is more than 50 um from a bump of
either rail. On the 179.550 x 250.560 um die the array has 4 columns (x = 25 to
175 um) and 5 rows (y = 25 to 225 um), with 10 VDD and 10 VSS bumps. Each bump
is a 16 um square pad. The pads of the east column overhang the die edge by
3.5 um and still count, because their centres lie on the die. A pad feeds its
own rail at three points 6 um apart along every M9 strap of that rail under the
pad. Which bump feeds which rail is tabled in the Rampion-CTX integration notes,
section Power and IR drop.

Power and IR drop
-----------------

Static IR drop must stay within 3% of the supply on each rail, which is 21 mV at
0.7 V. This share belongs to the block alone and runs from its bump pads to the
cell and macro pins. It is checked in two cases.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Case
     - Power from the Liberty models
     - SRAM budget added
   * - Functional
     - 1.25 times the highest 300 ns window of the workload run
     - 3.0 mW per 256x128 and 1.0 mW per 256x32, 28 mW in all
   * - Shift
     - Random fill at 200 MHz, with every flop output toggling at half rate
       and the SRAM outputs held, because ``scan_en`` deselects every SRAM
     - 0.1 mW per macro, 1.2 mW in all

Each SRAM draws its budget on top of the power of the kit's Liberty model, which
is how the sign-off command counts it. That model charges the same clock energy
at every edge whether the macro is accessed or not (2.4 mW per macro at
850 MHz, for both sizes), so it partly repeats the budget. The budget alone
would read lower, but the functional case would then be milder than sign-off's
own case at the average power. In the functional case the factor of 1.25
applies to all Liberty power, the SRAMs' included, and the budgets are added
once.

The grid is solved with the platform's resistances. The platform gives none for
M8 and M9, so they take M7's 0.401 ohm per square, as in sign-off, which is
above the 0.338 and 0.356 ohm per square of the kit's extraction rules. Each
bump feeds its rail at the points given in Power grid and bumps.

The sign-off command checks the average power of the workload with the bumps as
sources. You run both cases, for VDD and VSS separately, with ``make ir``. The
results on run F's database, which are estimates because the SRAM power rests
on the kit's typical-only Liberty view and the budgets, are in the Rampion-CTX
integration notes, section Power and IR drop.

Verification
------------

The self-checking testbench (``tb/rampion_ctx_tb.sv``) is written from this
specification and the interface, independently of the RTL. Its
reference model (``tb/ctx_model.sv``) holds the true context of each QPN,
applies updates in acceptance order, packs and unpacks host beats, and checks
each response against the ordering rules of the interface. A DMA-engine model
holds host memory. Every run also checks the pass-through, that no port is
ready in reset, that an output holds until it is taken, and the lookup wait
bound. The twelve runs below must take under 40 seconds together, and the
sign-off command measured 4.3 seconds on the RTL in run S's sign-off. ``make
function`` runs them with coverage and mutants.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it covers
   * - ``test=workload``
     - Sustained workload after a warm-up, giving the figures below and the
       activity for power, then a stream of misses that evict dirty contexts
       for the sustained host port rates
   * - ``test=ordering``
     - Lookup and update to one QPN at offsets of -3 to 3 cycles, merges of
       back-to-back updates to one field, responses in order per QPN around a
       miss, and the turns of freed tracker entries after a core reset when
       the retry head lacks only a log entry at an install
   * - ``test=miss``
     - Fills, evictions and spills with 0, 8, 9 and 16 nonzero fields, request
       pairs to one uncached QPN, two misses in one set, partner ways 0 and 1
       and 2 and 3, the spill-pending rule with ``host_wr_ready`` low, fill
       beats that match no open fill, ``FILL_ERRORS`` stopping at 0xFFFF after
       65,540 of them, a cached lookup queued behind older lookups of its
       own QPN beside a stream of updates, updates to another set accepted
       while lookups of one QPN keep joining behind its own replays, and
       last such updates accepted while ``rsp_ready`` is low (section
       Stalls and conflicts)
   * - ``test=install``
     - Requests to the victim and the filling QPN from 10 cycles before to 4
       after an install, three and 32 updates to one field during a fill, a
       full log, an update and a lookup of one QPN together while the update
       cannot be logged, two and three updates to one QPN of a set whose ways
       are all reserved, fill beats before, at and one edge after the edge at
       which ``host_rq`` takes the request, then the victims of lookups,
       updates, a lookup and an update in one cycle, and requests beside held
       fills, each seen as a spill and checked against the LFSR, and last an
       update of a missed QPN offered 0 to 7 cycles after its fill beat, which
       the replayed lookup must return
   * - ``test=reserved``
     - Five QPNs of one set with fills held 1,000 cycles, a full response queue
       with ``rsp_ready`` low, then two lookups of a QPN that wait on a fully
       reserved set behind a full response queue while its fill returns 1 to 6
       cycles after its request, each followed by a lookup of that QPN once
       cached, which must be answered within 128 cycles
   * - ``test=prefetch``
     - Doorbell fills, the repeat filter at each of its 16 entries and its
       oldest entry pushed out, a doorbell for a QPN with an open fill,
       prefetch against a lookup, a full queue while updates hold copy B,
       doorbells discarded by ``FLUSH`` and by ``PREFETCH_EN``
   * - ``test=core_reset``
     - Core reset in mid-traffic, an access on every port in the first cycle
       after it, a previously cached QPN that must miss, register reads cut
       by a core reset, then both resets taken in test mode on the shift
       clocks (see below)
   * - ``test=ring_reset``
     - Ring reset while request or response bytes pass and the core serves
       lookups, frames for other nodes, an access in the first cycle after it
   * - ``test=flush``
     - Flush with fills and logged updates, flush one cycle after a hit update,
       ``host_wr`` stalled, core reset in the first cycle after done, BIST on
       healthy macros with ``BIST_FAILS`` 0
   * - ``test=bist sram_fault=store_c2_h1``
     - BIST after flush with a stuck bit in ``store_c2_h1``, which
       ``BIST_FAILS`` must name alone (0x200, ``BIST_FAIL`` set), ports closed
       until ``FLUSH`` is cleared, stale contexts missing afterwards,
       ``BIST_START`` refused without ``FLUSH_DONE`` and while busy
   * - ``test=random seed=1``, ``seed=2``
     - Random traffic on all ports against the model, ending with a flush and a
       compare of host memory

A second bench (``tb/rampion_ctx_deep_tb.sv``) shares the ports, drivers and
models of the first and builds the block at ``LOG_ENTRIES`` = 48, at which one
set can hold more fills than it has ways. Its runs ``test=crowded_set seed=1``
and ``test=crowded_sweep seed=2`` offer lookups to new QPNs of set 0x18 and of
sets 64 to 255 and updates to new QPNs of set 0x18, with the DMA engine at 6 to
20 cycles, and check how the installs of that set are shared between the
waiting updates and lookups (section Miss queue, update retry and responses).
Its run ``test=queued_hit_wait`` is the test of that name from the first
bench's run ``test=miss``. The bench runs as ``make deep-bench``
(``tests/deep/run.sh``). The sign-off command's fault check plants four faults
and expects this bench to fail on each: the turn rule before its mend, the same
rule with the head's earlier record kept under a lookup claim, the release of
an installed set's waiters without the install's claim, and one count of lost
cycles for both candidates at issue, cleared when the head issues.

All twelve runs pass on the RTL, and the workload run gives these figures.

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Figure
     - Meaning
     - Limit
     - Result
   * - ``lookup_rate_pct``
     - Lookups accepted per 100 cycles while hits are offered every cycle
     - at least 100
     - 100
   * - ``update_rate_pct``
     - Updates accepted per 100 cycles in the same window, to contexts in
       columns 2 and 3 of other sets
     - at least 100
     - 100
   * - ``host_wr_bits_per_cycle``
     - Spill bits per cycle over a burst that empties a full spill buffer
     - at least 256
     - 256
   * - ``host_rd_bits_per_cycle``
     - Fill bits per cycle over a burst that returns all fills in flight
     - at least 256
     - 256
   * - ``hit_latency_cycles``
     - Longest hit latency without contention
     - at most 8
     - 6
   * - ``lookup_rate_random_pct``
     - Lookup rate with a lookup and an update to random cached contexts
       every cycle
     - none
     - 53
   * - ``update_rate_random_pct``
     - Update rate in the same window
     - none
     - 86
   * - ``host_rd_sustained_bits_per_cycle``
     - Fill bits per cycle over 4,000 cycles of misses that evict dirty
       contexts
     - at least 18.3
     - 24.4
   * - ``host_wr_sustained_bits_per_cycle``
     - Spill bits per cycle in the same window
     - at least 18.3
     - 24.4
   * - ``installs_per_100_cycles``
     - Installs per 100 cycles in the same window
     - at least 7.1
     - 9.5

The random rates show what the conflict rule costs, including the set compare
of the write buffers. The bounds of the sustained figures are derived in Host
port rates, and the run fails below them. The lookup wait bound is derived and
not measured.

The project's SRAM models take a fault for BIST from the plusarg
``+sram_fault=NAME``, where NAME is a macro of the ``BIST_FAILS`` list. The
named instance then reads bit 0 of its last word as 1. Without the plusarg no
model has a fault, so only the run that names a macro sees one, on the RTL and
on the netlists alike.

At the end of ``test=core_reset`` the bench raises ``test_mode`` with
``scan_en`` low, so each register loads its functional input at the edges of
its group's shift clock. With the stagger this is not functional operation, and
the bench judges only what does not depend on the order of the groups:

* While only ``core_clk`` and ``ring_clk`` run, no output changes, with a
  transfer offered on every port and a response, a fill request and an update
  to retry waiting, and again with both resets asserted.
* Two rounds of the shift clocks carry a pass-through beat to ``ptb_out``.
* Six more rounds, with both resets asserted, drop every ready and valid
  output, ``ring_in_ready`` included.

The run therefore also passes on a netlist whose groups are drawn by location.
It fails on copies of the RTL in which one of the five clock muxes passes no
shift clock, or passes ``core_clk`` (``ring_clk`` for the ring node) as well.
All ten such copies were run, and each failed.

The bench runs in Verilator, which has two states, so its own checks for unknown
bits cannot fire. Four-state coverage comes from the project's reset check in
Icarus (``make xprop``, ``scripts/xprop/run.sh``), which starts the RTL or a
netlist with every register and SRAM word unknown, applies both resets with the
clocks running, and fails if any valid or ready output, ``ptb_out_ctrl[0]`` or
the ring outputs are unknown in a cycle after the reset has acted. On a copy of
the RTL with ``host_wr_valid`` tied to X, it fails with "core cycle 3 unknown:
host_wr_valid" in all 498 core cycles that it checks.

Field writes in the RTL are loops over constant slices, and no RTL file writes
a part-select with a variable index (``x[W*i +: W] = ...``). Yosys
(``read_slang``) turns such a write into a select with a negative offset in the
netlist form that the mutant runs simulate, and Verilator reads that select as
zero, which loses every merged field outside slot 0. Reads with a variable
index are safe, because their offset is never negative.

The ordering rules of the directory, log and spill/fill are model-checked with
two Murphi models, ``ctx_messages`` (the messages between the engine and the DMA
engine, with host memory) and ``ctx_pipeline`` (the directory, log and both
pipelines cycle by cycle at the smallest size at which requests collide).
``make model`` runs them with rumur, outside CI, and both pass. The pipeline
model found two faults in the update retry path, and the RTL has the fix of
each.

* Two updates to one uncached QPN in consecutive cycles, while fills reserve
  every way of its set, both fail in stage 2, and the second finds a one-entry
  retry register full. The retry queue therefore holds updates in order (three
  in the RTL, see Miss queue, update retry and responses).
* A lookup accepted with an update of its QPN that goes to the retry register
  replays after the install without the update. The conflict rule therefore
  matches the retry queue for new lookups and replays.

Both cases are in ``test=install``. The contents of the models, what they leave
out and the decisions taken in them are described in Protocol models. The RTL
follows those decisions. Its HOLD and DRAIN conditions include stage 1, its
4-cycle gap is counted before DRAIN, and its conflict rule includes the older
updates of the lookup's QPN in the update port.

Run at a second size, with one fill and three lookups, the pipeline model also
finds a lookup left waiting on any install with no fill open when the miss
queue chooses only at installs. The second choice after a claim (Miss queue,
update retry and responses) is in the model and the RTL, and ``test=miss``
drives the case.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - What it shows
   * - ``signoff run signoff/rampion_ctx.toml``
     - Testbench on RTL and netlists, coverage, mutants, equivalence, clock
       crossings, timing in both modes, layout, power grid and IR drop, DRC
       and LVS
   * - CI floorplan script (``scripts/check_floorplan.tcl``)
     - Utilization, keep-outs, pin edges and layers, macro orientation, scan
       chains, routing layers and region densities of the placed design
   * - IR script
     - Static IR drop for VDD and VSS in both cases of Power and IR drop
   * - Scan shift simulation
     - A pattern through each chain on the final netlist, with the inversion
   * - Four-state simulation
     - No control output is unknown after reset (Icarus)
   * - Macro test
     - The macro models of the project pass a test of ones, zeros and
       read zeros that the kit models fail

CI runs ``signoff run --only lock,design,bench`` and the flow through global
placement, followed by ``signoff run --early`` on the placed database and the
floorplan script. ``make signoff`` builds everything from a clean checkout to
GDS and runs the command and the scripts above, outside CI.
