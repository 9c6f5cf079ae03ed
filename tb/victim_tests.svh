// Victim order tests

  localparam int VICTIM_ALONE_ROUNDS = 12;
  localparam int VICTIM_PAIR_ROUNDS = 4;
  localparam int VICTIM_HELD_ROUNDS = 2;
  localparam string VICTIM_RULE = "Rampion-CTX specification, section Allocation and victims";

  typedef struct {
    bit update_side;
    bit [23:0] qpn;
    longint accept_cycle;
    int way;
  } victim_request_t;

  bit [23:0] victim_residents[4];
  int victim_set;
  int victim_tag = 16'hc000;

  // Step the LFSR from its reset value
  function automatic bit [15:0] victim_lfsr(longint advances);
    bit [15:0] state;
    state = 16'h0001;
    for (longint i = 0; i < advances; i++)
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state;
  endfunction

  // The pin rises at the falling edge counted as core_rise_cycle and the synchronizer frees the LFSR two
  // rising edges later. A request taken at the edge after falling edge x is in stage 2 after edge x + 2.
  function automatic bit [15:0] victim_lfsr_in_stage2(longint accept_cycle);
    return victim_lfsr(accept_cycle - core_rise_cycle + 1);
  endfunction

  // Take the lowest invalid eligible way, else the first eligible one upward from the start way
  function automatic int victim_way(bit [3:0] eligible, bit [3:0] valid, bit [1:0] start);
    bit [1:0] way;
    for (int w = 0; w < 4; w++)
      if (eligible[w] && !valid[w])
        return w;
    for (int k = 0; k < 4; k++) begin
      way = start + 2'(k);
      if (eligible[way])
        return way;
    end
    return -1;
  endfunction

  // Predict the ways of requests that all miss in the victim set, which holds four valid contexts
  function automatic void predict_victims(ref victim_request_t requests[$]);
    bit [15:0] state;
    bit [3:0] reserved;
    bit [3:0] eligible;
    reserved = 4'h0;
    for (int i = 0; i < requests.size(); i++) begin
      state = victim_lfsr_in_stage2(requests[i].accept_cycle);

      // Reserve the ways taken in earlier cycles
      for (int k = 0; k < i; k++)
        if (requests[k].accept_cycle < requests[i].accept_cycle)
          reserved[requests[k].way] = 1'b1;
      eligible = ~reserved;

      // Leave the update side the way that the lookup side takes in the same cycle
      if (requests[i].update_side)
        for (int k = 0; k < i; k++)
          if (!requests[k].update_side && requests[k].accept_cycle == requests[i].accept_cycle)
            eligible[requests[k].way] = 1'b0;

      requests[i].way = victim_way(eligible, 4'hf, requests[i].update_side ? state[3:2] : state[1:0]);
      if (requests[i].way < 0)
        fail($sformatf("victim model: no eligible way for QPN %06h", requests[i].qpn));
    end
  endfunction

  // Queue a lookup or an update at a cycle and return when its port takes it
  task automatic victim_request(bit update_side, bit [23:0] qpn, longint at, ref victim_request_t requests[$]);
    victim_request_t request;
    longint taken;
    taken = update_side ? update_transfers : lookup_transfers;
    if (update_side)
      write_field(qpn, 3, 16'h5a00 + 16'(qpn[15:8]), 16'hffff, at);
    else
      lookup(qpn, at);
    while ((update_side ? update_transfers : lookup_transfers) == taken) begin
      step();
      if (cycle > at + 200)
        fail($sformatf("victim order: %s of QPN %06h not taken", update_side ? "update" : "lookup", qpn));
    end
    request.update_side = update_side;
    request.qpn = qpn;
    request.accept_cycle = cycle;
    request.way = -1;
    requests.push_back(request);
  endtask

  // Queue a lookup and an update for one edge, and keep them in the order of their stage 2
  task automatic victim_request_pair(bit [23:0] lookup_qpn, bit [23:0] update_qpn, longint at,
                                     ref victim_request_t requests[$]);
    victim_request_t lookup_request;
    victim_request_t update_request;
    longint lookups_before;
    longint updates_before;
    lookups_before = lookup_transfers;
    updates_before = update_transfers;
    lookup_request = '{1'b0, lookup_qpn, -1, -1};
    update_request = '{1'b1, update_qpn, -1, -1};
    write_field(update_qpn, 3, 16'h5a00 + 16'(update_qpn[15:8]), 16'hffff, at);
    lookup(lookup_qpn, at);
    while (lookup_request.accept_cycle < 0 || update_request.accept_cycle < 0) begin
      step();
      if (lookup_request.accept_cycle < 0 && lookup_transfers != lookups_before)
        lookup_request.accept_cycle = cycle;
      if (update_request.accept_cycle < 0 && update_transfers != updates_before)
        update_request.accept_cycle = cycle;
      if (cycle > at + 200)
        fail($sformatf("victim order: lookup of QPN %06h or update of QPN %06h not taken", lookup_qpn, update_qpn));
    end
    if (update_request.accept_cycle < lookup_request.accept_cycle) begin
      requests.push_back(update_request);
      requests.push_back(lookup_request);
    end
    else begin
      requests.push_back(lookup_request);
      requests.push_back(update_request);
    end
  endtask

  // Check that the resident of each predicted way spilled and no other resident did
  task automatic check_victims(victim_request_t requests[$], string what);
    int spills_before[4];
    bit expected[4];
    string order;
    foreach (victim_residents[w])
      spills_before[w] = spills_of(victim_residents[w]);
    settle();
    order = "";
    foreach (requests[i]) begin
      expected[requests[i].way] = 1'b1;
      order = {order, $sformatf(" %s %06h taken at cycle %0d, LFSR %04h, way %0d;",
                                requests[i].update_side ? "update" : "lookup", requests[i].qpn,
                                requests[i].accept_cycle, victim_lfsr_in_stage2(requests[i].accept_cycle),
                                requests[i].way)};
      if (fill_requests_of(requests[i].qpn) != 1)
        fail($sformatf("victim order: QPN %06h gave %0d fill requests, expected one", requests[i].qpn,
                       fill_requests_of(requests[i].qpn)));
    end
    foreach (victim_residents[w])
      if (spills_of(victim_residents[w]) != spills_before[w] + int'(expected[w]))
        fail($sformatf("%s in set %02h: way %0d (QPN %06h) spilled %0d times, expected %0d;%s (%s)", what,
                       victim_set, w, victim_residents[w], spills_of(victim_residents[w]) - spills_before[w],
                       int'(expected[w]), order, VICTIM_RULE));
    foreach (requests[i])
      victim_residents[requests[i].way] = requests[i].qpn;
  endtask

  // Keep every resident dirty, so that its eviction shows on host_wr
  task automatic dirty_residents();
    foreach (victim_residents[w])
      write_field(victim_residents[w], 5, 16'h3c00 + 16'(w));
    settle();
  endtask

  function automatic bit [23:0] victim_qpn();
    victim_tag++;
    return qpn_of(victim_tag, victim_set);
  endfunction

  task automatic test_victim_order();
    victim_request_t requests[$];
    victim_request_t released[$];
    longint at;

    // Fill a set that no fill has reached, so its ways take the residents in order
    settle();
    victim_set = unused_set(1);
    for (int w = 0; w < 4; w++) begin
      victim_residents[w] = victim_qpn();
      lookup(victim_residents[w]);
      settle();
    end
    dirty_residents();

    // Evict with single lookups
    for (int round = 0; round < VICTIM_ALONE_ROUNDS; round++) begin
      requests.delete();
      victim_request(1'b0, victim_qpn(), cycle + random_range(1, 16), requests);
      predict_victims(requests);
      check_victims(requests, "lookup alone");
      dirty_residents();
    end
    note($sformatf("victims of %0d lookups match the LFSR", VICTIM_ALONE_ROUNDS));

    // Evict with single updates
    for (int round = 0; round < VICTIM_ALONE_ROUNDS; round++) begin
      requests.delete();
      victim_request(1'b1, victim_qpn(), cycle + random_range(1, 16), requests);
      predict_victims(requests);
      check_victims(requests, "update alone");
    end
    note($sformatf("victims of %0d updates match the LFSR", VICTIM_ALONE_ROUNDS));

    // Evict with a lookup and an update taken at one edge
    for (int round = 0; round < VICTIM_PAIR_ROUNDS; round++) begin
      requests.delete();
      victim_request_pair(victim_qpn(), victim_qpn(), cycle + random_range(1, 16), requests);
      predict_victims(requests);
      check_victims(requests, "lookup and update together");
      dirty_residents();
    end
    note($sformatf("victims of %0d lookup and update pairs match the LFSR", VICTIM_PAIR_ROUNDS));

    // Evict with fills held, so later requests see the ways of earlier ones reserved
    for (int round = 0; round < VICTIM_HELD_ROUNDS; round++) begin
      requests.delete();
      dma_hold_new = 1'b1;
      for (int i = 0; i < 3; i++) begin
        at = cycle + random_range(4, 16);
        victim_request(1'(round + i), victim_qpn(), at, requests);
        wait_request(requests[i].qpn);
      end
      dma_hold_new = 1'b0;
      predict_victims(requests);
      for (int i = 0; i < 3; i++) begin
        released.delete();
        released.push_back(requests[i]);
        dma_release(requests[i].qpn, cycle);
        check_victims(released, "with earlier fills held");
      end
      dirty_residents();
    end
    note($sformatf("victims of %0d rounds of three held fills match the LFSR", VICTIM_HELD_ROUNDS));
  endtask
