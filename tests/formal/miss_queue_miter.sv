// Miss-queue mutant in the block

module miss_queue_miter (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         lkp_valid,
  input  logic [23:0]  lkp_qpn,
  input  logic [7:0]   lkp_opcode,
  input  logic         rsp_ready,
  input  logic         upd_valid,
  input  logic [63:0]  upd_data,
  input  logic         dbl_valid,
  input  logic [31:0]  dbl_data,
  input  logic         host_rq_ready,
  input  logic         host_rd_valid,
  input  logic [63:0]  host_rd_desc,
  input  logic [255:0] host_rd_data,
  input  logic         host_wr_ready,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_out_ready
);

  localparam int FILL_W = 2;
  localparam int MQ_W   = 4;

  // Original block in functional mode
  rampion_ctx original (
    .core_clk, .core_rst_n, .ring_clk, .ring_rst_n,
    .shift_clk0 (1'b0), .shift_clk1 (1'b0), .shift_clk2 (1'b0), .shift_clk3 (1'b0),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'd0), .scan_out (),
    .lkp_valid, .lkp_ready (), .lkp_qpn, .lkp_opcode,
    .rsp_valid (), .rsp_ready, .rsp_data (), .rsp_qpn (), .rsp_opcode (),
    .upd_valid, .upd_ready (), .upd_data,
    .dbl_valid, .dbl_ready (), .dbl_data,
    .host_rq_valid (), .host_rq_ready, .host_rq_desc (),
    .host_rd_valid, .host_rd_ready (), .host_rd_desc, .host_rd_data,
    .host_wr_valid (), .host_wr_ready, .host_wr_desc (), .host_wr_data (),
    .ring_in_valid, .ring_in_ready (), .ring_in_data,
    .ring_out_valid (), .ring_out_ready, .ring_out_data (),
    .ptb_in_data (512'd0), .ptb_in_ctrl (32'd0), .ptb_out_data (), .ptb_out_ctrl ()
  );

  // Mutant lookup side, driven by the rest of the original block. The block's ports follow
  // the original as long as these copies send out what the original's lookup side does.
  logic                  m_lkp_ready;
  logic                  m_port_empty;
  logic                  m_tag_ce;
  logic [7:0]            m_tag_set;
  logic [7:0]            m_dir_set;
  logic                  m_s2_load;
  logic                  m_s2_go;
  logic [23:0]           m_s2_qpn;
  logic [7:0]            m_s2_opcode;
  logic                  m_s2_replay;
  logic [MQ_W-1:0]       m_s2_idx;
  logic                  m_s2_hit;
  logic [3:0]            m_s2_valid4;
  logic                  m_older_waiter;
  logic                  m_rd_valid;
  logic [1:0]            m_rd_col;
  logic [7:0]            m_rd_set;
  logic                  m_resp_valid;
  logic [23:0]           m_resp_qpn;
  logic [7:0]            m_resp_opcode;
  logic [255:0]          m_resp_data;
  logic                  m_wait_long;
  logic                  m_busy;
  logic                  m_front_busy;
  logic                  m_s1_valid;
  logic [23:0]           m_s1_qpn;
  logic                  m_s1_replay;
  logic [MQ_W-1:0]       m_s1_idx;
  logic                  m_s2_valid;
  logic                  m_rp_valid;
  logic [MQ_W-1:0]       m_rp_idx;
  logic [23:0]           m_rp_qpn;
  logic [7:0]            m_rp_opcode;
  logic                  m_rp_pending;
  logic                  m_rp_issue;
  logic                  m_withhold;
  logic                  m_update_claim;
  logic                  m_claim_end;
  logic                  m_mq_empty;
  logic                  m_l_open;
  logic [FILL_W-1:0]     m_l_fill;
  logic [1:0]            m_l_way;
  logic [1:0]            m_l_kind;
  logic                  m_u_open;
  logic [FILL_W-1:0]     m_u_fill;
  logic [1:0]            m_u_way;
  logic                  m_u_ok;
  logic                  m_u_fail;

  ctx_lookup_pipe #(
    .CREDITS  (12),
    .HAZARDS  (7),
    .MQ_W     (MQ_W),
    .RQ_SLOTS (5)
  ) m_lookup (
    .clk            (core_clk),
    .rst            (original.rst),
    .scan_en        (1'b0),
    .lkp_valid      (lkp_valid),
    .lkp_ready      (m_lkp_ready),
    .lkp_qpn        (lkp_qpn),
    .lkp_opcode     (lkp_opcode),
    .port_open      (original.port_open),
    .rsp_pop        (original.rsp_pop),
    .rq_used        (original.rq_used),
    .port_empty     (m_port_empty),
    .upd_port_after (original.upd_port_after),
    .upd_port_pop   (original.upd_port_pop),
    .upd_port_qpn   (original.upd_port_qpn),
    .upd_issue_valid(original.upd_issue_valid),
    .upd_issue_qpn  (original.upd_issue_qpn),
    .upd_hz_valid   (original.upd_hz_valid),
    .upd_hz_qpn     (original.upd_hz_qpn),
    .buf_valid      (original.buf_valid),
    .buf_set        (original.buf_set),
    .hold_all       (original.hold_all),
    .hold_qpn_valid (original.hold_qpn_valid),
    .hold_qpn       (original.hold_qpn),
    .rp_valid       (m_rp_valid),
    .rp_idx         (m_rp_idx),
    .rp_qpn         (m_rp_qpn),
    .rp_opcode      (m_rp_opcode),
    .rp_pending     (m_rp_pending),
    .rp_issue       (m_rp_issue),
    .tag_ce         (m_tag_ce),
    .tag_set        (m_tag_set),
    .tag_rdata      (original.tag_a_rdata),
    .dir_set        (m_dir_set),
    .dir_valid4     (original.l_dir_valid4),
    .s2_load        (m_s2_load),
    .s2_go          (m_s2_go),
    .s2_qpn         (m_s2_qpn),
    .s2_opcode      (m_s2_opcode),
    .s2_replay      (m_s2_replay),
    .s2_idx         (m_s2_idx),
    .s2_hit         (m_s2_hit),
    .s2_valid4      (m_s2_valid4),
    .older_waiter   (m_older_waiter),
    .upd_s2_needs   (original.upd_s2_needs),
    .drain_next     (original.drain_next),
    .rd_valid       (m_rd_valid),
    .rd_col         (m_rd_col),
    .rd_set         (m_rd_set),
    .store_rdata    (original.store_rdata),
    .resp_valid     (m_resp_valid),
    .resp_qpn       (m_resp_qpn),
    .resp_opcode    (m_resp_opcode),
    .resp_data      (m_resp_data),
    .wait_long      (m_wait_long),
    .busy           (m_busy),
    .front_busy     (m_front_busy),
    .s1_valid_out   (m_s1_valid),
    .s1_qpn_out     (m_s1_qpn),
    .s1_replay_out  (m_s1_replay),
    .s1_idx_out     (m_s1_idx),
    .s2_valid_out   (m_s2_valid)
  );

  mutant_ctx_miss_queue #(
    .ENTRIES (12),
    .IDX_W   (MQ_W),
    .FILL_W  (FILL_W)
  ) m_miss (
    .clk          (core_clk),
    .rst          (original.rst),
    .scan_en      (1'b0),
    .s1_qpn       (m_s1_qpn),
    .s1_replay    (m_s1_replay),
    .s1_idx       (m_s1_idx),
    .s2_load      (m_s2_load),
    .s2_valid     (m_s2_valid),
    .s2_go        (m_s2_go),
    .s2_hit       (m_s2_hit),
    .s2_replay    (m_s2_replay),
    .s2_idx       (m_s2_idx),
    .s2_qpn       (m_s2_qpn),
    .s2_opcode    (m_s2_opcode),
    .older_waiter (m_older_waiter),
    .l_kind       (m_l_kind),
    .l_fill       (m_l_fill),
    .wake         (original.wake),
    .wake_fill    (original.wake_fill),
    .wake_set     (original.wake_set),
    .fill_free    (original.free0_valid),
    .l_open       (m_l_open),
    .u_open       (m_u_open),
    .u_set        (original.u_s2_qpn[7:0]),
    .rp_valid     (m_rp_valid),
    .rp_idx       (m_rp_idx),
    .rp_qpn       (m_rp_qpn),
    .rp_opcode    (m_rp_opcode),
    .rp_pending   (m_rp_pending),
    .rp_issue     (m_rp_issue),
    .retry_waiting (!original.retry_empty),
    .retry_wait_fill (original.retry_wait_fill),
    .retry_full   (original.retry_full),
    .retry_set    (original.retry_set),
    .retry_done   (original.retry_done),
    .withhold     (m_withhold),
    .update_claim (m_update_claim),
    .claim_end    (m_claim_end),
    .empty        (m_mq_empty)
  );

  ctx_allocator #(
    .FILL_W (FILL_W)
  ) m_allocator (
    .clk           (core_clk),
    .rst           (original.rst),
    .l_req         (m_s2_go && !m_s2_hit && !m_older_waiter),
    .l_qpn         (m_s2_qpn),
    .l_valid4      (m_s2_valid4),
    .l_tmatch      (original.l_tmatch),
    .l_tidx        (original.l_tidx),
    .l_reserved    (original.l_reserved),
    .u_req_upd     (original.u_req_upd),
    .u_req_pf      (original.u_req_pf),
    .u_qpn         (original.u_s2_qpn),
    .u_valid4      (original.u_s2_valid4),
    .u_tmatch      (original.u_tmatch),
    .u_tidx        (original.u_tidx),
    .u_reserved    (original.u_reserved),
    .free0_valid   (original.free0_valid),
    .free0_idx     (original.free0_idx),
    .free1_valid   (original.free1_valid),
    .free1_idx     (original.free1_idx),
    .log_can_merge (original.log_can_merge),
    .log_has_free  (original.log_has_free),
    .withhold      (m_withhold),
    .update_claim  (m_update_claim),
    .l_open        (m_l_open),
    .l_fill        (m_l_fill),
    .l_way         (m_l_way),
    .l_kind        (m_l_kind),
    .u_open        (m_u_open),
    .u_fill        (m_u_fill),
    .u_way         (m_u_way),
    .u_ok          (m_u_ok),
    .u_fail        (m_u_fail),
    .u_need_way    (),
    .u_need_fill   ()
  );

  // Compare everything that leaves the lookup side
  always_comb begin
    assert (m_lkp_ready == original.lkp_ready);
    assert (m_port_empty == original.lkp_port_empty);
    assert (m_tag_ce == original.l_tag_ce);
    assert (m_tag_set == original.l_tag_set);
    assert (m_dir_set == original.l_dir_set);
    assert (m_s2_qpn == original.l_s2_qpn);
    assert (m_s2_valid == original.l_s2_valid);
    assert (m_s1_valid == original.l_s1_valid);
    assert (m_s1_qpn == original.l_s1_qpn);
    assert (m_rd_valid == original.l_rd_valid);
    assert (m_rd_col == original.l_rd_col);
    assert (m_rd_set == original.l_rd_set);
    assert (m_resp_valid == original.resp_valid);
    assert (m_resp_qpn == original.resp_qpn);
    assert (m_resp_opcode == original.resp_opcode);
    assert (m_resp_data == original.resp_data);
    assert (m_wait_long == original.wait_long);
    assert (m_busy == original.l_busy);
    assert (m_front_busy == original.l_front_busy);
    assert (m_mq_empty == original.mq_empty);
    assert (m_claim_end == original.claim_end);
    assert (m_l_open == original.l_open);
    assert (m_l_fill == original.l_fill);
    assert (m_l_way == original.l_way);
    assert (m_u_open == original.u_open);
    assert (m_u_fill == original.u_fill);
    assert (m_u_way == original.u_way);
    assert (m_u_ok == original.u_ok);
    assert (m_u_fail == original.u_fail);
  end

  `include "reset.svh"
  `include "invariants.svh"
  `include "line_match.svh"
  `include "copies.svh"
endmodule
