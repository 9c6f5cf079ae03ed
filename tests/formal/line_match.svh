  // Waiter matches that the mutant drops

  `ifndef CHECK_WAIT
    `define CHECK_WAIT if (0) assert
  `endif
  `ifndef CHECK_HIT
    `define CHECK_HIT if (0) assert
  `endif
  `ifndef CHECK_OLDER
    `define CHECK_OLDER if (0) assert
  `endif
  `ifndef CHECK_SET
    `define CHECK_SET if (0) assert
  `endif
  `ifndef CHECK_LINE
    `define CHECK_LINE if (0) assert
  `endif

  // Mark the entry that the waiter match of a new lookup found by its QPN alone at each stage-2
  // load. The mutant drops exactly these matches.
  logic [11:0] marked = '0;

  always_ff @(posedge core_clk) begin
    if (original.u_miss.s2_load) begin
      for (int j = 0; j < 12; j++) begin
        marked[j] <= original.u_miss.allocate && original.u_miss.free_idx == 4'(j) && !original.u_miss.s1_replay && original.u_miss.s2_qpn == original.u_miss.s1_qpn;
      end
    end
  end

  // Keep what the lookup that left stage 2 at that load had found
  logic        last_hit;
  logic        last_older;
  logic [11:0] last_set;

  always_ff @(posedge core_clk) begin
    if (original.u_miss.s2_load) begin
      last_hit <= original.u_lookup.s2_hit;
      last_older <= original.older_waiter;
      last_set <= valid & original.u_miss.waiter_match;
    end
  end

  logic [11:0] match_marked, match_other;
  assign match_marked = valid & original.u_miss.waiter_match & marked;
  assign match_other = valid & original.u_miss.waiter_match & ~marked;

  // Lowest entries of each match set
  logic [3:0] marked_idx, other_idx;
  always_comb begin
    marked_idx = '0;
    other_idx = '0;
    for (int j = 11; j >= 0; j--) begin
      if (match_marked[j]) marked_idx = 4'(j);
      if (match_other[j]) other_idx = 4'(j);
    end
  end

  // Check from the second cycle on, once the reset has acted
  always_comb begin
    if (start != 2'd0) begin
      // The lookup finds the same wait without the marked match: alone, it misses and the
      // allocator gives it the marked entry's wait; with other matches, the lowest of them
      // carries the same wait as the marked entry
      if (s2_valid && match_marked != '0) begin
        `CHECK_WAIT (!last_hit || last_older);
        `CHECK_HIT (original.u_lookup.s2_hit == last_hit);
        `CHECK_OLDER (last_older == (last_set != '0));
        `CHECK_SET ((last_set & ~match_other) == '0);
        `CHECK_LINE (s2_new);
        if (match_other == '0) begin
          `CHECK_LINE (!original.u_lookup.s2_hit);
          `CHECK_LINE (original.l_tmatch || original.l_reserved == 4'hf || !original.free0_valid || original.withhold);
          `CHECK_LINE (original.l_kind == original.u_miss.kind[marked_idx]);
          `CHECK_LINE (original.l_kind != 2'd0 || original.l_fill == original.u_miss.fill[marked_idx]);
          `CHECK_LINE (!woken[marked_idx]);
        end else if (marked_idx < other_idx) begin
          `CHECK_LINE (original.u_miss.kind[marked_idx] == original.u_miss.kind[other_idx]);
          `CHECK_LINE ((woken[marked_idx] || inflight[marked_idx]) == (woken[other_idx] || inflight[other_idx]));
          `CHECK_LINE (original.u_miss.kind[marked_idx] != 2'd0 || original.u_miss.fill[marked_idx] == original.u_miss.fill[other_idx]);
        end
      end
    end
  end
