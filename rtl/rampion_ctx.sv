// Rampion-CTX connection-context engine

module rampion_ctx #(
  parameter int LOG_ENTRIES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         shift_clk0,
  input  logic         shift_clk1,
  input  logic         shift_clk2,
  input  logic         shift_clk3,
  input  logic         test_mode,
  input  logic         scan_en,
  // Scan chains are stitched after placement, so the RTL reads no scan input
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [23:0]  lkp_qpn,
  input  logic [7:0]   lkp_opcode,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data,
  output logic [23:0]  rsp_qpn,
  output logic [7:0]   rsp_opcode,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [63:0]  upd_data,

  input  logic         dbl_valid,
  output logic         dbl_ready,
  input  logic [31:0]  dbl_data,

  output logic         host_rq_valid,
  input  logic         host_rq_ready,
  output logic [63:0]  host_rq_desc,
  input  logic         host_rd_valid,
  output logic         host_rd_ready,
  input  logic [63:0]  host_rd_desc,
  input  logic [255:0] host_rd_data,
  output logic         host_wr_valid,
  input  logic         host_wr_ready,
  output logic [63:0]  host_wr_desc,
  output logic [255:0] host_wr_data,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [7:0]   ring_out_data,

  input  logic [511:0] ptb_in_data,
  input  logic [31:0]  ptb_in_ctrl,
  output logic [511:0] ptb_out_data,
  output logic [31:0]  ptb_out_ctrl
);

  localparam int FILLS       = LOG_ENTRIES / 4;
  localparam int FILL_W      = $clog2(FILLS);
  localparam int RSP_CREDITS = 12;
  localparam int MQ_W        = $clog2(RSP_CREDITS);
  localparam int HAZARDS     = 7;
  localparam int RQ_DEPTH    = 4;

  // Clocks and resets
  logic [3:0]            core_gclk;
  logic [3:0]            shift_clk;
  logic                  ring_gclk;
  logic                  rst;
  logic                  ring_rst;

  // Registers and test
  logic                  flush;
  logic                  prefetch_en;
  logic                  bist_start;
  logic                  flush_done;
  logic                  bist_busy;
  logic                  bist_done;
  logic [11:0]           bist_fails;
  logic                  clear_valid;
  logic                  bist_en;
  logic                  bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic [127:0]          bist_wdata;
  logic [127:0]          bist_tag_rdata;
  logic                  reg_req;
  logic                  reg_write;
  logic [7:0]            reg_addr;
  logic [31:0]           reg_wdata;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  reg_error;
  logic                  dbl_drop;
  logic                  fill_error;
  logic                  port_open;

  // Lookup side
  logic                  rsp_pop;
  logic                  lkp_port_empty;
  logic                  l_tag_ce;
  logic [7:0]            l_tag_set;
  logic [63:0]           tag_a_rdata;
  logic [7:0]            l_dir_set;
  logic [3:0]            l_dir_valid4;
  logic                  l_s2_load;
  logic                  l_s2_go;
  logic [23:0]           l_s2_qpn;
  logic [7:0]            l_s2_opcode;
  logic                  l_s2_replay;
  logic [MQ_W-1:0]       l_s2_idx;
  logic                  l_s2_hit;
  logic [3:0]            l_s2_valid4;
  logic                  older_waiter;
  logic                  l_rd_valid;
  logic [1:0]            l_rd_col;
  logic [7:0]            l_rd_set;
  logic                  resp_valid;
  logic [23:0]           resp_qpn;
  logic [7:0]            resp_opcode;
  logic [255:0]          resp_data;
  logic                  wait_long;
  logic                  l_busy;
  logic                  l_front_busy;
  logic                  l_s1_valid;
  logic [23:0]           l_s1_qpn;
  logic                  l_s1_replay;
  logic [MQ_W-1:0]       l_s1_idx;
  logic                  l_s2_valid;
  logic                  rq_empty;
  logic [2:0]            rq_used;
  logic                  rp_valid;
  logic [MQ_W-1:0]       rp_idx;
  logic [23:0]           rp_qpn;
  logic [7:0]            rp_opcode;
  logic                  rp_pending;
  logic                  rp_issue;
  logic                  withhold;
  logic                  update_claim;
  logic                  claim_end;
  logic                  mq_empty;

  // Update side
  logic [1:0]            upd_port_after;
  logic                  upd_port_pop;
  logic [47:0]           upd_port_qpn;
  logic                  pf_valid;
  logic                  pf_ready;
  logic [23:0]           pf_qpn;
  logic                  pf_empty;
  logic                  u_tag_ce;
  logic [7:0]            u_tag_set;
  logic [63:0]           tag_b_rdata;
  logic [7:0]            u_dir_set;
  logic [3:0]            u_dir_valid4;
  logic                  u_req_upd;
  logic                  u_req_pf;
  logic [23:0]           u_s2_qpn;
  logic [3:0]            u_s2_valid4;
  logic [3:0]            u_s2_field;
  logic                  u_s2_op;
  logic [15:0]           u_s2_mask;
  logic [15:0]           u_s2_value;
  logic                  u_ok;
  logic                  u_fail;
  logic [7:0]            upd_s2_needs;
  logic                  u_rd_valid;
  logic [7:0]            u_rd_target;
  logic [7:0]            u_rd_set;
  logic                  dep_valid;
  logic [7:0]            dep_target;
  logic [7:0]            dep_set;
  logic [1:0]            dep_way;
  logic [1023:0]         dep_data;
  logic                  upd_issue_valid;
  logic [23:0]           upd_issue_qpn;
  logic [HAZARDS-1:0]    upd_hz_valid;
  logic [HAZARDS*24-1:0] upd_hz_qpn;
  logic                  retry_wake;
  logic                  retry_empty;
  logic                  retry_done;
  logic                  retry_wait_fill;
  logic                  retry_full;
  logic [7:0]            retry_set;
  logic                  u_need_way;
  logic                  u_need_fill;
  logic                  u_busy;
  logic                  u_front_busy;
  logic                  u_s1_valid;
  logic [23:0]           u_s1_qpn;
  logic [3:0]            u_s1_field;
  logic                  u_s2_valid;

  // Store
  logic [1023:0]         store_rdata;
  logic [7:0]            buf_valid;
  logic [63:0]           buf_set;
  logic [1023:0]         buf_data;
  logic [7:0]            drain_next;
  logic                  buf_empty;

  // Allocation, tracker and log
  logic                  l_tmatch;
  logic [FILL_W-1:0]     l_tidx;
  logic                  u_tmatch;
  logic [FILL_W-1:0]     u_tidx;
  logic [3:0]            l_reserved;
  logic [3:0]            u_reserved;
  logic                  free0_valid;
  logic [FILL_W-1:0]     free0_idx;
  logic                  free1_valid;
  logic [FILL_W-1:0]     free1_idx;
  logic                  l_open;
  logic [FILL_W-1:0]     l_fill;
  logic [1:0]            l_way;
  logic [1:0]            l_kind;
  logic                  u_open;
  logic [FILL_W-1:0]     u_fill;
  logic [1:0]            u_way;
  logic                  log_can_merge;
  logic                  log_has_free;
  logic                  log_full;
  logic                  log_empty;
  logic                  log_free_event;
  logic                  log_out_valid;
  logic [15:0]           log_out_slot;
  logic                  log_out_op;
  logic [15:0]           log_out_mask;
  logic [15:0]           log_out_value;
  logic                  log_remaining;
  logic                  fill_valid;
  logic [23:0]           fill_qpn;
  logic [3:0]            fill_num;
  logic [255:0]          fill_ctx;
  logic                  fill_accept;
  logic [23:0]           query_qpn;
  logic                  query_hit;
  logic                  arrived_valid;
  logic [FILL_W-1:0]     arrived_idx;
  logic [FILL_W-1:0]     inst_fill;
  logic [23:0]           inst_qpn;
  logic [1:0]            inst_way;
  logic [255:0]          inst_ctx;
  logic                  trk_empty;
  logic                  install_start;

  // Install
  logic                  hold_all;
  logic                  hold_qpn_valid;
  logic [23:0]           hold_qpn;
  logic                  merge_active;
  logic                  own_tag_read;
  logic                  own_tag_write;
  logic                  own_tag_word;
  logic [31:0]           own_tag_wdata;
  logic [7:0]            own_set;
  logic                  own_dir_write;
  logic [1:0]            own_way;
  logic                  own_dirty;
  logic [3:0]            own_dirty4;
  logic [3:0]            own_select;
  logic                  own_store_valid;
  logic                  own_store_write;
  logic [1:0]            own_col;
  logic [255:0]          own_wdata;
  logic                  release_valid;
  logic                  wake;
  logic [FILL_W-1:0]     wake_fill;
  logic [7:0]            wake_set;
  logic                  spill_valid;
  logic                  spill_ready;
  logic [23:0]           spill_qpn;
  logic [255:0]          spill_ctx;
  logic                  spill_empty;
  logic                  flush_idle;

  assign scan_out = 16'd0;

  // Clock roots, one per scan group
  assign shift_clk = {shift_clk3, shift_clk2, shift_clk1, shift_clk0};

  for (genvar g = 0; g < 4; g++) begin : g_clock
    ctx_clock_mux u_core_mux (
      .func_clk  (core_clk),
      .shift_clk (shift_clk[g]),
      .select    (test_mode),
      .clk       (core_gclk[g])
    );
  end

  ctx_clock_mux u_ring_mux (
    .func_clk  (ring_clk),
    .shift_clk (shift_clk0),
    .select    (test_mode),
    .clk       (ring_gclk)
  );

  ctx_reset_sync u_core_reset (
    .clk       (core_gclk[0]),
    .rst_n_pin (core_rst_n),
    .rst       (rst)
  );

  ctx_reset_sync u_ring_reset (
    .clk       (ring_gclk),
    .rst_n_pin (ring_rst_n),
    .rst       (ring_rst)
  );

  assign port_open = !flush;

  // Lookup pipeline, response queue and miss queue
  ctx_lookup_pipe #(
    .CREDITS (RSP_CREDITS),
    .HAZARDS (HAZARDS),
    .MQ_W    (MQ_W),
    .RQ_SLOTS (RQ_DEPTH + 1)
  ) u_lookup (
    .clk            (core_gclk[0]),
    .rst            (rst),
    .scan_en        (scan_en),
    .lkp_valid      (lkp_valid),
    .lkp_ready      (lkp_ready),
    .lkp_qpn        (lkp_qpn),
    .lkp_opcode     (lkp_opcode),
    .port_open      (port_open),
    .rsp_pop        (rsp_pop),
    .rq_used        (rq_used),
    .port_empty     (lkp_port_empty),
    .upd_port_after (upd_port_after),
    .upd_port_pop   (upd_port_pop),
    .upd_port_qpn   (upd_port_qpn),
    .upd_issue_valid(upd_issue_valid),
    .upd_issue_qpn  (upd_issue_qpn),
    .upd_hz_valid   (upd_hz_valid),
    .upd_hz_qpn     (upd_hz_qpn),
    .buf_valid      (buf_valid),
    .buf_set        (buf_set),
    .hold_all       (hold_all),
    .hold_qpn_valid (hold_qpn_valid),
    .hold_qpn       (hold_qpn),
    .rp_valid       (rp_valid),
    .rp_idx         (rp_idx),
    .rp_qpn         (rp_qpn),
    .rp_opcode      (rp_opcode),
    .rp_pending     (rp_pending),
    .rp_issue       (rp_issue),
    .tag_ce         (l_tag_ce),
    .tag_set        (l_tag_set),
    .tag_rdata      (tag_a_rdata),
    .dir_set        (l_dir_set),
    .dir_valid4     (l_dir_valid4),
    .s2_load        (l_s2_load),
    .s2_go          (l_s2_go),
    .s2_qpn         (l_s2_qpn),
    .s2_opcode      (l_s2_opcode),
    .s2_replay      (l_s2_replay),
    .s2_idx         (l_s2_idx),
    .s2_hit         (l_s2_hit),
    .s2_valid4      (l_s2_valid4),
    .older_waiter   (older_waiter),
    .upd_s2_needs   (upd_s2_needs),
    .drain_next     (drain_next),
    .rd_valid       (l_rd_valid),
    .rd_col         (l_rd_col),
    .rd_set         (l_rd_set),
    .store_rdata    (store_rdata),
    .resp_valid     (resp_valid),
    .resp_qpn       (resp_qpn),
    .resp_opcode    (resp_opcode),
    .resp_data      (resp_data),
    .wait_long      (wait_long),
    .busy           (l_busy),
    .front_busy     (l_front_busy),
    .s1_valid_out   (l_s1_valid),
    .s1_qpn_out     (l_s1_qpn),
    .s1_replay_out  (l_s1_replay),
    .s1_idx_out     (l_s1_idx),
    .s2_valid_out   (l_s2_valid)
  );

  ctx_response_queue #(
    .DEPTH (RQ_DEPTH)
  ) u_response (
    .clk        (core_gclk[0]),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (resp_valid),
    .in_qpn     (resp_qpn),
    .in_opcode  (resp_opcode),
    .in_data    (resp_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .rsp_qpn    (rsp_qpn),
    .rsp_opcode (rsp_opcode),
    .rsp_pop    (rsp_pop),
    .used       (rq_used),
    .empty      (rq_empty)
  );

  ctx_miss_queue #(
    .ENTRIES (RSP_CREDITS),
    .IDX_W   (MQ_W),
    .FILL_W  (FILL_W)
  ) u_miss (
    .clk          (core_gclk[0]),
    .rst          (rst),
    .scan_en      (scan_en),
    .s1_qpn       (l_s1_qpn),
    .s1_replay    (l_s1_replay),
    .s1_idx       (l_s1_idx),
    .s2_load      (l_s2_load),
    .s2_valid     (l_s2_valid),
    .s2_go        (l_s2_go),
    .s2_hit       (l_s2_hit),
    .s2_replay    (l_s2_replay),
    .s2_idx       (l_s2_idx),
    .s2_qpn       (l_s2_qpn),
    .s2_opcode    (l_s2_opcode),
    .older_waiter (older_waiter),
    .l_kind       (l_kind),
    .l_fill       (l_fill),
    .wake         (wake),
    .wake_fill    (wake_fill),
    .wake_set     (wake_set),
    .fill_free    (free0_valid),
    .l_open       (l_open),
    .u_open       (u_open),
    .u_set        (u_s2_qpn[7:0]),
    .rp_valid     (rp_valid),
    .rp_idx       (rp_idx),
    .rp_qpn       (rp_qpn),
    .rp_opcode    (rp_opcode),
    .rp_pending   (rp_pending),
    .rp_issue     (rp_issue),
    .retry_waiting (!retry_empty),
    .retry_wait_fill (retry_wait_fill),
    .retry_full   (retry_full),
    .retry_set    (retry_set),
    .retry_done   (retry_done),
    .withhold     (withhold),
    .update_claim (update_claim),
    .claim_end    (claim_end),
    .empty        (mq_empty)
  );

  // Update pipeline and store
  ctx_update_pipe #(
    .HAZARDS (HAZARDS)
  ) u_update (
    .clk            (core_gclk[1]),
    .rst            (rst),
    .scan_en        (scan_en),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_data       (upd_data),
    .port_open      (port_open),
    .log_full       (log_full),
    .port_after     (upd_port_after),
    .port_pop       (upd_port_pop),
    .port_qpn       (upd_port_qpn),
    .pf_valid       (pf_valid),
    .pf_ready       (pf_ready),
    .pf_qpn         (pf_qpn),
    .block_new      (wait_long),
    .hold_all       (hold_all),
    .hold_qpn_valid (hold_qpn_valid),
    .hold_qpn       (hold_qpn),
    .tag_ce         (u_tag_ce),
    .tag_set        (u_tag_set),
    .tag_rdata      (tag_b_rdata),
    .dir_set        (u_dir_set),
    .dir_valid4     (u_dir_valid4),
    .s2_upd_req     (u_req_upd),
    .s2_pf_req      (u_req_pf),
    .s2_qpn         (u_s2_qpn),
    .s2_valid4      (u_s2_valid4),
    .s2_field       (u_s2_field),
    .s2_op          (u_s2_op),
    .s2_mask        (u_s2_mask),
    .s2_value       (u_s2_value),
    .u_ok           (u_ok),
    .u_fail         (u_fail),
    .u_need_way     (u_need_way),
    .u_need_fill    (u_need_fill),
    .drain_next     (drain_next),
    .upd_s2_needs   (upd_s2_needs),
    .rd_valid       (u_rd_valid),
    .rd_target      (u_rd_target),
    .rd_set         (u_rd_set),
    .store_rdata    (store_rdata),
    .buf_valid      (buf_valid),
    .buf_set        (buf_set),
    .buf_data       (buf_data),
    .dep_valid      (dep_valid),
    .dep_target     (dep_target),
    .dep_set        (dep_set),
    .dep_way        (dep_way),
    .dep_data       (dep_data),
    .issue_valid    (upd_issue_valid),
    .issue_qpn      (upd_issue_qpn),
    .hz_valid       (upd_hz_valid),
    .hz_qpn         (upd_hz_qpn),
    .retry_wake     (retry_wake),
    .retry_empty    (retry_empty),
    .retry_done     (retry_done),
    .retry_wait_fill (retry_wait_fill),
    .retry_set      (retry_set),
    .busy           (u_busy),
    .front_busy     (u_front_busy),
    .s1_valid_out   (u_s1_valid),
    .s1_qpn_out     (u_s1_qpn),
    .s1_field_out   (u_s1_field),
    .s2_valid_out   (u_s2_valid)
  );

  ctx_store u_store (
    .clk          (core_gclk[1]),
    .rst          (rst),
    .scan_en      (scan_en),
    .lkp_rd_valid (l_rd_valid),
    .lkp_rd_col   (l_rd_col),
    .lkp_rd_set   (l_rd_set),
    .upd_rd_valid (u_rd_valid),
    .upd_rd_target(u_rd_target),
    .upd_rd_set   (u_rd_set),
    .dep_target   (dep_target),
    .dep_set      (dep_set),
    .dep_data     (dep_data),
    .own_select   (own_select),
    .own_valid    (own_store_valid),
    .own_write    (own_store_write),
    .own_col      (own_col),
    .own_set      (own_set),
    .own_wdata    (own_wdata),
    .rdata        (store_rdata),
    .buf_valid    (buf_valid),
    .buf_set      (buf_set),
    .buf_data     (buf_data),
    .drain_next   (drain_next),
    .buf_empty    (buf_empty),
    .bist_en      (bist_en),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata)
  );

  // Directory, allocator, fill tracker and log
  ctx_directory u_directory (
    .clk           (core_gclk[2]),
    .rst           (rst),
    .scan_en       (scan_en),
    .lkp_tag_ce    (l_tag_ce),
    .lkp_tag_set   (l_tag_set),
    .tag_a_rdata   (tag_a_rdata),
    .upd_tag_ce    (u_tag_ce),
    .upd_tag_set   (u_tag_set),
    .tag_b_rdata   (tag_b_rdata),
    .own_tag_read  (own_tag_read),
    .own_tag_write (own_tag_write),
    .own_tag_word  (own_tag_word),
    .own_tag_wdata (own_tag_wdata),
    .own_set       (own_set),
    .own_write     (own_dir_write),
    .own_way       (own_way),
    .own_dirty     (own_dirty),
    .own_dirty4    (own_dirty4),
    .lkp_set       (l_dir_set),
    .lkp_valid4    (l_dir_valid4),
    .upd_set       (u_dir_set),
    .upd_valid4    (u_dir_valid4),
    .dep_valid     (dep_valid),
    .dep_set       (dep_set),
    .dep_way       (dep_way),
    .clear_all     (clear_valid),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata[31:0]),
    .bist_rdata    (bist_tag_rdata)
  );

  ctx_allocator #(
    .FILL_W (FILL_W)
  ) u_allocator (
    .clk           (core_gclk[2]),
    .rst           (rst),
    .l_req         (l_s2_go && !l_s2_hit && !older_waiter),
    .l_qpn         (l_s2_qpn),
    .l_valid4      (l_s2_valid4),
    .l_tmatch      (l_tmatch),
    .l_tidx        (l_tidx),
    .l_reserved    (l_reserved),
    .u_req_upd     (u_req_upd),
    .u_req_pf      (u_req_pf),
    .u_qpn         (u_s2_qpn),
    .u_valid4      (u_s2_valid4),
    .u_tmatch      (u_tmatch),
    .u_tidx        (u_tidx),
    .u_reserved    (u_reserved),
    .free0_valid   (free0_valid),
    .free0_idx     (free0_idx),
    .free1_valid   (free1_valid),
    .free1_idx     (free1_idx),
    .log_can_merge (log_can_merge),
    .log_has_free  (log_has_free),
    .withhold      (withhold),
    .update_claim  (update_claim),
    .l_open        (l_open),
    .l_fill        (l_fill),
    .l_way         (l_way),
    .l_kind        (l_kind),
    .u_open        (u_open),
    .u_fill        (u_fill),
    .u_way         (u_way),
    .u_ok          (u_ok),
    .u_fail        (u_fail),
    .u_need_way    (u_need_way),
    .u_need_fill   (u_need_fill)
  );

  ctx_fill_tracker #(
    .FILLS  (FILLS),
    .FILL_W (FILL_W)
  ) u_tracker (
    .clk           (core_gclk[2]),
    .rst           (rst),
    .l_qpn         (l_s2_qpn),
    .u_qpn         (u_s2_qpn),
    .l_match       (l_tmatch),
    .l_idx         (l_tidx),
    .u_match       (u_tmatch),
    .u_idx         (u_tidx),
    .l_reserved    (l_reserved),
    .u_reserved    (u_reserved),
    .h_set         (retry_set),
    .h_full        (retry_full),
    .free0_valid   (free0_valid),
    .free0_idx     (free0_idx),
    .free1_valid   (free1_valid),
    .free1_idx     (free1_idx),
    .l_open        (l_open),
    .l_open_idx    (l_fill),
    .l_open_way    (l_way),
    .u_open        (u_open),
    .u_open_idx    (u_fill),
    .u_open_way    (u_way),
    .release_valid (release_valid),
    .release_idx   (inst_fill),
    .host_rd_ready (host_rd_ready),
    .fill_valid    (fill_valid),
    .fill_qpn      (fill_qpn),
    .fill_num      (fill_num),
    .fill_accept   (fill_accept),
    .fill_error    (fill_error),
    .host_rq_valid (host_rq_valid),
    .host_rq_ready (host_rq_ready),
    .host_rq_desc  (host_rq_desc),
    .query_qpn     (query_qpn),
    .query_hit     (query_hit),
    .arrived_valid (arrived_valid),
    .arrived_idx   (arrived_idx),
    .install_start (install_start),
    .arrived_qpn   (inst_qpn),
    .arrived_way   (inst_way),
    .empty         (trk_empty)
  );

  ctx_fill_buffer #(
    .FILLS  (FILLS),
    .FILL_W (FILL_W)
  ) u_fill_buffer (
    .clk        (core_gclk[2]),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (fill_accept),
    .write_idx  (fill_num),
    .write_data (fill_ctx),
    .read_idx   (inst_fill),
    .read_data  (inst_ctx)
  );

  ctx_log #(
    .ENTRIES (LOG_ENTRIES),
    .FILL_W  (FILL_W)
  ) u_log (
    .clk          (core_gclk[2]),
    .rst          (rst),
    .scan_en      (scan_en),
    .s1_qpn       (u_s1_qpn),
    .s1_field     (u_s1_field),
    .u_qpn        (u_s2_qpn),
    .u_field      (u_s2_field),
    .u_op         (u_s2_op),
    .u_mask       (u_s2_mask),
    .u_value      (u_s2_value),
    .can_merge    (log_can_merge),
    .has_free     (log_has_free),
    .commit       (u_ok),
    .commit_fill  (u_fill),
    .merge_active (merge_active),
    .merge_fill   (inst_fill),
    .out_valid    (log_out_valid),
    .out_slot     (log_out_slot),
    .out_op       (log_out_op),
    .out_mask     (log_out_mask),
    .out_value    (log_out_value),
    .remaining    (log_remaining),
    .full         (log_full),
    .empty        (log_empty),
    .free_event   (log_free_event)
  );

  // Install sequence and flush
  assign retry_wake = wake || log_free_event || claim_end;
  assign flush_idle = trk_empty && log_empty && mq_empty && retry_empty && !l_busy && !u_busy && buf_empty && pf_empty && rq_empty && lkp_port_empty;

  ctx_install #(
    .FILL_W (FILL_W)
  ) u_install (
    .clk             (core_gclk[3]),
    .rst             (rst),
    .scan_en         (scan_en),
    .arrived_valid   (arrived_valid),
    .arrived_idx     (arrived_idx),
    .install_start   (install_start),
    .fill_idx        (inst_fill),
    .arrived_qpn     (inst_qpn),
    .arrived_way     (inst_way),
    .fill_ctx        (inst_ctx),
    .l_s1_valid      (l_s1_valid),
    .l_s1_qpn        (l_s1_qpn),
    .l_s2_valid      (l_s2_valid),
    .l_s2_qpn        (l_s2_qpn),
    .u_s1_valid      (u_s1_valid),
    .u_s1_qpn        (u_s1_qpn),
    .u_s2_valid      (u_s2_valid),
    .u_s2_qpn        (u_s2_qpn),
    .pipe_busy       (l_front_busy || u_front_busy),
    .buf_empty       (buf_empty),
    .hold_all        (hold_all),
    .hold_qpn_valid  (hold_qpn_valid),
    .hold_qpn        (hold_qpn),
    .merge_active    (merge_active),
    .log_out_valid   (log_out_valid),
    .log_out_slot    (log_out_slot),
    .log_out_op      (log_out_op),
    .log_out_mask    (log_out_mask),
    .log_out_value   (log_out_value),
    .log_remaining   (log_remaining),
    .own_tag_read    (own_tag_read),
    .own_tag_write   (own_tag_write),
    .own_tag_word    (own_tag_word),
    .own_tag_wdata   (own_tag_wdata),
    .own_set         (own_set),
    .own_dir_write   (own_dir_write),
    .own_way         (own_way),
    .own_dirty       (own_dirty),
    .own_dirty4      (own_dirty4),
    .tag_a_rdata     (tag_a_rdata),
    .own_select      (own_select),
    .own_store_valid (own_store_valid),
    .own_store_write (own_store_write),
    .own_col         (own_col),
    .own_wdata       (own_wdata),
    .store_rdata     (store_rdata),
    .release_valid   (release_valid),
    .wake            (wake),
    .wake_fill       (wake_fill),
    .wake_set        (wake_set),
    .spill_valid     (spill_valid),
    .spill_ready     (spill_ready),
    .spill_qpn       (spill_qpn),
    .spill_ctx       (spill_ctx),
    .spill_empty     (spill_empty),
    .flush           (flush),
    .flush_idle      (flush_idle),
    .bist_busy       (bist_busy),
    .flush_done      (flush_done)
  );

  // Host port units
  ctx_spill u_spill (
    .clk           (core_gclk[3]),
    .rst           (rst),
    .scan_en       (scan_en),
    .spill_valid   (spill_valid),
    .spill_ready   (spill_ready),
    .spill_qpn     (spill_qpn),
    .spill_ctx     (spill_ctx),
    .host_wr_valid (host_wr_valid),
    .host_wr_ready (host_wr_ready),
    .host_wr_desc  (host_wr_desc),
    .host_wr_data  (host_wr_data),
    .query_qpn     (query_qpn),
    .query_hit     (query_hit),
    .empty         (spill_empty)
  );

  ctx_unpacker u_unpacker (
    .clk           (core_gclk[3]),
    .rst           (rst),
    .host_rd_valid (host_rd_valid),
    .host_rd_ready (host_rd_ready),
    .host_rd_desc  (host_rd_desc),
    .host_rd_data  (host_rd_data),
    .fill_valid    (fill_valid),
    .fill_qpn      (fill_qpn),
    .fill_num      (fill_num),
    .fill_ctx      (fill_ctx)
  );

  ctx_prefetch u_prefetch (
    .clk       (core_gclk[3]),
    .rst       (rst),
    .enable    (prefetch_en),
    .open      (port_open),
    .dbl_valid (dbl_valid),
    .dbl_ready (dbl_ready),
    .dbl_data  (dbl_data),
    .pf_valid  (pf_valid),
    .pf_ready  (pf_ready),
    .pf_qpn    (pf_qpn),
    .drop      (dbl_drop),
    .empty     (pf_empty)
  );

  // Register ring, register file and memory BIST
  ctx_ring_node u_ring_node (
    .clk            (ring_gclk),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .core_in_reset  (rst)
  );

  ctx_regfile u_regfile (
    .clk         (core_gclk[3]),
    .rst         (rst),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .flush       (flush),
    .prefetch_en (prefetch_en),
    .bist_start  (bist_start),
    .flush_done  (flush_done),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fails  (bist_fails),
    .dbl_drop    (dbl_drop),
    .fill_error  (fill_error)
  );

  ctx_bist u_bist (
    .clk         (core_gclk[3]),
    .rst         (rst),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .fails       (bist_fails),
    .clear_valid (clear_valid),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .tag_rdata   (bist_tag_rdata),
    .store_rdata (store_rdata)
  );

  // Pass-through bus
  ctx_passthrough u_passthrough (
    .clk      (core_gclk[3]),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_data  (ptb_in_data),
    .in_ctrl  (ptb_in_ctrl),
    .out_data (ptb_out_data),
    .out_ctrl (ptb_out_ctrl)
  );

endmodule
