// Stage 2 allocator

module ctx_allocator #(
  parameter int FILL_W = 3
) (
  input  logic              clk,
  input  logic              rst,

  // Lookup that missed
  input  logic              l_req,
  input  logic [23:0]       l_qpn,
  input  logic [3:0]        l_valid4,
  input  logic              l_tmatch,
  input  logic [FILL_W-1:0] l_tidx,
  input  logic [3:0]        l_reserved,

  // Update or prefetch check that missed
  input  logic              u_req_upd,
  input  logic              u_req_pf,
  input  logic [23:0]       u_qpn,
  input  logic [3:0]        u_valid4,
  input  logic              u_tmatch,
  input  logic [FILL_W-1:0] u_tidx,
  input  logic [3:0]        u_reserved,

  input  logic              free0_valid,
  input  logic [FILL_W-1:0] free0_idx,
  input  logic              free1_valid,
  input  logic [FILL_W-1:0] free1_idx,
  input  logic              log_can_merge,
  input  logic              log_has_free,
  input  logic              withhold,
  input  logic              update_claim,

  output logic              l_open,
  output logic [FILL_W-1:0] l_fill,
  output logic [1:0]        l_way,
  output logic [1:0]        l_kind,
  output logic              u_open,
  output logic [FILL_W-1:0] u_fill,
  output logic [1:0]        u_way,
  output logic              u_ok,
  output logic              u_fail,
  output logic              u_need_way,
  output logic              u_need_fill
);

  localparam logic [1:0] WAIT_FILL = 2'd0;
  localparam logic [1:0] WAIT_SET  = 2'd1;
  localparam logic [1:0] WAIT_ANY  = 2'd2;

  logic [15:0] lfsr;
  logic [3:0]  l_avail;
  logic [3:0]  u_avail;
  logic        same_qpn;
  logic        same_set;
  logic        u_shared;
  logic        u_has_fill;
  logic        u_free;
  logic        u_can_open;
  logic        log_ok;

  // Take the lowest free way, else a random unreserved one
  function automatic logic [1:0] pick_way(input logic [3:0] avail, input logic [3:0] valid4, input logic [1:0] start);
    logic [3:0] invalid;
    logic       found;
    logic [1:0] w;
    invalid = avail & ~valid4;
    found = 1'b0;
    pick_way = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (invalid[k] && !found) begin
        found = 1'b1;
        pick_way = 2'(k);
      end
    end
    for (int k = 0; k < 4; k++) begin
      w = start + 2'(k);
      if (avail[w] && !found) begin
        found = 1'b1;
        pick_way = w;
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= 16'h0001;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // Lookup side
  assign l_avail = ~l_reserved;
  assign l_way   = pick_way(l_avail, l_valid4, lfsr[1:0]);
  // Open no fill while a freed one is kept for a replay elsewhere or for the retried update
  assign l_open  = l_req && !l_tmatch && l_avail != 4'd0 && free0_valid && !withhold && !update_claim;
  assign l_fill  = l_tmatch ? l_tidx : free0_idx;

  always_comb begin
    if (l_tmatch || l_open) begin
      l_kind = WAIT_FILL;
    end else if (l_avail == 4'd0) begin
      l_kind = WAIT_SET;
    end else begin
      l_kind = WAIT_ANY;
    end
  end

  // Update side, after the lookup's allocation in the same cycle
  assign same_qpn   = l_qpn == u_qpn;
  assign same_set   = l_qpn[7:0] == u_qpn[7:0];
  assign u_shared   = l_open && same_qpn;
  assign u_has_fill = u_tmatch || u_shared;
  assign u_avail    = ~u_reserved & ~((l_open && same_set) ? 4'(1 << l_way) : 4'd0);
  assign u_way      = pick_way(u_avail, u_valid4, lfsr[3:2]);
  assign u_free     = l_open ? free1_valid : free0_valid;
  assign u_can_open = u_avail != 4'd0 && u_free && !withhold;
  assign log_ok     = log_can_merge || log_has_free;

  always_comb begin
    if (u_tmatch) begin
      u_fill = u_tidx;
    end else if (u_shared) begin
      u_fill = free0_idx;
    end else if (l_open) begin
      u_fill = free1_idx;
    end else begin
      u_fill = free0_idx;
    end
  end

  assign u_ok   = u_req_upd && (u_has_fill || u_can_open) && log_ok;
  assign u_fail = u_req_upd && !u_ok;

  // Tell the retry queue what a failed update lacks besides a log entry
  assign u_need_way  = u_req_upd && !u_has_fill && u_avail == 4'd0;
  assign u_need_fill = u_req_upd && !u_has_fill && u_avail != 4'd0 && !u_can_open;
  assign u_open = !u_has_fill && u_can_open && ((u_req_upd && log_ok) || (u_req_pf && !update_claim));

endmodule
