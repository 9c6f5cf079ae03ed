Rampion-CTX design review
=========================

The plan was reviewed twice by working concrete cases through it. Findings R1
to R15 come from the first review and S1 to S6 from the second. Rows A1 and A2
record the two architecture changes that followed, and A3 what they cost in
install rate. A4 is the later change that shares freed tracker entries between
lookups and updates, and T1 to T3 come from its review in two passes. A5
mends T3 and changes the turn rule again, and T4 to T7 come from its review.
A6 mends T4 with a count of lost cycles for the replays, and T8 to T12 come
from its review in two passes. P1 and P2
are the faults that the pipeline model found. The fix
column describes the design as the Rampion-CTX specification gives it, and the
last two columns name what covers each row on the current RTL.

A row is closed when the bench run, Murphi model or flow run that covers it
passes. All twelve bench runs pass on the RTL, and both models pass. A row
stays open while the run that would cover it has not been made or does not
pass.

The first review also recomputed the 6-cycle hit latency, the worst pipeline
stage at the slow corner, the port budgets in both modes, the pin counts per
edge, the routing tracks for the pass-through and the store data, the packing of
8, 9 and 16 nonzero fields and the shift power, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Two requests of any kind to one uncached QPN in consecutive cycles both
       find no open fill, so the QPN is filled into two ways. Two misses to
       one set in one cycle take the same invalid way.
     - High
     - One allocator in stage 2 serves every request. The update side
       excludes the lookup side's way and joins its fill for the same QPN.
     - ``miss``, ``prefetch``, ``ctx_pipeline``
     - Closed (bench)
   * - R2
     - A write, an add and a write to one field during a fill. With the match
       a stage ahead of the merge, the second write merges past the add, and
       the fill gives 0x23 instead of 0x22.
     - High
     - Match and merge take one stage-2 cycle, against the newest entry of
       that QPN and field.
     - ``ordering``, ``install``
     - Closed (bench)
   * - R3
     - Fills land in ways 0 and 1 of one set. The tag macro has no write mask,
       and the second install writes back the partner tag it read before the
       first, so another QPN hits the first one's context.
     - High
     - The partner tag is read from copy A during the install (A2).
     - ``miss`` (ways 0 and 1, 2 and 3, fills apart and back to back)
     - Closed (bench)
   * - R4
     - An install overtakes requests past their tag read. An update that hit
       the victim lands in the new context, a lookup of the victim returns
       it, and a request for the filling QPN in the install cycle is lost.
     - High
     - The install drains the pipeline (A1), and requests for the filling QPN
       are held from HOLD on.
     - ``install`` (10 cycles before to 4 after an install)
     - Closed (bench)
   * - R5
     - Four fills reserve every way of a set. A fifth QPN's miss finds no
       victim and holds its credit or log entry for ever.
     - High
     - The lookup waits in the miss queue on its set and replays after the
       next install there. The update waits in the retry queue (S3, P1).
     - ``reserved``, ``install``
     - Closed (bench)
   * - R6
     - The kit SRAM models OR a write into the old word from an X start, so
       memory BIST fails on every macro in simulation.
     - Medium
     - Macro models written for the project, with a plain write and an X
       read after a deselected cycle, are used in every simulation.
     - Macro test (project models pass, kit models fail 24 of 38), ``bist``
     - Closed (bench)
   * - R7
     - A small working set sits in way 0, and updates that read in stage 3 and
       write in stage 5 keep one single-port macro busy half the time, so
       lookups starve.
     - Medium
     - Way w of set s is in column (w + s) mod 4. Each macro has a write
       buffer with whole-half forwarding, and the wait of a lookup is bounded.
     - ``workload`` (both rates 100)
     - Closed (bench)
   * - R8
     - The south strip was given the fill buffer, compressor, unpacker and
       BIST beside 806 pin registers, about 88% full before clock and hold
       buffers. The macro area was 12,383 um2 instead of the LEF's 12,640.
     - High
     - Those units moved to the lower east region. The outline is derived
       from LEF areas and the flow's cell area, and no region passes 60% at
       global placement.
     - CI floorplan script densities, global-route overflow
     - Closed (run C, densities 43.1% at most and no global-route overflow)
   * - R9
     - One feed point at the centre of each bump on the checkerboard gives about
       3.7% drop over the store rows, and VDD and VSS bumps share M9 lines.
     - Medium
     - Each 16 um pad feeds every M9 strap of its rail under it. M8 and M9 are
       widest over the store rows. East of the store, M5 runs at half pitch,
       because rows beside the tag macros are fed from one side and the east
       groups' clock roots sit there.
     - IR script, both cases, each rail
     - Closed (run X). ``make ir`` reads 2.44% on VDD and 2.23% on VSS in the
       functional case. Run W, without the east M5 straps, read 3.34% on VDD
       at the tag macros.
   * - R10
     - Flush reports done with a fill and its logged updates in flight, and
       the next core reset drops them. The shared reset also drops host
       writes the DMA engine has accepted.
     - Medium
     - Flush is done only when everything is empty and nothing is dirty (S5).
       The DMA engine finishes accepted writes before the reset.
     - ``flush``, ``ctx_messages``
     - Closed (bench)
   * - R11
     - Valid bits behind a clock gate keep stale values through a synchronous
       reset, so a lookup after a core reset hits. From power-up the gate
       latch holds X.
     - Medium
     - The clock-gate wrapper also enables on the reset of its domain.
     - ``core_reset``, four-state simulation
     - Closed (bench, and the four-state run on the RTL, on the synthesized
       netlist of run C and on run F's final netlist)
   * - R12
     - A new lookup overtakes the replay of an older one to the same QPN. A
       full miss queue blocks replays. A ready from a flop takes a request
       that cannot advance.
     - Medium
     - Replays go first and same-QPN lookups take the older entry's wait. The
       miss queue has an entry per credit. Each request port has a two-entry
       skid buffer.
     - ``ordering``, ``reserved``
     - Closed (bench)
   * - R13
     - The spill of a victim waits behind a full spill buffer, a lookup of it
       misses, and the fill request leaves first and returns the old copy.
     - High
     - A victim is spill-pending until ``host_wr`` accepts it, and its fill
       request waits. The DMA engine keeps writes before reads per slot.
     - ``miss`` (``host_wr_ready`` low), ``ctx_messages``
     - Closed (bench)
   * - R14
     - Fills in flight are limited and each install costs tag-copy cycles,
       so 256 bits per cycle holds only for a burst.
     - Medium
     - The port rate is met in bursts from full buffers. The specification
       derives the sustained install rate (A3).
     - ``workload`` (both burst figures 256)
     - Closed (bench)
   * - R15
     - A lookup that waits for a fill can return updates accepted after it,
       and a strict model flags correct RTL.
     - Medium
     - The interface allows any prefix that holds every earlier update, and
       the model checks that range.
     - ``random seed=1``, ``random seed=2``
     - Closed (bench)
   * - S1
     - An update to the filling QPN reads tags the cycle before the install
       and is logged in stage 2 after the merge. It is never applied and its
       entry is never freed. A lookup there waits for ever.
     - High
     - Requests for the filling QPN are held from HOLD on, and merging starts
       only when stages 1 and 2 hold none. The drain empties the pipeline
       before the write (A1).
     - ``install``, ``ctx_pipeline``
     - Closed (bench)
   * - S2
     - A miss in stage 2 during another install in its set opens a fill with
       a partner tag read before that install and later writes the stale tag
       back, so one QPN's tag covers another's context.
     - High
     - No request is in stage 2 during an install (A1), and the partner tag
       comes from the read in the install (A2).
     - ``ctx_pipeline``, ``random`` (no directed case)
     - Closed (model)
   * - S3
     - An update parked in the miss queue behind reserved ways is overtaken
       by a younger update to the same field, which finds a free way. Updates
       also hold no credit and can find the queue full.
     - High
     - Updates do not enter the miss queue. A retry queue of three holds such
       updates in order, and younger ones join it (P1).
     - ``install``, ``reserved``
     - Closed (bench)
   * - S4
     - BIST after a flush overwrites tags and contexts but leaves the valid
       bits set, so a lookup hits on test data.
     - High
     - BIST starts only with ``FLUSH_DONE``, the core issues nothing while it
       runs, and every valid and dirty bit is cleared at the end.
     - ``bist``
     - Closed (bench)
   * - S5
     - An update that hits, accepted one cycle before flush, is still in the
       pipeline when flush reports done. It dirties the context afterwards,
       and the next core reset loses it.
     - Medium
     - Done also needs the skid buffers, port registers, every update stage,
       the retry queue and the write buffers empty.
     - ``flush``
     - Closed (bench)
   * - S6
     - Merging 32 alternating writes and adds in the install cycle chains 32
       dependent 16-bit operations, about 71 ps each, which cannot close at
       the slow corner.
     - High
     - Entries merge into the working register one per cycle in MERGE, with
       requests for the QPN held meanwhile.
     - ``install`` (32 updates to one field), setup timing at the slow corner
     - Open. Setup met at placement in run C (+5.99 ps) and on global-route
       parasitics in run I (+0.23 ps), and no database of the current flow is
       routed.
   * - A1
     - The plan waited only for requests on the set and way of the victim, so
       requests on other ways kept tag reads older than the install (S1, S2).
       A drain that stopped issue before a stalled ``host_wr`` could take the
       victim would also close every port.
     - High
     - The install drains the whole pipeline and the write buffers, and
       waits for spill room in ROOM, before issue stops.
     - ``install``, ``miss``, ``ctx_pipeline``, wait bound in every run
     - Closed (bench)
   * - A2
     - Per-fill partner tags were corrected only for fills already open, so
       a fill opened during an install kept a stale partner (S2, R3).
     - High
     - Both copy A words are read in VREAD with the pipeline empty, so the
       partner tag is current. The tracker keeps no partner tags.
     - ``miss``, ``ctx_pipeline``
     - Closed (bench)
   * - A3
     - The plan expected about 0.6 installs per cycle. With the drain of A1
       and the read of A2, an install takes 9 cycles with no other traffic
       and about 14 under full traffic.
     - Medium
     - None. A shorter install needs the per-set drain and per-fill partner
       tags that S1, S2 and R3 broke. The cost is a sustained fill rate of
       28 bits per cycle idle and about 18 under traffic (24 and 15.5 Gb/s),
       and issue stops for up to 9 cycles per install. Misses are served at
       about 60 to 94 million fills per second instead of about 510 million.
     - Derived in the specification, section Host port rates. Measured by
       ``workload`` at commit 563149b over 381 installs, with 9.5 installs
       per 100 cycles and 24.4 fill bits per cycle against bounds of 7.1 and
       18.3.
     - Accepted
   * - A4
     - Every freed tracker entry was kept for the miss queue's chosen replay.
       With lookups that miss arriving whenever the port is free and every
       fill in use, the retried update reached stage 2 under each claim and
       failed, so an update that missed got no fill for the 5,000 cycles of
       the stream and the update port stopped behind it.
     - High
     - Installs give their freed entries to lookups and updates in turn, and
       to the retried update when no lookup is chosen. On an update turn the
       entry is kept from lookups and prefetches until the retried update
       leaves stage 2 (specification, section Miss queue, update retry and
       responses).
     - ``miss`` (``test_update_fill_share``, ``test_lookup_fill_share``),
       ``ctx_pipeline`` and ``ctx_pipeline_wake``
     - Closed (bench, models)
   * - T1
     - With the turn bit of A4 changing at every install, and five fills or
       more (``LOG_ENTRIES`` of 20 and up), a retry head that lacks a way of
       a full set S gets its update turns at installs of other sets, where it
       cannot use the entry, while a lookup that waits on S takes the way of
       every install of S. The update waited 4,780 cycles across 80 installs.
     - High
     - The retry queue records what its head lacks, and only installs that
       the head can use count as contested or change the turn.
     - Directed bench cases at ``LOG_ENTRIES`` of 20 and 32, served within
       three installs, which were not kept. The second bench's runs
       ``crowded_set`` and ``crowded_sweep`` (``LOG_ENTRIES`` of 48) check
       both sides' shares in traffic of this kind, but were not run on the
       RTL before this fix.
     - Closed (scratch cases)
   * - T2
     - The converse of T1. A lookup that waits on S loses each install of S
       to an update turn and spends its lookup turns on other sets (6,792
       cycles across 80 installs).
     - High
     - As T1.
     - As T1
     - Closed (scratch cases)
   * - T3
     - With five fills or more, the head's record lagged by one install. An
       update that lacked a way of a full set S, retried under the claim of
       the lookup chosen at an install of S, saw the claimed way as free and
       was recorded as lacking any tracker entry. The next install, of
       another set, was then an update turn that the head could not use, and
       the next install of S a lookup turn again. At ``LOG_ENTRIES`` of 48,
       with half the lookups to S, one update lost four installs of S in a
       row, and about one in five lost three to seven.
     - Medium
     - A5.
     - As A5
     - Closed (bench)
   * - A5
     - The first mend of T3 kept the head's earlier record when it failed
       under a lookup claim. In the traffic of T3 with lookups alternating
       between S and other sets, the other waiters of S, which waited on any
       install from the install on, were chosen again after each update
       claim that took the way. The oldest replayed in vain, was still in
       flight at the next install of S, and waited 4,763 cycles while younger
       lookups of S took the ways.
     - High
     - The head records only whether it waits for a fill, and the fill
       tracker gives at each install whether the head's set has a way that
       no fill reserves. The other waiters of an installed set keep waiting
       on it until the install's claim ends, and wait on any install then
       only if no fill took the freed way (specification, section Miss
       queue, update retry and responses).
     - Second bench, runs ``crowded_set`` and ``crowded_sweep``
       (``LOG_ENTRIES`` of 48), which fail before A5 and with its first
       mend; miss-queue unit bench (``make unit``)
     - Closed (bench)
   * - T4
     - A replay that waits at issue for a write buffer loses only in its own
       alternate cycles, and the count of cycles lost to updates is cleared
       in each cycle in which the port head issues. With one update per
       cycle alternating between cached contexts of sets 0x9E and 0x47,
       three lookups of an uncached QPN of set 0x9E woken by its install,
       and hits in columns 0 and 1 at the head, a fourth lookup of that
       QPN, cached when accepted, joins the miss queue behind the older two
       and finds the buffer of its set busy at every replay turn. New
       updates are never held, and it waited 1,450 cycles, until an update
       stream of 1,500 cycles ended.
     - High
     - A6.
     - ``test_queued_hit_wait``, last test of the run ``miss`` and the
       second bench's run ``queued_hit_wait``, which fail before A6; fault
       ``shared_count``
     - Closed (bench)
   * - A6
     - Mends T4. Replays keep a count of their own losses, and of the
       stage-2 losses while a replay waits, while any miss-queue entry is
       loaded or woken, and new updates are held while it stands at 4. An
       issued lookup carries its candidate's count through stages 1 and 2
       and hands it to the replays when it joins behind an older lookup of
       its QPN. The replays' hold ends after 12 replays have issued under
       it, and a lookup that joins with a count above 0 starts the 12 again.
       It also ends while a hit waits in stage 2 for room in the response
       queue.
     - High
     - The wait of a cached lookup that replays behind k older lookups of
       its QPN is derived within 128 cycles for k up to 7 (specification,
       section Stalls and conflicts). No bound is derived for k from 8 to
       10.
     - As T4; T8 below
     - Closed (bench)
   * - T5
     - The turn rule made an install an update turn when no entry is chosen,
       and said that on an update turn no entry is chosen, which read as
       circular.
     - Low
     - The rule names the entries that wait on any install or on the
       installed set.
     - None needed (wording)
     - Closed
   * - T6
     - An update that lacks a way and a log entry is given the update turn
       at an install of its set, fails for the log entry, and is then
       recorded as lacking only that. It is passed over at the installs of
       its set until an install frees a log entry.
     - Low
     - None. The install did not free everything that the update lacked,
       which is the interface's condition, and the update port is stopped
       by the full log in any case.
     - None
     - Accepted
   * - T7
     - The list of retry wakes left out the success of the update ahead of
       the head, and did not say that only a lookup claim's end wakes it.
     - Low
     - The list is complete in the specification and agrees with the
       protocol models document.
     - None needed (wording)
     - Closed
   * - T8
     - The first form of A6 kept the replays' count while any entry was
       loaded or woken. Lookups of an uncached QPN X of set 0x10, offered
       every cycle with the DMA engine at 30 cycles, each joined behind X's
       replays still in flight and were woken at once, so the count stood at
       4 for as long as they came. Updates to a cached context of set 0x23
       were refused for 2,850 cycles.
     - High
     - The replays' hold ends after ``RSP_CREDITS`` (12) replays have
       issued under it, more than can be ahead of one lookup.
     - ``test_update_hold``, run ``miss``
     - Closed (bench)
   * - T9
     - In the first form of A6, a hit that waited in stage 2 while a replay
       waited added only to the port's count, which the next head issue
       cleared. With hits at the head that each waited 5 cycles in stage 2,
       the replays advanced about one in 10 cycles without an install, and
       the derivation's budget of 4 lost cycles did not hold. The longest
       wait measured was 113 cycles.
     - Medium
     - Stage-2 losses while a replay waits or is in stage 2 count for the
       replays. The same search then measured at most 60 cycles.
     - ``test_queued_hit_wait``
     - Closed (derivation)
   * - T10
     - The derivation referred to the first two rows of the wrong table.
     - Low
     - The text names the 110-cycle table.
     - None needed (wording)
     - Closed
   * - T11
     - With the replays' count at 4 and a replay loaded, ``rsp_ready`` held
       low fills the response queue, stage 2 waits for room, and no replay
       can issue. The hold then stood for as long as ``rsp_ready`` stayed
       low: no update to another set was accepted in 400 cycles, with the
       lookup port empty.
     - Medium
     - The replays' count is cleared while a hit waits in stage 2 for room
       and not for an update. The same case then accepted 386 of 400
       updates.
     - ``test_held_update_stall``, run ``miss``
     - Closed (bench)
   * - T12
     - The derivation said that a lookup that lost a turn at the head
       starts the replays' hold when it joins, and that the replays' count
       lasts through the whole chain. A join with a count of 1 to 3 only
       raises the count, and the count is cleared when the last replay ahead
       has issued before the lookup joins.
     - Low
     - The derivation counts the c turns lost at the head against one
       budget with the 4 - c that its replay can lose, and its second case
       covers a lookup that joins after the replays ahead have issued. The
       totals are unchanged.
     - None needed (wording)
     - Closed
   * - P1
     - Two updates to one uncached QPN in consecutive cycles while fills
       reserve every way of the set. The first goes to the one-entry retry
       register, and the second, already in stage 1, finds it full, or
       overtakes the first if a log entry has just been freed.
     - High
     - The retry queue holds three updates in order. An update that reaches
       stage 2 while the queue is not empty joins it without a tag compare,
       and new updates issue only while it is empty.
     - ``install`` (two and three updates to a reserved set),
       ``ctx_pipeline``
     - Closed (bench)
   * - P2
     - An update of QPN C that cannot be logged goes to the retry register,
       where the conflict rule does not see it. A lookup of C accepted with
       it replays after the install and returns C without the update.
     - High
     - The conflict rule also matches the retry queue, for new lookups and
       for replays.
     - ``install`` (update and lookup together with the log full),
       ``ctx_pipeline``
     - Closed (bench)

Scan groups and clock trees
---------------------------

In the first routed run (run F), groups cut at the median of the flop
locations held flops on both sides of the store macros, and their trees
branched over the macros to leaves up to 310 ps late. The structure that
replaces them has groups drawn by region, clock gates copied by location,
chains stitched again by leaf after the tree, trees balanced at their muxes,
and repair on global-route parasitics. It was reviewed in the same way,
independently of its design and with only the requirements beside it, and rows
C1 to C9 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The west group holds the west strip, both pin channels and the row
       channel. A two-field split still leaves sinks 82 to 119 um from any
       buffer position, on both sides of a store column.
     - High
     - Clock gates are copied for every cluster of at most 32 loads and
       stand at their cluster, so a gated branch no longer spans a region.
       The west group keeps a two-field split below its mux.
     - Skew of each group, ``make reports`` and the sign-off ``clocks``
       check
     - Open. On placement parasitics at SS, run I reads 36 to 69 ps and run
       J 34 to 85 ps (24 to 29 ps with the M5 estimate). Neither is routed.
   * - C2
     - Nothing brings the four group trees to one latency, yet port
       registers and functional paths span groups, and the four groups must
       agree within 58.8 ps in ``func``.
     - High
     - After the tree, each early group gets BUFx12 stages at its mux
       output, one for every 23 ps that its mean latency runs ahead of the
       latest group. The ring tree is matched to group 0 the same way.
     - Skew between groups in ``make reports``, and ``port_skew_ns`` at
       sign-off
     - Open. Port registers are 40 ps from their mean in run I and 51.2 ps
       in run J, on placement parasitics. Neither is routed.
   * - C3
     - A hold pass capped at 3% of the cells allows 2,297 buffers, but the
       SRAM inputs alone (1,272 address, data and control pins) may need two
       each.
     - High
     - Hold is repaired after the tree with a cap of 5% and again on
       global-route parasitics with a cap of 3%, so the two passes allow
       about 6,200 buffers. The remaining misses are measured at sign-off.
     - Hold slack at FF, sign-off ``slack``
     - Open. Run I used 2,154 and 122 buffers, with no RSZ-0060, and ended
       at -39.8 ps on global-route parasitics. Run J used 2,030 after the
       tree and has not been globally routed.
   * - C4
     - One hold pass at a 5 ps margin on estimated parasitics can leave
       misses that sign-off sees, and the change did not name the corners or
       the shift paths.
     - Medium
     - Both repair stages read the slow and fast corners, and the flow's
       constraints leave ``scan_en`` and ``test_mode`` free, so shift paths
       are repaired as well.
     - Sign-off ``slack`` in both modes at FF
     - Open, no database of this structure routed
   * - C5
     - A flop left on a branch net is moved to the nearest leaf, which could
       lie under another clock gate or group.
     - Medium
     - None needed. The flop moves only to a buffer on the same net, so its
       gate and mux stay the same.
     - Equivalence at sign-off
     - Not a fault
   * - C6
     - A gate with 543 flops (the pass-through's second stage) spreads over
       the whole east region. Its branch cannot be split by moving single
       flops, and its tree reaches every other region.
     - Medium
     - The gate is copied per cluster of at most 32 loads before the groups
       are drawn (C1), so each copy joins the group of its own region.
     - Group counts of the floorplan check, equivalence at sign-off
     - Open. Groups of 3,852 flops in run H, equivalence not yet run
   * - C7
     - The balancing of the group counts might not converge when the largest
       group gives flops to a group that is full.
     - Low
     - A group only receives flops while it has fewer than the giver less
       one. On run E's placement and on run H's the four groups came out at
       3,852 flops each.
     - The floorplan check's chain lengths
     - Closed (run H placement)
   * - C8
     - The ring flops shift in group 0's chains behind a chain of delay
       buffers matched at one corner. The chain is cell delay, while group 0's
       latency includes wire, so the two drift apart between SS and FF.
     - Low
     - The delay chain is kept and matched at SS. The scan steps between ring
       and core flops are repaired for hold at both corners.
     - Shift-mode hold at FF, scan shift simulation on the final netlist
     - Open, no database of this structure routed
   * - C9
     - Group 2's mux centre falls in a 3.9 um slot between store column 3
       and the first tag macro.
     - Low
     - The mux is legalized by the detailed placer with every other cell.
     - ``check_placement`` in every later stage
     - Closed (run H placement)

