// Miss-queue matches of two new lookups

module same_matches (
  input  logic        clk,
  input  logic        rst,
  input  logic        s1_valid,
  input  logic [23:0] s1_qpn,
  input  logic        s1_replay,
  input  logic [3:0]  s1_idx,
  input  logic        s2_load,
  input  logic        s2_valid,
  input  logic        s2_go,
  input  logic        s2_hit,
  input  logic        s2_replay,
  input  logic [3:0]  s2_idx,
  input  logic [23:0] s2_qpn,
  input  logic [7:0]  s2_opcode,
  input  logic [1:0]  l_kind,
  input  logic [1:0]  l_fill,
  input  logic        wake,
  input  logic [1:0]  wake_fill,
  input  logic [7:0]  wake_set,
  input  logic        fill_free,
  input  logic        rp_issue,
  input  logic        retry_waiting,
  input  logic        l_open,
  input  logic        u_open,
  input  logic [7:0]  u_set,
  input  logic        retry_wait_fill,
  input  logic        retry_full,
  input  logic [7:0]  retry_set,
  input  logic        retry_done
);

  ctx_miss_queue #(
    .ENTRIES (12),
    .IDX_W   (4),
    .FILL_W  (2)
  ) u_miss (
    .clk, .rst, .scan_en (1'b0), .s1_qpn, .s1_replay, .s1_idx, .s2_load, .s2_valid, .s2_go, .s2_hit,
    .s2_replay,
    .s2_idx, .s2_qpn, .s2_opcode, .older_waiter (), .l_kind, .l_fill, .wake, .wake_fill, .wake_set, .fill_free,
    .l_open, .u_open, .u_set,
    .rp_valid (), .rp_idx (), .rp_qpn (), .rp_opcode (), .rp_pending (), .rp_issue, .retry_waiting,
    .retry_wait_fill, .retry_full, .retry_set, .retry_done, .withhold (), .update_claim (), .claim_end (), .empty ()
  );

  // Take the waiter matches of stage 2 as the block invariant states them, in any state
  always_comb begin
    if (s2_valid) begin
      for (int j = 0; j < 12; j++) begin
        if (u_miss.valid[j]) begin
          assume (u_miss.waiter_match[j] == (u_miss.word[j][23:0] == s2_qpn && (!s2_replay || u_miss.older[s2_idx][j])));
        end
      end
    end
  end

  // Check the matches of a new lookup in stage 1 behind a new lookup of its QPN
  always_comb begin
    if (s1_valid && !s1_replay && s2_valid && !s2_replay && s1_qpn == s2_qpn) begin
      assert ((u_miss.valid & u_miss.s1_match) == (u_miss.valid & u_miss.waiter_match));
    end
  end

endmodule
