  // Functional mode from reset

  // Count the first cycles, which hold the core reset
  logic [1:0] start = 2'd0;

  always_ff @(posedge core_clk) begin
    if (start != 2'd3) begin
      start <= start + 2'd1;
    end
  end

  // Start with the synchronized reset already high, so that the first cycle resets every
  // register. Keep the replay indexes of the first state in range, because the model reads
  // an index beyond the 12 entries as a free value for each copy.
  always_comb begin
    if (start != 2'd3) begin
      assume (!core_rst_n);
    end
    if (start == 2'd0) begin
      assume (original.u_core_reset.sync_stage0 && original.u_core_reset.sync_stage1);
      assume (original.u_lookup.s1_idx < 4'd12 && original.u_lookup.s2_idx < 4'd12 && original.u_miss.rp_idx < 4'd12);
    end
  end
