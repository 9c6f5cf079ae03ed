// Cached lookups behind waiting replays

  localparam int QUEUED_STREAM = 1500;
  localparam int QUEUED_TAIL = 64;
  localparam int QUEUED_ANSWER_LIMIT = 4000;
  localparam int QUEUED_DMA_LATENCY = 27;
  localparam int QUEUED_FIRST_LOOKUPS = 3;
  localparam int QUEUED_ROUNDS = 5;
  localparam string QUEUED_RULE = "Rampion-CTX interface, section Lookups, a lookup to a cached context is answered within 128 cycles while rsp_ready is high, unless an update of its QPN, or of the lookup ahead of it in the port, waits for a fill";

  // Cycles from the first response of the new context to the offer of its later lookups, and how many follow
  int queued_delays[QUEUED_ROUNDS] = '{3, 0, 1, 6, 3};
  int queued_later[QUEUED_ROUNDS] = '{1, 1, 1, 1, 2};

  bit [23:0] queued_hits[$];
  int queued_worst = 0;
  int queued_measured = 0;
  int queued_built = 0;
  int queued_over = 0;
  string queued_first_over = "";

  // Track the lookups of one QPN at the ports, in acceptance order
  longint queued_accepted[$];
  longint queued_answered[$];
  int queued_older[$];
  longint queued_seen_lookups;

  function automatic void queued_observe(bit [23:0] qpn);
    bit accepted;
    accepted = lookup_transfers != queued_seen_lookups && in_flight.size() != 0 &&
               in_flight[in_flight.size() - 1].qpn == qpn;
    queued_seen_lookups = lookup_transfers;

    // Count answers first, so an older lookup answered at the acceptance edge is not counted as waiting
    while (queued_answered.size() < queued_accepted.size() + int'(accepted) - model.waiting_lookups(qpn))
      queued_answered.push_back(cycle);
    if (accepted) begin
      queued_older.push_back(queued_accepted.size() - queued_answered.size());
      queued_accepted.push_back(cycle);
    end
  endfunction

  // Offer one update of a field, alternating between the two contexts under the stream
  function automatic void queued_update(bit [23:0] streamed, bit [23:0] neighbour, int index);
    bit [23:0] target;
    target = index % 2 == 0 ? streamed : neighbour;
    if ((index / 2) % 2 == 0)
      write_field(target, (index / 2) % 16, 16'(index + 1));
    else
      add_field(target, (index / 2) % 16, 16'(index + 1));
  endfunction

  // Look up a new context three times, then again once it is cached and its older lookups still wait
  task automatic queued_round(bit [23:0] streamed, bit [23:0] neighbour, bit [23:0] fresh, int delay, int later,
                              int round);
    longint stop;
    longint first_answer;
    longint edge0;
    int offered;
    int hit_index;
    int update_index;
    int waited;
    string what;

    what = $sformatf("round %0d", round);
    queued_accepted.delete();
    queued_answered.delete();
    queued_older.delete();
    queued_seen_lookups = lookup_transfers;
    dma_latency_min = QUEUED_DMA_LATENCY;
    dma_latency_max = QUEUED_DMA_LATENCY;

    // Offer the first lookups of the new context back to back
    repeat (QUEUED_FIRST_LOOKUPS)
      lookup(fresh);
    offered = QUEUED_FIRST_LOOKUPS;
    first_answer = -1;
    hit_index = round;
    update_index = 0;
    stop = cycle + QUEUED_STREAM;

    // Keep both ports busy until the stream ends, or shortly after every lookup of the new context is answered
    while (cycle < stop) begin
      if (update_queue.size() == 0 && !update_busy) begin
        queued_update(streamed, neighbour, update_index);
        update_index++;
      end
      if (lookup_queue.size() == 0 && !lookup_busy) begin
        if (first_answer >= 0 && cycle >= first_answer + delay && offered < QUEUED_FIRST_LOOKUPS + later) begin
          lookup(fresh);
          offered++;
        end
        else begin
          lookup(queued_hits[hit_index % queued_hits.size()]);
          hit_index++;
        end
      end
      step();
      queued_observe(fresh);
      if (first_answer < 0 && queued_answered.size() != 0)
        first_answer = cycle;
      if (queued_accepted.size() == QUEUED_FIRST_LOOKUPS + later && queued_answered.size() == queued_accepted.size() &&
          stop > cycle + QUEUED_TAIL)
        stop = cycle + QUEUED_TAIL;
    end

    // Stop the stream and wait for the rest of the answers
    drop_requests();
    while (queued_answered.size() < queued_accepted.size()) begin
      step();
      queued_observe(fresh);
      if (cycle > stop + QUEUED_ANSWER_LIMIT)
        fail($sformatf("%s: %0d of %0d lookups of QPN %06h unanswered %0d cycles after the update stream ended (%s)",
                       what, queued_accepted.size() - queued_answered.size(), queued_accepted.size(), fresh,
                       QUEUED_ANSWER_LIMIT, QUEUED_RULE));
    end
    settle();
    dma_latency_min = 8;
    dma_latency_max = 8;

    // Check that the new context missed once and that its later lookups were offered
    if (fill_requests_of(fresh) != 1)
      fail($sformatf("%s: QPN %06h gave %0d fill requests, expected one", what, fresh, fill_requests_of(fresh)));
    if (queued_accepted.size() != QUEUED_FIRST_LOOKUPS + later)
      fail($sformatf("%s: %0d lookups of QPN %06h accepted, expected %0d, since its first response came at cycle %0d",
                     what, queued_accepted.size(), fresh, QUEUED_FIRST_LOOKUPS + later, first_answer));

    // Measure each later lookup from acceptance to the edge from which rsp_valid was high
    edge0 = queued_accepted[0];
    note($sformatf("%s: QPN %06h first accepted at edge 0, fill request taken at edge %0d, fill beat at edge %0d, first response from edge %0d, %0d updates to QPNs %06h and %06h",
                   what, fresh, fill_request_cycle[fresh] - edge0, set_beat_cycle[fresh[7:0]] - edge0,
                   queued_answered[0] - 1 - edge0, update_index, streamed, neighbour));
    for (int i = QUEUED_FIRST_LOOKUPS; i < queued_accepted.size(); i++) begin
      waited = int'(queued_answered[i] - 1 - queued_accepted[i]);
      note($sformatf("%s: lookup %0d of cached QPN %06h accepted at edge %0d with %0d older lookups of it unanswered, response from edge %0d, waited %0d cycles",
                     what, i + 1, fresh, queued_accepted[i] - edge0, queued_older[i], queued_answered[i] - 1 - edge0,
                     waited));
      queued_measured++;
      if (queued_older[i] != 0)
        queued_built++;
      if (waited > queued_worst)
        queued_worst = waited;
      if (waited > WAIT_BOUND) begin
        queued_over++;
        if (queued_first_over == "")
          queued_first_over = $sformatf("lookup %0d of cached QPN %06h in %s, accepted with %0d older lookups of it unanswered, waited %0d cycles from acceptance to response, bound %0d cycles",
                                        i + 1, fresh, what, queued_older[i], waited, WAIT_BOUND);
      end
    end
  endtask

  // Queue hits of a new context behind its own replays while updates keep a write buffer on its set
  task automatic test_queued_hit_wait();
    bit [23:0] neighbour;
    bit [23:0] streamed[$];
    bit [23:0] fresh[$];
    bit [23:0] preloaded[$];
    int requests[$];

    // Clear the directory, so that each preloaded context takes way 0 of its set
    settle();
    rsp_ready_pct = 100;
    host_rq_ready_pct = 100;
    host_wr_ready_pct = 100;
    dma_hold_new = 1'b0;
    core_reset();
    wait_ports_ready();
    note("directory cleared by a core reset");

    // Cache the hits in columns 0 and 1, and the updated contexts in columns 2 and 3
    queued_hits.delete();
    for (int set = 0; set < 64; set++)
      if (set % 4 < 2)
        queued_hits.push_back(qpn_of(16'h5d00 + 16'(set), set));
    neighbour = 24'h067747;
    for (int round = 0; round < QUEUED_ROUNDS; round++) begin
      streamed.push_back(qpn_of(16'h49b1, 8'h9e + 8'(4 * round)));
      fresh.push_back(qpn_of(16'h5370 + 16'(round), 8'h9e + 8'(4 * round)));
    end
    preloaded = queued_hits;
    preloaded.push_back(neighbour);
    foreach (streamed[i])
      preloaded.push_back(streamed[i]);
    foreach (preloaded[i])
      lookup(preloaded[i]);
    settle();

    // Look every context up again and expect hits, so none of them was left out
    foreach (preloaded[i])
      requests.push_back(fill_requests_of(preloaded[i]));
    foreach (preloaded[i])
      lookup(preloaded[i]);
    settle();
    foreach (preloaded[i])
      if (fill_requests_of(preloaded[i]) != requests[i])
        fail($sformatf("preloaded QPN %06h missed on its second lookup", preloaded[i]));
    note($sformatf("%0d contexts cached in columns 0 and 1, QPN %06h in column 3 and QPNs %06h to %06h in column 2",
                   queued_hits.size(), neighbour, streamed[0], streamed[QUEUED_ROUNDS - 1]));

    // Run the rounds, with the later lookups offered at several delays
    queued_worst = 0;
    queued_measured = 0;
    queued_built = 0;
    queued_over = 0;
    queued_first_over = "";
    for (int round = 0; round < QUEUED_ROUNDS; round++)
      queued_round(streamed[round], neighbour, fresh[round], queued_delays[round], queued_later[round], round);

    // Check that no context under test was evicted and that the situation was built
    foreach (preloaded[i])
      if (fill_requests_of(preloaded[i]) != requests[i])
        fail($sformatf("preloaded QPN %06h was evicted during the rounds", preloaded[i]));
    if (queued_built == 0)
      fail("no later lookup of a cached context was accepted while an older lookup of its QPN was unanswered");
    note($sformatf("%0d of %0d later lookups queued behind older lookups of their QPN, longest wait %0d cycles, bound %0d",
                   queued_built, queued_measured, queued_worst, WAIT_BOUND));
    if (queued_over != 0)
      fail($sformatf("%s; %0d of %0d later lookups over the bound, longest wait %0d cycles (%s)",
                     queued_first_over, queued_over, queued_measured, queued_worst, QUEUED_RULE));
  endtask
