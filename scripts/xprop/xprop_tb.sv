// Four-state reset check

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_HALF = 0.588;
  localparam real RING_HALF = 5.0;
  localparam int RESET_CYCLES = 4;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  wire [15:0] scan_out;

  logic lkp_valid = 1'b0;
  wire lkp_ready;
  logic [23:0] lkp_qpn = 'x;
  logic [7:0] lkp_opcode = 'x;
  wire rsp_valid;
  logic rsp_ready = 1'b1;
  wire [255:0] rsp_data;
  wire [23:0] rsp_qpn;
  wire [7:0] rsp_opcode;
  logic upd_valid = 1'b0;
  wire upd_ready;
  logic [63:0] upd_data = 'x;
  logic dbl_valid = 1'b0;
  wire dbl_ready;
  logic [31:0] dbl_data = 'x;

  wire host_rq_valid;
  logic host_rq_ready = 1'b1;
  wire [63:0] host_rq_desc;
  logic host_rd_valid = 1'b0;
  wire host_rd_ready;
  logic [63:0] host_rd_desc = 'x;
  logic [255:0] host_rd_data = 'x;
  wire host_wr_valid;
  logic host_wr_ready = 1'b1;
  wire [63:0] host_wr_desc;
  wire [255:0] host_wr_data;

  logic ring_in_valid = 1'b0;
  wire ring_in_ready;
  logic [7:0] ring_in_data = 'x;
  wire ring_out_valid;
  logic ring_out_ready = 1'b1;
  wire [7:0] ring_out_data;

  logic [511:0] ptb_in_data = 'x;
  logic [31:0] ptb_in_ctrl = {31'bx, 1'b0};
  wire [511:0] ptb_out_data;
  wire [31:0] ptb_out_ctrl;

  // Run the clocks from power-up, shift clocks stopped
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lkp_valid      (lkp_valid),
    .lkp_ready      (lkp_ready),
    .lkp_qpn        (lkp_qpn),
    .lkp_opcode     (lkp_opcode),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_qpn        (rsp_qpn),
    .rsp_opcode     (rsp_opcode),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_data       (upd_data),
    .dbl_valid      (dbl_valid),
    .dbl_ready      (dbl_ready),
    .dbl_data       (dbl_data),
    .host_rq_valid  (host_rq_valid),
    .host_rq_ready  (host_rq_ready),
    .host_rq_desc   (host_rq_desc),
    .host_rd_valid  (host_rd_valid),
    .host_rd_ready  (host_rd_ready),
    .host_rd_desc   (host_rd_desc),
    .host_rd_data   (host_rd_data),
    .host_wr_valid  (host_wr_valid),
    .host_wr_ready  (host_wr_ready),
    .host_wr_desc   (host_wr_desc),
    .host_wr_data   (host_wr_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ptb_in_data    (ptb_in_data),
    .ptb_in_ctrl    (ptb_in_ctrl),
    .ptb_out_data   (ptb_out_data),
    .ptb_out_ctrl   (ptb_out_ctrl)
  );

  int core_cycle = 0;
  int ring_cycle = 0;
  int core_checked = 0;
  int ring_checked = 0;
  int unknown_cycles = 0;
  int errors = 0;

  // Count scan_out apart from the control outputs
  // In a stitched netlist each scan_out bit is the QN of its chain's last flop, which may be a data register without
  // reset, so it can stay unknown in functional mode. It is read only in shift, so it is counted and not judged.
  int scan_out_unknown_cycles = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("xprop: error at %0.3f ns: %s", $realtime, message);
  endtask

  // Count edges of each domain
  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Check the core-domain control outputs mid-cycle once the reset has acted
  always @(negedge core_clk) begin
    if (core_cycle >= RESET_CYCLES - 1) begin
      string unknown;
      unknown = "";
      if ($isunknown(lkp_ready)) unknown = {unknown, " lkp_ready"};
      if ($isunknown(rsp_valid)) unknown = {unknown, " rsp_valid"};
      if ($isunknown(upd_ready)) unknown = {unknown, " upd_ready"};
      if ($isunknown(dbl_ready)) unknown = {unknown, " dbl_ready"};
      if ($isunknown(host_rq_valid)) unknown = {unknown, " host_rq_valid"};
      if ($isunknown(host_rd_ready)) unknown = {unknown, " host_rd_ready"};
      if ($isunknown(host_wr_valid)) unknown = {unknown, " host_wr_valid"};
      if ($isunknown(ptb_out_ctrl[0])) unknown = {unknown, " ptb_out_ctrl[0]"};
      core_checked = core_checked + 1;
      if ($isunknown(scan_out)) scan_out_unknown_cycles = scan_out_unknown_cycles + 1;
      if (unknown != "") begin
        unknown_cycles = unknown_cycles + 1;
        fail($sformatf("core cycle %0d unknown:%s", core_cycle, unknown));
      end
    end
  end

  // Check the ring outputs the same way
  always @(negedge ring_clk) begin
    if (ring_cycle >= RESET_CYCLES - 1) begin
      string unknown;
      unknown = "";
      if ($isunknown(ring_in_ready)) unknown = {unknown, " ring_in_ready"};
      if ($isunknown(ring_out_valid)) unknown = {unknown, " ring_out_valid"};
      if ($isunknown(ring_out_data)) unknown = {unknown, $sformatf(" ring_out_data=%b", ring_out_data)};
      ring_checked = ring_checked + 1;
      if (unknown != "") begin
        unknown_cycles = unknown_cycles + 1;
        fail($sformatf("ring cycle %0d unknown:%s", ring_cycle, unknown));
      end
    end
  end

  // Answer fill requests with an all-zero context, a few cycles later
  logic [63:0] pending_rq [0:15];
  int rq_head = 0;
  int rq_tail = 0;
  int fills_returned = 0;

  always @(posedge core_clk) begin
    if (host_rq_valid === 1'b1 && host_rq_ready) begin
      pending_rq[rq_tail % 16] <= host_rq_desc;
      rq_tail <= rq_tail + 1;
    end
  end

  initial begin
    forever begin
      @(negedge core_clk);
      if (rq_head != rq_tail) begin
        repeat (6) @(negedge core_clk);
        host_rd_valid = 1'b1;
        host_rd_desc = {32'd0, 4'd0, pending_rq[rq_head % 16][27:0]};
        host_rd_data = '0;
        @(posedge core_clk);
        while (host_rd_ready !== 1'b1) @(posedge core_clk);
        @(negedge core_clk);
        host_rd_valid = 1'b0;
        host_rd_desc = 'x;
        host_rd_data = 'x;
        rq_head = rq_head + 1;
        fills_returned = fills_returned + 1;
      end
    end
  end

  // Collect response frames from the ring
  logic [47:0] frame_in;
  int frame_bytes = 0;
  int frames_received = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      frame_in <= {ring_out_data, frame_in[47:8]};
      frame_bytes <= frame_bytes + 1;
      if (frame_bytes == 5) begin
        frame_bytes <= 0;
        frames_received <= frames_received + 1;
      end
    end
  end

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [47:0] response);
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
    ring_in_data = 'x;
    for (int wait_cycles = 0; wait_cycles < 200 && frames_received == frames_before; wait_cycles++) begin
      @(posedge ring_clk);
    end
    #1;
    if (frames_received == frames_before) begin
      fail("no response frame on the ring");
      response = 'x;
    end else begin
      response = frame_in;
    end
  endtask

  task automatic lookup(input logic [23:0] qpn, input logic [7:0] opcode, output logic [255:0] data);
    int waited;
    @(negedge core_clk);
    lkp_valid = 1'b1;
    lkp_qpn = qpn;
    lkp_opcode = opcode;
    @(posedge core_clk);
    while (lkp_ready !== 1'b1) @(posedge core_clk);
    @(negedge core_clk);
    lkp_valid = 1'b0;
    lkp_qpn = 'x;
    lkp_opcode = 'x;
    waited = 0;
    while (!(rsp_valid === 1'b1) && waited < 2000) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (rsp_valid !== 1'b1) begin
      fail($sformatf("no response to the lookup of %06h", qpn));
      data = 'x;
    end else begin
      if (rsp_qpn !== qpn || rsp_opcode !== opcode) begin
        fail($sformatf("response carries qpn %h opcode %h for %06h %02h", rsp_qpn, rsp_opcode, qpn, opcode));
      end
      data = rsp_data;
      @(posedge core_clk);
    end
  endtask

  task automatic update(input logic [63:0] word);
    @(negedge core_clk);
    upd_valid = 1'b1;
    upd_data = word;
    @(posedge core_clk);
    while (upd_ready !== 1'b1) @(posedge core_clk);
    @(negedge core_clk);
    upd_valid = 1'b0;
    upd_data = 'x;
  endtask

  task automatic doorbell(input logic [23:0] qpn);
    @(negedge core_clk);
    dbl_valid = 1'b1;
    dbl_data = {8'h01, qpn};
    @(posedge core_clk);
    while (dbl_ready !== 1'b1) @(posedge core_clk);
    @(negedge core_clk);
    dbl_valid = 1'b0;
    dbl_data = 'x;
  endtask

  logic [47:0] response;
  logic [255:0] context_data;
  logic [255:0] expected;

  initial begin
    #20000;
    fail("watchdog expired");
    $display("FIGURE xprop_unknown_cycles %0d", unknown_cycles);
    $display("FAIL xprop");
    $finish;
  end

  initial begin
    $display("xprop: power-up with every state unknown, both resets low, clocks running");

    // Release each reset after its minimum time
    // The core waits for the ring node to be in reset, as the power-up sequence requires.
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        repeat (RESET_CYCLES) @(posedge ring_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("xprop: core_rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        $display("xprop: ring_rst_n released at %0.3f ns", $realtime);
      end
    join
    repeat (8) @(negedge core_clk);

    // Read the ID register over the ring
    $display("xprop: ring read of ID");
    ring_access(1'b0, 8'h00, 32'h0, response);
    if (response !== {32'h5243_5458, 8'h00, 8'h80}) fail($sformatf("ID read returned frame %012h", response));

    // Miss, fill and hit on one context
    $display("xprop: lookup miss with fill");
    lookup(24'h000105, 8'h11, context_data);
    if (context_data !== '0) fail($sformatf("first lookup returned %h", context_data));
    $display("xprop: update and lookup hit");
    update({16'd5, 16'd0, 4'd0, 4'd1, 24'h000105});
    lookup(24'h000105, 8'h22, context_data);
    expected = 256'd5;
    if (context_data !== expected) fail($sformatf("lookup after the add returned %h", context_data));

    // Doorbell prefetch and pass-through beats
    $display("xprop: doorbell prefetch and pass-through");
    doorbell(24'h000207);
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge core_clk);
      ptb_in_data = {16{beat[31:0] ^ 32'h5a5a_0000}};
      ptb_in_ctrl = {31'(beat), 1'b1};
    end
    @(negedge core_clk);
    ptb_in_data = 'x;
    ptb_in_ctrl = {31'bx, 1'b0};
    repeat (40) @(negedge core_clk);
    lookup(24'h000207, 8'h33, context_data);
    if (context_data !== '0) fail($sformatf("lookup of the prefetched context returned %h", context_data));

    // Read STATUS to end on a quiet ring
    ring_access(1'b0, 8'h02, 32'h0, response);
    if ($isunknown(response)) fail($sformatf("STATUS read returned frame %012h", response));
    repeat (20) @(negedge core_clk);

    $display("xprop: %0d core and %0d ring cycles checked, %0d fills returned", core_checked, ring_checked,
             fills_returned);
    if (fills_returned != 2) fail($sformatf("%0d fills returned, 2 expected", fills_returned));
    $display("xprop: scan_out unknown in %0d of %0d core cycles, not judged", scan_out_unknown_cycles, core_checked);
    $display("FIGURE xprop_unknown_cycles %0d", unknown_cycles);
    $display("FIGURE xprop_checked_cycles %0d", core_checked + ring_checked);
    if (errors == 0) $display("PASS xprop");
    else $display("FAIL xprop");
    $finish;
  end

endmodule
