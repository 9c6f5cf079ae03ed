// Held update and replay tests

  localparam string HELD_UPDATE_RULE = "Rampion-CTX interface, section Updates, a lookup waits while an update of its QPN is in the update pipeline; specification, section Installs, an update of the installing QPN is held at issue until WRITE, which wakes the replay, and section Pipelines, a woken entry is loaded into the replay register before it replays";

  // START, HOLD, MERGE, ROOM, DRAIN, VREAD and VDATA each take a cycle at least, so an update
  // accepted up to 7 cycles after the beat is either merged or held at issue until WRITE.
  localparam int HELD_UPDATE_LAST = 7;
  localparam int HELD_UPDATE_BOUND = 3 * INSTALL_CYCLES_BOUND + 64;

  bit [23:0] held_update_qpn = '0;
  bit held_update_watch = 1'b0;
  logic [255:0] held_update_seen[$];

  // Keep the responses of the watched QPN
  always @(posedge core_clk) begin
    #(core_half / 2);
    if (!finished && reset_done && held_update_watch && rsp_valid === 1'b1 && rsp_ready &&
        rsp_qpn == held_update_qpn)
      held_update_seen.push_back(rsp_data);
  end

  // Offer an update of a missed QPN while its fill is returned and installed
  task automatic held_update_round(int offset, int round);
    bit [23:0] target;
    bit [63:0] word;
    context_t expected;
    int field;
    longint beat_at;
    longint update_at;
    longint start;
    string what;
    target = qpn_of(16'hd500 + 16'(round), fresh_set());
    field = round % 2 == 0 ? 4 : 11;
    what = $sformatf("held update, offset %0d", offset);

    // Miss and hold the fill
    dma_hold_new = 1'b1;
    lookup(target);
    wait_request(target);
    dma_hold_new = 1'b0;
    held_update_qpn = target;
    held_update_seen.delete();
    held_update_watch = 1'b1;

    // Return the fill and write a field of the same context near the beat
    beat_at = cycle + 8;
    dma_release(target, beat_at);
    word = make_update(target, field, 1'b0, 16'hffff, 16'h6c00 + 16'(round), 3'($urandom));
    update(word, beat_at + offset);
    expected = apply_update(model.truth(target), word);
    update_at = -1;
    start = cycle;
    while (update_at < 0 || model.waiting_lookups(target) != 0) begin
      step();
      if (update_at < 0 && update_taken_now && update_taken_qpn == target)
        update_at = cycle;
      if (cycle - start > HELD_UPDATE_BOUND)
        fail($sformatf("%s: lookup of QPN %06h unanswered %0d cycles after its fill was returned", what, target,
                       HELD_UPDATE_BOUND));
    end
    step(2);
    held_update_watch = 1'b0;

    // Check the round, then the replayed response
    if (update_at - set_beat_cycle[target[7:0]] > HELD_UPDATE_LAST)
      fail($sformatf("%s: update of QPN %06h accepted at cycle %0d, %0d cycles after its fill beat, past the install's WRITE",
                     what, target, update_at, update_at - set_beat_cycle[target[7:0]]));
    if (held_update_seen.size() != 1)
      fail($sformatf("%s: %0d responses seen for QPN %06h, expected one", what, held_update_seen.size(), target));
    if (held_update_seen[0] !== expected)
      fail($sformatf("%s: replayed lookup of QPN %06h answered %064h without field %0d of the update accepted at cycle %0d, %0d cycles after the fill beat and so before the install's WRITE (%s)",
                     what, target, held_update_seen[0], field, update_at, update_at - set_beat_cycle[target[7:0]],
                     HELD_UPDATE_RULE));
    note($sformatf("%s: fill beat at cycle %0d, update accepted at cycle %0d, replay answered at cycle %0d with the update",
                   what, set_beat_cycle[target[7:0]], update_at, response_cycle[target]));
    settle(8);
  endtask

  // Sweep the update from the beat to the last cycle before the install can reach WRITE
  task automatic test_held_update_replay();
    for (int offset = 0; offset <= HELD_UPDATE_LAST; offset++)
      held_update_round(offset, offset);
  endtask
