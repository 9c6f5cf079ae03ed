Protocol models
===============

The ordering rules of the directory, the pending-update log and the host port
are checked with two Murphi models in ``models/``. You run both with::

    make model

The target translates each model with ``rumur``, compiles the verifier with
``gcc -O2 -mcx16``, runs it on two threads in ``build/model`` and
fails when a model reports an error or runs longer than 300 seconds. A passing
model prints ``<name> PASS`` after its state count. The verifier log and the
counterexample of a failing run are kept in the build folder as ``<name>.log``.

Message model
-------------

``ctx_messages.m`` contains the engine as seen from the DMA engine. It holds two
QPNs, one cache way (so every second context evicts the first), two fills, a
spill buffer of two beats, the ``host_rq``, ``host_wr`` and ``host_rd``
channels, and a DMA engine that may complete its operations in any order except
that a read never passes an earlier write to the same slot. Lookups, updates,
doorbells, flush and eviction are rules that fire in any order. Updates are
counted rather than decoded, so a context value is the number of updates that
it contains. The run is bounded at four updates and three lookups.

A fill beat whose fill number is not open, or whose QPN differs from the open
fill's, is an error. The model leaves out the pipelines, the miss queue and the
log capacity, which the pipeline model covers, and it applies an update to a
cached context in one step.

Pipeline model
--------------

``ctx_pipeline.m`` advances the block one ``core_clk`` cycle per rule. The rule
parameters are the inputs of the cycle: a new lookup, a new update with the half
that it writes (one that can merge with the newest log entry of its QPN, which
then writes the same half, or one that needs its own entry), a returned fill,
``host_wr_ready``, store traffic of another set, the lapse of a claim and,
where a lookup finds more than one older miss-queue entry of its QPN, the entry
whose wait it takes. It contains the following, at the sizes in the table.

* Lookup side: port register, stage 1 tag read, stage 2 compare, allocator and
  stalls, stage 3 read of both halves of the hit way from the macros, and the
  response check.
* Update side: port register, stages 1 to 4 (read of one half in stage 3, merge
  with forwarding from that half's buffer in stage 4, deposit into the buffer at
  the end of stage 4) and the retry queue.
* Directory and store: one set of two ways sharing one tag word, valid and dirty
  bits, two halves per way, and a one-entry write buffer per half that writes
  back in a cycle in which its macro is not read.
* Fill tracker, log, miss queue with the replay register, the two claims on a
  freed fill and the turn bit, spill buffer and host memory.
* The install order MERGE, DRAIN, VICTIM and WRITE, with the stage 1 hold of the
  installing QPN, one log entry merged per cycle, four cycles of normal issue
  before the next DRAIN, and the partner tag taken from the VICTIM read.
* The issue order of the lookup side and the conflict rule, listed below.
* The count of cycles that the lookup side loses to updates, which holds new
  updates at issue after 4.

=====================  =====  =====  ========================================
Table                  Size   Wake   Reason
=====================  =====  =====  ========================================
QPNs                   3      3      All in one set, one more than the ways
Ways                   2      2      One tag word, so partner tags matter
Halves                 2      2      A response can be torn between them
Fills                  2      1      Both ways can be reserved at once
Log entries            2      2      The log fills with two separate updates
Miss queue, credits    2      3      A replay and a new lookup can meet
Update retry queue     2      2      See the findings below
Updates, lookups       3, 2   2, 3   Bound of the run
=====================  =====  =====  ========================================

The model is run at both sizes. The second run, ``ctx_pipeline_wake``, is
written by the Makefile from ``ctx_pipeline.m`` with the four constants of the
Wake column changed. It is sized for the case in which the replay chosen at the
last install leaves another lookup waiting on any install with no fill open.
That case needs one update to take the only fill and three lookups that wait
on any install, two of them of one QPN, and the second update lets the log and
the retry queue take part. Each fill added needs one more lookup of that QPN,
because every install chooses one entry, so at two fills the case needs four
lookups and four credits. Neither that size nor the first size with three
credits and three lookups finishes within the limit (the second ran for more
than 15 minutes on three threads), so the case has its own size.

Each half holds the number of the newest update of its QPN that wrote it, so a
context is a prefix of its QPN's updates when both halves agree with the first k
updates, k being the larger of the two numbers. Host memory and fills hold the
prefix length. The two halves of a context are symmetric, so the first update
of each QPN writes half 0, which loses no case.

Rules
~~~~~

A lookup issues from the replay register, except in the cycle after a cycle in
which the replay register was offered, in which the head of the lookup port goes
first. In other cycles the head also waits while a woken entry is not yet in the
replay register. The miss queue loads the replay register with the entry that
holds the claim when it is woken, and otherwise with the oldest woken entry.

==================================================================  ========
A lookup waits                                                      Where
==================================================================  ========
While an update of its QPN accepted no later than it is in the      At issue
update port (a new lookup only)
While an update of its QPN is in update stages 1 to 4, issues in    At issue
the same cycle or waits in the retry queue
While any write buffer is busy (every buffer holds the one set)     At issue
During the install stop and while its QPN is being installed        At issue
While the update in stage 2, or an update of another set, claims    Stage 2
a macro of its way
While a write buffer of its way is busy                             Stage 2
==================================================================  ========

A cycle counts as lost to updates when a hit waits in stage 2 or the lookup at
issue waits for an update of its QPN or a write buffer. The count is kept
through install stops and replay turns, and is cleared when the head of the
lookup port issues, when the head waits for an older update in the update port,
or when the port is empty and nothing is lost.

An install wakes the entries that wait on its fill. The freed fill goes to the
lookup side or the update side, as chosen by the turn bit (``update_turn``,
cleared by reset) and the retry queue. The queue can use an install while it
holds an update, the retried one in flight included, unless its head lacked
only a log entry at its last failure in stage 2. The model has one set, so an
install always frees the way that a head lacks. An install is an update turn
when the queue can use it and either the turn bit is set or no entry waits on
any install, and a lookup turn otherwise.

On a lookup turn the install also wakes the oldest entry that waits on any
install. That entry holds a lookup claim on the freed fill, so no lookup or
update opens a fill while its replay is not in stage 2. The claim ends when the
replay leaves stage 2, hit or miss, or when it lapses, and its end wakes the
retry queue.

On an update turn no entry is chosen. The install starts an update claim, and
until it ends no lookup, new or replayed, opens a fill, while the update side
can. The claim ends when the retried update leaves stage 2, whether it succeeds
or fails, when the retry queue is empty, or when it lapses. Its end does not
wake the retry queue, because the install has already woken it.

The turn bit flips at an install that the retry queue can use and at which an
entry waits on any install. While both sides wait, installs therefore give their freed fills to
the two sides in turn. A later install replaces
either claim. When either claim ends with a fill still free and no install in
that cycle, the miss queue chooses again in the next cycle. The oldest entry
that then waits on any install is woken and takes a lookup claim, as after an
install. The retry queue is also woken by an install, a freed log entry, the
success of its head and the first update that enters it, and its head re-issues
once per wake.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model has one set, so waiting on the set and waiting on any install are one
wait. The rule that keeps the other waiters of an installed set waiting on it
until the install's claim ends, and the tracker's view of the retry head's set,
are therefore not modelled. Other sets enter only as store traffic: in a cycle without a new request,
an update of another set can claim either macro of the way that the lookup in
stage 2 hits, which stalls that hit and keeps that macro's buffer from writing
back in that cycle. This allows more than the RTL does in those cycles. To stay
within the time limit, the model has no such traffic in cycles with a new
request or without a hit in stage 2, so it does not show other sets delaying a
write-back on the update side alone. The RTL lets either claim lapse after 8
cycles. The model lets it lapse in any cycle without a new request, which
covers every lapse time and also an install without a claim.

The model also leaves out the response queue and its stall (``rsp_ready``
stays high), the skid buffers (each port holds one request), the drain that an
update of another set forces on a buffer of this set, the doorbell prefetcher,
lookup stages 4 to 6, flush and memory BIST. The bench must cover flush with an
update still in the update pipeline, and BIST clearing every valid bit, because
no model does. A new lookup that finds an older entry of its QPN joins the miss
queue at issue, after the same issue checks, instead of in stage 2. It does so
only while stage 2 holds no new lookup, so that the queue keeps the order in
which the RTL enters lookups in stage 2, and otherwise it issues and takes the
older entry's wait in stage 2. The RTL copies the wait of the lowest-numbered
matching entry, and its entry numbers do not follow age, so the model lets a
lookup that finds two older entries of its QPN with different waits take
either. The LFSR of the victim choice advances at each allocation instead of
every cycle, so that a waiting state repeats and the deadlock check can see it.

Properties
----------

==============================================  ========  ========
Property                                        Messages  Pipeline
==============================================  ========  ========
At most one fill per QPN, one way per fill      yes       yes
No fill for a cached QPN                                  yes
No two valid ways with one tag                            yes
Every log entry and waiter has its fill                   yes
Fill request never passes a spill of its QPN    yes
Updates applied in order to the current data    yes       yes
Response holds every earlier update, a prefix   yes       yes
Responses in order per QPN                                yes
Cache and host memory hold every update         yes       yes
Host memory current after flush                 yes
Every request completes                         yes       yes
No two installs in a row pass over an update              yes
==============================================  ========  ========

"Every request completes" is a ``liveness`` property in the message model. In
the pipeline model the liveness proof takes longer than the limit, so that
model uses stuttering deadlock detection instead. It reports a state in which
no input changes anything while a request is still open. The inputs are bounded,
so this is the state at which a lookup that nothing can wake is left once every
update and lookup of the run has been sent, and the stranded waiter below fails
this way. The check does not find a lookup that is passed over for ever while
the state keeps changing, and a lookup that only later traffic would wake is
found only where the run can reach the same wait with its inputs spent. At the
wake size a ``liveness`` property that every state can reach an idle one also
passes, but it takes 466 s on three threads, so ``make model`` leaves it out.

In the pipeline model a response is a prefix when its two halves come from one
point of its QPN's update stream, and a spilled context is checked the same
way.

An install passes over a waiting update when the retry queue waits and the
install chooses a miss-queue entry. The pipeline model counts such installs in
a row, starts the count again at any other install and whenever the retry queue
is empty, and fails when the count reaches 2. This is the bounded form of an
update that waits for retry for ever while lookups take every freed fill, which
the deadlock check cannot see while the state keeps changing.

Results
-------

=====================  =========  ==========  ========
Model                  States     Rules       Run time
=====================  =========  ==========  ========
``ctx_messages``       244,215    1,008,332   5 s
``ctx_pipeline``       1,815,136  14,421,733  215 s
``ctx_pipeline_wake``  717,406    6,178,161   147 s
=====================  =========  ==========  ========

The figures are from one run of ``make -C models model THREADS=2``, and the run
times include no compile time. Both models pass at every size with the
decisions below. The turn rule and its count added about 3% to the states of
the first size and 21% to those of the wake size.

Findings and decisions
----------------------

The message model found no fault in the host-port rules.

Without the second choice after a claim, the pipeline model at the wake size
finds a lookup left waiting on any install with no fill open, as in the RTL of
commit 1685913. A replay chosen at the last install that hits, or joins an open
fill of its QPN, leaves the freed fill unused, and the entries that wait on any
install have no other wake. In the trace an update of X takes the only fill,
and lookups Y1 and Y2 of Y and then Z wait on any install, Y2 with the wait
that it took from Y1. X's install chooses Y1, whose replay opens Y's fill. Y's
install wakes Y1 and chooses Y2, which is older than Z. Y2's replay finds Y1
woken and is woken again, both then hit, and Z is left waiting with no fill
open and no input left (27 cycles). With the rule (commit ba7c6f5), the end of
Y2's claim with the fill free chooses Z in the next cycle, and the run passes.
The first size does not reach the case with or without the rule.

Without turns, both sizes find an update passed over at two installs in a row,
as in the RTL before commit 7b82643, in which every install kept its freed fill
for a lookup while one waited on any install. In the trace at the wake size a
lookup of A takes the only fill, an update of C finds no fill and waits for
retry with an update of A behind it, and two lookups of B wait on any install,
the second with the wait that it took from the first. A's install chooses the
first lookup of B. The retried update of C reaches stage 2 a cycle ahead of
that replay and fails because the fill is kept, and the replay then opens B's
fill. B's install chooses the second lookup of B, so C's update has been passed
over twice (19 cycles). At the first size, updates of A and B take both fills,
two lookups of C wait on any install and an update of C waits for retry. A's
install chooses the first lookup of C, whose replay waits at issue for C's
update, and the update fails twice because the fill is kept. B's install then
moves the claim to the second lookup of C (19 cycles). With more lookups
waiting, every install can go the same way, so the update waits for ever and
the update port stops behind it. With the turn rule, B's install is an update
turn in both traces, and both sizes pass.

The models do not show that the rest of the turn rule is needed. On the model of
the rule of commit 7b82643, in which every install with an update in the retry
queue counted as contested, without the second choice after an update claim,
both sizes still pass. Without the update
claim's hold on lookups, both sizes pass with the same state counts, so at
neither size does a lookup that could open a fill meet an update claim with a
fill free. The count above sees only which side an install chooses, not which side
opens the freed fill, so it does not cover the hold either. Both parts are
modelled as the RTL has them. With one set, the model cannot show why the turns
count only installs that the head can use. Directed bench cases at
``LOG_ENTRIES`` of 20 and 32, which are not kept in the repository, showed it
on the RTL of commit 7b82643: a head that lacked a way of one full set failed
at every update turn given by an install of another set, and an update waited
4,780 cycles across 80 installs, and a lookup that waited on a set lost its
set's installs the same way (6,792 cycles). On the RTL of commit 5799f97 both
were served within three installs.

The pipeline model found two faults in the update retry path. Both fixes are in
the model, the specification and the RTL.

1. A one-entry retry register overflows. Two updates to one uncached QPN in
   consecutive cycles, while fills reserve both ways, both fail in stage 2. The
   second was already in stage 1 when the first failed. The retry register
   therefore holds two updates in order, an update that reaches stage 2 while an
   older one waits for retry joins it without a tag compare, and new updates are
   not issued until it is empty (6 cycles).
2. A lookup misses an update that waits in the retry register. The conflict
   rule covered only the update pipeline and the write buffers, so a lookup
   accepted with such an update replayed after the install and returned the
   context without it. The conflict rule now also matches the retry register,
   for new lookups and replays (14 cycles).

With the current issue order, wake rule and store stalls, the model found two
more cases. The RTL already keeps both rules, and the model now does too.

3. A lookup that joins the miss queue behind an older entry of its QPN must pass
   the issue checks of a new lookup, the update port included, because its
   replay no longer checks the port. In the trace the replay of a lookup of X
   waits in stage 2 for store traffic of another set until the lost-cycle count
   reaches 4. A new lookup of X and an update of X are then accepted in one
   cycle, the count holds the update in the port, and the lookup joins as woken,
   replays and returns X without the update (22 cycles). In the RTL the lookup
   joins in stage 2 after issuing, so it waits for the update in the port, and
   that wait clears the count.
4. A replay that finds an older entry of its QPN in the miss queue takes that
   entry's wait in stage 2, like a new lookup. Two lookups of X wait on any
   install. The first install chooses the older one, whose replay misses again
   and opens X's fill. X's install wakes the older one on its fill and chooses
   the younger, which holds the claim and is loaded first. Without the match it
   hits and is answered before the older lookup (25 cycles). The RTL matches a
   replay against the older entries of its QPN, and the claimed entry's place
   ahead of older woken entries depends on that match.

The model fixes these points of the design:

* The stage 1 hold of the installing QPN and the issue stop of DRAIN take effect
  at the clock edge at which MERGE or DRAIN begins. A request issued one cycle
  earlier is then in stage 2 when the wait is checked. The RTL registers the
  phase first, so both of its waits include stage 1.
* The four cycles of normal issue are counted before DRAIN begins. An install
  that has finished its merge waits in MERGE until they have passed.
* A new lookup waits for the updates of its QPN that were accepted no later than
  it and are still in the update port, so an update accepted in the same cycle
  holds it. A replay does not check the port, because every update there is
  younger than the replay's lookup.
* A hit waits in stage 2 while a write buffer of its way is busy, because
  stage 3 reads only the macros.
* The head of the retry queue re-issues once per wake. It is woken by an
  install, a freed log entry, the end of a lookup claim, the success of the
  previous head and the first update that enters the empty queue. A retried
  update that fails again returns to the head.
* The end of a lookup claim wakes the retry queue, because an update that
  failed while the fill was kept waits for a wake.
* The turn and the end of an update claim take the retry queue as it stood
  before the clock edge, the retried update in flight included, as the RTL's
  registered count does. An update that enters the queue in the install cycle
  therefore does not make it an update turn.

Planted faults
--------------

Each model was run with a fault put into a copy, to show that its checks fail.

=====================  ================================================  ======  ============================================
Model                  Fault                                             Cycles  Property that failed
=====================  ================================================  ======  ============================================
``ctx_messages``       Fill request does not wait for a spill            17      Fill request passes a spill of its QPN
``ctx_messages``       The same, without that check                      18      Fill returns a stale context
``ctx_messages``       DMA lets a read pass a write                      28      Fill returns a stale context
``ctx_pipeline``       No stage 1 hold of the installing QPN             11      Every log entry has its fill
``ctx_pipeline``       Partner tag from the allocating read              17      Every valid way has a tag
``ctx_pipeline``       No stage 2 wait on a write buffer of the way       19      Response is a prefix
``ctx_pipeline``       The end of a claim does not wake the retry queue  21      Every request completes (deadlock)
``ctx_pipeline_wake``  No second choice when a claim ends                27      Every request completes (deadlock)
``ctx_pipeline``       Every install chooses an entry, without turns     19      No two installs in a row pass over an update
``ctx_pipeline_wake``  Every install chooses an entry, without turns     19      No two installs in a row pass over an update
=====================  ================================================  ======  ============================================

The message model counts rule firings instead of cycles. In its first trace QPN
0 is updated and installed, QPN 1 evicts it into the spill buffer, a second
update of QPN 0 opens a fill, and the fill request reaches host memory before
the spill beat. In the first pipeline trace an update of the installing QPN is
issued in the cycle in which MERGE begins, is logged after the last merge, and
is left in the log when WRITE releases the fill. In the second, the fill that
installs second writes the tag word it read when it allocated, so the way
installed first loses its tag. The first five rows were run on the model before
its halves, claim and replay register were added, the next two on the model
before the second choice after a claim, and the eighth on the model before the
turn rule. The last two were run on that model, which keeps the claim rule of
the RTL before commit 7b82643, with the count and its check added. Their traces
are given in Findings and decisions.

In the sixth trace a replay of X waits in stage 2 while an update of another
set reads the half 0 macro of X's way. Updates of X to half 0, half 1 and half 0
pass it. The first stays in the half 0 buffer, because that macro is read in
every cycle, the second writes back, and the replay then reads the second
update without the first. This is the torn response that the stage 2 wait
prevents, and the ordering run of the testbench covers it.

In the seventh trace two lookups of X wait on any install and an update of X
follows. The first install gives the claim to the older lookup, whose replay
then waits at issue for the update of X, which fails in stage 2 because the
fill is kept and enters the retry queue. A second install moves the claim to
the younger lookup and wakes the retry queue, and the update fails again. When
the claim lapses nothing wakes the retry queue, so the update and both replays
wait for ever. The trace also shows why the claim must lapse at all: a claimed
replay can wait for an update of its own QPN that waits for the kept fill.

The eighth trace is the stranded waiter given in Findings and decisions.

Testbench cases
---------------

Each counterexample above is meant to be a case of the testbench. These are in
it:

* Two updates to one uncached QPN in consecutive cycles while fills reserve
  every way of its set, and again with the log full. Both must be applied in
  order.
* A lookup and an update of one QPN in the same cycle while the update cannot be
  logged, then the fill. The response must contain the update.
* A lookup and an update of the installing QPN in every cycle from two cycles
  before MERGE to the end of WRITE. Every update must be in the installed
  context and every lookup must be answered.
* Misses to both ways of one set with fills returned in either order, one and
  many cycles apart. Both QPNs must then hit, and the evicted ones miss.
* A dirty victim evicted with ``host_wr_ready`` held low, and a lookup of it in
  every cycle after its install. Its ``host_rq`` must follow its ``host_wr``.
* A hot context of column 1 updated in both halves beside updates of other
  contexts of that column, with lookups of it. Every response must be a prefix
  of its updates (``test=ordering``).
* A replay of X held in stage 2 until new updates are held, then a lookup and
  an update of X in one cycle. The response must contain the update
  (``test=reserved``).
* Two lookups of X waiting on any install, the older replay missing again, then
  X's install. The responses must return in order (``test=reserved``).
* Updates that open every fill, then lookups of one new QPN, one more than
  there are fills, and one of another, offered 0 to 15 cycles later. Every
  lookup must be answered soon after the last fill beat (``test=miss``).

The two traces of the turn rule are not yet cases of the testbench.

Surviving mutants
-----------------

The mutant check of the sign-off command leaves no survivor on the current RTL.
Two mutants of the lookup side survived its earlier draws, and the formal check
and the case below were written for them. The waiter match of the miss queue
stuck at 0 (``ctx_miss_queue.sv`` line 129, ``s2_qpn == s1_qpn``) is compared
with the original at the block's ports by the formal check in ``tests/formal/``.
The freeze mutant of the lookup pipeline (``older_waiter`` stuck at 0 in the
``freeze`` term of ``ctx_lookup_pipe.sv``) is not equivalent, and the case below
changes the ports.

You run the formal check with::

    tests/formal/run.sh

It needs Yosys with ``read_slang``, SymbiYosys, yices and Python 3, runs at most
three solvers at a time, and keeps its work in ``build/formal``. Each check
prints one line, and the script ends with ``formal: PASS`` or ``formal: FAIL``.
It fails when any proof fails or gives no result in its time.

===================  ==============  ================================================
Variable             Default         Meaning
===================  ==============  ================================================
``FORMAL_DIR``       build/formal    Work folder, created if missing
``FORMAL_SECONDS``   600             Time for each proof
``FORMAL_DEPTH``     12              Cycles of the bounded check from reset
``FORMAL_MUTATION``  waiter          ``waiter``, or ``control`` for the planted fault
===================  ==============  ================================================

Miter
~~~~~

The script copies ``ctx_miss_queue.sv`` into the work folder as
``mutant_ctx_miss_queue`` with the one expression replaced, and stops if any
other line differs. ``miss_queue_miter.sv`` holds the original block and a
second lookup side (lookup pipeline, mutant miss queue and allocator) that the
rest of the original block drives. It asserts that every signal leaving the two
lookup sides is equal in every cycle. While they are, the rest of a mutant block
would see what the original's rest sees, so its ports follow the original's.

The model is reduced in ways that only add behaviour:

* The block is in ``func`` mode (``test_mode`` and ``scan_en`` low), as in the
  sign-off mutant check. The core reset is held for the first three cycles and
  is free afterwards.
* The update pipeline, log, prefetcher, spill unit, unpacker, fill buffer,
  store, response queue, ring node, pass-through and the dirty bits of the
  directory are cut at their outputs, which then take any value in every cycle.
  The register ring can thus write any register at any time.
* Each clock gate becomes an enable of the flops behind it
  (``clock_gates.py``). The tag macros write plainly.
* A tag macro that is deselected reads a free 32-bit word in every cycle, which
  covers every value that the X of the project's model stands for.
  ``read_slang`` ignores ``(* anyseq *)``, so ``free_reads.py`` drives the
  deselected side of each macro's read register from a new free value before
  the other undefined values are set to 0. Each model prints how many macros it
  freed. Only copy A is left in the model, because the reads of copy B go only
  to the update pipeline, which is cut. The copy's lookup side reads the
  original's copy A, so both sides see the same word in a cycle. Values that
  the RTL itself leaves undefined, such as a read past the end of an array, are
  taken as 0.
* Every register of the copy is merged with its original (``merge.py``), with a
  check that both load the same next value. The copy's waiter matches and fill
  numbers are kept apart and asserted against the original's. Both sides start
  from the same state, with the reset synchronizer already set.

Proof
~~~~~

The miter holds only because the original itself keeps some rules: no install
or BIST writes the directory while a lookup is in stages 1 to 3, the replay
order is a total order, and a lookup behind a new lookup of the same QPN finds
what that lookup found. These are proved as invariants of the original
(``block_check.sv`` with ``invariants.svh`` and ``line_match.svh``) in layers.
Each layer is proved by induction of depth 1 with ``smtbmc`` and yices, assuming
the layers before it, so that together they form one inductive invariant.

=====================  ===================================================  ======  ========
Check                  What it proves                                       Result  Time (s)
=====================  ===================================================  ======  ========
order                  Empty stages while the directory changes, install    pass    77
                       and BIST states, replay order, waiter matches,
                       entries in flight
wake                   Woken entries and new lookups                        pass    77
tags                   Stage 1 and 2 compares equal the macro contents      pass    36
same                   Two new lookups of one QPN see the same entries,     pass    3
                       on the miss queue alone in any state
wait, hit, older, set  What the lookup that allocated the dropped entry     pass    22-31
                       found, and that the one behind it finds the same
line                   The lookup finds the same wait without the dropped   pass    39
                       match
miter                  The two lookup sides are equal                       pass    39
bounded                The miter from reset, without the line layers        pass    69
=====================  ===================================================  ======  ========

Together the checks show that, from reset in ``func`` mode, for every input at
the ports and every word that a deselected tag read returns, the copy's lookup
side sends out what the original's does in every cycle. The bounded check
covers 12 cycles from reset and is not needed for the proof. The times above
are from one run of ``make formal`` held to two processor cores, in which the
miss-queue check took 5 minutes 23 seconds and the whole target 6 minutes 48
seconds.

The results in the table are those of the RTL before the current issue order
and wake rule. The order and wake layers in ``invariants.svh`` were written for
that RTL, in which a new lookup passed a woken entry only when a replay rejoined
the queue behind an older entry of its QPN that was in flight. The current RTL
lets the head of the lookup port go first in the cycle after each replay turn,
and an install wakes at most one entry that does not wait on its fill. The two
layers have not been restated for this order, so the check is not a proof for
the current RTL.

With ``FORMAL_MUTATION=control`` the script instead replaces ``has_free`` in
line 168 of the miss queue by 0, so that a lookup that misses never marks its
entry valid. The bounded check then fails in cycle 9, in which the first lookup
after the reset misses in stage 2 and the copy's miss queue loads a different
valid vector. The proof of the miter fails in its induction step.

Freeze mutant
~~~~~~~~~~~~~

A replay can hit while an older lookup of its QPN still waits. This happens when
the replay sits in the replay register through the install of its QPN, because
the install wakes the older entry and the replay still goes first. With the
response queue full, the original sends the replay back to the miss queue and
the older lookup's replay reaches stage 3 as soon as the queue has room. The
mutant freezes stage 2 with the replay in it, so the older lookup's response
leaves one cycle later. As a testbench case it is this sequence, which the
testbench run ``test=reserved`` drives after its own checks.

1. Cache one context of another set, then hold ``rsp_ready`` low and look it up
   five times, which fills the response queue.
2. Send updates to four uncached QPNs of one set, so that their fills reserve
   every way of the set, and return none of them yet.
3. Look up a fifth QPN X of that set twice. Both wait on the set. Send an update
   to X, which cannot be logged and waits for retry, and two more updates to X.
4. Return the first two fills. The first install wakes both lookups, and the
   retried update opens a fill for X.
5. Return X's fill so that ``host_rd`` accepts its beat four cycles after
   ``host_rq`` accepts X's request, so that its install starts in the cycle in
   which the first lookup is replayed. Return the other two fills later. Only
   this delay of four cycles reaches the case, and the run also repeats the
   sequence with delays of 1, 2, 3, 5 and 6 cycles.
6. Raise ``rsp_ready``. The original answers X one cycle before the mutant.

The mutant survives the testbench. X was a miss, so neither the hit latency
nor the 128-cycle bound of the Rampion-CTX interface applies to it, and the
order and data of the responses are the same. No specified rule tells a
response one cycle later apart, so the bench has no check for it.

The same sequence needs one rule of the miss queue. The second lookup of X
reaches stage 2 after the first has been loaded for replay, so the first
entry's woken bit is already clear while its wait still names the fill that
has just been installed. A lookup therefore counts an older entry in flight as
woken, so it is woken at once and replays right behind that entry. Without the
rule the second lookup would copy the spent wait and never be woken unless an
install reused the fill number, and later lookups of X would wait behind it.
The rule is one OR gate on the data side of the wait copy in the miss queue.
With it the sequence answers both lookups of X in order, and the mutant still
answers the first one a cycle later. The unit test ``miss_queue_tb`` repeats the case on the
miss queue alone, with a new lookup issued in the cycle of the rejoin.

Update merge equivalence
------------------------

Each store macro has its own field merge beside its write buffer. The formal
check in ``tests/formal/store_merge.sh`` proves the update pipeline and store
equivalent to the same pair with one merge shared by the eight macros, which
the script takes from git at commit 8243ccd. You run it with::

    tests/formal/store_merge.sh

``make formal`` runs it after the miss-queue check. It uses the same tools,
variables ``FORMAL_DIR`` and ``FORMAL_SECONDS``, and verdict lines as that
check, and ``MERGE_BASE`` names another commit to compare with.

``store_merge_miter.sv`` drives both pairs with the same free inputs and
asserts, in every cycle after the first reset:

* every output of the pair is equal, the write-buffer data excepted,
* the data of every write buffer that is valid is equal,
* at every deposit outside reset, the new word for that buffer equals the
  shared word,
* each macro is given the same enable, and the same address and write enable
  while enabled, and the same write data while written.

The model is reduced as follows:

* The pair is in ``func`` mode (``scan_en`` low). The reset is held in the
  first cycle and is free afterwards.
* The macro models are cut. Both pairs read one free 128-bit word from each
  macro in every cycle (``shared_reads.py``). This is sound because the last
  check above makes both pairs give each macro the same accesses, so the two
  macros would hold the same contents.
* Each clock gate becomes an enable (``clock_gates.py``). Every register is
  merged with its twin in the other pair (``merge.py``), with a check that both
  load the same next value, except the eight buffer words, which are kept apart
  and start from any value.
* Two input rules of the block are assumed. A hit in stage 2 is in at most one
  way, which the allocator guarantees, and an install writes a column only with
  its registered write select set.

=========  ========================================================  ======  ========
Check      What it shows                                             Result  Time (s)
=========  ========================================================  ======  ========
proof      The two pairs are equal, by induction of depth 6          pass    58
control    A merge that reads the other half of its column is        fail    21
           caught from reset
=========  ========================================================  ======  ========

The control check replaces the new merge's read of its own macro with the read
of the other half of its column. Its bounded run from reset fails in step 7,
the first deposit, on the assertion of the deposit word. The script passes only
when the proof passes and the control fails.

The proof thus covers every input of the pair after the first reset and any
word from each macro in every cycle, enabled or not, with both pairs given the
same word. It rests on the two assumed rules above.
