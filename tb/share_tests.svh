// Install share tests for a crowded set

  localparam bit [7:0] CROWDED_SET = 8'h18;
  localparam int SHARE_UPDATE_PCT = 20;

  // Only an install of the set frees a way of it, so every fill request of the set stands for one install.
  // Requests of the set other than the watched one's own are counted from 14 edges after its acceptance: a
  // request that does not wait at issue reaches stage 2 in the cycle after edge t + 2, an install's issue stop
  // (DRAIN to WRITE) delays it by at most 9 cycles, and host_rq offers a fill in the cycle after stage 2 opens it.
  localparam int FIRST_TRY_EDGES = 14;

  // The rule gives an update a way at the first or second install of its set after it fails, so at most one
  // lookup of the set opens a fill in between. One more is allowed for a way freed by an install before the
  // failure and taken by the chosen replay after it, and one for the install of the set that an update that
  // first fails for want of any tracker entry can lose before it is tried again and fails for want of a way.
  localparam int UPDATE_LOSS_BOUND = 3;

  // A lookup that waits on the set, or on any install, gets at least every second install that it can use, and
  // the chosen entry is the oldest waiter. Until its own fill request, fills of the set are therefore opened by
  // the older lookups of the set, one each, and by updates, which get at most one turn more than the lookup side
  // has (each older lookup and this one). One more is allowed for a way freed before it first fails, and two
  // for a new lookup that takes a freed fill in the cycle between the end of a claim and the next choice.
  // After its own fill request the three other fills of the set can be installed, and its own install chooses
  // one more waiter, before it is answered or misses again.
  localparam int LOOKUP_SLACK = 3;
  localparam int LOOKUP_AFTER_REQUEST = 4;

  localparam string UPDATE_SHARE_TURN_RULE = "Rampion-CTX interface, section Updates, an update that waits for a fill gets one from the first or second install that frees what it lacks";
  localparam string LOOKUP_SHARE_TURN_RULE = "specification, section Miss queue, update retry and responses, a lookup that waits on a set gets at least every second install that it can use, and the chosen entry is the oldest waiter";

  typedef struct {
    bit [23:0] qpn;
    longint accept_cycle;
    int opened;
    int older;
    int older_crowded;
    int bound;
    int requests;
    int worst;
    int younger;
  } share_watch_t;

  share_watch_t update_watch[$];
  share_watch_t lookup_watch[$];
  int update_misses = 0;
  int lookup_misses = 0;
  string first_update_miss = "";
  string first_lookup_miss = "";
  longint seen_lookups;
  longint seen_updates;
  longint seen_requests;
  bit crowded_next = 1'b0;
  int share_tag = 16'h2000;

  // Gather per phase
  int update_loss_counts[int];
  int update_loss_max;
  bit [23:0] update_loss_max_qpn;
  int phase_updates;
  int phase_lookups;
  int lookup_margin_min;
  int lookup_opened_max;
  int lookup_wait_max;
  bit [23:0] lookup_wait_max_qpn;
  int lookup_again;
  int younger_max;
  longint crowded_accepted[bit [23:0]];

  function automatic bit [23:0] share_qpn(bit crowded);
    share_tag++;
    return qpn_of(share_tag, crowded ? CROWDED_SET : random_range(64, 255));
  endfunction

  function automatic void clear_share_figures();
    update_loss_counts.delete();
    update_loss_max = 0;
    update_loss_max_qpn = '0;
    phase_updates = 0;
    phase_lookups = 0;
    lookup_margin_min = 1000;
    lookup_opened_max = 0;
    lookup_wait_max = 0;
    lookup_wait_max_qpn = '0;
    lookup_again = 0;
    younger_max = 0;
  endfunction

  function automatic int lookup_bound(share_watch_t watch);
    return watch.older_crowded + watch.older + 2 + LOOKUP_SLACK;
  endfunction

  // Count a fill request of the crowded set for every other watch that it falls in
  // A lookup's own fill request starts a new count, since a replay that misses again waits once more.
  function automatic void count_crowded_request(bit [23:0] qpn);
    if (qpn[7:0] != CROWDED_SET)
      return;
    foreach (update_watch[i])
      if (qpn != update_watch[i].qpn && cycle >= update_watch[i].accept_cycle + FIRST_TRY_EDGES)
        update_watch[i].opened++;
    foreach (lookup_watch[i]) begin
      if (qpn == lookup_watch[i].qpn) begin
        lookup_watch[i].requests++;
        lookup_watch[i].opened = 0;
        lookup_watch[i].bound = lookup_bound(lookup_watch[i]) + LOOKUP_AFTER_REQUEST;
      end
      else if (cycle >= lookup_watch[i].accept_cycle + FIRST_TRY_EDGES) begin
        lookup_watch[i].opened++;
        if (lookup_watch[i].requests == 0 && crowded_accepted.exists(qpn) &&
            crowded_accepted[qpn] > lookup_watch[i].accept_cycle)
          lookup_watch[i].younger++;
        if (lookup_watch[i].opened > lookup_watch[i].worst)
          lookup_watch[i].worst = lookup_watch[i].opened;
        if (lookup_watch[i].opened == lookup_watch[i].bound + 1) begin
          lookup_misses++;
          if (first_lookup_miss == "")
            first_lookup_miss = $sformatf("lookup of QPN %06h accepted at cycle %0d with %0d older lookups unanswered, %0d of them of the set, saw %0d fills of set %02h opened by other requests by cycle %0d, after %0d fill requests of its own, bound %0d",
                                          lookup_watch[i].qpn, lookup_watch[i].accept_cycle, lookup_watch[i].older,
                                          lookup_watch[i].older_crowded, lookup_watch[i].opened, CROWDED_SET, cycle, lookup_watch[i].requests,
                                          lookup_watch[i].bound);
        end
      end
    end
  endfunction

  // Close an update watch at its fill request
  function automatic void close_update_watch(bit [23:0] qpn);
    foreach (update_watch[i])
      if (update_watch[i].qpn == qpn) begin
        if (update_loss_counts.exists(update_watch[i].opened))
          update_loss_counts[update_watch[i].opened]++;
        else
          update_loss_counts[update_watch[i].opened] = 1;
        if (update_watch[i].opened > update_loss_max) begin
          update_loss_max = update_watch[i].opened;
          update_loss_max_qpn = qpn;
        end
        if (update_watch[i].opened > UPDATE_LOSS_BOUND) begin
          update_misses++;
          if (first_update_miss == "")
            first_update_miss = $sformatf("update of QPN %06h accepted at cycle %0d sent its fill request at cycle %0d after lookups opened %0d fills of set %02h, so it lost as many installs of the set, bound %0d",
                                          qpn, update_watch[i].accept_cycle, cycle, update_watch[i].opened,
                                          CROWDED_SET, UPDATE_LOSS_BOUND);
        end
        update_watch.delete(i);
        return;
      end
  endfunction

  // Follow the ports after each edge
  function automatic void observe_shares();
    fill_item_t request;
    in_flight_t flight;
    share_watch_t watch;
    int waited;

    for (int i = lookup_watch.size() - 1; i >= 0; i--)
      if (response_cycle.exists(lookup_watch[i].qpn)) begin
        waited = int'(response_cycle[lookup_watch[i].qpn] - lookup_watch[i].accept_cycle);
        if (waited > lookup_wait_max) begin
          lookup_wait_max = waited;
          lookup_wait_max_qpn = lookup_watch[i].qpn;
        end
        if (lookup_watch[i].worst > lookup_opened_max)
          lookup_opened_max = lookup_watch[i].worst;
        if (lookup_bound(lookup_watch[i]) - lookup_watch[i].worst < lookup_margin_min)
          lookup_margin_min = lookup_bound(lookup_watch[i]) - lookup_watch[i].worst;
        if (lookup_watch[i].requests > 1)
          lookup_again++;
        if (lookup_watch[i].younger > younger_max)
          younger_max = lookup_watch[i].younger;
        crowded_accepted.delete(lookup_watch[i].qpn);
        lookup_watch.delete(i);
      end

    if (fill_request_transfers != seen_requests) begin
      seen_requests = fill_request_transfers;
      request = dma_pending[dma_pending.size() - 1];
      count_crowded_request(request.qpn);
      close_update_watch(request.qpn);
    end

    if (update_transfers != seen_updates) begin
      seen_updates = update_transfers;
      watch.qpn = update_taken_qpn;
      watch.accept_cycle = cycle;
      watch.opened = 0;
      watch.older = 0;
      watch.older_crowded = 0;
      watch.bound = UPDATE_LOSS_BOUND;
      watch.requests = 0;
      watch.worst = 0;
      watch.younger = 0;
      update_watch.push_back(watch);
      phase_updates++;
    end

    if (lookup_transfers != seen_lookups) begin
      seen_lookups = lookup_transfers;
      flight = in_flight[in_flight.size() - 1];
      if (flight.qpn[7:0] == CROWDED_SET) begin
        watch.qpn = flight.qpn;
        watch.accept_cycle = cycle;
        watch.opened = 0;
        watch.older = in_flight.size() - 1;
        watch.older_crowded = 0;
        for (int i = 0; i < in_flight.size() - 1; i++)
          if (in_flight[i].qpn[7:0] == CROWDED_SET)
            watch.older_crowded++;
        watch.bound = lookup_bound(watch);
        watch.requests = 0;
        watch.worst = 0;
        watch.younger = 0;
        crowded_accepted[watch.qpn] = cycle;
        lookup_watch.push_back(watch);
        phase_lookups++;
      end
    end
  endfunction

  // Offer the traffic of one phase
  task automatic share_phase(int latency, int crowded_pct, bit alternate, int length);
    longint start;
    bit crowded;
    string spread;
    dma_latency_min = latency;
    dma_latency_max = latency;
    clear_share_figures();
    start = cycle;
    note($sformatf("DMA engine at %0d cycles, %s lookups to set %02h, %0d%% of cycles offer an update to it",
                   latency, alternate ? "alternate" : $sformatf("%0d%% of", crowded_pct), CROWDED_SET,
                   SHARE_UPDATE_PCT));

    // Offer a lookup whenever the port is free and an update while no earlier one waits for its fill
    while (cycle < start + length) begin
      if (lookup_queue.size() == 0 && !lookup_busy) begin
        crowded_next = !crowded_next;
        crowded = alternate ? crowded_next : chance(crowded_pct);
        lookup(share_qpn(crowded));
      end
      if (update_queue.size() == 0 && !update_busy && update_watch.size() == 0 && chance(SHARE_UPDATE_PCT)) begin
        if (chance(50))
          add_field(share_qpn(1'b1), random_range(0, 15), 16'(random_range(1, 16'hffff)));
        else
          write_field(share_qpn(1'b1), random_range(0, 15), 16'(random_range(1, 16'hffff)));
      end
      step();
      observe_shares();
    end

    // Drain and check that every watched request finished
    while (!requests_idle() || model.outstanding != 0 || update_watch.size() != 0) begin
      step();
      observe_shares();
      if (cycle > start + length + 20000)
        fail($sformatf("phase did not drain: %0d lookups unanswered, %0d updates without a fill request (%s)",
                       model.outstanding, update_watch.size(), describe_in_flight()));
    end
    if (lookup_watch.size() != 0)
      fail($sformatf("%0d lookups of set %02h answered but not seen", lookup_watch.size(), CROWDED_SET));
    if (phase_updates == 0 || phase_lookups == 0)
      fail("phase offered no update or no lookup of the crowded set");

    spread = "";
    foreach (update_loss_counts[count])
      spread = {spread, $sformatf(" %0d:%0d", count, update_loss_counts[count])};
    note($sformatf("%0d updates, lookup fills of set %02h before the update's fill request (fills:updates)%s, worst %0d (QPN %06h), bound %0d",
                   phase_updates, CROWDED_SET, spread, update_loss_max, update_loss_max_qpn,
                   UPDATE_LOSS_BOUND));
    note($sformatf("%0d lookups of set %02h, most fills of the set opened by others in one wait %0d, least margin to its bound %0d, %0d missed again, most opened by younger lookups %0d, longest wait %0d cycles (QPN %06h)",
                   phase_lookups, CROWDED_SET, lookup_opened_max, lookup_margin_min, lookup_again, younger_max,
                   lookup_wait_max, lookup_wait_max_qpn));
    note($sformatf("%0d updates and %0d lookups over their bounds so far", update_misses, lookup_misses));
  endtask

  // Fail for the first request over its bound on each side once every phase has printed its figures
  function automatic void check_share_misses();
    string reason;
    reason = "";
    if (update_misses != 0)
      reason = $sformatf("%0d updates over the bound, the first: %s (%s)", update_misses, first_update_miss,
                         UPDATE_SHARE_TURN_RULE);
    if (lookup_misses != 0)
      reason = {reason, reason == "" ? "" : "; ",
                $sformatf("%0d lookups over the bound, the first: %s (%s)", lookup_misses, first_lookup_miss,
                          LOOKUP_SHARE_TURN_RULE)};
    if (reason != "")
      fail(reason);
  endfunction

  // Share installs of one set between lookups and updates
  task automatic test_crowded_set();
    int latencies[6] = '{20, 7, 10, 13, 16, 19};
    share_phase(20, 50, 1'b0, 30000);
    foreach (latencies[i])
      share_phase(latencies[i], 50, 1'b1, 20000);
    check_share_misses();
  endtask

  // Repeat with other DMA delays and shares of the set
  task automatic test_crowded_sweep();
    int latencies[4] = '{6, 10, 14, 20};
    int shares[2] = '{25, 70};
    foreach (latencies[i])
      foreach (shares[k])
        share_phase(latencies[i], shares[k], 1'b0, 15000);
    check_share_misses();
  endtask
