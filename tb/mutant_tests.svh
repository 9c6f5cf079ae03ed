// Claim lapse tests

  localparam int LAPSE_OCCUPANTS = 3;
  localparam int LAPSE_REQUEST_BOUND = 400;
  localparam string LAPSE_RULE = "Rampion-CTX specification, section Miss queue, update retry and responses: a lookup whose QPN matches an older entry takes that entry's wait condition, and a claim that ends with a tracker entry free is chosen again for the oldest entry that waits on any install";

  // End the claim on a freed fill between two new lookups of one QPN, with the chosen waiter blocked at issue
  task automatic lapse_pair_round(int occupants, int round);
    bit [23:0] holders[$];
    bit [23:0] blocked;
    bit [23:0] pair;
    bit [23:0] filler;
    int victim_set;
    longint beat_at;
    longint spills_before;
    longint spill_seen;
    longint start;

    // Fill the first holder's set with dirty contexts, so its install spills one
    victim_set = unused_set(round % 4);
    for (int i = 0; i < 4; i++)
      write_field(qpn_of(16'hf500 + 16'(4 * round + i), victim_set), i, 16'h0707 * 16'(i + 1));
    holders.push_back(qpn_of(16'hf100 + 16'(round), victim_set));
    for (int i = 1; i < FILLS; i++)
      holders.push_back(qpn_of(16'hf100 + 16'(round), fresh_set()));
    blocked = qpn_of(16'hf200 + 16'(round), fresh_set());
    pair = qpn_of(16'hf300 + 16'(round), fresh_set());
    filler = qpn_of(16'hf400 + 16'(round), fresh_set());
    lookup(filler);
    settle();

    // Hold every fill, and queue lookups on held fills so the pair takes a higher miss-queue entry
    dma_hold_new = 1'b1;
    foreach (holders[i])
      write_field(holders[i], i, 16'h4040 * 16'(i + 1));
    wait_fill_requests(FILLS);
    for (int i = 0; i < occupants; i++)
      lookup(holders[1 + i]);
    lookup(blocked);
    step(20);

    // Park an update of the waiter in the retry queue, where it keeps that replay from issuing
    write_field(blocked, 5, 16'h5555);
    step(20);

    // Fill the response queue with rsp_ready low, so a later hit waits in stage 2
    rsp_ready_pct = 0;
    repeat (RESPONSE_SLOTS)
      lookup(filler);
    step(20);

    // Return one fill, whose claim goes to the blocked waiter, and queue the pair behind a hit on its QPN
    beat_at = cycle + 2;
    spills_before = spill_transfers;
    dma_release(holders[0], beat_at);
    lookup(holders[0], beat_at + 4);
    lookup(pair);
    lookup(pair);

    // Raise rsp_ready at the spill, 4 cycles after the install's WRITE and so 4 cycles before the claim ends.
    // The hit then leaves stage 2 in time for the pair's first lookup to take stage 2 in the claim's last cycle.
    start = cycle;
    while (spill_transfers == spills_before) begin
      step();
      if (cycle - start > LAPSE_REQUEST_BOUND)
        fail($sformatf("no spill from set %02h within %0d cycles of the beat of QPN %06h", victim_set,
                       LAPSE_REQUEST_BOUND, holders[0]));
    end
    spill_seen = cycle;
    rsp_ready_pct = 100;

    // Expect the blocked waiter's update to get the freed fill first. The pair's first lookup waits on any
    // install and its second takes that wait, so the claims chosen again go to the pair, whose replays wait
    // behind the blocked one, and the retried update opens the fill once those claims lapse.
    start = cycle;
    while (fill_requests_of(blocked) == 0 && fill_requests_of(pair) == 0) begin
      step();
      if (cycle - start > LAPSE_REQUEST_BOUND)
        fail($sformatf("no fill request for QPN %06h or %06h within %0d cycles of the spill", blocked, pair,
                       LAPSE_REQUEST_BOUND));
    end
    if (fill_requests_of(pair) != 0)
      fail($sformatf("%0d lookups ahead: QPN %06h got the fill freed by the install of QPN %06h (spill at cycle %0d) while its first lookup waited on any install, ahead of the blocked waiter QPN %06h (%s)",
                     occupants, pair, holders[0], spill_seen, blocked, LAPSE_RULE));
    note($sformatf("%0d lookups ahead: the fill freed by the install of QPN %06h went to the update of waiting QPN %06h at cycle %0d",
                   occupants, holders[0], blocked, cycle));
    dma_hold_new = 1'b0;
    dma_release_all(cycle);
    settle();
  endtask

  // Place the pair's first lookup in miss-queue entries 1 to 4
  task automatic test_lapse_pair();
    for (int occupants = 0; occupants <= LAPSE_OCCUPANTS; occupants++)
      lapse_pair_round(occupants, occupants);
  endtask
