// Fill tracker and fill requests

module ctx_fill_tracker #(
  parameter int FILLS  = 8,
  parameter int FILL_W = 3
) (
  input  logic              clk,
  input  logic              rst,

  // Matches for both stage 2 requests
  input  logic [23:0]       l_qpn,
  input  logic [23:0]       u_qpn,
  output logic              l_match,
  output logic [FILL_W-1:0] l_idx,
  output logic              u_match,
  output logic [FILL_W-1:0] u_idx,
  output logic [3:0]        l_reserved,
  output logic [3:0]        u_reserved,
  input  logic [7:0]        h_set,
  output logic              h_full,
  output logic              free0_valid,
  output logic [FILL_W-1:0] free0_idx,
  output logic              free1_valid,
  output logic [FILL_W-1:0] free1_idx,

  // Fills opened in stage 2
  input  logic              l_open,
  input  logic [FILL_W-1:0] l_open_idx,
  input  logic [1:0]        l_open_way,
  input  logic              u_open,
  input  logic [FILL_W-1:0] u_open_idx,
  input  logic [1:0]        u_open_way,

  input  logic              release_valid,
  input  logic [FILL_W-1:0] release_idx,

  // Returned fills
  output logic              host_rd_ready,
  input  logic              fill_valid,
  input  logic [23:0]       fill_qpn,
  input  logic [3:0]        fill_num,
  output logic              fill_accept,
  output logic              fill_error,

  // Fill requests, held while a spill of the same QPN is pending
  output logic              host_rq_valid,
  input  logic              host_rq_ready,
  output logic [63:0]       host_rq_desc,
  output logic [23:0]       query_qpn,
  input  logic              query_hit,

  // Install
  output logic              arrived_valid,
  output logic [FILL_W-1:0] arrived_idx,
  input  logic              install_start,
  output logic [23:0]       arrived_qpn,
  output logic [1:0]        arrived_way,

  output logic              empty
);

  logic [FILLS-1:0]  valid;
  logic [FILLS-1:0]  requested;
  logic [FILLS-1:0]  sent;
  logic [FILLS-1:0]  arrived;
  logic [23:0]       qpn [FILLS];
  logic [1:0]        way [FILLS];
  logic              beat_ok;
  logic              cand_valid;
  logic [FILL_W-1:0] cand_idx;
  logic              pick_valid;
  logic [FILL_W-1:0] pick_idx;
  logic              send;
  logic              taken;
  logic [2:0]        taken_delay;
  logic [2:0][FILL_W-1:0] taken_idx;
  logic [FILL_W-1:0] order [FILLS];
  logic [FILL_W-1:0] order_head;
  logic [FILL_W-1:0] order_tail;
  logic [FILL_W:0]   order_count;
  logic [3:0]        h_reserved;

  // Match the stage 2 QPNs and sets
  always_comb begin
    l_match = 1'b0;
    l_idx = '0;
    u_match = 1'b0;
    u_idx = '0;
    l_reserved = '0;
    u_reserved = '0;
    for (int i = 0; i < FILLS; i++) begin
      if (valid[i] && qpn[i] == l_qpn) begin
        l_match = 1'b1;
        l_idx = FILL_W'(i);
      end
      if (valid[i] && qpn[i] == u_qpn) begin
        u_match = 1'b1;
        u_idx = FILL_W'(i);
      end
      for (int w = 0; w < 4; w++) begin
        if (valid[i] && way[i] == 2'(w) && qpn[i][7:0] == l_qpn[7:0]) begin
          l_reserved[w] = 1'b1;
        end
        if (valid[i] && way[i] == 2'(w) && qpn[i][7:0] == u_qpn[7:0]) begin
          u_reserved[w] = 1'b1;
        end
      end
    end
  end

  // Register whether every way of the retry head's set is reserved. Opens happen in stage 2, which an
  // install drains three cycles before its wake, so the flag is current at every wake.
  always_comb begin
    h_reserved = '0;
    for (int i = 0; i < FILLS; i++) begin
      for (int w = 0; w < 4; w++) begin
        if (valid[i] && way[i] == 2'(w) && qpn[i][7:0] == h_set) begin
          h_reserved[w] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    h_full <= h_reserved == 4'hf;
  end

  // Find the two lowest free entries
  always_comb begin
    free0_valid = 1'b0;
    free0_idx = '0;
    free1_valid = 1'b0;
    free1_idx = '0;
    for (int i = FILLS - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free1_valid = free0_valid;
        free1_idx = free0_idx;
        free0_valid = 1'b1;
        free0_idx = FILL_W'(i);
      end
    end
  end

  // Check a returned beat against its open fill
  assign beat_ok     = fill_num < 4'(FILLS) && valid[fill_num[FILL_W-1:0]] && sent[fill_num[FILL_W-1:0]] && !arrived[fill_num[FILL_W-1:0]] && qpn[fill_num[FILL_W-1:0]] == fill_qpn;
  assign fill_accept = fill_valid && beat_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_rd_ready <= 1'b0;
      fill_error <= 1'b0;
    end else begin
      host_rd_ready <= 1'b1;
      fill_error <= fill_valid && !beat_ok;
    end
  end

  // Choose the next fill to request
  always_comb begin
    pick_valid = 1'b0;
    pick_idx = '0;
    for (int i = FILLS - 1; i >= 0; i--) begin
      if (valid[i] && !requested[i]) begin
        pick_valid = 1'b1;
        pick_idx = FILL_W'(i);
      end
    end
  end

  assign query_qpn = qpn[cand_idx];
  assign send      = cand_valid && !query_hit && (!host_rq_valid || host_rq_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      host_rq_valid <= 1'b0;
    end else begin
      if (!cand_valid || send) begin
        cand_valid <= pick_valid && !(send && pick_idx == cand_idx);
      end
      if (send) begin
        host_rq_valid <= 1'b1;
      end else if (host_rq_ready) begin
        host_rq_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!cand_valid || send) begin
      cand_idx <= pick_idx;
    end
    if (send) begin
      host_rq_desc <= {36'd0, 4'(cand_idx), qpn[cand_idx]};
    end
  end

  // Mark a request sent three edges after host_rq takes it, because a beat that
  // host_rd accepts at edge t is checked here for edge t+3. A beat that arrived
  // at or before the take edge is then refused.
  assign taken = host_rq_valid && host_rq_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_delay <= '0;
    end else begin
      taken_delay <= {taken_delay[1:0], taken};
    end
  end

  always_ff @(posedge clk) begin
    taken_idx <= {taken_idx[1:0], host_rq_desc[24 +: FILL_W]};
  end

  // Track each fill from open to install
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      requested <= '0;
      sent <= '0;
      arrived <= '0;
    end else begin
      if (send) begin
        requested[cand_idx] <= 1'b1;
      end
      if (taken_delay[2]) begin
        sent[taken_idx[2]] <= 1'b1;
      end
      if (fill_accept) begin
        arrived[fill_num[FILL_W-1:0]] <= 1'b1;
      end
      if (release_valid) begin
        valid[release_idx] <= 1'b0;
        requested[release_idx] <= 1'b0;
        sent[release_idx] <= 1'b0;
        arrived[release_idx] <= 1'b0;
      end
      if (l_open) begin
        valid[l_open_idx] <= 1'b1;
      end
      if (u_open) begin
        valid[u_open_idx] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l_open) begin
      qpn[l_open_idx] <= l_qpn;
      way[l_open_idx] <= l_open_way;
    end
    if (u_open) begin
      qpn[u_open_idx] <= u_qpn;
      way[u_open_idx] <= u_open_way;
    end
  end

  // Install returned fills in arrival order
  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (fill_accept) begin
        order_tail <= order_tail == FILL_W'(FILLS - 1) ? '0 : order_tail + 1'b1;
      end
      if (install_start) begin
        order_head <= order_head == FILL_W'(FILLS - 1) ? '0 : order_head + 1'b1;
      end
      order_count <= order_count + (FILL_W + 1)'(fill_accept) - (FILL_W + 1)'(install_start);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      order[order_tail] <= fill_num[FILL_W-1:0];
    end
  end

  assign arrived_valid = order_count != '0;
  assign arrived_idx   = order[order_head];

  assign arrived_qpn = qpn[arrived_idx];
  assign arrived_way = way[arrived_idx];
  assign empty    = valid == '0;

endmodule
