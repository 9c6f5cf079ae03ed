// Ring node and register file through frames

`timescale 1ns / 1ps

module ring_tb;

  logic        ring_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst;
  logic        core_rst;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b1;
  logic [7:0]  ring_out_data;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        flush;
  logic        prefetch_en;
  logic        bist_start;
  logic        flush_done = 1'b0;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic [11:0] bist_fails = '0;
  logic        dbl_drop = 1'b0;
  logic        fill_error = 1'b0;
  logic        random_ready = 1'b0;

  always #5 ring_clk = !ring_clk;
  always #0.588 core_clk = !core_clk;

  ctx_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst       (ring_rst)
  );

  ctx_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst)
  );

  ctx_ring_node dut_node (
    .clk            (ring_clk),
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
    .core_in_reset  (core_rst)
  );

  ctx_regfile dut_regfile (
    .clk         (core_clk),
    .rst         (core_rst),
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

  int errors = 0;
  int frames = 0;
  int bist_pulses = 0;
  logic [47:0] received [$];
  logic [47:0] assembling;
  int assembled = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("  error at %0t: %s", $time, message);
  endtask

  // Collect outgoing bytes into frames
  always @(posedge ring_clk) begin
    if (ring_out_valid && ring_out_ready) begin
      assembling = {ring_out_data, assembling[47:8]};
      assembled = assembled + 1;
      if (assembled == 6) begin
        received.push_back(assembling);
        assembled = 0;
      end
    end
  end

  always @(negedge ring_clk) begin
    ring_out_ready <= random_ready ? $urandom_range(2, 0) != 0 : 1'b1;
  end

  // Check that the request fields hold still while the request is high
  logic        last_req = 1'b0;
  logic [40:0] last_fields;

  always @(posedge ring_clk) begin
    if (last_req && reg_req && {reg_write, reg_addr, reg_wdata} !== last_fields) begin
      fail("request fields changed while reg_req was high");
    end
    last_req = reg_req;
    last_fields = {reg_write, reg_addr, reg_wdata};
  end

  // Check that the response changes only as the acknowledge rises, since the
  // ring node samples it up to two ring cycles later
  logic        last_ack = 1'b0;
  logic [32:0] last_response;

  always @(posedge core_clk) begin
    if ({reg_error, reg_rdata} !== last_response && !(reg_ack && !last_ack)) begin
      fail("response changed without a rising acknowledge");
    end
    last_ack = reg_ack;
    last_response = {reg_error, reg_rdata};
  end

  // Count start pulses
  always @(posedge core_clk) begin
    if (bist_start) bist_pulses = bist_pulses + 1;
  end

  task automatic send_frame(input logic [47:0] frame, input int gap);
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8*i +: 8];
      @(posedge ring_clk);
      while (!ring_in_ready) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      repeat (gap) @(negedge ring_clk);
    end
  endtask

  task automatic wait_frame(output logic [47:0] frame);
    int waited;
    waited = 0;
    while (received.size() == 0 && waited < 200) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    if (received.size() == 0) begin
      fail("no frame came out");
      frame = '1;
    end else begin
      frame = received.pop_front();
      frames = frames + 1;
    end
  endtask

  // Run one local access and check the response header, address and data
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                        input logic want_error, input logic [31:0] want_data, input string what);
    logic [47:0] frame;
    send_frame({data, addr, 1'b0, write, 6'd0}, $urandom_range(1, 0));
    wait_frame(frame);
    if (frame !== {want_data, addr, 1'b1, write, want_error, 5'd0}) begin
      fail($sformatf("%s: response %012h, expected header %02h addr %02h data %08h",
                     what, frame, {1'b1, write, want_error, 5'd0}, addr, want_data));
    end
  endtask

  task automatic pulse_counters(input int drops, input int fill_errors);
    for (int i = 0; i < drops || i < fill_errors; i++) begin
      @(negedge core_clk);
      dbl_drop = i < drops;
      fill_error = i < fill_errors;
      @(negedge core_clk);
      dbl_drop = 1'b0;
      fill_error = 1'b0;
    end
  endtask

  logic [47:0] frame;
  int pulses_before;
  int answered;
  int refused;

  initial begin
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    $display("ring_tb: reads and writes of every register");
    access(1'b0, 8'h00, 32'h0, 1'b0, 32'h5243_5458, "read ID");
    access(1'b0, 8'h01, 32'h0, 1'b0, 32'h0000_0002, "read CONTROL after reset");
    access(1'b1, 8'h01, 32'h0000_0001, 1'b0, 32'h0000_0001, "write CONTROL");
    if (!flush || prefetch_en) fail("CONTROL write not applied");
    access(1'b0, 8'h01, 32'h0, 1'b0, 32'h0000_0001, "read CONTROL");
    access(1'b1, 8'h01, 32'h0000_0002, 1'b0, 32'h0000_0002, "write CONTROL back");
    if (flush || !prefetch_en) fail("CONTROL write back not applied");
    flush_done = 1'b1;
    bist_done = 1'b1;
    bist_fails = 12'h010;
    access(1'b0, 8'h02, 32'h0, 1'b0, 32'h0000_000D, "read STATUS");
    access(1'b0, 8'h04, 32'h0, 1'b0, 32'h0000_0010, "read BIST_FAILS");
    bist_fails = 12'h000;
    access(1'b0, 8'h02, 32'h0, 1'b0, 32'h0000_0005, "read STATUS without failures");
    access(1'b1, 8'h00, 32'h1234_5678, 1'b0, 32'h1234_5678, "write ID");
    access(1'b0, 8'h00, 32'h0, 1'b0, 32'h5243_5458, "read ID after write");
    access(1'b0, 8'h03, 32'h0, 1'b0, 32'h0, "read BIST_START");

    $display("ring_tb: BIST_START only when flush is done");
    pulses_before = bist_pulses;
    flush_done = 1'b0;
    access(1'b1, 8'h03, 32'h1, 1'b1, 32'h1, "BIST_START before flush done");
    flush_done = 1'b1;
    bist_busy = 1'b1;
    access(1'b1, 8'h03, 32'h1, 1'b1, 32'h1, "BIST_START while busy");
    bist_busy = 1'b0;
    if (bist_pulses != pulses_before) fail("bist_start pulsed on a refused write");
    access(1'b1, 8'h03, 32'h1, 1'b0, 32'h1, "BIST_START");
    if (bist_pulses != pulses_before + 1) fail($sformatf("%0d bist_start pulses, expected 1", bist_pulses - pulses_before));

    $display("ring_tb: counters");
    pulse_counters(37, 5);
    access(1'b0, 8'h05, 32'h0, 1'b0, 32'd37, "read DBL_DROPPED");
    access(1'b0, 8'h06, 32'h0, 1'b0, 32'd5, "read FILL_ERRORS");
    access(1'b1, 8'h05, 32'hFFFF_FFFF, 1'b0, 32'hFFFF_FFFF, "clear DBL_DROPPED");
    access(1'b0, 8'h05, 32'h0, 1'b0, 32'd0, "read DBL_DROPPED after clear");
    access(1'b0, 8'h06, 32'h0, 1'b0, 32'd5, "read FILL_ERRORS after other clear");
    @(negedge core_clk);
    fill_error = 1'b1;
    repeat (66000) @(negedge core_clk);
    fill_error = 1'b0;
    access(1'b0, 8'h06, 32'h0, 1'b0, 32'h0000_FFFF, "read saturated FILL_ERRORS");
    access(1'b1, 8'h06, 32'h0, 1'b0, 32'h0, "clear FILL_ERRORS");
    access(1'b0, 8'h06, 32'h0, 1'b0, 32'd0, "read FILL_ERRORS after clear");

    $display("ring_tb: unknown addresses");
    access(1'b0, 8'h07, 32'h0, 1'b1, 32'h0, "read 0x07");
    access(1'b0, 8'hFF, 32'h0, 1'b1, 32'h0, "read 0xFF");
    access(1'b1, 8'h81, 32'h0000_0001, 1'b1, 32'h0000_0001, "write 0x81");
    if (flush) fail("write to 0x81 changed CONTROL");

    $display("ring_tb: forwarding");
    send_frame({32'hCAFE_F00D, 8'h01, 8'h03}, 0);
    wait_frame(frame);
    if (frame !== {32'hCAFE_F00D, 8'h01, 8'h02}) fail($sformatf("forwarded request %012h", frame));
    send_frame({32'h0000_0001, 8'h01, 8'h41}, 0);
    wait_frame(frame);
    if (frame !== {32'h0000_0001, 8'h01, 8'h40}) fail($sformatf("forwarded write %012h", frame));
    if (flush) fail("forwarded write reached the register file");
    send_frame({32'h1122_3344, 8'h05, 8'hE0}, 0);
    wait_frame(frame);
    if (frame !== {32'h1122_3344, 8'h05, 8'hE0}) fail($sformatf("forwarded response %012h", frame));

    $display("ring_tb: back-to-back frames with downstream stalls");
    random_ready = 1'b1;
    fork
      begin
        for (int n = 0; n < 40; n++) send_frame({32'(n), 8'h02, 8'h1F}, 0);
      end
      begin
        for (int n = 0; n < 40; n++) begin
          wait_frame(frame);
          if (frame !== {32'(n), 8'h02, 8'h1E}) fail($sformatf("stream frame %0d is %012h", n, frame));
        end
      end
    join
    for (int n = 0; n < 10; n++) access(1'b0, 8'h00, 32'h0, 1'b0, 32'h5243_5458, "read ID with stalls");
    random_ready = 1'b0;

    $display("ring_tb: accesses while the core is in reset");
    core_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    access(1'b0, 8'h00, 32'h0, 1'b1, 32'h0, "read ID in core reset");
    access(1'b1, 8'h01, 32'h0000_0001, 1'b1, 32'h0, "write CONTROL in core reset");
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    access(1'b0, 8'h01, 32'h0, 1'b0, 32'h0000_0002, "read CONTROL after core reset");

    $display("ring_tb: core reset interrupting a handshake, long and short");
    // A long reset must be answered before it ends, a short one may be missed by the ring side
    for (int length = 300; length >= 4; length = length - 296) begin
      fork
        send_frame({32'h0000_0001, 8'h01, 8'h40}, 0);
        begin
          @(posedge reg_req);
          core_rst_n = 1'b0;
          repeat (length) @(negedge core_clk);
          if (length > 100 && received.size() == 0) fail("interrupted write not answered during the core reset");
          core_rst_n = 1'b1;
        end
      join
      wait_frame(frame);
      if (frame !== {32'h0, 8'h01, 8'hE0}) fail($sformatf("interrupted write answered %012h after a %0d-cycle reset", frame, length));
      access(1'b0, 8'h01, 32'h0, 1'b0, 32'h0000_0002, "read CONTROL after interrupted write");
    end

    $display("ring_tb: core reset swept across the acknowledge");
    // Odd delays get a reset of 8 core cycles, which the ring side may miss
    answered = 0;
    refused = 0;
    for (int delay = 0; delay < 32; delay++) begin
      fork
        send_frame({32'h0000_0001, 8'(delay % 2), 1'b0, 1'(delay % 2), 6'd0}, 0);
        begin
          @(posedge reg_req);
          repeat (delay) @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (delay % 2 ? 8 : 60) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      wait_frame(frame);
      if (frame === {32'h0, 8'(delay % 2), 1'b1, 1'(delay % 2), 1'b1, 5'd0}) begin
        refused = refused + 1;
      end else if (frame === {delay % 2 ? 32'h1 : 32'h5243_5458, 8'(delay % 2), 1'b1, 1'(delay % 2), 1'b0, 5'd0}) begin
        answered = answered + 1;
      end else begin
        fail($sformatf("access met by a core reset %0d cycles into it answered %012h", delay, frame));
      end
      repeat (4) @(negedge ring_clk);
    end
    $display("    %0d answered, %0d refused with the error bit", answered, refused);
    if (answered == 0 || refused == 0) fail("sweep did not reach both outcomes");
    access(1'b1, 8'h01, 32'h0000_0002, 1'b0, 32'h0000_0002, "write CONTROL after the sweep");

    $display("ring_tb: ring reset in mid-frame and mid-access");
    send_frame(48'h0000_0000_0000, 0);
    wait_frame(frame);
    for (int i = 0; i < 3; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = 8'hAA;
      @(posedge ring_clk);
      while (!ring_in_ready) @(posedge ring_clk);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    if (ring_in_ready || ring_out_valid) fail("ring ports active three cycles into a ring reset");
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    access(1'b0, 8'h00, 32'h0, 1'b0, 32'h5243_5458, "read ID right after ring reset");
    fork
      send_frame({32'h0000_0001, 8'h01, 8'h40}, 0);
      begin
        @(posedge reg_req);
        ring_rst_n = 1'b0;
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (30) @(negedge ring_clk);
    if (received.size() != 0) fail("response sent for an access dropped by the ring reset");
    received.delete();
    access(1'b1, 8'h01, 32'h0000_0002, 1'b0, 32'h0000_0002, "write CONTROL after ring reset");
    access(1'b0, 8'h01, 32'h0, 1'b0, 32'h0000_0002, "read CONTROL after ring reset");

    $display("  %0d frames checked", frames);
    if (errors == 0 && frames > 80)
      $display("PASS ring_tb");
    else
      $display("FAIL ring_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL ring_tb: watchdog expired");
    $finish;
  end

endmodule
