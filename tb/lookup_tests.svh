// Lookup ordering and wait tests

  // Install time under traffic and the DMA model's 8 cycles give the bound on a miss.
  // While both sides wait, installs give their freed entries to the lookup side and the update side in
  // turn, so at least every second install frees an entry for the oldest lookup waiting on any install.
  // At most RSP_CREDITS - 1 lookups are ahead of it, and its own fill is installed after at most FILLS
  // installs, each within INSTALL_CYCLES_BOUND cycles. The 32 cycles cover the request, the DMA engine,
  // the unpacker and the replay through the pipeline. An update at the head of the retry queue has
  // fewer requests ahead of it, so the same bound holds for it.
  localparam int MISS_WAIT_BOUND = (2 * RSP_CREDITS + FILLS) * INSTALL_CYCLES_BOUND + 32;
  localparam int TORN_STREAM = 5000;
  localparam int SHARE_STREAM = 3000;
  localparam int CACHED_STREAM = 3000;

  localparam string MISS_RULE = "Rampion-CTX interface, section Lookups, a lookup that misses is answered after the install; specification, section Allocation and victims, the lookup side allocates first";
  localparam string CACHED_RULE = "Rampion-CTX interface, section Lookups, a lookup to a cached context is answered within 128 cycles while rsp_ready is high";

  bit halves_watch = 1'b0;
  bit wait_watch = 1'b0;
  int wait_watched[bit [23:0]];
  int wait_watch_max = 0;
  int wait_watch_bound = 0;
  int lookup_tag = 16'h9000;

  // Check a response against every prefix of its QPN's updates
  function automatic void check_response_prefix();
    qpn_record entry;
    int low_at;
    int high_at;
    if (rsp_valid !== 1'b1 || core_quiet_window() || !model.records.exists(rsp_qpn))
      return;
    entry = model.records[rsp_qpn];
    if (entry.lookups.size() == 0 || entry.lookups[0].opcode !== rsp_opcode)
      return;
    for (int k = entry.lookups[0].lower; k < entry.states.size(); k++)
      if (rsp_data === entry.states[k])
        return;
    low_at = -1;
    high_at = -1;
    for (int k = 0; k < entry.states.size(); k++) begin
      if (rsp_data[127:0] === entry.states[k][127:0])
        low_at = k;
      if (rsp_data[255:128] === entry.states[k][255:128])
        high_at = k;
    end
    fail($sformatf("QPN %06h response is not the initial context with a prefix of its updates applied: fields 0 to 7 as after update %0d, fields 8 to 15 as after update %0d, allowed updates %0d to %0d (Rampion-CTX interface, section Lookups)",
                   rsp_qpn, low_at, high_at, entry.lookups[0].lower, entry.states.size() - 1));
  endfunction

  // Fail a watched lookup once its latency must exceed the bound
  function automatic void check_watched_waits();
    bit seen[bit [23:0]];
    int waited;
    bit answered;
    foreach (in_flight[i]) begin
      answered = !seen.exists(in_flight[i].qpn) && rsp_valid === 1'b1 && rsp_qpn == in_flight[i].qpn;
      seen[in_flight[i].qpn] = 1'b1;
      if (!wait_watched.exists(in_flight[i].qpn))
        continue;
      waited = int'(cycle - in_flight[i].accept_cycle) + (answered ? 0 : 1);
      if (waited > wait_watch_max && wait_watched[in_flight[i].qpn] == wait_watch_bound)
        wait_watch_max = waited;
      if (waited > wait_watched[in_flight[i].qpn])
        fail($sformatf("lookup of QPN %06h accepted at cycle %0d not answered within %0d cycles (%s)",
                       in_flight[i].qpn, in_flight[i].accept_cycle, wait_watched[in_flight[i].qpn],
                       wait_watched[in_flight[i].qpn] == WAIT_BOUND ? CACHED_RULE : MISS_RULE));
    end
  endfunction

  // Check between the edges, ahead of the bench's own checks at the falling edge
  always @(posedge core_clk) begin
    #(core_half / 2);
    if (!finished && reset_done) begin
      if (halves_watch)
        check_response_prefix();
      if (wait_watch)
        check_watched_waits();
    end
  end

  function automatic bit [23:0] new_lookup_qpn(int low_set, int high_set);
    lookup_tag++;
    return qpn_of(lookup_tag, random_range(low_set, high_set));
  endfunction

  function automatic void watch_waits(int bound);
    wait_watched.delete();
    wait_watch_max = 0;
    wait_watch_bound = bound;
    wait_watch = 1'b1;
  endfunction

  // Update both halves of a hot context beside other contexts of its store column
  task automatic test_torn_lookup();
    bit [23:0] hot;
    bit [23:0] others[$];
    bit [23:0] target;
    int sets[6] = '{8'h0d, 8'h11, 8'h15, 8'h19, 8'h1d, 8'h25};
    longint start;
    longint lookups_before;
    hot = qpn_of(16'h7772, 8'h09);
    foreach (sets[i])
      others.push_back(qpn_of(16'h7772, sets[i]));

    // Cache every context in way 0 of a set congruent to 1, so in column 1
    lookup(hot);
    settle();
    fill_set(others);
    expect_hit(hot);
    note("seven contexts cached in store column 1");

    // Offer an update and a lookup in every cycle, most of them to the hot context
    halves_watch = 1'b1;
    lookups_before = lookup_transfers;
    start = cycle;
    while (cycle < start + TORN_STREAM) begin
      if (update_queue.size() == 0 && !update_busy) begin
        target = chance(85) ? hot : others[random_range(0, others.size() - 1)];
        if (chance(50))
          add_field(target, random_range(0, 15), 16'(random_range(1, 16'hffff)));
        else
          write_field(target, random_range(0, 15), 16'($urandom), 16'hffff);
      end
      if (lookup_queue.size() == 0 && !lookup_busy)
        lookup(chance(95) ? hot : others[random_range(0, others.size() - 1)]);
      step();
    end
    settle();
    halves_watch = 1'b0;
    note($sformatf("%0d lookups beside updates to both halves gave prefixes",
                   lookup_transfers - lookups_before));
    test_older_waiter_hit();
  endtask

  // Look up new contexts while updates to other new contexts take the fills
  task automatic test_lookup_fill_share();
    longint start;
    longint lookups_before;
    longint updates_before;
    bit [23:0] qpn;
    watch_waits(MISS_WAIT_BOUND);
    lookups_before = lookup_transfers;
    updates_before = update_transfers;
    start = cycle;
    note($sformatf("misses in sets 0 to 63 beside update misses in sets 64 to 255, bound %0d cycles",
                   MISS_WAIT_BOUND));
    while (cycle < start + SHARE_STREAM) begin
      if (lookup_queue.size() == 0 && !lookup_busy && chance(5)) begin
        qpn = new_lookup_qpn(0, 63);
        wait_watched[qpn] = MISS_WAIT_BOUND;
        lookup(qpn);
      end
      if (update_queue.size() == 0 && !update_busy && chance(20))
        write_field(new_lookup_qpn(64, 255), random_range(0, 15), 16'(random_range(1, 16'hffff)));
      step();
    end
    settle();
    note($sformatf("%0d lookups and %0d updates that miss, longest lookup wait %0d cycles",
                   lookup_transfers - lookups_before, update_transfers - updates_before, wait_watch_max));
    wait_watch = 1'b0;
  endtask

  localparam string UPDATE_SHARE_RULE = "Rampion-CTX interface, section Updates, an update to a context that is not cached starts a fill and is held in the pending-update log until the fill returns; specification, section Allocation and victims, successive installs give a freed tracker entry to lookups and updates that miss in turn";

  longint share_offered_at;
  longint share_accepted_at[bit [23:0]];
  int share_port_wait_max = 0;
  int share_request_wait_max = 0;

  // Fail an update held at the port, or one accepted without a fill request, once it is over the bound
  function automatic void check_update_share_waits();
    longint waited;
    bit [23:0] requested[$];
    if (update_taken_now) begin
      share_accepted_at[update_taken_qpn] = cycle;
      if (cycle - share_offered_at > share_port_wait_max)
        share_port_wait_max = int'(cycle - share_offered_at);
    end
    if (update_queue.size() != 0 && cycle - share_offered_at > MISS_WAIT_BOUND)
      fail($sformatf("update of QPN %06h offered at cycle %0d not accepted within %0d cycles, %0d updates accepted ahead of it still without a fill request (%s)",
                     update_queue[0].word[23:0], share_offered_at, MISS_WAIT_BOUND, share_accepted_at.size(),
                     UPDATE_SHARE_RULE));
    foreach (share_accepted_at[qpn]) begin
      waited = cycle - share_accepted_at[qpn];
      if (fill_requests_of(qpn) != 0) begin
        waited = fill_request_cycle[qpn] - share_accepted_at[qpn];
        if (waited > share_request_wait_max)
          share_request_wait_max = int'(waited);
        requested.push_back(qpn);
      end
      else if (waited > MISS_WAIT_BOUND)
        fail($sformatf("update of uncached QPN %06h accepted at cycle %0d has no fill request on host_rq within %0d cycles (%s)",
                       qpn, share_accepted_at[qpn], MISS_WAIT_BOUND, UPDATE_SHARE_RULE));
    end
    foreach (requested[i])
      share_accepted_at.delete(requested[i]);
  endfunction

  // Update new contexts while lookups that miss hold every response credit and fill
  task automatic test_update_fill_share();
    longint start;
    longint lookups_before;
    longint updates_before;
    longint full_cycles;
    int lookup_wait_max;
    bit [23:0] qpn;
    share_accepted_at.delete();
    share_port_wait_max = 0;
    share_request_wait_max = 0;
    lookup_wait_max = 0;
    full_cycles = 0;
    lookups_before = lookup_transfers;
    updates_before = update_transfers;
    start = cycle;
    note($sformatf("update misses in sets 0 to 63 beside back-to-back lookup misses in sets 64 to 255, bound %0d cycles",
                   MISS_WAIT_BOUND));

    // Offer a lookup whenever the port is free and an update in 5% of the free cycles
    while (cycle < start + SHARE_STREAM || share_accepted_at.size() != 0 || update_queue.size() != 0) begin
      if (cycle < start + SHARE_STREAM) begin
        if (lookup_queue.size() == 0 && !lookup_busy)
          lookup(new_lookup_qpn(64, 255));
        if (update_queue.size() == 0 && !update_busy && chance(5)) begin
          qpn = new_lookup_qpn(0, 63);
          if (chance(50))
            add_field(qpn, random_range(0, 15), 16'(random_range(1, 16'hffff)));
          else
            write_field(qpn, random_range(0, 15), 16'(random_range(1, 16'hffff)));
          share_offered_at = cycle + 1;
        end
      end
      step();
      check_update_share_waits();
      if (cycle < start + SHARE_STREAM && model.outstanding == RSP_CREDITS)
        full_cycles++;
      if (in_flight.size() != 0 && cycle - in_flight[0].accept_cycle > lookup_wait_max)
        lookup_wait_max = int'(cycle - in_flight[0].accept_cycle);
    end
    settle();

    // Make sure that the lookups kept the fills taken, or the updates never had to share
    if (full_cycles < SHARE_STREAM / 2)
      fail($sformatf("lookups held every response credit in only %0d of %0d cycles, so the stream did not keep the fill tracker full",
                     full_cycles, SHARE_STREAM));
    note($sformatf("%0d updates and %0d lookups that miss, every credit held in %0d cycles, longest update wait %0d cycles at the port and %0d to its fill request, longest lookup wait %0d cycles",
                   update_transfers - updates_before, lookup_transfers - lookups_before, full_cycles,
                   share_port_wait_max, share_request_wait_max, lookup_wait_max));
  endtask

  // Look up cached contexts while updates and lookups that miss keep the installs busy
  task automatic test_cached_lookup_wait();
    bit [23:0] cached[$];
    bit [23:0] qpn;
    longint start;
    longint lookups_before;
    for (int set = 0; set < 16; set++)
      cached.push_back(new_lookup_qpn(set, set));
    fill_set(cached);
    note("16 contexts cached in sets 0 to 15");

    // Hold the lookups that miss to their own bound too, since one stuck at the port head hides the cached ones behind it
    watch_waits(WAIT_BOUND);
    foreach (cached[i])
      wait_watched[cached[i]] = WAIT_BOUND;
    lookups_before = lookup_transfers;
    start = cycle;
    while (cycle < start + CACHED_STREAM) begin
      if (lookup_queue.size() == 0 && !lookup_busy && chance(20)) begin
        if (chance(30)) begin
          qpn = new_lookup_qpn(64, 255);
          wait_watched[qpn] = MISS_WAIT_BOUND;
          lookup(qpn);
        end
        else
          lookup(cached[random_range(0, cached.size() - 1)]);
      end
      if (update_queue.size() == 0 && !update_busy)
        write_field(new_lookup_qpn(64, 255), random_range(0, 15), 16'(random_range(1, 16'hffff)));
      step();
    end
    settle();
    wait_watch = 1'b0;
    foreach (cached[i])
      if (fill_requests_of(cached[i]) != 1)
        fail($sformatf("cached QPN %06h was evicted during the stream", cached[i]));
    note($sformatf("%0d lookups, longest wait of a cached one %0d cycles",
                   lookup_transfers - lookups_before, wait_watch_max));
    test_set_waiter_wake();
  endtask

  // A replay of a lookup that waited on a set is due after at most two installs and one DMA round trip
  localparam int SET_WAKE_BOUND = 4 * INSTALL_CYCLES_BOUND + 64;
  localparam string SET_WAKE_RULE = "specification, section Miss queue, update retry and responses, an install wakes the oldest entry that waits on any install or on the installed set";
  localparam string SET_CHANGE_RULE = "specification, section Miss queue, update retry and responses, the other entries that waited on the installed set then wait on any install";

  // Wait for the fill request of a lookup that waits on a set, while the other fills of the set stay held
  task automatic expect_set_waiter_request(bit [23:0] waiter, int set, int ahead, string rule);
    longint start;
    start = cycle;
    while (fill_requests_of(waiter) == 0) begin
      step();
      if (cycle - start > SET_WAKE_BOUND)
        fail($sformatf("lookup of QPN %06h, waiting behind %0d older waiting lookups with every way of set %02h reserved, got no fill request within %0d cycles of an install in its set (%s)",
                       waiter, ahead, set, SET_WAKE_BOUND, rule));
    end
  endtask

  // Reserve every way of a set, queue lookups behind one held fill, and wake a fifth QPN of the set
  task automatic set_waiter_round(int ahead, bit other_first, int round);
    bit [23:0] holders[$];
    bit [23:0] waiter;
    bit [23:0] other;
    int set;

    // Reserve the set with updates, which take no miss-queue entry
    set = 8'h40 + round;
    dma_hold_new = 1'b1;
    for (int i = 0; i < 4; i++) begin
      holders.push_back(qpn_of(16'ha100 + 16'(4 * round + i), set));
      write_field(holders[i], i, 16'h0101 * 16'(i + 1));
    end
    wait_fill_requests(4);

    // Queue older lookups on the first held fill, then the lookup that waits on the set
    for (int i = 0; i < ahead; i++)
      lookup(holders[0]);
    if (other_first) begin
      other = qpn_of(16'ha200 + 16'(round), 8'hc0 + round);
      lookup(other);
    end
    waiter = qpn_of(16'ha300 + 16'(round), set);
    lookup(waiter);
    step(40);
    if (model.waiting_lookups(waiter) != 1 || fill_requests_of(waiter) != 0)
      fail($sformatf("lookup of QPN %06h in reserved set %02h: %0d waiting, %0d fill requests, expected 1 and 0",
                     waiter, set, model.waiting_lookups(waiter), fill_requests_of(waiter)));

    // Return the second fill alone and expect the waiter's request before the others return
    dma_hold_new = 1'b0;
    dma_release(holders[1], cycle);
    expect_set_waiter_request(waiter, set, ahead + (other_first ? 1 : 0), other_first ? SET_CHANGE_RULE : SET_WAKE_RULE);
    dma_release_all(cycle);
    settle();
  endtask

  // Wake lookups that wait on a reserved set, behind 0 to 11 older waiters
  task automatic test_set_waiter_wake();
    int round;
    round = 0;
    for (int ahead = 0; ahead < RSP_CREDITS; ahead++) begin
      set_waiter_round(ahead, 1'b0, round);
      round++;
    end
    note("a lookup waiting on a reserved set got its fill at the first install in the set, behind 0 to 11 waiters");
    for (int ahead = 0; ahead < RSP_CREDITS - 1; ahead++) begin
      set_waiter_round(ahead, 1'b1, round);
      round++;
    end
    note("a lookup waiting on a reserved set got its fill at an install elsewhere once its set had a free way");
    test_any_install_wake();
  endtask

  localparam int WAITER_STREAM = 400;

  // Take a set that no fill beat has reached in this run, so its first context sits in column set mod 4
  bit set_taken[int];

  function automatic int unused_set(int column);
    for (int set = column; set < 256; set += 4)
      if (set_beat_cycle[set] == 0 && !set_taken.exists(set)) begin
        set_taken[set] = 1'b1;
        return set;
      end
    fail($sformatf("no set in store column %0d is left without a fill", column));
    return 0;
  endfunction

  // Let a replay hit while an older lookup of its QPN still waits, beside updates to its store column
  task automatic older_waiter_round(int column, int round);
    bit [23:0] holders[$];
    bit [23:0] stream_qpn;
    bit [23:0] cached;
    bit [23:0] waiter;
    longint start;
    longint lookups_before;

    // Cache a context of the column and one of another column
    stream_qpn = qpn_of(16'ha400 + 16'(round), unused_set(column));
    cached = qpn_of(16'ha500 + 16'(round), unused_set((column + 2) % 4));
    waiter = qpn_of(16'ha600 + 16'(round), unused_set(column));
    lookup(stream_qpn);
    lookup(cached);
    settle();

    // Hold every fill, so that two lookups of the waiter wait on any install
    dma_hold_new = 1'b1;
    for (int i = 0; i < FILLS; i++) begin
      holders.push_back(qpn_of(16'ha700 + 16'(4 * round + i), unused_set(i)));
      write_field(holders[i], i, 16'h1010 * 16'(i + 1));
    end
    wait_fill_requests(FILLS);
    lookup(waiter);
    lookup(waiter);
    step(30);
    if (model.waiting_lookups(waiter) != 2 || fill_requests_of(waiter) != 0)
      fail($sformatf("lookups of QPN %06h with every fill in use: %0d waiting, %0d fill requests, expected 2 and 0",
                     waiter, model.waiting_lookups(waiter), fill_requests_of(waiter)));

    // Return one fill, so the first lookup opens the waiter's fill and its install picks the second
    watch_waits(WAIT_BOUND);
    wait_watched[cached] = WAIT_BOUND;
    wait_watched[waiter] = MISS_WAIT_BOUND;
    dma_hold_new = 1'b0;
    dma_release(holders[0], cycle);
    lookups_before = lookup_transfers;
    start = cycle;
    while (cycle < start + WAITER_STREAM) begin
      if (update_queue.size() == 0 && !update_busy)
        write_field(stream_qpn, random_range(0, 15), 16'($urandom));
      if (lookup_queue.size() == 0 && !lookup_busy)
        lookup(cached);
      step();
    end
    wait_watch = 1'b0;
    if (model.waiting_lookups(waiter) != 0)
      fail($sformatf("%0d lookups of QPN %06h unanswered %0d cycles after a fill was freed for them (%s)",
                     model.waiting_lookups(waiter), waiter, WAITER_STREAM, MISS_RULE));
    note($sformatf("column %0d: QPN %06h answered twice beside updates to QPN %06h, %0d lookups of QPN %06h, longest wait %0d cycles",
                   column, waiter, stream_qpn, lookup_transfers - lookups_before, cached, wait_watch_max));
    dma_release_all(cycle);
    settle();
  endtask

  // Replay hits behind older waiters while updates keep their column busy
  task automatic test_older_waiter_hit();
    for (int column = 0; column < 4; column++)
      older_waiter_round(column, column);
    test_claim_lapse();
  endtask

  localparam int CLAIM_ROUNDS = 16;
  localparam int RESPONSE_SLOTS = 5;
  // The bound covers the install, an 8-cycle claim kept for another waiter, and the replays behind the one held at issue
  localparam int CLAIM_ANSWER_BOUND = 2 * INSTALL_CYCLES_BOUND + 64;
  int claim_answer_max = 0;

  localparam string CLAIM_RULE = "Rampion-CTX interface, section Lookups, a lookup that misses is answered after the install; specification, section Miss queue, update retry and responses, a lookup whose QPN matches an older entry takes that entry's wait condition";

  // Wait for the given cycle
  task automatic step_to(longint at);
    while (cycle < at)
      step();
  endtask

  // Let the claim on a freed fill lapse between two new lookups of one QPN, then install that QPN alone
  task automatic claim_lapse_round(int offset, int round);
    bit [23:0] holders[$];
    bit [23:0] replayed;
    bit [23:0] waiting;
    bit [23:0] pair;
    bit [23:0] filler;
    int set;
    longint beat_at;
    longint start;
    bit released;

    // Take fresh sets, one for each context of the round
    set = 8'h90 + 7 * round;
    for (int i = 0; i < FILLS; i++)
      holders.push_back(qpn_of(16'hb100 + 16'(round), set + i));
    replayed = qpn_of(16'hb200 + 16'(round), set + FILLS);
    waiting = qpn_of(16'hb300 + 16'(round), set + FILLS + 1);
    pair = qpn_of(16'hb400 + 16'(round), set + FILLS + 2);
    filler = qpn_of(16'hb500, 8'h8f);
    lookup(filler);
    settle();

    // Hold every fill, so the next two lookups wait on any install
    dma_hold_new = 1'b1;
    foreach (holders[i])
      write_field(holders[i], i, 16'h2020 * 16'(i + 1));
    wait_fill_requests(FILLS);
    lookup(replayed);
    lookup(waiting);
    step(20);

    // Park an update of the first waiter in the retry queue, where it keeps that replay from issuing
    write_field(replayed, 3, 16'h3333);
    step(20);

    // Fill the response queue with rsp_ready low, so a later hit waits in stage 2
    rsp_ready_pct = 0;
    repeat (RESPONSE_SLOTS)
      lookup(filler);
    step(20);

    // Return one fill and queue a hit on its QPN, held until the install, with two lookups of a new QPN behind it.
    // New lookups issue only in every other cycle beside the blocked replay, so the pair reaches stage 2 in
    // consecutive cycles only when the hit waits there for the response queue and the stall ends just then.
    beat_at = cycle + 2;
    dma_release(holders[0], beat_at);
    lookup(holders[0], beat_at + 4);
    lookup(pair);
    lookup(pair);
    step_to(beat_at + 10 + offset);
    rsp_ready_pct = 100;
    step(40);

    // Return the other fills one at a time until the pair's QPN has a fill, then return that one alone, so
    // that only its own install can answer the pair
    released = 1'b0;
    for (int k = 0; k < 2 * FILLS && !released; k++) begin
      if (dma_has(pair)) begin
        dma_release(pair, cycle);
        released = 1'b1;
        start = cycle;
        while (model.waiting_lookups(pair) != 0) begin
          step();
          if (cycle - start > CLAIM_ANSWER_BOUND)
            fail($sformatf("stall offset %0d: %0d lookups of QPN %06h unanswered %0d cycles after its fill was returned, %0d other fills held (%s)",
                           offset, model.waiting_lookups(pair), pair, CLAIM_ANSWER_BOUND, held_fills(), CLAIM_RULE));
        end
        if (cycle - start > claim_answer_max)
          claim_answer_max = int'(cycle - start);
      end
      else begin
        foreach (dma_pending[i])
          if (dma_pending[i].ready_at == HELD) begin
            dma_release(dma_pending[i].qpn, cycle);
            break;
          end
        step(40);
      end
    end
    if (!released)
      fail($sformatf("stall offset %0d: no fill request for QPN %06h after %0d returned fills", offset, pair, 2 * FILLS));
    dma_hold_new = 1'b0;
    dma_release_all(cycle);
    settle();
  endtask

  // Sweep the end of the response stall across the claim
  task automatic test_claim_lapse();
    for (int offset = 0; offset < CLAIM_ROUNDS; offset++)
      claim_lapse_round(offset, offset);
    note($sformatf("two lookups of one QPN around the end of a claim answered at most %0d cycles after its fill returned, %0d offsets",
                   claim_answer_max, CLAIM_ROUNDS));
  endtask

  localparam int ANY_INSTALL_GAPS = 16;
  // A returned beat is in the fill buffer 3 cycles after host_rd takes it, and the fills held there, each with
  // at most one log entry, are installed within FILLS * INSTALL_CYCLES_BOUND cycles. Each woken lookup then
  // takes two cycles to load and replay, and is answered HIT_LATENCY cycles after it issues.
  localparam int ANY_INSTALL_QUIET_BOUND = 3 + FILLS * INSTALL_CYCLES_BOUND + 2 * RSP_CREDITS + HIT_LATENCY;
  localparam string ANY_INSTALL_RULE = "Rampion-CTX interface, section Lookups, a lookup that misses starts a fill, unless a fill of that QPN is already open, and waits, and is answered after the install";
  int any_install_quiet_max = 0;

  // Queue lookups of two new QPNs behind updates that open every fill, then stop and await every answer
  task automatic any_install_round(int gap, int round);
    bit [23:0] repeated;
    bit [23:0] single;
    longint start;
    longint quiet_from;
    longint beats_seen;
    longint lookups_seen;
    int limit;

    // Open every fill with updates, and offer the lookups gap cycles later
    for (int i = 0; i < FILLS; i++)
      write_field(qpn_of(16'hd100 + 16'(round), fresh_set()), i, 16'h0505 * 16'(i + 1));
    repeated = qpn_of(16'hd200 + 16'(round), fresh_set());
    single = qpn_of(16'hd300 + 16'(round), fresh_set());
    repeat (FILLS + 1)
      lookup(repeated, cycle + gap);
    lookup(single, cycle + gap);

    // Bound the round by one fill after another for each of its QPNs, in case fills keep coming
    limit = gap + FILLS + 2 + (FILLS + 2) * (dma_latency_max + 7 + INSTALL_CYCLES_BOUND) + ANY_INSTALL_QUIET_BOUND;

    // Restart the quiet time at every fill beat or lookup taken, and while a fill is open at the DMA engine
    start = cycle;
    quiet_from = cycle;
    beats_seen = fill_beat_transfers;
    lookups_seen = lookup_transfers;
    while (model.outstanding != 0 || lookup_queue.size() != 0 || lookup_busy) begin
      step();
      if (fill_beat_transfers != beats_seen || lookup_transfers != lookups_seen || dma_pending.size() != 0) begin
        quiet_from = cycle;
        beats_seen = fill_beat_transfers;
        lookups_seen = lookup_transfers;
      end
      if (cycle - quiet_from > ANY_INSTALL_QUIET_BOUND)
        fail($sformatf("lookup gap %0d: %0d lookups unanswered %0d cycles after the last fill beat, with no fill open and no traffic: %s (%s)",
                       gap, model.outstanding, ANY_INSTALL_QUIET_BOUND, describe_in_flight(), ANY_INSTALL_RULE));
      if (cycle - start > limit)
        fail($sformatf("lookup gap %0d: %0d lookups unanswered %0d cycles after the round started: %s (%s)",
                       gap, model.outstanding, limit, describe_in_flight(), ANY_INSTALL_RULE));
    end
    if (cycle - quiet_from > any_install_quiet_max)
      any_install_quiet_max = int'(cycle - quiet_from);
    settle();
  endtask

  // Sweep the lookups against the updates that take every fill
  task automatic test_any_install_wake();
    any_install_quiet_max = 0;
    for (int gap = 0; gap < ANY_INSTALL_GAPS; gap++)
      any_install_round(gap, gap);
    note($sformatf("lookups waiting on any install answered at most %0d cycles after the last fill beat, gaps 0 to %0d, bound %0d",
                   any_install_quiet_max, ANY_INSTALL_GAPS - 1, ANY_INSTALL_QUIET_BOUND));
  endtask
