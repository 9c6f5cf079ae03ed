// Rampion-CTX top-level testbench

`timescale 1ns/1ps

module rampion_ctx_tb;

  import ctx_model_pkg::*;

  localparam int LOG_ENTRIES = 16;
  localparam int FILLS = LOG_ENTRIES / 4;

  `include "ctx_bench.svh"

  rampion_ctx dut (.*);

  // Run the sustained workload
  task automatic measure_rates(int length, output int lookup_rate, output int update_rate);
    longint lookups_before;
    longint updates_before;
    step(16);
    lookups_before = lookup_transfers;
    updates_before = update_transfers;
    step(length);
    lookup_rate = int'((lookup_transfers - lookups_before) * 100 / length);
    update_rate = int'((update_transfers - updates_before) * 100 / length);
    if (lookup_queue.size() == 0 || update_queue.size() == 0)
      fail("request queue ran dry inside the measuring window");
  endtask

  // Stream misses that evict dirty contexts
  // An install with one log entry takes 9 cycles, and up to 5 more when it drains traffic, so 14 bounds it.
  localparam int INSTALL_CYCLES_BOUND = 14;
  localparam int STREAM_SETS = 16;
  localparam int STREAM_WINDOW = 4000;
  localparam real STREAM_TOLERANCE = 0.02;

  task automatic measure_sustained(output real rd_bits, output real wr_bits, output real installs);
    longint start;
    longint responses_before;
    longint beats_before;
    longint spills_before;
    int contexts;

    // Queue enough new contexts that the window cannot run dry at one install per 9 cycles
    contexts = 2 * 4 * STREAM_SETS + STREAM_WINDOW / 9 + 4 * STREAM_SETS;
    for (int i = 0; i < contexts; i++) begin
      bit [23:0] qpn;
      qpn = qpn_of(16'h4000 + i / STREAM_SETS, 8'h90 + i % STREAM_SETS);
      lookup(qpn);
      write_field(qpn, random_range(0, 15), 16'(random_range(1, 16'hffff)));
    end

    // Fill every way of the sets, then evict as many again before the window opens
    start = cycle;
    responses_before = response_transfers;
    while (response_transfers - responses_before < 2 * 4 * STREAM_SETS) begin
      step();
      if (cycle - start > 20000)
        fail("stream of misses did not reach its window");
    end
    note($sformatf("stream warmed up after %0d installs in %0d cycles", response_transfers - responses_before,
                   cycle - start));

    // Count beats and answered lookups, one per install, over the window
    responses_before = response_transfers;
    beats_before = fill_beat_transfers;
    spills_before = spill_transfers;
    step(STREAM_WINDOW);
    if (lookup_queue.size() == 0 || update_queue.size() == 0)
      fail("stream of misses ran dry inside the sustained window");
    rd_bits = real'(fill_beat_transfers - beats_before) * 256.0 / STREAM_WINDOW;
    wr_bits = real'(spill_transfers - spills_before) * 256.0 / STREAM_WINDOW;
    installs = real'(response_transfers - responses_before) * 100.0 / STREAM_WINDOW;
    note($sformatf("sustained window: %0d fills, %0d spills, %0d installs in %0d cycles",
                   fill_beat_transfers - beats_before, spill_transfers - spills_before,
                   response_transfers - responses_before, STREAM_WINDOW));
    settle(24, 20000);
  endtask

  function automatic void check_sustained(string name, real measured, real bound);
    if (measured < bound * (1.0 - STREAM_TOLERANCE))
      fail($sformatf("%s %0.1f is below its bound of %0.1f", name, measured, bound));
  endfunction

  task automatic test_workload();
    bit [23:0] lookup_contexts[$];
    bit [23:0] column2_contexts[$];
    bit [23:0] column3_contexts[$];
    bit [23:0] all_contexts[$];
    longint window_start;
    int window;
    int lookup_rate;
    int update_rate;
    int single_lookup_rate;
    int single_update_rate;
    int random_lookup_rate;
    int random_update_rate;
    int latency_window;
    int wr_beats;
    int rd_bits;
    real sustained_rd_bits;
    real sustained_wr_bits;
    real installs;

    // Choose one context per set
    for (int set = 0; set < 32; set++) begin
      case (set % 4)
        0, 1: lookup_contexts.push_back(qpn_of(16'h0100 + set, set));
        2: column2_contexts.push_back(qpn_of(16'h0200 + set, set));
        default: column3_contexts.push_back(qpn_of(16'h0200 + set, set));
      endcase
    end
    all_contexts = {lookup_contexts, column2_contexts, column3_contexts};

    // Warm up from reset
    foreach (all_contexts[i])
      lookup(all_contexts[i]);
    foreach (column2_contexts[i]) begin
      write_field(column2_contexts[i], i % 16, 16'(random_range(1, 16'hffff)));
      write_field(column3_contexts[i], (i + 8) % 16, 16'(random_range(1, 16'hffff)));
    end
    settle();
    foreach (all_contexts[i])
      lookup(all_contexts[i]);
    settle();
    note("warm-up done");

    // Hit columns 0 and 1, update columns 2 and 3
    window = 1000;
    latency_max = 0;
    window_start = cycle + 2;
    for (int i = 0; i < window + 40; i++) begin
      bit [23:0] target;
      int half;
      lookup(lookup_contexts[i % lookup_contexts.size()], window_start);
      half = (i / 2) % 2;
      if (i % 2 == 0)
        target = column2_contexts[(i / 4) % column2_contexts.size()];
      else
        target = column3_contexts[(i / 4) % column3_contexts.size()];
      if (chance(50))
        add_field(target, half * 8 + random_range(0, 7), 16'($urandom), window_start);
      else
        write_field(target, half * 8 + random_range(0, 7), 16'($urandom), 16'($urandom), window_start);
    end
    measure_rates(window, lookup_rate, update_rate);
    settle();
    note($sformatf("rotating window: lookups %0d%%, updates %0d%%", lookup_rate, update_rate));

    // Update one context only
    window_start = cycle + 2;
    for (int i = 0; i < window / 2 + 40; i++) begin
      lookup(lookup_contexts[(i * 5) % lookup_contexts.size()], window_start);
      add_field(column2_contexts[0], random_range(0, 15), 16'($urandom), window_start);
    end
    measure_rates(window / 2, single_lookup_rate, single_update_rate);
    settle();
    latency_window = latency_max;
    note($sformatf("one-context window: lookups %0d%%, updates %0d%%", single_lookup_rate, single_update_rate));
    if (single_lookup_rate < lookup_rate)
      lookup_rate = single_lookup_rate;
    if (single_update_rate < update_rate)
      update_rate = single_update_rate;

    // Use random cached QPNs
    window = 400;
    window_start = cycle + 2;
    for (int i = 0; i < window + 40; i++) begin
      lookup(all_contexts[random_range(0, all_contexts.size() - 1)], window_start);
      add_field(all_contexts[random_range(0, all_contexts.size() - 1)], random_range(0, 15), 16'($urandom),
                window_start);
    end
    measure_rates(window, random_lookup_rate, random_update_rate);
    settle();

    // Empty a full spill buffer
    host_wr_ready_pct = 0;
    reg_write(8'h01, 32'h3);
    ports_closed_expected = 1'b1;
    step(300);
    if (host_wr_valid !== 1'b1)
      fail("no spill waiting after 300 cycles of flush with host_wr_ready low");
    host_wr_ready_pct = 100;
    begin
      longint spills_before;
      spills_before = spill_transfers;
      step(SPILL_BEATS);
      wr_beats = int'(spill_transfers - spills_before);
    end
    flush_and_compare("workload");
    clear_flush();

    // Return every fill in flight
    dma_hold_new = 1'b1;
    for (int i = 0; i < FILLS; i++)
      lookup(qpn_of(16'h0300 + i, 64 + i));
    wait_fill_requests(FILLS);
    step(20);
    dma_hold_new = 1'b0;
    burst_first = -1;
    burst_beats = 0;
    dma_release_all(cycle + 1);
    settle();
    rd_bits = int'(burst_beats * 256 / (burst_last - burst_first + 1));

    $display("FIGURE lookup_rate_pct %0d", lookup_rate);
    $display("FIGURE update_rate_pct %0d", update_rate);
    $display("FIGURE host_wr_bits_per_cycle %0d", wr_beats * 256 / SPILL_BEATS);
    $display("FIGURE host_rd_bits_per_cycle %0d", rd_bits);
    $display("FIGURE hit_latency_cycles %0d", latency_window);
    $display("FIGURE lookup_rate_random_pct %0d", random_lookup_rate);
    $display("FIGURE update_rate_random_pct %0d", random_update_rate);

    // Sustain misses past the bursts
    measure_sustained(sustained_rd_bits, sustained_wr_bits, installs);
    $display("FIGURE host_rd_sustained_bits_per_cycle %0.1f", sustained_rd_bits);
    $display("FIGURE host_wr_sustained_bits_per_cycle %0.1f", sustained_wr_bits);
    $display("FIGURE installs_per_100_cycles %0.1f", installs);
    check_sustained("host_rd_sustained_bits_per_cycle", sustained_rd_bits, 256.0 / INSTALL_CYCLES_BOUND);
    check_sustained("host_wr_sustained_bits_per_cycle", sustained_wr_bits, 256.0 / INSTALL_CYCLES_BOUND);
    check_sustained("installs_per_100_cycles", installs, 100.0 / INSTALL_CYCLES_BOUND);
    flush_and_compare("workload end");
    clear_flush();
  endtask

  // Check ordering and merges
  task automatic test_ordering();
    bit [23:0] near;
    bit [23:0] far;
    bit [23:0] cold;
    longint start;
    near = qpn_of(16'h0011, 8'h20);
    far = qpn_of(16'h0012, 8'h21);
    lookup(near);
    lookup(far);
    settle();
    expect_hit(near);
    expect_hit(far);

    // Offset lookup and update
    for (int offset = -3; offset <= 3; offset++) begin
      for (int field = 0; field < 16; field += 5) begin
        start = cycle + 4;
        lookup(near, start);
        lookup(near, start + 1);
        write_field(near, field, 16'($urandom), 16'hffff, start + offset);
        add_field(near, field, 16'($urandom), start + offset + 1);
        settle(12);
      end
    end
    note("lookup and update offsets done");

    // Merge back-to-back updates
    for (int gap = 0; gap < 3; gap++) begin
      for (int field = 0; field < 16; field += 3) begin
        start = cycle + 4;
        write_field(near, field, 16'($urandom), 16'hffff, start);
        add_field(near, field, 16'($urandom), start + gap + 1);
        write_field(near, field, 16'($urandom), 16'h00f0, start + 2 * gap + 2);
        write_field(near, field, 16'($urandom), 16'hffff, start + 3 * gap + 3);
        add_field(near, field, 16'h0001, start + 3 * gap + 4);
        for (int i = 0; i < 10; i++)
          lookup(i % 2 ? far : near, start + i);
        settle(12);
        lookup(near, 0, HIT_LATENCY);
        settle(12);
      end
    end
    note("back-to-back merges done");

    // Alternate contexts and halves
    start = cycle + 4;
    for (int i = 0; i < 64; i++) begin
      if (chance(50))
        add_field(i % 3 ? near : far, random_range(0, 15), 16'($urandom), start + i);
      else
        write_field(i % 3 ? near : far, random_range(0, 15), 16'($urandom), 16'($urandom), start + i);
      lookup(i % 2 ? near : far, start + i);
    end
    settle();

    // Order responses around a miss, with other fills held for the second round
    for (int round = 0; round < 2; round++) begin
      bit [23:0] held[$];
      if (round == 1) begin
        dma_hold_new = 1'b1;
        for (int i = 0; i < 2; i++) begin
          held.push_back(qpn_of(16'h0014 + i, 8'h23 + i));
          lookup(held[i]);
          wait_request(held[i]);
        end
        dma_hold_new = 1'b0;
      end
      cold = qpn_of(16'h0013 + 16'h100 * round, 8'h22);
      start = cycle + 4;
      for (int i = 0; i < 8; i++) begin
        lookup(i % 2 ? cold : near, start + i);
        add_field(cold, i % 16, 16'(i + 1), start + i);
      end
      for (int i = 0; i < 6; i++)
        lookup(cold, start + 8 + i);
      settle();
      expect_hit(cold);
      foreach (held[i])
        dma_release(held[i], cycle);
      settle();
    end
    // Join waiters on several held fills
    begin
      bit [23:0] waiting[$];
      dma_hold_new = 1'b1;
      for (int i = 0; i < 3; i++) begin
        waiting.push_back(qpn_of(16'h0020 + i, 8'h30 + i));
        lookup(waiting[i]);
        wait_request(waiting[i]);
      end
      dma_hold_new = 1'b0;
      for (int i = 0; i < RSP_CREDITS - 3; i++)
        lookup(waiting[i % 3]);
      step(40);
      dma_release(waiting[2], cycle);
      dma_release(waiting[0], cycle + 30);
      dma_release(waiting[1], cycle + 60);
      settle();
    end
    note("order per QPN done");
    flush_and_compare("ordering");
    clear_flush();
  endtask

  // Check misses, evictions and spills
  int next_set = 8'h7f;

  function automatic int fresh_set();
    next_set = next_set == 255 ? 8'h40 : next_set + 1;
    return next_set;
  endfunction

  // Reserve ways with held fills
  task automatic reserve_ways(int set, int count, int tag_base, ref bit [23:0] holders[$]);
    dma_hold_new = 1'b1;
    for (int i = 0; i < count; i++) begin
      holders.push_back(qpn_of(tag_base + i, set));
      lookup(holders[holders.size() - 1]);
      wait_request(holders[holders.size() - 1]);
    end
    dma_hold_new = 1'b0;
    step(4);
  endtask

  task automatic release_holders(ref bit [23:0] holders[$]);
    foreach (holders[i])
      dma_release(holders[i], cycle);
    settle();
  endtask

  task automatic spill_packing(int nonzero);
    int set;
    bit [23:0] victim;
    bit [23:0] filler;
    bit [23:0] holders[$];
    set = fresh_set();
    victim = qpn_of(16'h0500 + nonzero, set);
    filler = qpn_of(16'h0600 + nonzero, set);
    lookup(victim);
    settle();
    if (nonzero == 0)
      write_field(victim, 3, 16'h0000);
    else
      dirty_fields(victim, nonzero);
    settle();
    reserve_ways(set, 3, 16'h0700, holders);
    lookup(filler);
    settle();
    if (spills_of(victim) != 1)
      fail($sformatf("victim %06h with %0d nonzero fields gave %0d spills", victim, nonzero, spills_of(victim)));
    if (count_ones(model.memory_desc[victim][47:32]) != nonzero)
      fail($sformatf("spill of %0d nonzero fields has mask %04h", nonzero, model.memory_desc[victim][47:32]));
    release_holders(holders);
    expect_miss(victim);
    expect_hit(victim);
    note($sformatf("spill and refill with %0d nonzero fields checked", nonzero));
  endtask

  task automatic request_pair(int first, int second, int offset);
    bit [23:0] qpn;
    longint start;
    int previous;
    qpn = qpn_of(16'h0800 + first * 16 + second * 4 + offset, fresh_set());
    start = cycle + 4;
    previous = fill_requests_of(qpn);
    for (int i = 0; i < 2; i++) begin
      int kind;
      longint at;
      kind = i == 0 ? first : second;
      at = i == 0 ? start : start + offset;
      case (kind)
        0: lookup(qpn, at);
        1: write_field(qpn, offset + 4 * i, 16'(random_range(1, 16'hffff)), 16'hffff, at);
        default: doorbell(qpn, at);
      endcase
    end
    settle();
    if (fill_requests_of(qpn) - previous != 1)
      fail($sformatf("request pair %0d,%0d at offset %0d gave %0d fill requests for QPN %06h",
                     first, second, offset, fill_requests_of(qpn) - previous, qpn));
    expect_hit(qpn);
  endtask

  task automatic partner_ways(bit high_pair, int return_gap, bit reverse);
    int set;
    bit [23:0] old_pair[$];
    bit [23:0] holders[$];
    bit [23:0] first;
    bit [23:0] second;
    set = fresh_set();
    old_pair.push_back(qpn_of(16'h0900, set));
    old_pair.push_back(qpn_of(16'h0901, set));
    if (high_pair) begin
      reserve_ways(set, 2, 16'h0a00, holders);
      fill_set(old_pair);
    end
    else begin
      fill_set(old_pair);
      reserve_ways(set, 2, 16'h0a00, holders);
    end
    foreach (old_pair[i])
      write_field(old_pair[i], i, 16'h1234 + 16'(i));
    settle();
    first = qpn_of(16'h0b00, set);
    second = qpn_of(16'h0b01, set);
    dma_hold_new = 1'b1;
    lookup(first);
    lookup(second);
    wait_request(first);
    wait_request(second);
    dma_hold_new = 1'b0;
    step(10);
    dma_release(reverse ? second : first, cycle);
    dma_release(reverse ? first : second, cycle + return_gap);
    settle();
    foreach (old_pair[i])
      if (spills_of(old_pair[i]) != 1)
        fail($sformatf("ways %s: old context %06h was not spilled once", high_pair ? "2 and 3" : "0 and 1",
                       old_pair[i]));
    expect_hit(first);
    expect_hit(second);
    expect_hit(first);
    release_holders(holders);
    foreach (old_pair[i])
      expect_miss(old_pair[i]);
    note($sformatf("ways %s with fills %0d cycles apart checked", high_pair ? "2 and 3" : "0 and 1", return_gap));
  endtask

  task automatic evicted_lookup_before_spill();
    int set;
    bit [23:0] victim;
    bit [23:0] filler;
    bit [23:0] holders[$];
    longint start;
    set = fresh_set();
    victim = qpn_of(16'h0c00, set);
    filler = qpn_of(16'h0c01, set);
    lookup(victim);
    settle();
    dirty_fields(victim, 5);
    settle();
    reserve_ways(set, 3, 16'h0d00, holders);
    host_wr_ready_pct = 0;
    dma_hold_new = 1'b1;
    lookup(filler);
    wait_request(filler);
    dma_hold_new = 1'b0;
    start = cycle + 10;
    dma_release(filler, start);
    for (int i = -6; i < 40; i++)
      lookup(victim, start + i);
    step(400);
    if (fill_requests_of(victim) != 1)
      fail("fill request for the evicted QPN left before its spill was accepted");
    host_wr_ready_pct = 100;
    settle();
    if (spills_of(victim) != 1 || fill_requests_of(victim) != 2 || fill_request_cycle[victim] <= spill_cycle[victim])
      fail($sformatf("evicted QPN %06h: %0d spills, %0d fill requests, last request at %0d, spill at %0d",
                     victim, spills_of(victim), fill_requests_of(victim), fill_request_cycle[victim],
                     spill_cycle[victim]));
    release_holders(holders);
    note("lookups of an evicted QPN with host_wr_ready low checked");
  endtask

  task automatic test_miss();
    bit [23:0] first;
    bit [23:0] second;
    int set;
    int packing_counts[6] = '{0, 1, 8, 9, 15, 16};
    lookup(qpn_of(16'h0001, 8'h10));
    settle();
    expect_hit(qpn_of(16'h0001, 8'h10));

    // Pack 0 to 16 nonzero fields
    foreach (packing_counts[i])
      spill_packing(packing_counts[i]);

    // Pair requests to one QPN
    for (int first_kind = 0; first_kind < 3; first_kind++)
      for (int second_kind = 0; second_kind < 3; second_kind++)
        for (int offset = 0; offset < 4; offset++)
          if (!(first_kind == second_kind && offset == 0))
            request_pair(first_kind, second_kind, offset);
    note("request pairs done");

    // Miss twice in one set
    set = fresh_set();
    first = qpn_of(16'h0e00, set);
    second = qpn_of(16'h0e01, set);
    lookup(first, cycle + 4);
    write_field(second, 7, 16'h7777, 16'hffff, cycle + 4);
    settle();
    if (fill_requests_of(first) != 1 || fill_requests_of(second) != 1)
      fail("two misses in one set and cycle did not give one fill each");
    expect_hit(first);
    expect_hit(second);
    expect_hit(first);

    // Fill partner ways
    partner_ways(1'b0, 0, 1'b0);
    partner_ways(1'b0, 100, 1'b0);
    partner_ways(1'b0, 100, 1'b1);
    partner_ways(1'b1, 0, 1'b0);
    partner_ways(1'b1, 100, 1'b0);
    partner_ways(1'b1, 100, 1'b1);

    evicted_lookup_before_spill();

    // Send stray fill beats
    begin
      fill_item_t bogus;
      reg_expect(8'h06, 32'h0, "FILL_ERRORS at start");
      bogus.qpn = 24'h123456;
      bogus.fill = 4'd3;
      bogus.desc = {16'h0, 16'h0001, 2'b00, 2'b01, 4'd3, 24'h123456};
      bogus.data = 256'h5;
      bogus_beats.push_back(bogus);
      settle();
      set = fresh_set();
      first = qpn_of(16'h0f00, set);
      dma_hold_new = 1'b1;
      lookup(first);
      wait_request(first);
      dma_hold_new = 1'b0;
      bogus.qpn = first ^ 24'h010000;
      bogus.fill = dma_pending[0].fill;
      bogus.desc = {16'h0, 16'h0003, 2'b00, 2'b01, bogus.fill, bogus.qpn};
      bogus.data = 256'h0009_0008;
      bogus_beats.push_back(bogus);
      step(40);
      reg_expect(8'h06, 32'h2, "FILL_ERRORS after two stray beats");
      dma_release(first, cycle);
      settle();
      reg_write(8'h06, 32'h0);
      reg_expect(8'h06, 32'h0, "FILL_ERRORS after clearing");
      expect_hit(first);
    end

    // Saturate FILL_ERRORS with one stray beat per cycle
    begin
      fill_item_t bogus;
      bogus.qpn = 24'h0badf1;
      bogus.fill = 4'd2;
      bogus.desc = {16'h0, 16'h0001, 2'b00, 2'b01, 4'd2, 24'h0badf1};
      bogus.data = 256'h1;
      for (int i = 0; i < 65530; i++)
        bogus_beats.push_back(bogus);
      settle(24, 70000);
      reg_expect(8'h06, 32'd65530, "FILL_ERRORS after 65,530 stray beats");
      for (int i = 0; i < 10; i++)
        bogus_beats.push_back(bogus);
      settle();
      reg_expect(8'h06, 32'h0000ffff, "FILL_ERRORS after 65,540 stray beats");
      reg_write(8'h06, 32'h0);
      reg_expect(8'h06, 32'h0, "FILL_ERRORS after clearing at its limit");
      note("FILL_ERRORS stops at 0xffff");
    end
    flush_and_compare("miss");
    clear_flush();
  endtask

  // Request around an install
  task automatic install_trial(int offset, int kind, ref longint calibration);
    int set;
    bit [23:0] victim;
    bit [23:0] filler;
    bit [23:0] holders[$];
    longint beat_at;
    longint at;
    set = fresh_set();
    victim = qpn_of(16'h1000, set);
    filler = qpn_of(16'h1001, set);
    lookup(victim);
    settle();
    dirty_fields(victim, 4);
    settle();
    reserve_ways(set, 3, 16'h1100, holders);
    dma_hold_new = 1'b1;
    write_field(filler, 1, 16'h1111);
    wait_request(filler);
    dma_hold_new = 1'b0;
    step(4);
    beat_at = cycle + 8;
    dma_release(filler, beat_at);
    if (kind < 0) begin
      lookup(filler, beat_at);
      while (model.waiting_lookups(filler) != 0 || lookup_queue.size() != 0) begin
        step();
        if (cycle > beat_at + 2000)
          fail("lookup of the filling QPN not answered");
      end
      calibration = cycle - beat_at;
    end
    else begin
      at = beat_at + calibration + offset;
      if (kind == 0) begin
        lookup(victim, at);
        add_field(filler, 2, 16'h0002, at);
      end
      else begin
        lookup(filler);
        lookup(filler, at);
        add_field(victim, 2, 16'h0003, at);
      end
    end
    settle();
    release_holders(holders);
    if (spills_of(victim) < 1)
      fail($sformatf("install offset %0d: victim never spilled", offset));
    lookup(victim);
    lookup(filler);
    settle();
  endtask

  task automatic test_install();
    longint calibration;
    bit [23:0] target;
    bit [23:0] holders[$];
    int set;
    lookup(qpn_of(16'h0001, 8'h10));
    settle();

    // Calibrate the install time, then sweep
    install_trial(0, -1, calibration);
    note($sformatf("filling lookup answered %0d cycles after its beat", calibration));
    calibration -= HIT_LATENCY + 1;
    for (int offset = -10; offset <= 4; offset++) begin
      install_trial(offset, 0, calibration);
      install_trial(offset, 1, calibration);
    end
    note("install offsets done");

    // Update one field three times
    for (int gap = 0; gap < 3; gap++) begin
      set = fresh_set();
      target = qpn_of(16'h1200, set);
      dma_hold_new = 1'b1;
      lookup(target);
      wait_request(target);
      dma_hold_new = 1'b0;
      write_field(target, 2, 16'h0021, 16'h00ff, cycle + 4);
      add_field(target, 2, 16'h0001, cycle + 5);
      write_field(target, 2, 16'h0022, 16'hffff, cycle + 6 + gap);
      step(20);
      dma_release(target, cycle);
      settle();
      expect_hit(target);
    end

    // Merge updates in the log without stalling
    for (int pattern = 0; pattern < 3; pattern++) begin
      longint accepted;
      set = fresh_set();
      target = qpn_of(16'h1280 + pattern, set);
      dma_hold_new = 1'b1;
      lookup(target);
      wait_request(target);
      dma_hold_new = 1'b0;
      accepted = update_transfers;
      if (pattern == 1)
        write_field(target, 4, 16'h4000);
      for (int i = 0; i < 3 * LOG_ENTRIES / 2; i++)
        if (pattern == 2)
          write_field(target, 4, 16'($urandom), 16'(1 << (i % 16)));
        else
          add_field(target, 4, 16'(i + 1));
      step(3 * LOG_ENTRIES / 2 + 20);
      if (update_queue.size() != 0)
        fail($sformatf("mergeable updates to one field stalled after %0d of them", update_transfers - accepted));
      dma_release(target, cycle);
      settle();
      expect_hit(target);
    end
    note("merging updates during a fill checked");

    // Send 32 updates during one fill
    set = fresh_set();
    target = qpn_of(16'h1300, set);
    dma_hold_new = 1'b1;
    lookup(target);
    wait_request(target);
    dma_hold_new = 1'b0;
    for (int i = 0; i < 32; i++)
      if (i % 2 == 0)
        write_field(target, 9, 16'($urandom), 16'h00ff);
      else
        add_field(target, 9, 16'($urandom));
    step(80);
    if (update_transfers == 0 || update_queue.size() == 0)
      fail("32 unmergeable updates during one fill did not stall the update port");
    dma_release(target, cycle);
    settle();
    expect_hit(target);
    note("32 updates to one field during one fill checked");

    // Fill the log
    begin
      bit [23:0] filling[$];
      bit [23:0] uncached;
      longint accepted;
      longint start;
      dma_hold_new = 1'b1;
      for (int i = 0; i < FILLS; i++) begin
        filling.push_back(qpn_of(16'h1400 + i, fresh_set()));
        for (int j = 0; j < LOG_ENTRIES / FILLS; j++)
          if (j % 2 == 0)
            write_field(filling[i], 5, 16'($urandom), 16'h0f0f);
          else
            add_field(filling[i], 5, 16'($urandom));
      end
      wait_fill_requests(FILLS);
      step(40);
      dma_hold_new = 1'b0;
      accepted = update_transfers;
      start = cycle + 4;
      write_field(filling[0], 5, 16'($urandom), 16'h00f0, start);
      write_field(filling[1], 5, 16'($urandom), 16'h00f0, start + 1);
      lookup(filling[1], start + 1, -1, 1'b1);
      uncached = qpn_of(16'h1480, fresh_set());
      write_field(uncached, 3, 16'h3333, 16'hffff, start + 2);
      add_field(uncached, 3, 16'h0101, start + 3);
      lookup(uncached, start + 3, -1, 1'b1);
      for (int i = 0; i < 8; i++)
        add_field(filling[i % FILLS], 6, 16'(i + 1), start + 4 + i);
      step(200);
      if (upd_ready !== 1'b0 || update_queue.size() == 0)
        fail($sformatf("update port open with a full log (%0d more accepted)", update_transfers - accepted));
      dma_release_all(cycle);
      settle();
      foreach (filling[i])
        expect_hit(filling[i]);
      expect_hit(uncached);
      note("full log stall checked");
    end

    // Update a fully reserved set
    for (int order = 0; order < 3; order++) begin
      longint start;
      set = fresh_set();
      holders.delete();
      reserve_ways(set, 4, 16'h1500, holders);
      target = qpn_of(16'h1600, set);
      start = cycle + 4;
      case (order)
        0: begin
          write_field(target, 6, 16'haaaa, 16'hffff, start);
          write_field(target, 6, 16'h5555, 16'hffff, start + 1);
        end
        1: begin
          add_field(target, 6, 16'h0003, start);
          write_field(target, 6, 16'h5555, 16'h0ff0, start + 1);
          lookup(target, start + 1, -1, 1'b1);
        end
        default: begin
          write_field(target, 6, 16'h1234, 16'h00ff, start);
          add_field(target, 6, 16'h0100, start + 1);
          add_field(target, 6, 16'h0001, start + 2);
          lookup(target, start + 2, -1, 1'b1);
        end
      endcase
      step(100);
      release_holders(holders);
      expect_hit(target);
    end
    note("updates to a set with every way reserved checked");
    flush_and_compare("install");
    clear_flush();
  endtask

  // Hold fills for five QPNs
  task automatic test_reserved();
    bit [23:0] group[$];
    int set;
    bit [23:0] fifth;
    set = fresh_set();
    for (int i = 0; i < 5; i++)
      group.push_back(qpn_of(16'h2000 + i, set));
    dma_latency_min = 1000;
    dma_latency_max = 1000;
    for (int round = 0; round < 3; round++)
      foreach (group[i]) begin
        lookup(group[i]);
        add_field(group[i], round, 16'(i + 1));
        write_field(group[i], 8 + round, 16'(16'h100 * round + i), 16'h0ff0);
      end
    step(900);
    if (dma_pending.size() != 4)
      fail($sformatf("%0d fills open for five QPNs of one set, expected 4", dma_pending.size()));
    foreach (group[i])
      if (!dma_has(group[i]))
        fifth = group[i];
    if (fill_requests_of(fifth) != 0)
      fail("fifth QPN of a reserved set got a fill before any install");
    dma_latency_min = 8;
    dma_latency_max = 8;
    settle(24, 4000);
    if (fill_requests_of(fifth) == 0)
      fail("fifth QPN of a reserved set never got a fill");
    note("five QPNs of one set completed");

    // Fill the response queue
    rsp_ready_pct = 0;
    begin
      longint accepted;
      accepted = lookup_transfers;
      for (int i = 0; i < 20; i++)
        lookup(i % 3 == 0 ? group[i % 5] : qpn_of(16'h2100 + i, fresh_set()));
      step(400);
      if (lookup_transfers - accepted != RSP_CREDITS)
        fail($sformatf("%0d lookups accepted with rsp_ready low, expected RSP_CREDITS", lookup_transfers - accepted));
      if (lkp_ready !== 1'b0)
        fail("lkp_ready high with every response credit used");
    end
    rsp_ready_pct = 100;
    settle();
    rsp_ready_pct = 60;
    for (int i = 0; i < 60; i++)
      lookup(group[i % 5]);
    settle();
    rsp_ready_pct = 100;
    note("full response queue checked");
    flush_and_compare("reserved");
    clear_flush();
  endtask

  // Wait for every lookup to be answered
  localparam int ANSWER_TIMEOUT = 2000;

  task automatic await_answers(string what, int timeout = ANSWER_TIMEOUT);
    longint start;
    start = cycle;
    while (model.outstanding != 0 || lookup_queue.size() != 0 || lookup_busy) begin
      step();
      if (cycle - start > timeout)
        fail($sformatf("%s: %0d lookups unanswered after %0d more cycles: %s", what, model.outstanding, timeout,
                       describe_in_flight()));
    end
  endtask

  function automatic string accept_cycles(bit [23:0] qpn);
    string text;
    text = "";
    foreach (in_flight[i])
      if (in_flight[i].qpn == qpn) begin
        if (text != "")
          text = {text, ", "};
        text = {text, $sformatf("%0d", in_flight[i].accept_cycle)};
      end
    if (text == "")
      text = "none";
    return text;
  endfunction

  // Replay two waiters through the install of their own fill (Protocol models, section Freeze mutant)
  // A fill beat four cycles after its host_rq starts the install in the cycle in which the first waiter is
  // replayed. The other delays repeat the case in case a change of the RTL moves it by a cycle or two.
  localparam int WAITER_FILL_DELAYS[6] = '{4, 1, 2, 3, 5, 6};

  task automatic waiter_round(bit [23:0] other, int delay, int round);
    bit [23:0] holders[$];
    bit [23:0] waiter;
    int set;
    longint accepted;
    longint updates_before;
    longint start;
    longint request_at;
    longint beat_at;

    // Fill the response queue with hits on another set
    expect_hit(other);
    rsp_ready_pct = 0;
    accepted = lookup_transfers;
    start = cycle;
    for (int i = 0; i < 5; i++)
      lookup(other);
    step(40);
    if (lookup_transfers - accepted != 5 || rsp_valid !== 1'b1 || rsp_qpn !== other)
      fail($sformatf("five lookups of cached QPN %06h with rsp_ready low: %0d accepted, rsp_valid %b",
                     other, lookup_transfers - accepted, rsp_valid));
    note($sformatf("delay %0d, step 1: rsp_ready low from cycle %0d, lookups of QPN %06h accepted at cycles %s",
                   delay, start + 1, other, accept_cycles(other)));

    // Reserve every way of one set with updates to uncached QPNs
    set = fresh_set();
    dma_hold_new = 1'b1;
    for (int i = 0; i < 4; i++) begin
      holders.push_back(qpn_of(16'h3500 + 16'(4 * round + i), set));
      write_field(holders[i], i, 16'h1111 * 16'(i + 1));
    end
    wait_fill_requests(4);
    step(8);
    foreach (holders[i])
      if (!dma_has(holders[i]))
        fail($sformatf("no fill request for QPN %06h of set %02h", holders[i], set));
    note($sformatf("delay %0d, step 2: fills of set %02h held for QPNs %06h, %06h, %06h, %06h, requested at cycles %0d to %0d",
                   delay, set, holders[0], holders[1], holders[2], holders[3], fill_request_cycle[holders[0]],
                   fill_request_cycle[holders[3]]));

    // Look up a fifth QPN of the set twice, then update it three times
    waiter = qpn_of(16'h3600 + 16'(round), set);
    updates_before = update_transfers;
    start = cycle + 2;
    lookup(waiter, start);
    lookup(waiter, start + 1);
    write_field(waiter, 4, 16'h4444, 16'hffff, start + 2);
    add_field(waiter, 4, 16'h0001, start + 3);
    write_field(waiter, 5, 16'h5555, 16'hffff, start + 4);
    step(60);
    if (model.waiting_lookups(waiter) != 2)
      fail($sformatf("%0d lookups of QPN %06h waiting, expected 2", model.waiting_lookups(waiter), waiter));
    if (fill_requests_of(waiter) != 0)
      fail($sformatf("QPN %06h got a fill while every way of its set was reserved", waiter));
    note($sformatf("delay %0d, step 3: lookups of QPN %06h accepted at cycles %s, %0d of 3 updates to it accepted, no fill request",
                   delay, waiter, accept_cycles(waiter), update_transfers - updates_before));

    // Return the first two fills, and the waiter's fill a fixed delay after its request
    dma_hold_new = 1'b0;
    dma_latency_min = delay;
    dma_latency_max = delay;
    start = cycle;
    dma_release(holders[0], start);
    dma_release(holders[1], start);
    wait_request(waiter, 400);
    request_at = fill_request_cycle[waiter];
    while (dma_has(waiter) || fill_beat_busy)
      step();
    beat_at = set_beat_cycle[set];
    note($sformatf("delay %0d, step 4: beats of QPNs %06h and %06h from cycle %0d, host_rq of QPN %06h at cycle %0d",
                   delay, holders[0], holders[1], start + 1, waiter, request_at));
    if (beat_at - request_at != delay)
      fail($sformatf("fill beat of QPN %06h %0d cycles after its request, expected %0d", waiter,
                     beat_at - request_at, delay));

    // Return the other two fills later
    step(40);
    dma_latency_min = 8;
    dma_latency_max = 8;
    dma_release(holders[2], cycle);
    dma_release(holders[3], cycle);
    step(40);
    if (dma_pending.size() != 0)
      fail($sformatf("%0d fills still open after every fill of set %02h was returned", dma_pending.size(), set));
    note($sformatf("delay %0d, step 5: beat of QPN %06h at cycle %0d, beats of QPNs %06h and %06h by cycle %0d",
                   delay, waiter, beat_at, holders[2], holders[3], set_beat_cycle[set]));

    // Drain the response queue
    start = cycle;
    rsp_ready_pct = 100;
    step(100);
    note($sformatf("delay %0d, step 6: rsp_ready high from cycle %0d, QPN %06h answered at cycle %0d, its lookups in flight accepted at %s",
                   delay, start + 1, waiter, response_cycle.exists(waiter) ? response_cycle[waiter] : -1,
                   accept_cycles(waiter)));

    // Look up the waiter once its set has settled, which the wait bound then covers
    while (cycle <= set_beat_cycle[set] + INSTALL_MARGIN)
      step();
    lookup(waiter);
    await_answers($sformatf("waiter_replay delay %0d", delay));
    note($sformatf("delay %0d: every lookup of QPN %06h answered, the last at cycle %0d", delay, waiter,
                   response_cycle[waiter]));
    expect_hit(waiter);
  endtask

  task automatic test_waiter_replay();
    bit [23:0] other;
    other = qpn_of(16'h3400, fresh_set());
    lookup(other);
    settle();
    foreach (WAITER_FILL_DELAYS[i])
      waiter_round(other, WAITER_FILL_DELAYS[i], i);
    flush_and_compare("waiter_replay");
    clear_flush();
  endtask

  // Check doorbells and prefetch
  task automatic test_prefetch();
    bit [23:0] qpn;
    bit [23:0] hog;
    bit [31:0] value;
    reg_expect(8'h01, 32'h2, "CONTROL after reset");

    // Prefetch, then hit
    qpn = qpn_of(16'h3000, fresh_set());
    doorbell(qpn);
    settle();
    if (fill_requests_of(qpn) != 1)
      fail("doorbell did not start one fill");
    expect_hit(qpn);
    doorbell(qpn);
    settle();
    if (fill_requests_of(qpn) != 1)
      fail("doorbell of a cached QPN started a fill");

    // Repeat one doorbell
    qpn = qpn_of(16'h3001, fresh_set());
    for (int i = 0; i < 4; i++)
      doorbell(qpn);
    settle();
    if (fill_requests_of(qpn) != 1)
      fail($sformatf("four doorbells gave %0d fills", fill_requests_of(qpn)));
    expect_hit(qpn);

    // Ring a doorbell during an open fill
    qpn = qpn_of(16'h3002, fresh_set());
    dma_hold_new = 1'b1;
    lookup(qpn);
    wait_request(qpn);
    dma_hold_new = 1'b0;
    doorbell(qpn);
    step(40);
    dma_release(qpn, cycle);
    settle();
    if (fill_requests_of(qpn) != 1)
      fail("doorbell during an open fill started a second fill");

    // Race prefetch and lookup
    for (int offset = -3; offset <= 3; offset++) begin
      longint start;
      qpn = qpn_of(16'h3100 + offset + 3, fresh_set());
      start = cycle + 4;
      doorbell(qpn, start);
      lookup(qpn, start + offset);
      settle();
      if (fill_requests_of(qpn) != 1)
        fail($sformatf("doorbell and lookup %0d cycles apart gave %0d fills", offset, fill_requests_of(qpn)));
    end

    // Overflow the doorbell queue while updates hold copy B
    hog = qpn_of(16'h0001, 8'h10);
    lookup(hog);
    settle();
    reg_expect(8'h05, 32'h0, "DBL_DROPPED at start");
    begin
      bit [23:0] burst[$];
      longint start;
      int requested;
      int dropped;
      longint stalls_before;
      stalls_before = doorbell_stalls;
      start = cycle + 4;
      for (int i = 0; i < 200; i++)
        add_field(hog, i % 16, 16'h1, start + i);
      for (int i = 0; i < 40; i++) begin
        burst.push_back(qpn_of(16'h3200 + i, fresh_set()));
        doorbell(burst[i], start + 20 + i);
      end
      settle();
      reg_read(8'h05, value);
      dropped = int'(value);
      requested = 0;
      foreach (burst[i]) begin
        requested += fill_requests_of(burst[i]);
        if (i >= 19 && fill_requests_of(burst[i]) != 0)
          fail($sformatf("doorbell %0d of a full queue started a fill", i));
      end
      note($sformatf("40 doorbells: %0d dropped, %0d fills, %0d stalled cycles", dropped, requested,
                     doorbell_stalls - stalls_before));
      if (dropped < 40 - 19 || dropped > 40 - 16 || requested + dropped > 40)
        fail($sformatf("DBL_DROPPED %0d with %0d fills for 40 doorbells at a 16-entry queue", dropped, requested));
      reg_write(8'h05, 32'h0);
      reg_expect(8'h05, 32'h0, "DBL_DROPPED after clearing");
    end

    // Discard queued doorbells on FLUSH
    begin
      bit [23:0] queued[$];
      bit [31:0] status;
      longint start;
      start = cycle + 4;
      for (int i = 0; i < 800; i++)
        add_field(hog, i % 16, 16'h1, start + i);
      for (int i = 0; i < 12; i++) begin
        queued.push_back(qpn_of(16'h3400 + i, fresh_set()));
        doorbell(queued[i], start + 20 + i);
      end
      step(60);
      reg_write(8'h01, 32'h3);
      ports_closed_expected = 1'b1;
      drop_requests();
      for (int i = 0; ; i++) begin
        reg_read(8'h02, status);
        if (status[0])
          break;
        if (i > 100)
          fail("FLUSH_DONE not set with doorbells queued");
      end
      clear_flush();
      settle();
      foreach (queued[i])
        if (fill_requests_of(queued[i]) != 0)
          fail($sformatf("doorbell %0d queued before FLUSH started a fill", i));
      reg_expect(8'h05, 32'h0, "DBL_DROPPED after FLUSH discarded doorbells");
    end

    // Filter repeats among the last 16 checks
    begin
      bit [23:0] holders[$];
      bit [23:0] evictor;
      int set;
      set = fresh_set();
      qpn = qpn_of(16'h3500, set);
      doorbell(qpn);
      settle();
      reserve_ways(set, 3, 16'h3510, holders);
      evictor = qpn_of(16'h3520, set);
      lookup(evictor);
      settle();
      release_holders(holders);
      doorbell(qpn);
      settle();
      if (fill_requests_of(qpn) != 1)
        fail("repeated doorbell of an evicted QPN passed the filter");
      for (int i = 0; i < 16; i++) begin
        doorbell(qpn_of(16'h3530 + i, fresh_set()));
        settle();
        if (i == 14) begin
          doorbell(qpn);
          settle();
          if (fill_requests_of(qpn) != 1)
            fail("doorbell passed the filter after 15 other checks");
        end
      end
      doorbell(qpn);
      settle();
      if (fill_requests_of(qpn) != 2)
        fail("doorbell stayed filtered after 16 other checks");
    end

    // Filter each of the last 16 checks
    begin
      bit [23:0] holders[$];
      bit [23:0] checked[$];
      bit [23:0] newcomer;

      // Hold every fill, so each check is dropped and its context stays uncached
      dma_hold_new = 1'b1;
      for (int i = 0; i < FILLS; i++) begin
        holders.push_back(qpn_of(16'h3700 + i, fresh_set()));
        lookup(holders[i]);
        wait_request(holders[i]);
      end
      dma_hold_new = 1'b0;

      // Check 16 QPNs with no free fill
      for (int i = 0; i < 16; i++) begin
        checked.push_back(qpn_of(16'h3710 + i, fresh_set()));
        doorbell(checked[i]);
      end
      settle();
      foreach (checked[i])
        if (fill_requests_of(checked[i]) != 0)
          fail($sformatf("doorbell %0d started a fill while every fill was open", i));
      release_holders(holders);

      // Ring all 16 again, which must be dropped as repeats
      foreach (checked[i])
        doorbell(checked[i]);
      settle();
      foreach (checked[i])
        if (fill_requests_of(checked[i]) != 0)
          fail($sformatf("repeat of check %0d of the last 16 passed the filter", i));
      note("repeats of the last 16 checks filtered");

      // Push the oldest out with one more check
      newcomer = qpn_of(16'h3720, fresh_set());
      doorbell(newcomer);
      settle();
      doorbell(checked[0]);
      settle();
      if (fill_requests_of(newcomer) != 1 || fill_requests_of(checked[0]) != 1)
        fail($sformatf("after one more check, %0d fills for the new QPN and %0d for the oldest, expected 1 each",
                       fill_requests_of(newcomer), fill_requests_of(checked[0])));
    end

    // Discard doorbells without PREFETCH_EN
    reg_write(8'h01, 32'h0);
    qpn = qpn_of(16'h3300, fresh_set());
    doorbell(qpn);
    settle(200);
    if (fill_requests_of(qpn) != 0)
      fail("doorbell started a fill with PREFETCH_EN clear");
    reg_write(8'h01, 32'h2);
    doorbell(qpn);
    settle();
    if (fill_requests_of(qpn) != 1)
      fail("doorbell after setting PREFETCH_EN again started no fill");
    expect_hit(qpn);
    flush_and_compare("prefetch");
    clear_flush();
  endtask

  // Reset the core in mid-traffic
  task automatic test_core_reset();
    bit [23:0] cached[$];
    bit [31:0] value;
    bit error;
    for (int i = 0; i < 8; i++)
      cached.push_back(qpn_of(16'h4000 + i, fresh_set()));
    foreach (cached[i])
      lookup(cached[i]);
    settle();
    foreach (cached[i])
      dirty_fields(cached[i], 6);
    settle();

    // Start fills, spills and log entries
    host_wr_ready_pct = 50;
    dma_latency_min = 20;
    dma_latency_max = 60;
    for (int i = 0; i < 200; i++) begin
      bit [23:0] target;
      target = chance(50) ? cached[random_range(0, 7)] : qpn_of(16'h4100 + random_range(0, 40), random_range(0, 15));
      lookup(target, cycle + 2 + i);
      add_field(chance(50) ? cached[random_range(0, 7)] : target, random_range(0, 15), 16'($urandom), cycle + 2 + i);
    end
    step(120);
    if (dma_pending.size() == 0 || model.outstanding == 0)
      note("reset taken with no fill or lookup in flight");
    core_reset_request = 1'b1;
    step(20);
    reg_access(1'b0, 8'h00, 32'h0, value, error);
    if (!error || value != 32'h0)
      fail($sformatf("register read during core reset gave error %b data %08h", error, value));
    reg_access(1'b1, 8'h01, 32'h0, value, error);
    if (!error || value != 32'h0)
      fail($sformatf("register write during core reset gave error %b data %08h", error, value));
    step(20);
    host_wr_ready_pct = 100;
    dma_latency_min = 8;
    dma_latency_max = 8;

    // Access every port right after reset
    begin
      fill_item_t bogus;
      bogus.qpn = 24'habcdef;
      bogus.fill = 4'd0;
      bogus.desc = {16'h0, 16'h0, 4'h0, 4'd0, 24'habcdef};
      bogus.data = '0;
      bogus_beats.push_back(bogus);
    end
    lookup(cached[0]);
    write_field(cached[1], 4, 16'h4444);
    doorbell(cached[2]);
    core_reset_request = 1'b0;
    settle();
    if (fill_requests_of(cached[0]) == 0 || fill_request_cycle[cached[0]] < core_rise_cycle)
      fail("lookup of a QPN cached before the core reset did not miss");
    if (fill_request_cycle[cached[1]] < core_rise_cycle || fill_request_cycle[cached[2]] < core_rise_cycle)
      fail("update or doorbell after the core reset started no fill");
    reg_expect(8'h00, 32'h52435458, "ID after core reset");
    reg_expect(8'h01, 32'h2, "CONTROL after core reset");
    reg_expect(8'h06, 32'h1, "FILL_ERRORS after a stray beat at the end of reset");

    // Cut register reads by resets
    for (int delay = 0; delay < 16; delay += 3) begin
      longint frames;
      frames = ring_frames_in;
      reg_send(1'b0, 8'h00, 32'h0);
      while (ring_frames_in == frames)
        @(posedge ring_clk);
      step(delay);
      core_reset_request = 1'b1;
      step(6);
      core_reset_request = 1'b0;
      reg_receive(1'b0, 8'h00, value, error);
      if (!((error && value == 32'h0) || (!error && value == 32'h52435458)))
        fail($sformatf("read cut by a core reset %0d cycles after its last byte gave error %b data %08h",
                       delay, error, value));
      wait_ports_ready();
    end
    note("register reads cut by core resets checked");
    foreach (cached[i])
      lookup(cached[i]);
    settle();
    foreach (cached[i])
      expect_hit(cached[i]);

    // Reset during a stalled flush
    foreach (cached[i])
      dirty_fields(cached[i], 3);
    settle();
    host_wr_ready_pct = 0;
    reg_write(8'h01, 32'h3);
    step(100);
    if (host_wr_valid !== 1'b1)
      fail("no spill waiting before the second core reset");
    core_reset(6);
    host_wr_ready_pct = 100;
    wait_ports_ready();
    reg_expect(8'h02, 32'h0, "STATUS after core reset during flush");
    foreach (cached[i])
      lookup(cached[i]);
    settle();
    flush_and_compare("core reset");
    clear_flush();
    check_test_mode();
  endtask

  // Sample every output for the test-mode check
  typedef struct packed {
    logic lkp_ready;
    logic upd_ready;
    logic dbl_ready;
    logic rsp_valid;
    logic [287:0] response;
    logic host_rq_valid;
    logic [63:0] host_rq_desc;
    logic host_rd_ready;
    logic host_wr_valid;
    logic [319:0] spill;
    logic ring_in_ready;
    logic ring_out_valid;
    logic [7:0] ring_out_data;
    logic [543:0] passthrough;
    logic [15:0] scan_out;
  } outputs_t;

  function automatic outputs_t sample_outputs();
    outputs_t now;
    now.lkp_ready = lkp_ready;
    now.upd_ready = upd_ready;
    now.dbl_ready = dbl_ready;
    now.rsp_valid = rsp_valid;
    now.response = {rsp_data, rsp_qpn, rsp_opcode};
    now.host_rq_valid = host_rq_valid;
    now.host_rq_desc = host_rq_desc;
    now.host_rd_ready = host_rd_ready;
    now.host_wr_valid = host_wr_valid;
    now.spill = {host_wr_desc, host_wr_data};
    now.ring_in_ready = ring_in_ready;
    now.ring_out_valid = ring_out_valid;
    now.ring_out_data = ring_out_data;
    now.passthrough = {ptb_out_ctrl, ptb_out_data};
    now.scan_out = scan_out;
    return now;
  endfunction

  function automatic string changed_outputs(outputs_t snapshot);
    outputs_t now;
    string names;
    now = sample_outputs();
    names = "";
    if (now.lkp_ready !== snapshot.lkp_ready) names = {names, " lkp_ready"};
    if (now.upd_ready !== snapshot.upd_ready) names = {names, " upd_ready"};
    if (now.dbl_ready !== snapshot.dbl_ready) names = {names, " dbl_ready"};
    if (now.rsp_valid !== snapshot.rsp_valid) names = {names, " rsp_valid"};
    if (now.response !== snapshot.response) names = {names, " rsp_data/qpn/opcode"};
    if (now.host_rq_valid !== snapshot.host_rq_valid) names = {names, " host_rq_valid"};
    if (now.host_rq_desc !== snapshot.host_rq_desc) names = {names, " host_rq_desc"};
    if (now.host_rd_ready !== snapshot.host_rd_ready) names = {names, " host_rd_ready"};
    if (now.host_wr_valid !== snapshot.host_wr_valid) names = {names, " host_wr_valid"};
    if (now.spill !== snapshot.spill) names = {names, " host_wr_desc/data"};
    if (now.ring_in_ready !== snapshot.ring_in_ready) names = {names, " ring_in_ready"};
    if (now.ring_out_valid !== snapshot.ring_out_valid) names = {names, " ring_out_valid"};
    if (now.ring_out_data !== snapshot.ring_out_data) names = {names, " ring_out_data"};
    if (now.passthrough !== snapshot.passthrough) names = {names, " ptb_out"};
    if (now.scan_out !== snapshot.scan_out) names = {names, " scan_out"};
    return names;
  endfunction

  // Offer a transfer on every input port
  function automatic void drive_every_input();
    lkp_valid = 1'b1;
    lkp_qpn = 24'($urandom);
    lkp_opcode = 8'($urandom);
    upd_valid = 1'b1;
    upd_data = {$urandom, $urandom};
    dbl_valid = 1'b1;
    dbl_data = $urandom;
    host_rd_valid = 1'b1;
    host_rd_desc = {$urandom, $urandom};
    host_rd_data = random_beat();
    rsp_ready = 1'b1;
    host_rq_ready = 1'b1;
    host_wr_ready = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = 8'($urandom);
    ring_out_ready = 1'b1;
    for (int i = 0; i < 16; i++)
      ptb_in_data[32*i +: 32] = $urandom;
    ptb_in_ctrl = $urandom | 32'h1;
  endfunction

  function automatic void idle_inputs();
    lkp_valid = 1'b0;
    upd_valid = 1'b0;
    dbl_valid = 1'b0;
    host_rd_valid = 1'b0;
    rsp_ready = 1'b0;
    host_rq_ready = 1'b0;
    host_wr_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_out_ready = 1'b0;
  endfunction

  // Run the shift clocks as the tester does, each rising 1.25 ns after the one before, and end with all low
  localparam realtime SHIFT_QUARTER = 1.25;

  task automatic shift_rounds(int count);
    logic [3:0] clocks;
    clocks = 4'b0000;
    for (int quarter = 0; quarter < 4 * count + 2; quarter++) begin
      if (quarter < 4 * count)
        clocks[quarter % 4] = 1'b1;
      clocks[(quarter + 2) % 4] = 1'b0;
      {shift_clk3, shift_clk2, shift_clk1, shift_clk0} = clocks;
      #(SHIFT_QUARTER);
    end
  endtask

  // Clock the block from the shift clocks alone
  task automatic check_test_mode();
    outputs_t snapshot;
    bit [23:0] warm;
    bit [23:0] holders[$];
    int set;
    logic [543:0] through;
    string changed;
    string still_set;

    // Leave a response, a fill request and an update to retry waiting
    // The parked update keeps new updates from issuing, so an edge on the update side would fill its skid buffer.
    warm = qpn_of(16'h4800, fresh_set());
    lookup(warm);
    settle();
    set = fresh_set();
    reserve_ways(set, 3, 16'h4810, holders);
    host_rq_ready_pct = 0;
    lookup(qpn_of(16'h4813, set));
    step(20);
    write_field(qpn_of(16'h4814, set), 3, 16'h3333);
    rsp_ready_pct = 0;
    lookup(warm);
    step(40);
    if (rsp_valid !== 1'b1 || host_rq_valid !== 1'b1 || upd_ready !== 1'b1 || update_queue.size() != 0)
      fail("no response, fill request or parked update waiting before test mode");

    // Stop the port models and raise test_mode while core_clk is low
    ports_paused = 1'b1;
    @(negedge core_clk);
    test_mode = 1'b1;
    note("test_mode raised with core_clk and ring_clk running");

    // Offer every transfer while only core_clk and ring_clk run
    snapshot = sample_outputs();
    repeat (40) begin
      drive_every_input();
      @(negedge core_clk);
      changed = changed_outputs(snapshot);
      if (changed != "")
        fail($sformatf("outputs moved in test mode with the shift clocks stopped:%s", changed));
    end

    // Move pass-through data on two rounds of the shift clocks
    idle_inputs();
    for (int i = 0; i < 17; i++)
      through[32*i +: 32] = $urandom;
    through[512] = 1'b1;
    {ptb_in_ctrl, ptb_in_data} = through;
    shift_rounds(2);
    if ({ptb_out_ctrl, ptb_out_data} !== through)
      fail($sformatf("pass-through ctrl %08h after two rounds of the shift clocks, expected %08h", ptb_out_ctrl,
                     through[543:512]));
    note("pass-through moved on the shift clocks");

    // Assert both resets while only core_clk and ring_clk run
    if (lkp_ready !== 1'b1 || upd_ready !== 1'b1 || dbl_ready !== 1'b1 || host_rd_ready !== 1'b1 ||
        ring_in_ready !== 1'b1 || rsp_valid !== 1'b1 || host_rq_valid !== 1'b1)
      fail($sformatf("ports not as left before the resets (ready lkp %b upd %b dbl %b host_rd %b ring_in %b, valid rsp %b host_rq %b)",
                     lkp_ready, upd_ready, dbl_ready, host_rd_ready, ring_in_ready, rsp_valid, host_rq_valid));
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    snapshot = sample_outputs();
    repeat (40) begin
      drive_every_input();
      @(negedge core_clk);
      changed = changed_outputs(snapshot);
      if (changed != "")
        fail($sformatf("outputs moved in reset in test mode with the shift clocks stopped:%s", changed));
    end

    // Take both resets on six rounds of the shift clocks
    idle_inputs();
    shift_rounds(6);
    still_set = "";
    if (lkp_ready !== 1'b0) still_set = {still_set, " lkp_ready"};
    if (upd_ready !== 1'b0) still_set = {still_set, " upd_ready"};
    if (dbl_ready !== 1'b0) still_set = {still_set, " dbl_ready"};
    if (host_rd_ready !== 1'b0) still_set = {still_set, " host_rd_ready"};
    if (rsp_valid !== 1'b0) still_set = {still_set, " rsp_valid"};
    if (host_rq_valid !== 1'b0) still_set = {still_set, " host_rq_valid"};
    if (host_wr_valid !== 1'b0) still_set = {still_set, " host_wr_valid"};
    if (ptb_out_ctrl[0] !== 1'b0) still_set = {still_set, " ptb_out_ctrl[0]"};
    if (ring_in_ready !== 1'b0) still_set = {still_set, " ring_in_ready"};
    if (ring_out_valid !== 1'b0) still_set = {still_set, " ring_out_valid"};
    if (still_set != "")
      fail($sformatf("not reset after six rounds of the shift clocks in test mode:%s", still_set));
    note("both resets taken on the shift clocks");

    // Return to func with both resets held, then start again
    @(negedge core_clk);
    test_mode = 1'b0;
    core_reset_request = 1'b1;
    ring_reset_request = 1'b1;
    forget_core_state();
    forget_ring_state();
    rsp_ready_pct = 100;
    host_rq_ready_pct = 100;
    @(posedge core_clk);
    ports_paused = 1'b0;
    start_run();
    reg_expect(8'h00, 32'h52435458, "ID after test mode");
    expect_miss(warm);
    expect_hit(warm);
    note("func mode again after test mode");
  endtask

  // Reset the ring mid-access
  task automatic test_ring_reset();
    bit [31:0] value;
    bit error;
    bit [23:0] cached[$];
    longint start;
    for (int i = 0; i < 6; i++)
      cached.push_back(qpn_of(16'h5000 + i, 4 * i));
    foreach (cached[i])
      lookup(cached[i]);
    settle();

    // Read reset values and errors
    reg_expect(8'h00, 32'h52435458, "ID");
    reg_expect(8'h01, 32'h2, "CONTROL");
    reg_expect(8'h02, 32'h0, "STATUS");
    reg_expect(8'h05, 32'h0, "DBL_DROPPED");
    reg_expect(8'h06, 32'h0, "FILL_ERRORS");
    reg_access(1'b0, 8'h47, 32'h0, value, error);
    if (!error || value != 32'h0)
      fail($sformatf("read of an unknown address gave error %b data %08h", error, value));
    reg_access(1'b1, 8'h47, 32'h1234_5678, value, error);
    if (!error)
      fail("write of an unknown address gave no error");
    reg_write(8'h00, 32'h0bad_0001);
    reg_write(8'h02, 32'h0000_000f);
    reg_write(8'h04, 32'h0000_0fff);
    reg_expect(8'h00, 32'h52435458, "ID after a write");
    reg_expect(8'h02, 32'h0, "STATUS after a write");
    reg_expect(8'h04, 32'h0, "BIST_FAILS after a write");
    reg_expect(8'h03, 32'h0, "BIST_START read");
    reg_write(8'h01, 32'h0);
    reg_expect(8'h01, 32'h0, "CONTROL after clearing PREFETCH_EN");
    reg_write(8'h01, 32'h2);

    // Forward frames for other nodes
    begin
      ring_expect_t expected;
      for (int hops = 1; hops < 32; hops += 10) begin
        bit [47:0] frame;
        frame = make_frame({1'b0, 1'b1, 1'b0, 5'(hops)}, 8'($urandom), $urandom);
        expected.forwarded = 1'b1;
        expected.frame = frame;
        expected.frame[4:0] = 5'(hops - 1);
        ring_expect.push_back(expected);
        ring_send(frame);
        frame = make_frame({1'b1, 1'b0, 1'b1, 5'(0)}, 8'($urandom), $urandom);
        expected.frame = frame;
        ring_expect.push_back(expected);
        ring_send(frame);
      end
      ring_out_ready_pct = 40;
      reg_expect(8'h00, 32'h52435458, "ID behind forwarded frames");
      ring_out_ready_pct = 100;
    end

    // Keep lookups running
    start = cycle + 4;
    for (int i = 0; i < 3000; i++) begin
      lookup(cached[i % cached.size()], start + i);
      if (i % 3 == 0)
        add_field(cached[(i + 1) % cached.size()], i % 16, 16'h1, start + i);
    end

    // Reset during request bytes
    ring_send(make_frame(8'h40, 8'h01, 32'h2));
    repeat (3) @(posedge ring_clk);
    ring_reset_request = 1'b1;
    repeat (6) @(posedge ring_clk);
    ring_reset_request = 1'b0;
    reg_access(1'b0, 8'h00, 32'h0, value, error, ring_cycle + 1);
    if (error || value != 32'h52435458)
      fail($sformatf("first access after ring reset read %08h error %b", value, error));
    note("reset during a request checked");

    // Reset during response bytes
    ring_out_ready_pct = 0;
    ring_send(make_frame(8'h00, 8'h00, 32'h0));
    begin
      ring_expect_t expected;
      expected.forwarded = 1'b0;
      ring_expect.push_back(expected);
    end
    repeat (40) @(posedge ring_clk);
    if (ring_out_valid !== 1'b1)
      fail("no ring response waiting");
    ring_out_ready_pct = 100;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_reset_request = 1'b1;
    repeat (6) @(posedge ring_clk);
    ring_reset_request = 1'b0;
    ring_responses.delete();
    reg_access(1'b0, 8'h01, 32'h0, value, error, ring_cycle + 1);
    if (error || value != 32'h2)
      fail($sformatf("first access after second ring reset read %08h error %b", value, error));
    reg_write(8'h01, 32'h2);
    note("reset during a response checked");
    settle();
    foreach (cached[i])
      expect_hit(cached[i]);
  endtask

  // Flush with work in flight
  task automatic test_flush();
    bit [23:0] cached[$];
    bit [23:0] filling[$];
    bit [31:0] status;
    for (int i = 0; i < 12; i++)
      cached.push_back(qpn_of(16'h6000 + i, fresh_set()));
    foreach (cached[i])
      lookup(cached[i]);
    settle();
    foreach (cached[i])
      dirty_fields(cached[i], i + 1);
    settle();

    // Hold host_wr during a flush
    host_wr_ready_pct = 0;
    reg_write(8'h01, 32'h3);
    ports_closed_expected = 1'b1;
    for (int i = 0; i < 3; i++) begin
      reg_read(8'h02, status);
      if (status[0])
        fail("FLUSH_DONE set while dirty contexts wait for host_wr");
    end
    host_wr_ready_pct = 100;
    flush_and_compare("flush with host_wr held");
    clear_flush();
    foreach (cached[i])
      dirty_fields(cached[i], 2);
    settle();

    // Open fills with logged updates
    dma_hold_new = 1'b1;
    for (int i = 0; i < 4; i++) begin
      filling.push_back(qpn_of(16'h6100 + i, fresh_set()));
      for (int j = 0; j < 4; j++)
        add_field(filling[i], j * 3, 16'(j + 1));
    end
    wait_fill_requests(4);
    dma_hold_new = 1'b0;
    for (int i = 0; i < 400; i++) begin
      lookup(cached[i % 12], cycle + 2 + i);
      add_field(cached[(i * 7) % 12], i % 16, 16'h1, cycle + 2 + i);
    end
    step(20);
    reg_write(8'h01, 32'h3);
    ports_closed_expected = 1'b1;
    drop_requests();
    step(100);
    reg_read(8'h02, status);
    if (status[0])
      fail("FLUSH_DONE with fills in flight");
    dma_release_all(cycle);
    for (int i = 0; ; i++) begin
      reg_read(8'h02, status);
      if (status[0])
        break;
      if (i > 400)
        fail("FLUSH_DONE not set");
    end
    begin
      string error;
      error = model.compare_memory();
      if (error != "")
        fail($sformatf("at FLUSH_DONE, %s", error));
      if (model.outstanding != 0 || dma_pending.size() != 0)
        fail("FLUSH_DONE with requests in flight");
    end

    // Reset right after FLUSH_DONE
    core_reset_request = 1'b1;
    ports_closed_expected = 1'b0;
    step(8);
    core_reset_request = 1'b0;
    wait_ports_ready();
    note("core reset after FLUSH_DONE");
    foreach (cached[i])
      expect_miss(cached[i]);
    foreach (filling[i])
      expect_miss(filling[i]);

    // Flush clean contexts
    begin
      longint spills_before;
      spills_before = spill_transfers;
      flush_and_compare("clean flush");
      if (spill_transfers != spills_before)
        fail("flush of clean contexts wrote back");
      clear_flush();
    end
    foreach (cached[i])
      expect_hit(cached[i]);
    flush_and_compare("flush");
    run_bist("flush");
    foreach (cached[i])
      expect_miss(cached[i]);
  endtask

  // Name the macro that the SRAM models fault, in the order of BIST_FAILS
  string macro_names[12] = '{"tag_a0", "tag_a1", "tag_b0", "tag_b1", "store_c0_h0", "store_c0_h1", "store_c1_h0",
                             "store_c1_h1", "store_c2_h0", "store_c2_h1", "store_c3_h0", "store_c3_h1"};

  function automatic bit [11:0] expected_bist_fails();
    string name;
    if (!$value$plusargs("sram_fault=%s", name))
      return '0;
    foreach (macro_names[i])
      if (macro_names[i] == name)
        return 12'(1 << i);
    fail($sformatf("sram_fault names no macro: %s", name));
    return '0;
  endfunction

  // Run memory BIST from FLUSH_DONE and open the ports again
  task automatic run_bist(string what);
    bit [31:0] value;
    bit [31:0] status;
    bit [11:0] expected;
    bit error;
    longint sent;
    longint started;
    expected = expected_bist_fails();
    sent = cycle;
    reg_write(8'h03, 32'h1);
    started = cycle;
    known_cached.delete();
    reg_access(1'b1, 8'h03, 32'h1, value, error);
    if (!error)
      fail("BIST_START while BIST_BUSY got no error");
    for (int i = 0; ; i++) begin
      reg_read(8'h02, status);
      if (status[2])
        break;
      if (status[1] !== 1'b1)
        fail($sformatf("STATUS %08h during BIST, expected BIST_BUSY", status));
      if (cycle > started + BIST_CYCLES + 400)
        fail("BIST_DONE not set");
    end
    if (cycle - sent < BIST_CYCLES)
      fail($sformatf("BIST_DONE seen %0d cycles after BIST_START was sent, a run takes %0d", cycle - sent,
                     BIST_CYCLES));
    note($sformatf("%s: BIST_DONE seen %0d cycles after BIST_START", what, cycle - sent));
    if (status[3:1] != {|expected, 2'b10})
      fail($sformatf("STATUS %08h at the end of BIST, expected BIST_FAIL %b", status, |expected));
    reg_expect(8'h04, {20'h0, expected}, "BIST_FAILS");
    note($sformatf("%s: BIST_FAILS %03h as expected", what, expected));
    step(50);
    ports_closed_expected = 1'b0;
    reg_write(8'h01, 32'h2);
    wait_ports_ready(200);
  endtask

  // Run memory BIST
  task automatic test_bist();
    bit [23:0] cached[$];
    bit [31:0] value;
    bit error;
    for (int i = 0; i < 8; i++)
      cached.push_back(qpn_of(16'h7000 + i, fresh_set()));
    foreach (cached[i])
      lookup(cached[i]);
    settle();
    foreach (cached[i])
      dirty_fields(cached[i], 2 * i);
    settle();

    // Refuse BIST_START without FLUSH_DONE
    reg_access(1'b1, 8'h03, 32'h1, value, error);
    if (!error)
      fail("BIST_START without FLUSH_DONE got no error");
    step(20);
    reg_expect(8'h02, 32'h0, "STATUS after a refused BIST_START");
    foreach (cached[i])
      expect_hit(cached[i]);

    flush_and_compare("bist");
    run_bist("bist");
    foreach (cached[i])
      expect_miss(cached[i]);
    foreach (cached[i])
      expect_hit(cached[i]);
    flush_and_compare("after bist");
    clear_flush();
  endtask

  // Run random traffic
  task automatic test_random();
    bit [23:0] pool[$];
    int stray_beats;
    int cycles;
    int seed_sets[6];
    bit [31:0] value;
    for (int i = 0; i < 6; i++)
      seed_sets[i] = random_range(0, 255);
    for (int i = 0; i < 30; i++)
      pool.push_back(qpn_of(random_range(0, 7), seed_sets[i % 6]));
    for (int i = 0; i < 8; i++)
      pool.push_back(qpn_of(16'h8000 + i, random_range(0, 255)));
    rsp_ready_pct = random_range(50, 100);
    host_rq_ready_pct = random_range(40, 100);
    host_wr_ready_pct = random_range(40, 100);
    ring_out_ready_pct = random_range(50, 100);
    dma_latency_min = 1;
    dma_latency_max = random_range(10, 80);
    dma_random_order = 1'b1;
    dma_garbage = 1'b1;
    note($sformatf("rsp %0d%% host_rq %0d%% host_wr %0d%% fill latency 1 to %0d", rsp_ready_pct,
                   host_rq_ready_pct, host_wr_ready_pct, dma_latency_max));
    cycles = 30000;
    for (int block = 0; block < cycles / 500; block++) begin
      longint start;
      int lookup_pct;
      int update_pct;
      int doorbell_pct;
      start = cycle + 2;
      lookup_pct = random_range(10, 90);
      update_pct = random_range(10, 90);
      doorbell_pct = random_range(0, 20);
      for (int i = 0; i < 500; i++) begin
        if (chance(lookup_pct))
          lookup(pool[random_range(0, pool.size() - 1)], start + i);
        if (chance(update_pct)) begin
          bit [23:0] target;
          target = pool[random_range(0, pool.size() - 1)];
          case (random_range(0, 3))
            0: add_field(target, random_range(0, 15), 16'($urandom), start + i);
            1: write_field(target, random_range(0, 15), 16'($urandom), 16'($urandom), start + i);
            2: write_field(target, random_range(0, 15), 16'($urandom), 16'hffff, start + i);
            default: write_field(target, random_range(0, 15), 16'h0000, 16'hffff, start + i);
          endcase
        end
        if (chance(doorbell_pct))
          doorbell(pool[random_range(0, pool.size() - 1)], start + i);
      end
      if (chance(30)) begin
        fill_item_t stray;
        stray.qpn = qpn_of(16'hffff, random_range(0, 255));
        stray.fill = 4'(random_range(0, 15));
        stray.data = random_beat();
        stray.desc = {16'h0, 16'($urandom), 2'b00, 2'(random_range(0, 2)), stray.fill, stray.qpn};
        bogus_beats.push_back(stray);
        stray_beats++;
      end
      while (cycle < start + 500)
        step();
      if (block % 4 == 3) begin
        reg_expect(8'h00, 32'h52435458, "ID during traffic");
        reg_read(8'h02, value);
        if (value[0])
          fail("FLUSH_DONE set without FLUSH");
      end
      rsp_ready_pct = random_range(50, 100);
    end
    settle();
    rsp_ready_pct = 100;
    reg_expect(8'h06, 32'(stray_beats), "FILL_ERRORS after stray beats");
    flush_and_compare("random");
    clear_flush();
    foreach (pool[i])
      lookup(pool[i]);
    settle();
  endtask

  `include "lookup_tests.svh"
  `include "error_tests.svh"
  `include "edge_tests.svh"
  `include "model_tests.svh"
  `include "mutant_tests.svh"
  `include "victim_tests.svh"
  `include "wait_tests.svh"
  `include "turn_tests.svh"
  `include "replay_tests.svh"
  `include "queued_hit_tests.svh"
  `include "hold_tests.svh"

  // Select the run
  initial begin
    open_run("workload");
    case (test_name)
      "workload": test_workload();
      "ordering": begin
        test_ordering();
        test_torn_lookup();
        test_lapse_pair();
        test_turn_log_wait();
      end
      "miss": begin
        test_miss();
        test_lookup_fill_share();
        test_update_fill_share();
        test_cached_lookup_wait();
        test_cached_wait_bounds();
        test_queued_hit_wait();
        test_update_hold();
        test_held_update_stall();
      end
      "install": begin
        test_install();
        test_unsent_request_beat();
        test_take_edge_beat();
        test_victim_order();
        test_held_update_replay();
      end
      "reserved": begin
        test_reserved();
        test_waiter_replay();
        test_model_cases();
      end
      "waiter_replay": test_waiter_replay();
      "queued_hit_wait": test_queued_hit_wait();
      "update_hold": test_update_hold();
      "held_update_stall": test_held_update_stall();
      "prefetch": test_prefetch();
      "core_reset": begin
        test_core_reset();
        test_reset_during_access();
      end
      "ring_reset": test_ring_reset();
      "flush": test_flush();
      "bist": test_bist();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    close_run();
  end

endmodule
