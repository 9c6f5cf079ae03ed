// Lookup miss queue

module ctx_miss_queue #(
  parameter int ENTRIES = 12,
  parameter int IDX_W   = 4,
  parameter int FILL_W  = 3
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Lookup in stage 1, matched a cycle ahead
  input  logic [23:0]       s1_qpn,
  input  logic              s1_replay,
  input  logic [IDX_W-1:0]  s1_idx,
  input  logic              s2_load,

  // Lookup in stage 2
  input  logic              s2_valid,
  input  logic              s2_go,
  input  logic              s2_hit,
  input  logic              s2_replay,
  input  logic [IDX_W-1:0]  s2_idx,
  input  logic [23:0]       s2_qpn,
  input  logic [7:0]        s2_opcode,
  output logic              older_waiter,
  input  logic [1:0]        l_kind,
  input  logic [FILL_W-1:0] l_fill,

  // Install
  input  logic              wake,
  input  logic [FILL_W-1:0] wake_fill,
  input  logic [7:0]        wake_set,
  input  logic              fill_free,

  // Fills opened in stage 2
  input  logic              l_open,
  input  logic              u_open,
  input  logic [7:0]        u_set,

  // Replay, oldest first
  output logic              rp_valid,
  output logic [IDX_W-1:0]  rp_idx,
  output logic [23:0]       rp_qpn,
  output logic [7:0]        rp_opcode,
  output logic              rp_pending,
  input  logic              rp_issue,

  // Update retry queue
  input  logic              retry_waiting,
  input  logic              retry_wait_fill,
  input  logic              retry_full,
  input  logic [7:0]        retry_set,
  input  logic              retry_done,

  // Freed fill kept for the chosen entry or for the retried update
  output logic              withhold,
  output logic              update_claim,
  output logic              claim_end,

  output logic              empty
);

  localparam logic [1:0] WAIT_FILL = 2'd0;
  localparam logic [1:0] WAIT_SET  = 2'd1;
  localparam logic [1:0] WAIT_ANY  = 2'd2;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] woken;
  logic [ENTRIES-1:0] inflight;
  logic [1:0]         kind [ENTRIES];
  logic [FILL_W-1:0]  fill [ENTRIES];
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [31:0]        word [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] s1_match;
  logic [ENTRIES-1:0] waiter_match;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] pick;
  logic               pick_valid;
  logic [IDX_W-1:0]   pick_idx;
  logic [31:0]        pick_word;
  logic               load;
  logic [1:0]         copy_kind;
  logic [FILL_W-1:0]  copy_fill;
  logic               copy_woken;
  logic               wait_now;
  logic               allocate;
  logic               has_free;
  logic [IDX_W-1:0]   free_idx;
  logic [IDX_W-1:0]   target;
  logic [1:0]         new_kind;
  logic [FILL_W-1:0]  new_fill;
  logic               new_woken;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] chosen;
  logic [IDX_W-1:0]   chosen_idx;
  logic               claim_valid;
  logic [IDX_W-1:0]   claim_idx;
  logic [2:0]         claim_left;
  logic               claim_ready;
  logic               claim_pass;
  logic               claim_over;
  logic               rechoose;
  logic               choose;
  logic               update_turn;
  logic               update_first;
  logic               update_wants;
  logic               update_end;
  logic               defer_valid;
  logic [7:0]         defer_set;
  logic               defer_taken;
  logic               defer_release;

  // Find the older entries of the stage-1 lookup with its QPN, a cycle ahead. Every entry is older
  // than a new lookup. An entry that stage 2 writes in the same cycle is older than a new lookup
  // and younger than a replay, and no other entry changes while the lookup is in stage 2.
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      s1_match[j] = word[j][23:0] == s1_qpn && (!s1_replay || older[s1_idx][j]);
    end
  end

  always_ff @(posedge clk) begin
    if (s2_load) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (allocate && free_idx == IDX_W'(j)) begin
          waiter_match[j] <= !s1_replay && s2_qpn == s1_qpn;
        end else begin
          waiter_match[j] <= s1_match[j];
        end
      end
    end
  end

  // Find an older waiter for the same QPN and take its condition. An older entry in flight has
  // already had its wake, so the lookup is woken at once and replays behind it.
  always_comb begin
    older_waiter = 1'b0;
    copy_kind = WAIT_FILL;
    copy_fill = '0;
    copy_woken = 1'b0;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      match[j] = valid[j] && waiter_match[j];
      if (match[j]) begin
        older_waiter = 1'b1;
        copy_kind = kind[j];
        copy_fill = fill[j];
        copy_woken = woken[j] || inflight[j];
      end
    end
  end

  // Find a free entry
  always_comb begin
    has_free = 1'b0;
    free_idx = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        has_free = 1'b1;
        free_idx = IDX_W'(i);
      end
    end
  end

  assign wait_now  = s2_go && (!s2_hit || older_waiter);
  assign allocate  = wait_now && !s2_replay && has_free;
  assign target    = s2_replay ? s2_idx : free_idx;
  assign new_kind  = older_waiter ? copy_kind : l_kind;
  assign new_fill  = older_waiter ? copy_fill : l_fill;
  assign new_woken = older_waiter && copy_woken;

  // Choose the one entry that an install wakes for its freed fill and way: the oldest that
  // waits on any install, or on the installed set. The others keep waiting, so each install
  // costs at most one replay that can miss again.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = valid[i] && !woken[i] && !inflight[i] && (kind[i] == WAIT_ANY || (kind[i] == WAIT_SET && ((wake && word[i][7:0] == wake_set) || (defer_valid && word[i][7:0] == defer_set))));
    end
    chosen_idx = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      chosen[i] = eligible[i] && (older[i] & eligible) == '0;
      if (chosen[i]) begin
        chosen_idx = chosen_idx | IDX_W'(i);
      end
    end
  end

  // Give the freed fill of each install to the lookup side and the update side in turn while
  // both can use it, and to the update side while no entry is chosen. The retry head can use
  // an install when it waits for a fill and either its set has a way that no fill reserves or
  // the install is in its set, so that the turns of a head that needs a way of one set are not
  // spent on installs of other sets. On a lookup turn the fill is kept for the chosen entry
  // until its replay leaves stage 2, because the retried update that the same install wakes
  // reaches stage 2 a cycle earlier and would otherwise take it. On an update turn it is kept
  // from the lookup side and the prefetcher until the retried update leaves stage 2, since a
  // new lookup that misses could otherwise take it first at every install. Either claim lapses
  // after 8 cycles, so a request that cannot issue never holds fills back for long.
  assign update_wants = retry_waiting && retry_wait_fill && (!retry_full || retry_set == wake_set);
  assign update_first = wake && update_wants && (update_turn || chosen == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_turn <= 1'b0;
    end else if (wake && update_wants && chosen != '0) begin
      update_turn <= !update_turn;
    end
  end

  assign claim_pass = s2_go && s2_replay && s2_idx == claim_idx;
  assign claim_end  = claim_valid && !wake && (claim_pass || claim_left == 3'd0);
  assign update_end = update_claim && !wake && (retry_done || !retry_waiting || claim_left == 3'd0);
  assign withhold   = claim_valid && !(s2_valid && s2_replay && s2_idx == claim_idx);

  // Choose again in the cycle after a claim ends while a tracker entry is still free, because
  // a chosen replay that hits or joins an open fill, or a retried update that fails for another
  // reason, leaves the freed fill unused, and entries that wait on any install have no other wake
  always_ff @(posedge clk) begin
    if (rst) begin
      claim_over <= 1'b0;
    end else begin
      claim_over <= claim_end || update_end;
    end
  end

  assign rechoose = claim_over && fill_free && !claim_valid && !update_claim && !wake;

  // Keep the other entries that wait on the installed set waiting on it until the install's claim
  // ends, and let them wait on any install then if no fill has taken the freed way. Converting them
  // at the install would send them to replay in vain after the claimant takes the way, and the
  // oldest could then still be in flight at each later install of its set.
  assign defer_taken   = (l_open && s2_qpn[7:0] == defer_set) || (u_open && u_set == defer_set);
  assign defer_release = defer_valid && !defer_taken && (wake || (!claim_valid && !update_claim));

  always_ff @(posedge clk) begin
    if (rst) begin
      defer_valid <= 1'b0;
    end else if (wake) begin
      defer_valid <= 1'b1;
    end else if (defer_taken || defer_release) begin
      defer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wake) begin
      defer_set <= wake_set;
    end
  end
  assign choose   = (wake && !update_first) || rechoose;

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_valid <= 1'b0;
      update_claim <= 1'b0;
    end else begin
      if (choose) begin
        claim_valid <= chosen != '0;
      end else if (wake || claim_end) begin
        claim_valid <= 1'b0;
      end
      if (wake) begin
        update_claim <= update_first;
      end else if (update_end) begin
        update_claim <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      claim_idx <= chosen_idx;
    end
    if (wake || choose) begin
      claim_left <= 3'd7;
    end else if (claim_valid || update_claim) begin
      claim_left <= claim_left - 3'd1;
    end
  end

  // Pick the claiming entry first, else the oldest woken entry, one-hot, since the entries
  // are in a total age order
  assign candidate   = valid & woken & ~inflight;
  assign claim_ready = claim_valid && candidate[claim_idx];

  always_comb begin
    pick_idx = '0;
    pick_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (claim_ready) begin
        pick[i] = claim_idx == IDX_W'(i);
      end else begin
        pick[i] = candidate[i] && (older[i] & candidate) == '0;
      end
      if (pick[i]) begin
        pick_idx = pick_idx | IDX_W'(i);
      end
      pick_word = pick_word | (pick[i] ? word[i] : 32'd0);
    end
  end

  assign pick_valid = candidate != '0;

  // Load the pick into the replay register, which keeps the pick and the read of the entry off
  // the issue path. A new lookup waits while an entry is woken but not yet loaded, unless the
  // cycle before was a replay turn.
  assign load       = pick_valid && (!rp_valid || rp_issue);
  assign rp_pending = pick_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      rp_valid <= 1'b0;
    end else if (!rp_valid || rp_issue) begin
      rp_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rp_idx <= pick_idx;
      rp_qpn <= pick_word[23:0];
      rp_opcode <= pick_word[31:24];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      woken <= '0;
      inflight <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (load && pick[i]) begin
          inflight[i] <= 1'b1;
          woken[i] <= 1'b0;
        end
      end
      if (s2_go && s2_replay && s2_hit && !older_waiter) begin
        valid[s2_idx] <= 1'b0;
        inflight[s2_idx] <= 1'b0;
      end
      if (wait_now && (s2_replay || has_free)) begin
        valid[target] <= 1'b1;
        woken[target] <= new_woken;
        inflight[target] <= 1'b0;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if ((wake && valid[i] && kind[i] == WAIT_FILL && fill[i] == wake_fill) || (choose && chosen[i])) begin
          woken[i] <= 1'b1;
        end
      end
    end
  end

  // Let the entries of a set whose freed way is still untaken wait on any install
  always_ff @(posedge clk) begin
    if (defer_release) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (eligible[i] && !(choose && chosen[i]) && kind[i] == WAIT_SET && word[i][7:0] == defer_set) begin
          kind[i] <= WAIT_ANY;
        end
      end
    end
    if (wait_now) begin
      kind[target] <= new_kind;
      fill[target] <= new_fill;
    end
  end

  // Age order: a new entry is younger than every entry held
  always_ff @(posedge clk) begin
    if (allocate) begin
      for (int i = 0; i < ENTRIES; i++) begin
        older[i][free_idx] <= 1'b0;
      end
      older[free_idx] <= valid;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [31:0] entry;

    ctx_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && free_idx == IDX_W'(i)),
      .rst         (rst),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry <= {s2_opcode, s2_qpn};
    end

    assign word[i] = entry;
  end

  assign empty = valid == '0;

endmodule
