// Register file

module ctx_regfile (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        flush,
  output logic        prefetch_en,
  output logic        bist_start,
  input  logic        flush_done,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fails,
  input  logic        dbl_drop,
  input  logic        fill_error
);

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL     = 8'h01;
  localparam logic [7:0]  ADDR_STATUS      = 8'h02;
  localparam logic [7:0]  ADDR_BIST_START  = 8'h03;
  localparam logic [7:0]  ADDR_BIST_FAILS  = 8'h04;
  localparam logic [7:0]  ADDR_DBL_DROPPED = 8'h05;
  localparam logic [7:0]  ADDR_FILL_ERRORS = 8'h06;
  localparam logic [31:0] ID_VALUE         = 32'h5243_5458;

  logic        req_sync;
  logic        armed;
  logic        access;
  logic        bist_allowed;
  logic [15:0] dbl_dropped;
  logic [15:0] fill_errors;
  logic        clear_dbl_dropped;
  logic        clear_fill_errors;
  logic [31:0] read_value;
  logic        known_addr;

  // Keep the request synchronizer out of reset, so that a request still high
  // from before a core reset is seen at once and answered with an error.
  ctx_sync u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (reg_req),
    .q   (req_sync)
  );

  // Arm after reset once the request is seen low
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  assign access = req_sync && !reg_ack && armed;

  // Decode the read value
  always_comb begin
    known_addr = 1'b1;
    read_value = 32'd0;
    case (reg_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CONTROL:     read_value = {30'd0, prefetch_en, flush};
      ADDR_STATUS:      read_value = {28'd0, |bist_fails, bist_done, bist_busy, flush_done};
      ADDR_BIST_START:  read_value = 32'd0;
      ADDR_BIST_FAILS:  read_value = {20'd0, bist_fails};
      ADDR_DBL_DROPPED: read_value = {16'd0, dbl_dropped};
      ADDR_FILL_ERRORS: read_value = {16'd0, fill_errors};
      default:          known_addr = 1'b0;
    endcase
  end

  assign bist_allowed = flush_done && !bist_busy;

  // Answer the request and hold the answer until the request falls. A core
  // reset leaves a given answer in place, because the ring node samples it up
  // to two ring cycles after the acknowledge and may not yet see the reset.
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      reg_ack <= 1'b0;
    end else if (!reg_ack && !rst) begin
      reg_ack <= 1'b1;
      if (!armed) begin
        reg_error <= 1'b1;
        reg_rdata <= 32'd0;
      end else if (reg_write) begin
        reg_error <= !known_addr || (reg_addr == ADDR_BIST_START && !bist_allowed);
        reg_rdata <= reg_wdata;
      end else begin
        reg_error <= !known_addr;
        reg_rdata <= read_value;
      end
    end
  end

  // Write the control bits
  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
      prefetch_en <= 1'b1;
    end else if (access && reg_write && reg_addr == ADDR_CONTROL) begin
      flush <= reg_wdata[0];
      prefetch_en <= reg_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= access && reg_write && reg_addr == ADDR_BIST_START && reg_wdata[0] && bist_allowed;
    end
  end

  // Count drops, saturating, and clear on a write without losing an event in the same cycle
  assign clear_dbl_dropped = access && reg_write && reg_addr == ADDR_DBL_DROPPED;
  assign clear_fill_errors = access && reg_write && reg_addr == ADDR_FILL_ERRORS;

  always_ff @(posedge clk) begin
    if (rst) begin
      dbl_dropped <= 16'd0;
    end else if (clear_dbl_dropped) begin
      dbl_dropped <= {15'd0, dbl_drop};
    end else if (dbl_drop && dbl_dropped != 16'hFFFF) begin
      dbl_dropped <= dbl_dropped + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_errors <= 16'd0;
    end else if (clear_fill_errors) begin
      fill_errors <= {15'd0, fill_error};
    end else if (fill_error && fill_errors != 16'hFFFF) begin
      fill_errors <= fill_errors + 16'd1;
    end
  end

endmodule
