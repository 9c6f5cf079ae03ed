// Original block with its invariants

module block_check (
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

  `include "reset.svh"
  `include "invariants.svh"
  `include "line_match.svh"
endmodule
