// Memory BIST over the register ring

`timescale 1ns/1ps

module bist_tb;

  localparam real CORE_HALF = 0.588;
  localparam real RING_HALF = 5.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire [15:0] scan_out;

  wire lkp_ready;
  wire rsp_valid;
  wire [255:0] rsp_data;
  wire [23:0] rsp_qpn;
  wire [7:0] rsp_opcode;
  wire upd_ready;
  wire dbl_ready;
  wire host_rq_valid;
  wire [63:0] host_rq_desc;
  wire host_rd_ready;
  wire host_wr_valid;
  wire [63:0] host_wr_desc;
  wire [255:0] host_wr_data;
  logic ring_in_valid = 1'b0;
  wire ring_in_ready;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [511:0] ptb_out_data;
  wire [31:0] ptb_out_ctrl;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  rampion_ctx dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .shift_clk0     (1'b0),
    .shift_clk1     (1'b0),
    .shift_clk2     (1'b0),
    .shift_clk3     (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .lkp_valid      (1'b0),
    .lkp_ready      (lkp_ready),
    .lkp_qpn        (24'd0),
    .lkp_opcode     (8'd0),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (1'b1),
    .rsp_data       (rsp_data),
    .rsp_qpn        (rsp_qpn),
    .rsp_opcode     (rsp_opcode),
    .upd_valid      (1'b0),
    .upd_ready      (upd_ready),
    .upd_data       (64'd0),
    .dbl_valid      (1'b0),
    .dbl_ready      (dbl_ready),
    .dbl_data       (32'd0),
    .host_rq_valid  (host_rq_valid),
    .host_rq_ready  (1'b1),
    .host_rq_desc   (host_rq_desc),
    .host_rd_valid  (1'b0),
    .host_rd_ready  (host_rd_ready),
    .host_rd_desc   (64'd0),
    .host_rd_data   (256'd0),
    .host_wr_valid  (host_wr_valid),
    .host_wr_ready  (1'b1),
    .host_wr_desc   (host_wr_desc),
    .host_wr_data   (host_wr_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data),
    .ptb_in_data    (512'd0),
    .ptb_in_ctrl    (32'd0),
    .ptb_out_data   (ptb_out_data),
    .ptb_out_ctrl   (ptb_out_ctrl)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("bist: error at %0.1f ns: %s", $realtime, message);
  endtask

  // Collect response frames from the ring
  // Until the synchronized reset reaches the ring node, its registers hold their random power-up values and can offer
  // bytes. Bytes offered while ring_rst_n is low are counted and dropped, so that they do not shift the framing.
  logic [47:0] frame_in = '0;
  int frame_bytes = 0;
  int frames_received = 0;
  int reset_bytes = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      frame_bytes <= 0;
      if (ring_out_valid === 1'b1) reset_bytes <= reset_bytes + 1;
    end else if (ring_out_valid === 1'b1) begin
      frame_in <= {ring_out_data, frame_in[47:8]};
      frame_bytes <= frame_bytes + 1;
      if (frame_bytes == 5) begin
        frame_bytes <= 0;
        frames_received <= frames_received + 1;
      end
    end
  end

  // Send a request with hop count zero and return the data of its response
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    logic [47:0] frame;
    int frames_before;
    frame = {data, address, 1'b0, write, 6'd0};
    frames_before = frames_received;
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8*i +: 8];
      @(posedge ring_clk);
      while (ring_in_ready !== 1'b1) @(posedge ring_clk);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int cycle = 0; cycle < 200 && frames_received == frames_before; cycle++) @(posedge ring_clk);
    #1;
    value = frame_in[47:16];
    if (frames_received == frames_before) begin
      fail($sformatf("no response to the access of register %02h", address));
      value = 'x;
    end else if (frame_in[15:0] !== {address, 1'b1, write, 6'd0}) begin
      fail($sformatf("register %02h answered with header %02h address %02h", address, frame_in[7:0], frame_in[15:8]));
    end
  endtask

  task automatic poll(input int bit_index, input int limit, input string what, output logic [31:0] status);
    int polls;
    polls = 0;
    access(1'b0, 8'h02, 32'd0, status);
    // Stop polling on an unknown bit, which a netlist with an undriven net gives on every read
    while (status[bit_index] === 1'b0 && polls < limit) begin
      polls = polls + 1;
      access(1'b0, 8'h02, 32'd0, status);
    end
    $display("bist: %s after %0d polls, STATUS %h at %0.1f ns", what, polls, status, $realtime);
    $fflush();
    if (status[bit_index] !== 1'b1) fail($sformatf("%s never set, STATUS %h", what, status));
  endtask

  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] fails;

  initial begin
    #400000;
    fail("watchdog expired");
    $display("FAIL bist");
    $finish;
  end

  initial begin
    $display("bist: reset");
    repeat (8) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    $display("bist: reset released, %0d ring bytes dropped during reset", reset_bytes);

    // Check the ring with the ID register
    access(1'b0, 8'h00, 32'd0, value);
    $display("bist: ID %h", value);
    if (value !== 32'h5243_5458) fail($sformatf("ID read %h", value));

    // Flush, then start the test
    $display("bist: setting FLUSH");
    access(1'b1, 8'h01, 32'h0000_0003, value);
    poll(0, 100, "FLUSH_DONE", status);
    $display("bist: writing BIST_START");
    access(1'b1, 8'h03, 32'h0000_0001, value);
    poll(2, 400, "BIST_DONE", status);

    // Read the verdict
    access(1'b0, 8'h02, 32'd0, status);
    access(1'b0, 8'h04, 32'd0, fails);
    $display("bist: STATUS %h, BIST_FAILS %h", status, fails);
    if (status[2] !== 1'b1) fail("BIST_DONE is not set");
    if (status[3] !== 1'b0) fail("BIST_FAIL is set");
    if (status[1] !== 1'b0) fail("BIST_BUSY is still set");
    if (fails[11:0] !== 12'h000) fail($sformatf("failing macros %03h", fails[11:0]));

    $display("FIGURE bist_done %0d", status[2] === 1'b1);
    $display("FIGURE bist_failing_macros %0d", $countones(fails[11:0]));
    if (errors == 0) $display("PASS bist");
    else $display("FAIL bist");
    $finish;
  end

endmodule
