  // Mutant copy against the original

  // Start the registers that merge.py keeps apart in the same state as the original ones.
  // Every other register of the copy is merged with its original.
  always_comb begin
    if (start == 2'd0) begin
      assume (m_miss.waiter_match == original.u_miss.waiter_match);
      for (int i = 0; i < 12; i++) begin
        assume (m_miss.fill[i] == original.u_miss.fill[i]);
      end
    end
  end

  // Keep them in step with the original. The waiter mutant drops the marked matches, and
  // any other mutant keeps all of them.
  always_comb begin
`ifdef DROPS_MATCH
    assert (m_miss.waiter_match == (original.u_miss.waiter_match & ~marked));
`else
    assert (m_miss.waiter_match == original.u_miss.waiter_match);
`endif
    for (int j = 0; j < 12; j++) begin
      if (valid[j] && original.u_miss.kind[j] == 2'd0) begin
        assert (m_miss.fill[j] == original.u_miss.fill[j]);
      end
    end
  end
