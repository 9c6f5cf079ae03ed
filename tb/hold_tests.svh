// Holds on new updates

  localparam int HOLD_STREAM = 3000;
  localparam int HOLD_BUILD = 150;
  localparam int HOLD_FROM = 200;
  localparam int HOLD_WINDOW = 500;
  localparam int HOLD_DMA_LATENCY = 30;
  localparam int HOLD_MIN_OUTSTANDING = 3;

  // An install stops all issue for at most 11 cycles, and the port's two-entry buffer adds a few, so
  // a longer run of held updates shows the lookup side's hold.
  localparam int HOLD_MIN_RUN = 16;

  // Guard the end of the replays' hold on new updates. A hold lasts until 12 replays issue, one in
  // about every second cycle beside the head's turns, and the update side then needs 6 cycles to
  // empty, so it costs about 30 cycles. At 90% a window of 500 cycles can still take one hold with
  // margin, while a hold that never ends leaves it at 0%.
  localparam int HOLD_MIN_PCT = 90;

  localparam string HOLD_RULE = "Rampion-CTX interface, section Updates, an update to a cached context of another set and column does not conflict with the lookups and the update port accepts up to one update per cycle; specification, section Stalls and conflicts, the replays' hold on new updates ends when RSP_CREDITS (12) replays have issued under it";

  // Offer one update of a field of the given context
  function automatic void hold_update(bit [23:0] target, int index);
    if (index % 2 == 0)
      write_field(target, index % 16, 16'(index + 1));
    else
      add_field(target, index % 16, 16'(index + 1));
  endfunction

  // Keep lookups of one new QPN joining its own replays while updates go elsewhere
  task automatic test_update_hold();
    bit [23:0] built;
    bit [23:0] streamed;
    bit [23:0] joined;
    bit [23:0] cached[$];
    int requests[$];
    int joined_requests;
    bit offered[HOLD_STREAM];
    bit accepted[HOLD_STREAM];
    bit [23:0] presented_qpn[HOLD_STREAM];
    longint start;
    longint first_answer;
    int index;
    int built_held;
    int built_run;
    int built_longest;
    int outstanding_most;
    int joined_behind;
    int taken_streamed;
    int taken_total;
    int taken_late;
    int stall_run;
    int stall_longest;
    int stall_start;
    int worst_taken;
    int worst_offered;
    int worst_start;

    built = 24'h077710;
    streamed = 24'h099923;
    joined = 24'h123410;
    cached = '{built, streamed};

    // Clear the directory, so that each context takes way 0 of its set
    settle();
    rsp_ready_pct = 100;
    host_rq_ready_pct = 100;
    host_wr_ready_pct = 100;
    dma_hold_new = 1'b0;
    core_reset();
    wait_ports_ready();
    note("directory cleared by a core reset");

    // Cache both updated contexts and check that they hit
    foreach (cached[i])
      lookup(cached[i]);
    settle();
    foreach (cached[i])
      requests.push_back(fill_requests_of(cached[i]));
    foreach (cached[i])
      lookup(cached[i]);
    settle();
    foreach (cached[i])
      if (fill_requests_of(cached[i]) != requests[i])
        fail($sformatf("QPN %06h missed on its second lookup", cached[i]));
    joined_requests = fill_requests_of(joined);
    note($sformatf("QPN %06h cached in column 0 of set %02h, QPN %06h in column 3 of set %02h", built, built[7:0],
                   streamed, streamed[7:0]));

    // Stream lookups of the new QPN, with updates to its set first and then to another set only
    dma_latency_min = HOLD_DMA_LATENCY;
    dma_latency_max = HOLD_DMA_LATENCY;
    index = 0;
    first_answer = -1;
    built_held = 0;
    built_run = 0;
    built_longest = 0;
    outstanding_most = 0;
    joined_behind = 0;
    taken_streamed = 0;
    start = cycle;
    for (int t = 0; t < HOLD_STREAM; t++) begin
      longint lookups_before;

      if (update_queue.size() == 0 && !update_busy) begin
        hold_update(t < HOLD_BUILD ? built : streamed, index);
        index++;
      end
      if (lookup_queue.size() == 0 && !lookup_busy)
        lookup(joined);
      lookups_before = lookup_transfers;
      step();

      // Record what the update port took, and how long it held updates while the case was built
      offered[t] = upd_valid === 1'b1;
      accepted[t] = update_taken_now;
      presented_qpn[t] = upd_data[23:0];
      if (update_taken_now && update_taken_qpn == streamed)
        taken_streamed++;
      if (t < HOLD_FROM) begin
        if (upd_valid === 1'b1 && !update_taken_now) begin
          built_held++;
          built_run++;
          if (built_run > built_longest)
            built_longest = built_run;
        end
        else
          built_run = 0;
      end

      // Count lookups of the new QPN that join behind older ones after its install
      if (first_answer < 0 && response_cycle.exists(joined) && response_cycle[joined] > start)
        first_answer = cycle - start;
      if (first_answer >= 0) begin
        if (model.waiting_lookups(joined) > outstanding_most)
          outstanding_most = model.waiting_lookups(joined);
        if (lookup_transfers != lookups_before && model.waiting_lookups(joined) > 1)
          joined_behind++;
      end
    end
    note($sformatf("stream of %0d cycles done: first response to QPN %06h at cycle %0d, %0d of its lookups accepted behind older ones after that, at most %0d outstanding together",
                   HOLD_STREAM, joined, first_answer, joined_behind, outstanding_most));

    // Stop the stream and let every lookup be answered
    drop_requests();
    settle();
    dma_latency_min = 8;
    dma_latency_max = 8;

    // Check that the case was built
    if (fill_requests_of(joined) != joined_requests + 1)
      fail($sformatf("QPN %06h gave %0d fill requests, expected one", joined,
                     fill_requests_of(joined) - joined_requests));
    foreach (cached[i])
      if (fill_requests_of(cached[i]) != requests[i])
        fail($sformatf("QPN %06h was evicted during the stream", cached[i]));
    if (first_answer < 0 || first_answer >= HOLD_FROM)
      fail($sformatf("first response to QPN %06h at cycle %0d of the stream, not before cycle %0d", joined,
                     first_answer, HOLD_FROM));
    if (outstanding_most < HOLD_MIN_OUTSTANDING || joined_behind == 0)
      fail($sformatf("lookups of QPN %06h did not queue behind its replays: at most %0d outstanding together after its first response, %0d accepted behind older ones, expected at least %0d outstanding",
                     joined, outstanding_most, joined_behind, HOLD_MIN_OUTSTANDING));
    if (built_longest < HOLD_MIN_RUN)
      fail($sformatf("update port held updates for at most %0d cycles in a row in the first %0d cycles of the stream, expected a hold of at least %0d",
                     built_longest, HOLD_FROM, HOLD_MIN_RUN));
    note($sformatf("first %0d cycles: updates held in %0d cycles, longest run %0d", HOLD_FROM, built_held,
                   built_longest));

    // Count the updates taken and the longest stretch in which none was
    taken_total = 0;
    taken_late = 0;
    stall_run = 0;
    stall_longest = 0;
    stall_start = 0;
    for (int t = 0; t < HOLD_STREAM; t++) begin
      taken_total += int'(accepted[t]);
      if (t >= HOLD_FROM)
        taken_late += int'(accepted[t]);
      stall_run = offered[t] && !accepted[t] ? stall_run + 1 : 0;
      if (stall_run > stall_longest) begin
        stall_longest = stall_run;
        stall_start = t - stall_run + 1;
      end
    end
    note($sformatf("updates taken: %0d in %0d cycles, %0d of them to QPN %06h, %0d from cycle %0d on; longest stretch without one %0d cycles from cycle %0d",
                   taken_total, HOLD_STREAM, taken_streamed, streamed, taken_late, HOLD_FROM, stall_longest,
                   stall_start));

    // Find the window after the case was built that took the smallest share of the updates offered
    // Every update offered from cycle 200 on goes to the other set, except one of the first 150
    // cycles that the port may still hold.
    worst_taken = HOLD_WINDOW;
    worst_offered = HOLD_WINDOW;
    worst_start = HOLD_FROM;
    for (int s = HOLD_FROM; s + HOLD_WINDOW <= HOLD_STREAM; s++) begin
      int taken;
      int presented;
      taken = 0;
      presented = 0;
      for (int t = s; t < s + HOLD_WINDOW; t++) begin
        taken += int'(accepted[t]);
        presented += int'(offered[t]);
      end
      if (presented == 0)
        fail($sformatf("no update offered in cycles %0d to %0d of the stream", s, s + HOLD_WINDOW - 1));
      if (taken * worst_offered < worst_taken * presented) begin
        worst_taken = taken;
        worst_offered = presented;
        worst_start = s;
      end
    end
    note($sformatf("worst window of %0d cycles from cycle %0d took %0d of %0d updates offered, at least %0d%% required",
                   HOLD_WINDOW, worst_start, worst_taken, worst_offered, HOLD_MIN_PCT));
    if (worst_taken * 100 < HOLD_MIN_PCT * worst_offered)
      fail($sformatf("update port took %0d of %0d updates offered in cycles %0d to %0d of the stream (%0d%%, at least %0d%% required), and none for %0d cycles from cycle %0d with an update of QPN %06h waiting, while lookups of QPN %06h joined behind its replays and the updates offered from cycle %0d on went to QPN %06h of set %02h (%s)",
                     worst_taken, worst_offered, worst_start, worst_start + HOLD_WINDOW - 1,
                     worst_taken * 100 / worst_offered, HOLD_MIN_PCT, stall_longest, stall_start,
                     presented_qpn[stall_start], joined, HOLD_BUILD, streamed, streamed[7:0], HOLD_RULE));

    // Look up both updated contexts, so their responses are checked against every update
    foreach (cached[i])
      lookup(cached[i]);
    settle();
  endtask

  // Updates while rsp_ready is held low
  localparam bit [23:0] STALL_UPDATED = 24'h077710;
  localparam bit [23:0] STALL_OTHER = 24'h099923;
  localparam bit [23:0] STALL_MISSED = 24'h123510;
  localparam int STALL_DMA_LATENCY = 30;
  localparam int STALL_BUILD_LIMIT = 400;
  localparam int STALL_CYCLES = 400;
  localparam int STALL_QUEUE_SLOTS = 5;
  localparam string STALL_RULE = "Rampion-CTX interface, section Updates, the update port stops accepting only when the log is full or its buffer fills behind an update that waits to retry; specification, section Stalls and conflicts, the replays' hold ends when a hit waits in stage 2 for room in the response queue";

  // Stop the lookups this many cycles after the fill beat of the missed QPN is taken. The replays of
  // its install have then lost 4 turns to the updates of its set and hold new updates, with a replay
  // still loaded, which is the state in which the response queue must end the hold.
  localparam int STALL_AFTER_BEAT = 27;

  // Require 90% of the offered updates while rsp_ready is low, against about 96% measured. A hold on
  // new updates that outlasts a hit waiting for room in the response queue would stop them all.
  localparam int STALL_MIN_PCT = 90;

  // Offer one masked write of a whole field, rotating over the fields
  function automatic void stall_update(bit [23:0] qpn, int index, int base);
    write_field(qpn, index % 16, 16'(index + base));
  endfunction

  // Hold rsp_ready low while the replays of a missed QPN hold new updates
  task automatic test_held_update_stall();
    int requests[bit [23:0]];
    int update_index;
    int offered;
    int accepted;
    int refused_after_beat;
    bit refused_at_stop;
    int pending_cycles;
    int burst;
    int waiting_at_stall;
    longint start;
    longint beat_cycle;
    longint beats_before;
    longint updates_before;
    longint responses_before;

    // Clear the directory, so that each context takes way 0 of its set
    settle();
    rsp_ready_pct = 100;
    host_rq_ready_pct = 100;
    host_wr_ready_pct = 100;
    dma_hold_new = 1'b0;
    core_reset();
    wait_ports_ready();
    note("directory cleared by a core reset");

    // Cache the updated contexts and check that both hit afterwards
    lookup(STALL_UPDATED);
    lookup(STALL_OTHER);
    settle();
    requests[STALL_UPDATED] = fill_requests_of(STALL_UPDATED);
    requests[STALL_OTHER] = fill_requests_of(STALL_OTHER);
    expect_hit(STALL_UPDATED);
    expect_hit(STALL_OTHER);
    if (fill_requests_of(STALL_MISSED) != 0)
      fail($sformatf("QPN %06h was fetched before the test offered it", STALL_MISSED));
    note($sformatf("QPNs %06h and %06h cached, QPN %06h not", STALL_UPDATED, STALL_OTHER, STALL_MISSED));

    // Offer lookups of the missed QPN beside one update per cycle to its set
    dma_latency_min = STALL_DMA_LATENCY;
    dma_latency_max = STALL_DMA_LATENCY;
    update_index = 0;
    refused_after_beat = 0;
    beat_cycle = -1;
    start = cycle;
    beats_before = fill_beat_transfers;
    forever begin
      if (lookup_queue.size() == 0 && !lookup_busy)
        lookup(STALL_MISSED);
      if (update_queue.size() == 0 && !update_busy) begin
        stall_update(STALL_UPDATED, update_index, 1);
        update_index++;
      end
      step();

      // Count from the edge that took the fill beat
      if (beat_cycle < 0 && fill_beat_transfers != beats_before)
        beat_cycle = cycle;
      if (beat_cycle >= 0 && update_busy)
        refused_after_beat++;
      if (beat_cycle >= 0 && cycle - beat_cycle >= STALL_AFTER_BEAT)
        break;
      if (cycle - start > STALL_BUILD_LIMIT)
        fail($sformatf("no fill beat for QPN %06h in %0d cycles", STALL_MISSED, STALL_BUILD_LIMIT));
    end
    refused_at_stop = update_busy;
    waiting_at_stall = model.waiting_lookups(STALL_MISSED);
    note($sformatf("lookups stopped %0d cycles after they started and %0d after the fill beat, updates refused in %0d of those, %0d lookups of QPN %06h in flight",
                   cycle - start, cycle - beat_cycle, refused_after_beat, waiting_at_stall, STALL_MISSED));

    // Stop the lookups, hold rsp_ready low and offer one update per cycle to the other set
    rsp_ready_pct = 0;
    drop_requests();
    beats_before = fill_beat_transfers;
    updates_before = update_transfers;
    offered = 0;
    pending_cycles = 0;
    update_index = 0;
    for (int i = 0; i < STALL_CYCLES; i++) begin
      if (update_queue.size() == 0 && !update_busy) begin
        stall_update(STALL_OTHER, update_index, 7);
        update_index++;
      end
      step();
      offered++;
      if (rsp_valid === 1'b1)
        pending_cycles++;
      if (i % 100 == 99)
        note($sformatf("rsp_ready low for %0d cycles, %0d updates to QPN %06h accepted",
                       i + 1, update_transfers - updates_before, STALL_OTHER));
    end
    accepted = int'(update_transfers - updates_before);
    note($sformatf("%0d of %0d offered updates accepted in %0d cycles of rsp_ready low, %0d fill beats returned, response pending in %0d cycles, %0d lookups unanswered",
                   accepted, offered, STALL_CYCLES, fill_beat_transfers - beats_before, pending_cycles,
                   model.outstanding));

    // Raise rsp_ready and count the responses held ready for it
    drop_requests();
    responses_before = response_transfers;
    rsp_ready_pct = 100;
    step(STALL_QUEUE_SLOTS);
    burst = int'(response_transfers - responses_before);
    note($sformatf("%0d responses taken in the first %0d cycles of rsp_ready high", burst, STALL_QUEUE_SLOTS));
    settle();
    dma_latency_min = 8;
    dma_latency_max = 8;

    // Check the responses of every context against the model
    lookup(STALL_UPDATED);
    lookup(STALL_OTHER);
    lookup(STALL_MISSED);
    settle();

    // Check that the case was built
    if (fill_requests_of(STALL_MISSED) != 1)
      fail($sformatf("QPN %06h gave %0d fill requests, expected one", STALL_MISSED, fill_requests_of(STALL_MISSED)));
    if (fill_requests_of(STALL_UPDATED) != requests[STALL_UPDATED] || fill_requests_of(STALL_OTHER) != requests[STALL_OTHER])
      fail($sformatf("QPN %06h or %06h was evicted during the test", STALL_UPDATED, STALL_OTHER));
    if (!refused_at_stop)
      fail($sformatf("the update to QPN %06h offered when the lookups stopped was accepted, so the lookup side did not hold new updates when rsp_ready fell",
                     STALL_UPDATED));
    if (waiting_at_stall < 2)
      fail($sformatf("only %0d lookups of QPN %06h in flight when rsp_ready fell", waiting_at_stall, STALL_MISSED));
    if (pending_cycles < STALL_CYCLES / 2 || burst < STALL_QUEUE_SLOTS)
      fail($sformatf("the response queue did not fill while rsp_ready was low (response pending in %0d of %0d cycles, %0d responses in the first %0d cycles after)",
                     pending_cycles, STALL_CYCLES, burst, STALL_QUEUE_SLOTS));

    // Check the share of updates accepted while rsp_ready was low
    if (accepted * 100 < STALL_MIN_PCT * offered)
      fail($sformatf("updated_while_rsp_low %0d of %0d offered updates accepted in %0d cycles of rsp_ready low, below %0d%% (%s)",
                     accepted, offered, STALL_CYCLES, STALL_MIN_PCT, STALL_RULE));
    note($sformatf("updated_while_rsp_low %0d of %0d, at least %0d%% required", accepted, offered, STALL_MIN_PCT));
  endtask
