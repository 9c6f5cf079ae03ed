// Update pipeline

module ctx_update_pipe #(
  parameter int HAZARDS = 7
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Update port
  input  logic                  upd_valid,
  output logic                  upd_ready,
  input  logic [63:0]           upd_data,
  input  logic                  port_open,
  input  logic                  log_full,
  output logic [1:0]            port_after,
  output logic                  port_pop,
  output logic [47:0]           port_qpn,

  // Prefetch checks
  input  logic                  pf_valid,
  output logic                  pf_ready,
  input  logic [23:0]           pf_qpn,

  input  logic                  block_new,
  input  logic                  hold_all,
  input  logic                  hold_qpn_valid,
  input  logic [23:0]           hold_qpn,

  // Copy B tags and valid bits
  output logic                  tag_ce,
  output logic [7:0]            tag_set,
  input  logic [63:0]           tag_rdata,
  output logic [7:0]            dir_set,
  input  logic [3:0]            dir_valid4,

  // Stage 2 to the allocator and the log
  output logic                  s2_upd_req,
  output logic                  s2_pf_req,
  output logic [23:0]           s2_qpn,
  output logic [3:0]            s2_valid4,
  output logic [3:0]            s2_field,
  output logic                  s2_op,
  output logic [15:0]           s2_mask,
  output logic [15:0]           s2_value,
  input  logic                  u_ok,
  input  logic                  u_fail,
  input  logic                  u_need_way,
  input  logic                  u_need_fill,

  // Store
  input  logic [7:0]            drain_next,
  output logic [7:0]            upd_s2_needs,
  output logic                  rd_valid,
  output logic [7:0]            rd_target,
  output logic [7:0]            rd_set,
  input  logic [1023:0]         store_rdata,
  input  logic [7:0]            buf_valid,
  input  logic [63:0]           buf_set,
  input  logic [1023:0]         buf_data,
  output logic                  dep_valid,
  output logic [7:0]            dep_target,
  output logic [7:0]            dep_set,
  output logic [1:0]            dep_way,
  output logic [1023:0]         dep_data,

  // Older updates seen by lookups
  output logic                  issue_valid,
  output logic [23:0]           issue_qpn,
  output logic [HAZARDS-1:0]    hz_valid,
  output logic [HAZARDS*24-1:0] hz_qpn,

  input  logic                  retry_wake,
  output logic                  retry_empty,
  output logic                  retry_done,
  output logic                  retry_wait_fill,
  output logic [7:0]            retry_set,
  output logic                  busy,
  output logic                  front_busy,
  output logic                  s1_valid_out,
  output logic [23:0]           s1_qpn_out,
  output logic [3:0]            s1_field_out,
  output logic                  s2_valid_out
);

  localparam int RETRY = 3;

  // Port
  logic              skid_in_ready;
  logic              head_valid;
  logic [63:0]       head_data;
  logic [63:0]       spare_data;
  logic              port_push;
  logic [1:0]        port_count;

  // Retry queue
  logic [63:0]       retry_data [RETRY];
  logic [63:0]       retry_head_data;
  logic [RETRY-1:0]  retry_clk;
  logic [1:0]        retry_head;
  logic [1:0]        retry_tail;
  logic [1:0]        retry_count;
  logic [RETRY-1:0]  retry_used;
  logic              retry_woken;
  logic              retry_inflight;
  logic              retry_push;
  logic              retry_pop;
  logic              retry_resolve;
  logic              retry_issue;
  logic              retry_failed;

  // Issue
  logic              sel_retry;
  logic              sel_new;
  logic              pf_slot;
  logic [63:0]       cand_data;
  logic              held;
  logic              pf_held;
  logic              issue_update;
  logic              issue;

  // Stages
  logic              s1_valid;
  logic              s1_prefetch;
  logic              s1_retry;
  logic [63:0]       s1_data;
  logic              s1_captured;
  logic [3:0]        s1_tag_match;
  logic [3:0]        s1_held_match;
  logic              s2_valid;
  logic              s2_prefetch;
  logic              s2_retry;
  logic [63:0]       s2_data;
  logic [3:0]        s2_tag_match;
  logic [3:0]        hit_way;
  logic              s2_hit;
  logic [1:0]        way;
  logic [31:0]       way_macro;
  logic [7:0]        target;
  logic              target_drain;
  logic              forced;
  logic              want_s3;
  logic              go_s3;
  logic              freeze;
  logic              s2_commit;
  logic              s3_valid;
  logic [23:0]       s3_qpn;
  logic              s3_op;
  logic [2:0]        s3_slot;
  logic [15:0]       s3_mask;
  logic [15:0]       s3_value;
  logic [1:0]        s3_way;
  logic [7:0]        s3_target;
  logic              s3_forward;
  logic              s4_valid;
  logic [23:0]       s4_qpn;
  logic              s4_op;
  logic [7:0]        s4_slot;
  logic [15:0]       s4_mask;
  logic [15:0]       s4_value;
  logic [1:0]        s4_way;
  logic [7:0]        s4_target;
  logic [7:0]        s4_from_store;
  logic [7:0]        s4_from_buffer;

  // Step around the three retry entries
  function automatic logic [1:0] slot_of(input logic [1:0] head, input logic [1:0] offset);
    logic [2:0] sum;
    sum = {1'b0, head} + {1'b0, offset};
    slot_of = sum >= 3'd3 ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Close the port on flush, when the log is full and when the buffer is full
  assign port_push  = upd_valid && upd_ready;
  assign port_count = !head_valid ? 2'd0 : (skid_in_ready ? 2'd1 : 2'd2);
  assign port_after = port_count + {1'b0, port_push} - {1'b0, port_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= port_open && !log_full && port_after != 2'd2;
    end
  end

  ctx_skid #(
    .WIDTH (64)
  ) u_port (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (port_push),
    .in_ready  (skid_in_ready),
    .in_data   (upd_data),
    .out_valid (head_valid),
    .out_ready (port_pop),
    .out_data  (head_data),
    .out_spare (spare_data)
  );

  assign port_qpn = {spare_data[23:0], head_data[23:0]};

  // Choose the retry head, then a new update, then a prefetch check
  assign sel_retry = retry_count != 2'd0 && retry_woken && !retry_inflight;
  assign sel_new   = !sel_retry && head_valid && retry_count == 2'd0 && !block_new;
  assign pf_slot   = !sel_retry && !sel_new && !block_new;

  always_comb begin
    if (sel_retry) begin
      cand_data = retry_head_data;
    end else if (sel_new) begin
      cand_data = head_data;
    end else begin
      cand_data = {40'd0, pf_qpn};
    end
  end

  assign held         = hold_all || (hold_qpn_valid && hold_qpn == cand_data[23:0]);
  assign pf_held      = hold_all || (hold_qpn_valid && hold_qpn == pf_qpn);
  assign issue_update = (sel_retry || sel_new) && !held && (!s1_valid || !freeze);

  // Issue a prefetch check only when stage 2 cannot stall, which keeps the tag compare and
  // the drain reservation off the path to the prefetcher. A check is only delayed by this.
  assign pf_ready     = pf_slot && !pf_held && (!s1_valid || !want_s3);
  assign issue        = issue_update || (pf_valid && pf_ready);
  assign port_pop     = issue_update && sel_new;
  assign retry_issue  = issue_update && sel_retry;
  assign issue_valid  = issue_update;
  assign issue_qpn    = cand_data[23:0];

  // Read copy B for the candidate, whether or not it issues
  assign tag_ce  = (sel_retry || sel_new || (pf_slot && pf_valid)) && !hold_all;
  assign tag_set = cand_data[7:0];

  // Stage 1
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue || (s1_valid && freeze);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_prefetch <= !issue_update;
      s1_retry <= sel_retry;
      s1_data <= cand_data;
    end
  end

  // Compare the tags in stage 1, straight from the macro
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      s1_tag_match[w] = tag_rdata[16*w +: 16] == s1_data[23:8];
    end
  end

  // Keep the compare of a stalled stage 1, since the macro reads the next candidate
  always_ff @(posedge clk) begin
    if (rst || issue) begin
      s1_captured <= 1'b0;
    end else if (s1_valid && freeze && !s1_captured) begin
      s1_captured <= 1'b1;
      s1_held_match <= s1_tag_match;
    end
  end

  assign dir_set = s1_data[7:0];

  // Stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (!freeze) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && s1_valid) begin
      s2_prefetch <= s1_prefetch;
      s2_retry <= s1_retry;
      s2_data <= s1_data;
      s2_tag_match <= s1_captured ? s1_held_match : s1_tag_match;
      s2_valid4 <= dir_valid4;
    end
  end

  assign s2_qpn   = s2_data[23:0];
  assign s2_op    = s2_data[24];
  assign s2_field = s2_data[31:28];
  assign s2_mask  = s2_data[47:32];
  assign s2_value = s2_data[63:48];

  // Qualify the stage-1 compare with the valid bits
  assign hit_way = s2_valid4 & s2_tag_match;
  assign s2_hit  = hit_way != 4'd0;
  assign way     = {hit_way[3] || hit_way[2], hit_way[3] || hit_way[1]};

  // Decode the macro of each way beside the compare, so the hit way only picks one
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int m = 0; m < 8; m++) begin
        way_macro[8*w + m] = 3'(m) == {2'(w) + s2_qpn[1:0], s2_field[3]};
      end
    end
    target = '0;
    for (int w = 0; w < 4; w++) begin
      target = target | (hit_way[w] ? way_macro[8*w +: 8] : 8'd0);
    end
  end

  assign target_drain = (target & drain_next) != 8'd0;

  // Send a new update behind an older one that waits for retry
  assign forced       = !s2_prefetch && !s2_retry && retry_count != 2'd0;
  assign want_s3      = s2_valid && !s2_prefetch && s2_hit && !forced;
  assign freeze       = want_s3 && target_drain;
  assign go_s3        = want_s3 && !target_drain;

  // Show lookups the macro wanted, not the one taken. An update that stalls does so because its
  // macro drains next cycle, so the lookup sees the same conflict through drain_next.
  assign upd_s2_needs = want_s3 ? target : 8'd0;

  assign s2_upd_req = s2_valid && !s2_prefetch && !s2_hit && !forced;
  assign s2_pf_req  = s2_valid && s2_prefetch && !s2_hit;
  assign s2_commit  = s2_valid && !freeze;

  // Retry queue
  assign retry_push    = s2_commit && !s2_prefetch && !s2_retry && (forced || (!s2_hit && u_fail));
  assign retry_resolve = s2_commit && s2_retry;
  assign retry_pop     = retry_resolve && (s2_hit || u_ok);
  assign retry_tail    = slot_of(retry_head, retry_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_head <= 2'd0;
      retry_count <= 2'd0;
      retry_woken <= 1'b0;
      retry_inflight <= 1'b0;
    end else begin
      retry_count <= retry_count + {1'b0, retry_push} - {1'b0, retry_pop};
      if (retry_pop) begin
        retry_head <= retry_head == 2'd2 ? 2'd0 : retry_head + 2'd1;
      end
      retry_woken <= retry_wake || retry_pop || (retry_push && retry_count == 2'd0) || (retry_woken && !retry_issue);
      if (retry_issue) begin
        retry_inflight <= 1'b1;
      end else if (retry_resolve) begin
        retry_inflight <= 1'b0;
      end
    end
  end

  // Record whether the head waits for installs: it does when it lacked a tracker entry or a way, or has
  // not been tried since it became the head, and not when it lacked only a log entry. Whether it needs a
  // way of its own set or any freed entry is read from the tracker at each install, because a failure
  // under a lookup's claim would show the claimed way as free.
  assign retry_failed = (retry_resolve && !retry_pop) || (retry_push && retry_count == 2'd0);

  always_ff @(posedge clk) begin
    if (rst || retry_pop) begin
      retry_wait_fill <= 1'b1;
    end else if (retry_failed) begin
      retry_wait_fill <= u_need_fill || u_need_way;
    end
  end

  // Mark the occupied entries, so lookups compare with them straight from the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      retry_used <= '0;
    end else begin
      for (int i = 0; i < RETRY; i++) begin
        if (retry_pop && retry_head == 2'(i)) begin
          retry_used[i] <= 1'b0;
        end
        if (retry_push && retry_tail == 2'(i)) begin
          retry_used[i] <= 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < RETRY; i++) begin : g_retry
    ctx_clock_gate u_retry_gate (
      .clk         (clk),
      .enable      (retry_push && retry_tail == 2'(i)),
      .rst         (rst),
      .test_enable (scan_en),
      .gclk        (retry_clk[i])
    );

    logic [63:0] entry;

    always_ff @(posedge retry_clk[i]) begin
      entry <= s2_data;
    end

    assign retry_data[i] = entry;
  end

  assign retry_head_data = retry_data[retry_head];
  assign retry_set       = retry_head_data[7:0];

  // Stage 3 reads one half
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= go_s3;
    end
  end

  always_ff @(posedge clk) begin
    if (go_s3) begin
      s3_qpn <= s2_qpn;
      s3_op <= s2_op;
      s3_slot <= s2_field[2:0];
      s3_mask <= s2_mask;
      s3_value <= s2_value;
      s3_way <= way;
      s3_target <= target;
    end
  end

  assign rd_valid  = s3_valid;
  assign rd_target = s3_target;
  assign rd_set    = s3_qpn[7:0];

  // Decide in stage 3 whether stage 4 takes the write buffer. The macro read now is not
  // drained this cycle, so its buffer holds the deposit of stage 4 or what it holds now.
  always_comb begin
    s3_forward = 1'b0;
    for (int m = 0; m < 8; m++) begin
      if (s3_target[m] && s4_valid && s4_target[m]) begin
        s3_forward = s4_qpn[7:0] == s3_qpn[7:0];
      end else if (s3_target[m] && buf_valid[m]) begin
        s3_forward = buf_set[8*m +: 8] == s3_qpn[7:0];
      end
    end
  end

  // Stage 4 merges the field, taking a pending buffer write of the same set
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_qpn <= s3_qpn;
      s4_op <= s3_op;
      s4_mask <= s3_mask;
      s4_value <= s3_value;
      s4_way <= s3_way;
      s4_target <= s3_target;
      s4_from_store <= s3_forward ? 8'd0 : s3_target;
      s4_from_buffer <= s3_forward ? s3_target : 8'd0;
      for (int k = 0; k < 8; k++) begin
        s4_slot[k] <= s3_slot == 3'(k);
      end
    end
  end

  // Merge each macro's half on its own, from its read or its buffer, so that the merge can sit
  // beside the macro. A shared merge drew every macro's read data to one place and back to all
  // eight buffers.
  for (genvar m = 0; m < 8; m++) begin : g_merge
    logic [127:0] half_in;
    logic [15:0]  old_value;
    logic [15:0]  new_value;

    // Select the half with one-hot registers
    always_comb begin
      half_in = (s4_from_store[m] ? store_rdata[128*m +: 128] : 128'd0) | (s4_from_buffer[m] ? buf_data[128*m +: 128] : 128'd0);
      old_value = '0;
      for (int k = 0; k < 8; k++) begin
        old_value = old_value | (s4_slot[k] ? half_in[16*k +: 16] : 16'd0);
      end
    end

    // Apply the add or the masked write
    always_comb begin
      if (s4_op) begin
        new_value = old_value + s4_value;
      end else begin
        new_value = (old_value & ~s4_mask) | (s4_value & s4_mask);
      end
      for (int k = 0; k < 8; k++) begin
        dep_data[128*m + 16*k +: 16] = s4_slot[k] ? new_value : half_in[16*k +: 16];
      end
    end
  end

  assign dep_valid  = s4_valid;
  assign dep_target = s4_valid ? s4_target : 8'd0;
  assign dep_set    = s4_qpn[7:0];
  assign dep_way    = s4_way;

  // Report updates not yet in the store
  always_comb begin
    hz_valid = '0;
    hz_qpn = '0;
    hz_valid[0] = s1_valid && !s1_prefetch;
    hz_qpn[23:0] = s1_data[23:0];
    hz_valid[1] = s2_valid && !s2_prefetch;
    hz_qpn[47:24] = s2_data[23:0];
    hz_valid[2] = s3_valid;
    hz_qpn[71:48] = s3_qpn;
    hz_valid[3] = s4_valid;
    hz_qpn[95:72] = s4_qpn;
    for (int i = 0; i < RETRY; i++) begin
      hz_valid[4+i] = retry_used[i];
      hz_qpn[24*(4+i) +: 24] = retry_data[i][23:0];
    end
  end

  assign retry_empty  = retry_count == 2'd0;
  assign retry_done   = retry_resolve;
  assign busy         = head_valid || s1_valid || s2_valid || s3_valid || s4_valid || retry_count != 2'd0;
  assign front_busy   = s1_valid || s2_valid || s3_valid || s4_valid;
  assign s1_valid_out = s1_valid;
  assign s1_qpn_out   = s1_data[23:0];
  assign s1_field_out = s1_data[31:28];
  assign s2_valid_out = s2_valid;

endmodule
