// Cases from the pipeline model

  localparam string ORDER_RULE = "Rampion-CTX interface, section Lookups, responses to lookups of one QPN are returned in acceptance order";
  localparam string SEEN_RULE = "Rampion-CTX interface, section Lookups, a lookup returns every update accepted before it or in the same cycle";
  localparam string PREFIX_RULE = "Rampion-CTX interface, section Lookups, the returned context is the initial context with a prefix of the QPN's updates applied";
  localparam string ANSWER_RULE = "Rampion-CTX interface, section Lookups, a lookup that misses starts a fill, unless a fill of that QPN is already open, and is answered after the install";
  localparam string WAIT_ANY_RULE = "specification, section Miss queue, update retry and responses, an entry waits on any install when it cannot open a fill for want of a tracker entry";
  localparam string REISSUE_RULE = "specification, section Miss queue, update retry and responses, an install wakes the oldest entry that waits on any install, and a replay that misses again starts a new fill";
  localparam string ACCEPT_RULE = "Rampion-CTX interface, sections Lookups and Updates, each port accepts one request per cycle while it has room";

  localparam int HELD_REPLAY_FIRST = 14;
  localparam int HELD_REPLAY_ROUNDS = 20;
  localparam int REISSUE_GAPS[2] = '{1, 3};
  localparam int REISSUE_LATENCIES[3] = '{8, 1, 20};
  localparam int CASE_ANSWER_BOUND = 3 * INSTALL_CYCLES_BOUND + 64;

  bit case_watched[bit [23:0]];

  // Check a response of a watched QPN against its oldest lookup in flight
  function automatic void check_case_response();
    qpn_record entry;
    lookup_entry_t oldest;
    int found;
    if (rsp_valid !== 1'b1 || core_quiet_window() || !case_watched.exists(rsp_qpn) || !model.records.exists(rsp_qpn))
      return;
    entry = model.records[rsp_qpn];
    if (entry.lookups.size() == 0)
      return;
    oldest = entry.lookups[0];
    if (rsp_opcode !== oldest.opcode) begin
      found = -1;
      foreach (entry.lookups[i])
        if (entry.lookups[i].opcode === rsp_opcode)
          found = i + 1;
      fail($sformatf("QPN %06h answered with opcode %02h, lookup %0d of its %0d in flight, while its lookup with opcode %02h accepted at cycle %0d is unanswered (%s)",
                     rsp_qpn, rsp_opcode, found, entry.lookups.size(), oldest.opcode, oldest.accept_cycle, ORDER_RULE));
    end
    found = -1;
    for (int k = 0; k < entry.states.size(); k++)
      if (rsp_data === entry.states[k])
        found = k;
    if (found < 0)
      fail($sformatf("QPN %06h response to the lookup accepted at cycle %0d matches no prefix of its %0d updates (%s)",
                     rsp_qpn, oldest.accept_cycle, entry.states.size() - 1, PREFIX_RULE));
    if (found < oldest.lower)
      fail($sformatf("QPN %06h response to the lookup accepted at cycle %0d holds %0d of its updates, but %0d were accepted before it or in its cycle (%s)",
                     rsp_qpn, oldest.accept_cycle, found, oldest.lower, SEEN_RULE));
  endfunction

  // Check between the edges, ahead of the bench's own checks at the falling edge
  always @(posedge core_clk) begin
    #(core_half / 2);
    if (!finished && reset_done && case_watched.size() > 0)
      check_case_response();
  end

  // Wait until the lookups of a QPN are answered and its requests taken
  task automatic await_case(bit [23:0] qpn, string what);
    longint start;
    start = cycle;
    while (model.waiting_lookups(qpn) != 0 || lookup_queue.size() != 0 || lookup_busy || update_queue.size() != 0 ||
           update_busy) begin
      step();
      if (cycle - start > CASE_ANSWER_BOUND)
        fail($sformatf("%s: %0d lookups of QPN %06h unanswered %0d cycles after its fill was returned (%s)",
                       what, model.waiting_lookups(qpn), qpn, CASE_ANSWER_BOUND, ANSWER_RULE));
    end
  endtask

  // Hold a replay in stage 2 behind updates of its column, then offer a lookup and an update of its QPN together
  task automatic held_replay_round(bit [23:0] stream, int offset, int round, ref int together);
    bit [23:0] target;
    int field;
    longint beat_at;
    longint update_at;
    longint lookup_at;
    string what;
    target = qpn_of(16'hc100 + 16'(round), 8'h05 + 8'(4 * round));
    field = round % 2 == 0 ? 3 : 12;
    what = $sformatf("held replay, offset %0d", offset);
    case_watched[target] = 1'b1;

    // Miss on a context of the stream's column and hold its fill
    dma_hold_new = 1'b1;
    lookup(target);
    wait_request(target);
    dma_hold_new = 1'b0;

    // Return the fill while updates of the other context take the column every cycle. The update of the
    // replayed QPN must reach its port in the two cycles in which the lost-cycle count holds new updates
    // and the replay still waits, so the end of the stream is swept over 20 cycles.
    beat_at = cycle + 8;
    dma_release(target, beat_at);
    while (cycle < beat_at + offset) begin
      if (update_queue.size() == 0 && !update_busy)
        write_field(stream, random_range(0, 15), 16'($urandom));
      step();
    end

    // Offer an update and a lookup of the replayed QPN in one cycle
    write_field(target, field, 16'h5a00 + 16'(round));
    lookup(target, 0, -1, 1'b1);
    update_at = -1;
    lookup_at = -1;
    while (update_at < 0 || lookup_at < 0) begin
      step();
      if (update_at < 0 && update_taken_now && update_taken_qpn == target)
        update_at = cycle;
      if (lookup_at < 0 && lookup_queue.size() == 0 && !lookup_busy)
        lookup_at = cycle;
      if (cycle - beat_at > CASE_ANSWER_BOUND)
        fail($sformatf("%s: update and lookup of QPN %06h not accepted within %0d cycles of its fill (%s)", what,
                       target, CASE_ANSWER_BOUND, ACCEPT_RULE));
    end
    await_case(target, what);
    if (update_at == lookup_at)
      together++;
    note($sformatf("%s: fill beat at cycle %0d, update of field %0d accepted at cycle %0d, lookup at cycle %0d, answered at cycle %0d",
                   what, beat_at, field, update_at, lookup_at, response_cycle[target]));
    settle(8);
  endtask

  task automatic test_held_replay();
    bit [23:0] stream;
    int together;
    stream = qpn_of(16'hc000, 8'h01);
    lookup(stream);
    settle();
    together = 0;
    for (int round = 0; round < HELD_REPLAY_ROUNDS; round++)
      held_replay_round(stream, HELD_REPLAY_FIRST + round, round, together);
    if (together == 0)
      fail($sformatf("no offset accepted the update and the lookup of one QPN in one cycle, which the case of %s needs",
                     SEEN_RULE));
    note($sformatf("%0d of %0d offsets accepted the update and the lookup in one cycle, every response held the update",
                   together, HELD_REPLAY_ROUNDS));
  endtask

  // Let the older of two lookups that wait on any install miss again, then install its QPN
  task automatic reissued_miss_round(int gap, int latency, int round);
    bit [23:0] holders[$];
    bit [23:0] target;
    int set;
    longint start;
    string what;
    set = 8'h54 + 5 * round;
    target = qpn_of(16'hc400 + 16'(round), set + FILLS);
    what = $sformatf("reissued miss, gap %0d, latency %0d", gap, latency);
    case_watched[target] = 1'b1;

    // Hold every fill, so that both lookups wait on any install
    dma_hold_new = 1'b1;
    for (int i = 0; i < FILLS; i++) begin
      holders.push_back(qpn_of(16'hc300 + 16'(round), set + i));
      write_field(holders[i], i, 16'h0303 * 16'(i + 1));
    end
    wait_fill_requests(FILLS);
    lookup(target);
    lookup(target, cycle + 1 + gap);
    step(30);
    if (model.waiting_lookups(target) != 2 || fill_requests_of(target) != 0)
      fail($sformatf("%s: lookups of QPN %06h with every fill in use: %0d waiting, %0d fill requests, expected 2 and 0 (%s)",
                     what, target, model.waiting_lookups(target), fill_requests_of(target), WAIT_ANY_RULE));

    // Return one fill, so the older lookup misses again and opens its own fill
    dma_hold_new = 1'b0;
    dma_latency_min = latency;
    dma_latency_max = latency;
    start = cycle;
    dma_release(holders[0], cycle);
    while (!dma_has(target)) begin
      step();
      if (cycle - start > CASE_ANSWER_BOUND)
        fail($sformatf("%s: no fill request for QPN %06h within %0d cycles of the return of a fill (%s)", what, target,
                       CASE_ANSWER_BOUND, REISSUE_RULE));
    end
    note($sformatf("%s: fill of QPN %06h requested %0d cycles after the first fill was returned", what, target,
                   cycle - start));

    // Update the context while it is filled and replayed
    for (int i = 0; i < 6; i++) begin
      if (i % 2 == 0)
        add_field(target, i == 2 ? 10 : 2, 16'(i + 1), cycle + 3 * i);
      else
        write_field(target, 9, 16'h1100 * 16'(i), 16'hffff, cycle + 3 * i);
    end
    await_case(target, what);
    if (fill_requests_of(target) != 1)
      fail($sformatf("%s: %0d fill requests for two lookups of QPN %06h (%s)", what, fill_requests_of(target), target,
                     ANSWER_RULE));
    note($sformatf("%s: both lookups of QPN %06h answered in order, the last at cycle %0d", what, target,
                   response_cycle[target]));
    dma_latency_min = 8;
    dma_latency_max = 8;
    dma_release_all(cycle);
    settle();
  endtask

  task automatic test_reissued_miss();
    int round;
    round = 0;
    foreach (REISSUE_GAPS[i])
      foreach (REISSUE_LATENCIES[k]) begin
        reissued_miss_round(REISSUE_GAPS[i], REISSUE_LATENCIES[k], round);
        round++;
      end
  endtask

  task automatic test_model_cases();
    longint start;
    start = cycle;
    rsp_ready_pct = 100;
    dma_latency_min = 8;
    dma_latency_max = 8;
    test_held_replay();
    test_reissued_miss();
    case_watched.delete();
    note($sformatf("pipeline model cases took %0d cycles", cycle - start));
  endtask
