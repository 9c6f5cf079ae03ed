// Port skid buffer

module ctx_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [WIDTH-1:0] out_spare
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] spare;
  logic             push;
  logic             pop;

  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;
  assign out_valid = count != 2'd0;
  assign out_data  = head;
  assign out_spare = spare;

  // Count the entries
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

  // Load the head from the port or from the spare entry
  always_ff @(posedge clk) begin
    if (pop && count == 2'd2) begin
      head <= spare;
    end else if (push && (count == 2'd0 || pop)) begin
      head <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push && count == 2'd1 && !pop) begin
      spare <= in_data;
    end
  end

endmodule
