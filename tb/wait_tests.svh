// Cached lookup wait bounds

  localparam int BOUND_OFFSETS = 12;
  localparam int BOUND_SETTLE = 400;
  localparam int BOUND_CACHE_PASSES = 8;
  localparam string BOUND_RULE = "Rampion-CTX interface, section Lookups, a lookup to a cached context is answered within 128 cycles while rsp_ready is high";

  bit bound_stream = 1'b0;
  longint bound_burst_at = -1;
  int bound_max = 0;

  // Keep the update port busy with hits beside the measured context, in a fixed order
  task automatic bound_updates(bit [23:0] measured, bit [23:0] neighbour, bit [23:0] other);
    bit [23:0] pattern[9];
    int k;
    pattern = '{measured, measured, other, measured, measured, neighbour, measured, measured, other};
    k = 0;
    while (bound_stream) begin
      // Park an update that cannot open a fill in the retry queue, with two hits forced in behind it
      if (cycle == bound_burst_at) begin
        write_field(qpn_of(16'hc900 + 16'(k), 8'hd0 + 8'(k % 32)), 3, 16'h0707);
        write_field(neighbour, k % 16, 16'h0808);
        write_field(other, k % 16, 16'h0909);
      end
      else if (update_queue.size() == 0 && !update_busy) begin
        write_field(pattern[k % 9], k % 16, 16'(k + 1));
        k++;
      end
      step();
    end
  endtask

  // Queue a lookup of a cached context behind a lookup of a QPN whose fill merges a full log
  task automatic bound_round(bit [23:0] measured, bit [23:0] neighbour, bit [23:0] other, int offset, int burst,
                             int round);
    bit [23:0] installing;
    bit [23:0] first;
    bit [23:0] later[$];
    int entries;
    longint beats_before;
    longint start;

    // Open the first fill with one update, the installing QPN's with a full log, the rest with lookups
    installing = qpn_of(16'hca00 + 16'(round), 8'h80 + 8'(round % 64));
    first = qpn_of(16'hcb00 + 16'(round), 8'h80 + 8'((round + 32) % 64));
    for (int i = 0; i < 6; i++)
      later.push_back(qpn_of(16'hcc00 + 16'(8 * round + i), 8'hc0 + 8'((round * 6 + i) % 16)));
    entries = LOG_ENTRIES - 2;
    dma_hold_new = 1'b1;
    write_field(first, 2, 16'h4444);
    for (int j = 0; j < entries; j++) begin
      if (entries <= 16)
        write_field(installing, j, 16'(j + 1));
      else if (j % 2 == 0)
        write_field(installing, 0, 16'(j + 1), 16'h00ff);
      else
        add_field(installing, 0, 16'(j + 1));
    end
    lookup(installing);
    foreach (later[i])
      lookup(later[i]);
    wait_fill_requests(FILLS < 8 ? FILLS : 8);
    while (update_queue.size() != 0 || update_busy || lookup_queue.size() != 0 || lookup_busy)
      step();
    step(20);

    // Return the held fills back to back and offer the pair offset cycles after the first beat
    dma_hold_new = 1'b0;
    beats_before = fill_beat_transfers;
    dma_release(first, cycle + 2);
    dma_release(installing, cycle + 3);
    foreach (later[i])
      dma_release(later[i], cycle + 4 + i);
    bound_stream = 1'b1;
    bound_burst_at = -1;
    fork
      bound_updates(measured, neighbour, other);
    join_none
    while (fill_beat_transfers == beats_before)
      step();
    step(offset);
    lookup(installing);
    lookup(measured);
    if (burst >= 0)
      bound_burst_at = cycle + burst;
    start = cycle;
    while (model.waiting_lookups(measured) != 0 && cycle < start + 4 * WAIT_BOUND)
      step();
    bound_stream = 1'b0;
    step(2);
    settle(24, BOUND_SETTLE * 10);
    if (verbose)
      note($sformatf("offset %0d, retry burst at %0d: cached lookup answered after %0d cycles", offset, burst, wait_watch_max));
    if (wait_watch_max > bound_max)
      bound_max = wait_watch_max;
  endtask

  // Look up the contexts again until one pass hits every one of them
  task automatic cache_together(bit [23:0] qpns[$]);
    int previous;
    int current;
    for (int pass = 1; pass <= BOUND_CACHE_PASSES; pass++) begin
      previous = 0;
      foreach (qpns[i])
        previous += fill_requests_of(qpns[i]);
      fill_set(qpns);
      current = 0;
      foreach (qpns[i])
        current += fill_requests_of(qpns[i]);
      if (current == previous) begin
        note($sformatf("%0d contexts cached together after %0d passes", qpns.size(), pass));
        return;
      end
    end
    fail($sformatf("%0d contexts not cached together within %0d passes", qpns.size(), BOUND_CACHE_PASSES));
  endtask

  // Sweep the pair across the installs, with and without a parked retry burst
  task automatic test_cached_wait_bounds();
    bit [23:0] measured;
    bit [23:0] neighbour;
    bit [23:0] other;
    int requests;
    longint start;

    // Cache the measured context, a neighbour in its set and a context of another set. Earlier tests
    // can leave all four ways of these sets valid, and the neighbour's install can then take the
    // measured context's way, so the lookups are repeated until every one of them hits.
    measured = qpn_of(16'hc101, 8'h3c);
    neighbour = qpn_of(16'hc102, 8'h3c);
    other = qpn_of(16'hc103, 8'h40);
    cache_together('{measured, neighbour, other});
    requests = fill_requests_of(measured) + fill_requests_of(neighbour) + fill_requests_of(other);
    start = cycle;
    watch_waits(WAIT_BOUND);
    wait_watched[measured] = WAIT_BOUND;
    note($sformatf("lookups of cached QPN %06h behind lookups of a QPN installing %0d log entries, bound %0d cycles",
                   measured, LOG_ENTRIES - 2, WAIT_BOUND));
    bound_max = 0;
    for (int offset = 0; offset < BOUND_OFFSETS; offset++) begin
      watch_waits(WAIT_BOUND);
      wait_watched[measured] = WAIT_BOUND;
      bound_round(measured, neighbour, other, offset, -1, offset);
      watch_waits(WAIT_BOUND);
      wait_watched[measured] = WAIT_BOUND;
      bound_round(measured, neighbour, other, offset, 3 * offset, BOUND_OFFSETS + offset);
    end
    wait_watch = 1'b0;
    if (fill_requests_of(measured) + fill_requests_of(neighbour) + fill_requests_of(other) != requests)
      fail($sformatf("a context cached for the wait bound test was evicted (%s)", BOUND_RULE));
    note($sformatf("%0d rounds in %0d cycles, longest wait of the cached lookup %0d cycles",
                   2 * BOUND_OFFSETS, cycle - start, bound_max));
  endtask
