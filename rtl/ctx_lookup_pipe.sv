// Lookup pipeline

module ctx_lookup_pipe #(
  parameter int CREDITS = 12,
  parameter int HAZARDS = 7,
  parameter int MQ_W    = 4,
  parameter int RQ_SLOTS = 5
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Request port
  input  logic                  lkp_valid,
  output logic                  lkp_ready,
  input  logic [23:0]           lkp_qpn,
  input  logic [7:0]            lkp_opcode,
  input  logic                  port_open,
  input  logic                  rsp_pop,
  input  logic [2:0]            rq_used,
  output logic                  port_empty,

  // Update port and pipeline, for ordering
  input  logic [1:0]            upd_port_after,
  input  logic                  upd_port_pop,
  input  logic [47:0]           upd_port_qpn,
  input  logic                  upd_issue_valid,
  input  logic [23:0]           upd_issue_qpn,
  input  logic [HAZARDS-1:0]    upd_hz_valid,
  input  logic [HAZARDS*24-1:0] upd_hz_qpn,
  input  logic [7:0]            buf_valid,
  input  logic [63:0]           buf_set,

  // Install holds
  input  logic                  hold_all,
  input  logic                  hold_qpn_valid,
  input  logic [23:0]           hold_qpn,

  // Replays from the miss queue
  input  logic                  rp_valid,
  input  logic [MQ_W-1:0]       rp_idx,
  input  logic [23:0]           rp_qpn,
  input  logic [7:0]            rp_opcode,
  input  logic                  rp_pending,
  output logic                  rp_issue,

  // Copy A tags and valid bits
  output logic                  tag_ce,
  output logic [7:0]            tag_set,
  input  logic [63:0]           tag_rdata,
  output logic [7:0]            dir_set,
  input  logic [3:0]            dir_valid4,

  // Stage 2 to the allocator and the miss queue
  output logic                  s2_load,
  output logic                  s2_go,
  output logic [23:0]           s2_qpn,
  output logic [7:0]            s2_opcode,
  output logic                  s2_replay,
  output logic [MQ_W-1:0]       s2_idx,
  output logic                  s2_hit,
  output logic [3:0]            s2_valid4,
  input  logic                  older_waiter,

  // Store arbitration
  input  logic [7:0]            upd_s2_needs,
  input  logic [7:0]            drain_next,
  output logic                  rd_valid,
  output logic [1:0]            rd_col,
  output logic [7:0]            rd_set,
  input  logic [1023:0]         store_rdata,

  // Response
  output logic                  resp_valid,
  output logic [23:0]           resp_qpn,
  output logic [7:0]            resp_opcode,
  output logic [255:0]          resp_data,

  output logic                  wait_long,
  output logic                  busy,
  output logic                  front_busy,
  output logic                  s1_valid_out,
  output logic [23:0]           s1_qpn_out,
  output logic                  s1_replay_out,
  output logic [MQ_W-1:0]       s1_idx_out,
  output logic                  s2_valid_out
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int ISSUE_W  = $clog2(CREDITS);

  // Port
  logic                skid_in_valid;
  logic                skid_in_ready;
  logic                head_valid;
  logic                head_pop;
  logic [31:0]         head_data;
  logic [1:0]          port_count;
  logic [1:0]          port_count_next;
  logic                port_push;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic [1:0]          age [2];
  logic [1:0]          age_dec [2];

  // Issue
  logic                cand_valid;
  logic [23:0]         cand_qpn;
  logic [7:0]          cand_opcode;
  logic                take_replay;
  logic                prefer_head;
  logic                replay_gate;
  logic                port_hazard;
  logic                port_hazard_head;
  logic                hazard_replay;
  logic                hazard_head;
  logic                head_lost;
  logic                replay_lost;
  logic                s2_lost;
  logic                s2_join;
  logic [2:0]          head_count;
  logic [2:0]          head_count_next;
  logic [2:0]          s1_count;
  logic [2:0]          s1_count_next;
  logic [2:0]          s2_count;
  logic [2:0]          s2_count_next;
  logic [2:0]          replay_count;
  logic [2:0]          replay_count_next;
  logic [ISSUE_W-1:0]  replay_issues;
  logic [ISSUE_W-1:0]  replay_issues_next;
  logic                hazard;
  logic                held;
  logic                issue;

  // Stages
  logic                s1_valid;
  logic [23:0]         s1_qpn;
  logic [7:0]          s1_opcode;
  logic                s1_replay;
  logic [MQ_W-1:0]     s1_idx;
  logic                s1_captured;
  logic [3:0]          s1_tag_match;
  logic [3:0]          s1_held_match;
  logic                s2_valid;
  logic [3:0]          s2_tag_match;
  logic [3:0]          hit_way;
  logic [1:0]          way;
  logic [1:0]          col;
  logic [3:0]          col_busy;
  logic [3:0]          way_busy;
  logic [3:0]          col_pending;
  logic                conflict;
  logic                rq_room;
  logic                freeze;
  logic                go_s3;
  logic                s3_valid;
  logic [23:0]         s3_qpn;
  logic [7:0]          s3_opcode;
  logic [1:0]          s3_col;
  logic [7:0]          s3_set;
  logic                s4_valid;
  logic [23:0]         s4_qpn;
  logic [7:0]          s4_opcode;
  logic [1:0]          s4_col;
  logic                s5_valid;
  logic [23:0]         s5_qpn;
  logic [7:0]          s5_opcode;
  logic                s5_channel;
  logic [255:0]        channel0;
  logic [255:0]        channel1;
  logic                channel0_clk;
  logic                channel1_clk;

  // Close the port on flush, at the credit limit and when the buffer is full
  assign port_push = lkp_valid && lkp_ready;
  assign skid_in_valid = port_push;
  assign port_count = !head_valid ? 2'd0 : (skid_in_ready ? 2'd1 : 2'd2);
  assign port_count_next = port_count + {1'b0, port_push} - {1'b0, head_pop};
  assign credits_next = credits + CREDIT_W'(port_push) - CREDIT_W'(rsp_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      lkp_ready <= 1'b0;
      credits <= '0;
    end else begin
      lkp_ready <= port_open && port_count_next != 2'd2 && credits_next < CREDIT_W'(CREDITS);
      credits <= credits_next;
    end
  end

  ctx_skid #(
    .WIDTH (32)
  ) u_port (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (skid_in_valid),
    .in_ready  (skid_in_ready),
    .in_data   ({lkp_opcode, lkp_qpn}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head_data),
    .out_spare ()
  );

  // Count the updates accepted no later than each waiting lookup
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      age_dec[i] = age[i] - 2'(upd_port_pop && age[i] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      age[0] <= 2'd0;
      age[1] <= 2'd0;
    end else begin
      age[0] <= head_pop ? age_dec[1] : age_dec[0];
      age[1] <= head_pop ? 2'd0 : age_dec[1];
      if (port_push && port_count - {1'b0, head_pop} == 2'd0) begin
        age[0] <= upd_port_after;
      end
      if (port_push && port_count - {1'b0, head_pop} == 2'd1) begin
        age[1] <= upd_port_after;
      end
    end
  end

  // Pick a replay ahead of a new lookup, but give a waiting new lookup the cycle after each
  // replay turn, so that replays that miss again or wait cannot hold a hit back for long
  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_head <= 1'b0;
    end else begin
      prefer_head <= take_replay;
    end
  end

  assign take_replay = rp_valid && !(prefer_head && head_valid);
  assign cand_valid  = rp_valid || head_valid;
  assign cand_qpn    = take_replay ? rp_qpn : head_data[23:0];
  assign cand_opcode = take_replay ? rp_opcode : head_data[31:24];
  assign replay_gate = take_replay || prefer_head || !rp_pending;

  // Compare both candidates, the replay and the new lookup, and then choose the result, so that the choice
  // of candidate is not in front of the compares. Only a new lookup compares with the update port.
  assign port_hazard_head = (age[0] != 2'd0 && upd_port_qpn[23:0] == head_data[23:0]) || (age[0] == 2'd2 && upd_port_qpn[47:24] == head_data[23:0]);
  assign port_hazard      = !take_replay && port_hazard_head;

  // Wait behind older updates to the same context
  always_comb begin
    hazard_replay = upd_issue_valid && upd_issue_qpn == rp_qpn;
    hazard_head   = port_hazard_head || (upd_issue_valid && upd_issue_qpn == head_data[23:0]);
    for (int i = 0; i < HAZARDS; i++) begin
      if (upd_hz_valid[i] && upd_hz_qpn[24*i +: 24] == rp_qpn) begin
        hazard_replay = 1'b1;
      end
      if (upd_hz_valid[i] && upd_hz_qpn[24*i +: 24] == head_data[23:0]) begin
        hazard_head = 1'b1;
      end
    end
    for (int m = 0; m < 8; m++) begin
      if (buf_valid[m] && buf_set[8*m +: 8] == rp_qpn[7:0]) begin
        hazard_replay = 1'b1;
      end
      if (buf_valid[m] && buf_set[8*m +: 8] == head_data[7:0]) begin
        hazard_head = 1'b1;
      end
    end
  end

  assign hazard   = take_replay ? hazard_replay : hazard_head;
  assign held     = hold_all || (hold_qpn_valid && (take_replay ? hold_qpn == rp_qpn : hold_qpn == head_data[23:0]));
  assign issue    = cand_valid && replay_gate && !hazard && !held && (!s1_valid || !freeze);
  assign rp_issue = issue && take_replay;
  assign head_pop = issue && !take_replay;

  // Read copy A for the candidate, whether or not it issues
  assign tag_ce  = cand_valid && !hold_all;
  assign tag_set = cand_qpn[7:0];

  // Count cycles lost to updates, to hold new updates back after 4. The port's count takes every
  // loss and is kept through install stops and replay turns, because new updates would otherwise
  // win every short window between installs. It is cleared when the head moves, waits on an older
  // update in the port or leaves the port empty, so the issues of the head could clear it between
  // the losses of a replay. Replays therefore count their own losses, and the stage-2 losses while
  // one waits, as long as any entry is loaded or woken. An issued lookup carries the count of its
  // candidate through stages 1 and 2 and hands it to the replays when it joins the miss queue
  // behind an older lookup of its QPN. The replays' hold ends after CREDITS replays have issued
  // under it, unless a lookup that lost cycles joins, because lookups that keep joining behind
  // their own QPN's replays would otherwise hold updates for as long as they come. The hold also
  // ends while a hit waits in stage 2 for room in the response queue, which no update can free.
  assign head_lost   = !take_replay && cand_valid && replay_gate && !held && !port_hazard && hazard;
  assign replay_lost = take_replay && !held && hazard;
  assign s2_lost     = s2_valid && s2_hit && !older_waiter && conflict;
  assign s2_join     = s2_go && s2_hit && older_waiter;

  always_comb begin
    head_count_next = head_count;
    if (head_lost || replay_lost || s2_lost) begin
      head_count_next = head_count + 3'(head_count != 3'd4);
    end else if (head_pop || port_hazard || !head_valid) begin
      head_count_next = 3'd0;
    end

    s1_count_next = s1_count;
    if (issue) begin
      s1_count_next = take_replay ? replay_count : head_count;
    end else if (!s1_valid) begin
      s1_count_next = 3'd0;
    end

    s2_count_next = s2_count;
    if (s2_load) begin
      s2_count_next = s1_count;
    end else if (s2_lost) begin
      s2_count_next = s2_count + 3'(s2_count != 3'd4);
    end else if (!s2_valid || s2_go) begin
      s2_count_next = 3'd0;
    end

    replay_count_next = replay_count;
    if (replay_lost || (s2_lost && (rp_valid || s2_replay))) begin
      replay_count_next = replay_count + 3'(replay_count != 3'd4);
    end
    if (replay_count == 3'd4 && rp_issue && replay_issues == ISSUE_W'(CREDITS - 1)) begin
      replay_count_next = 3'd0;
    end
    if (s2_join && s2_count > replay_count_next) begin
      replay_count_next = s2_count;
    end
    if ((!s2_join && !rp_valid && !rp_pending) || (s2_valid && s2_hit && !older_waiter && !conflict && !rq_room)) begin
      replay_count_next = 3'd0;
    end

    replay_issues_next = replay_issues + ISSUE_W'(rp_issue);
    if (replay_count_next != 3'd4 || replay_count != 3'd4 || (s2_join && s2_count != 3'd0)) begin
      replay_issues_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_count <= 3'd0;
      s1_count <= 3'd0;
      s2_count <= 3'd0;
      replay_count <= 3'd0;
      replay_issues <= '0;
      wait_long <= 1'b0;
    end else begin
      head_count <= head_count_next;
      s1_count <= s1_count_next;
      s2_count <= s2_count_next;
      replay_count <= replay_count_next;
      replay_issues <= replay_issues_next;
      wait_long <= head_count_next == 3'd4 || replay_count_next == 3'd4;
    end
  end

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
      s1_qpn <= cand_qpn;
      s1_opcode <= cand_opcode;
      s1_replay <= take_replay;
      s1_idx <= rp_idx;
    end
  end

  // Compare the tags in stage 1, straight from the macro
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      s1_tag_match[w] = tag_rdata[16*w +: 16] == s1_qpn[23:8];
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

  assign dir_set = s1_qpn[7:0];

  // Stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (!freeze) begin
      s2_valid <= s1_valid;
    end
  end

  assign s2_load = !freeze && s1_valid;

  always_ff @(posedge clk) begin
    if (s2_load) begin
      s2_qpn <= s1_qpn;
      s2_opcode <= s1_opcode;
      s2_replay <= s1_replay;
      s2_idx <= s1_idx;
      s2_tag_match <= s1_captured ? s1_held_match : s1_tag_match;
      s2_valid4 <= dir_valid4;
    end
  end

  // Qualify the stage-1 compare with the valid bits
  assign hit_way = s2_valid4 & s2_tag_match;
  assign s2_hit  = hit_way != 4'd0;
  assign way     = {hit_way[3] || hit_way[2], hit_way[3] || hit_way[1]};
  assign col     = way + s2_qpn[1:0];

  // Let updates and buffer drains have the store first. The busy column of each way is found
  // beside the compare, and the hit way only picks it, because a QPN sits in one way at most.
  // A hit also waits while a write buffer of its column holds its set, because stage 3 reads
  // only the macros and younger updates may have reached one half's buffer and not the other's.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      col_busy[c] = (upd_s2_needs[2*c +: 2] | drain_next[2*c +: 2]) != 2'd0;
      col_pending[c] = (buf_valid[2*c] && buf_set[16*c +: 8] == s2_qpn[7:0]) || (buf_valid[2*c+1] && buf_set[16*c+8 +: 8] == s2_qpn[7:0]);
    end
    for (int w = 0; w < 4; w++) begin
      way_busy[w] = col_busy[2'(w) + s2_qpn[1:0]] || col_pending[2'(w) + s2_qpn[1:0]];
    end
  end

  assign conflict = (hit_way & way_busy) != 4'd0;

  // Read the store only with room in the response queue, so a stalled rsp_ready loses nothing
  assign rq_room = 3'(rq_used + 3'(s3_valid) + 3'(s4_valid) + 3'(s5_valid)) < 3'(RQ_SLOTS);
  assign freeze  = s2_valid && s2_hit && !older_waiter && (conflict || !rq_room);
  assign go_s3   = s2_valid && s2_hit && !older_waiter && !conflict && rq_room;
  assign s2_go    = s2_valid && !freeze;

  // Stage 3 reads both halves of the column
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
      s3_opcode <= s2_opcode;
      s3_col <= col;
      s3_set <= s2_qpn[7:0];
    end
  end

  assign rd_valid = s3_valid;
  assign rd_col   = s3_col;
  assign rd_set   = s3_set;

  // Stage 4 selects the column within each pin channel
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
      s4_opcode <= s3_opcode;
      s4_col <= s3_col;
    end
  end

  ctx_clock_gate u_channel0_gate (
    .clk         (clk),
    .enable      (s4_valid && !s4_col[1]),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (channel0_clk)
  );

  ctx_clock_gate u_channel1_gate (
    .clk         (clk),
    .enable      (s4_valid && s4_col[1]),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (channel1_clk)
  );

  always_ff @(posedge channel0_clk) begin
    channel0 <= s4_col[0] ? store_rdata[511:256] : store_rdata[255:0];
  end

  always_ff @(posedge channel1_clk) begin
    channel1 <= s4_col[0] ? store_rdata[1023:768] : store_rdata[767:512];
  end

  // Stage 5 joins the channels
  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_qpn <= s4_qpn;
      s5_opcode <= s4_opcode;
      s5_channel <= s4_col[1];
    end
  end

  assign resp_valid  = s5_valid;
  assign resp_qpn    = s5_qpn;
  assign resp_opcode = s5_opcode;
  assign resp_data   = s5_channel ? channel1 : channel0;

  assign port_empty   = !head_valid;
  assign front_busy   = s1_valid || s2_valid || s3_valid;
  assign busy         = head_valid || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid;
  assign s1_valid_out = s1_valid;
  assign s1_qpn_out   = s1_qpn;
  assign s1_replay_out = s1_replay;
  assign s1_idx_out   = s1_idx;
  assign s2_valid_out = s2_valid;

endmodule
