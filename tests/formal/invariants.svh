  // Invariants of the original lookup side

  `ifndef CHECK_ORDER
    `define CHECK_ORDER if (0) assert
  `endif
  `ifndef CHECK_WAKE
    `define CHECK_WAKE if (0) assert
  `endif
  `ifndef CHECK_TAGS
    `define CHECK_TAGS if (0) assert
  `endif
  `ifndef CHECK_SAME
    `define CHECK_SAME if (0) assert
  `endif

  // Compare a QPN with the tag words held in the macros
  function automatic logic [3:0] tags_of(input logic [23:0] qpn, input logic [31:0] word0, input logic [31:0] word1);
    tags_of = {word1[31:16] == qpn[23:8], word1[15:0] == qpn[23:8], word0[31:16] == qpn[23:8], word0[15:0] == qpn[23:8]};
  endfunction

  logic [31:0] s1_word0, s1_word1, s2_word0, s2_word1;
  logic [3:0]  s1_match;
  assign s1_word0 = original.u_directory.tag_a0.u_macro.mem[original.u_lookup.s1_qpn[7:0]];
  assign s1_word1 = original.u_directory.tag_a1.u_macro.mem[original.u_lookup.s1_qpn[7:0]];
  assign s2_word0 = original.u_directory.tag_a0.u_macro.mem[original.u_lookup.s2_qpn[7:0]];
  assign s2_word1 = original.u_directory.tag_a1.u_macro.mem[original.u_lookup.s2_qpn[7:0]];

  // Take the stage 1 compare that stage 2 will load
  assign s1_match = original.u_lookup.s1_captured ? original.u_lookup.s1_held_match : original.u_lookup.s1_tag_match;

  // Mark the cycles in which the directory may change: install states VREAD, VDATA and WRITE
  // (5 to 7), the flush walk and memory BIST
  logic s1_valid, s1_new, s2_valid, s2_new, quiet;
  assign s1_valid = original.u_lookup.s1_valid;
  assign s2_valid = original.u_lookup.s2_valid;
  assign s1_new = s1_valid && !original.u_lookup.s1_replay;
  assign s2_new = s2_valid && !original.u_lookup.s2_replay;
  assign quiet = original.u_install.state inside {4'd5, 4'd6, 4'd7} || original.u_install.walking
                 || original.u_bist.busy || original.u_bist.bist_en || original.u_bist.check_last
                 || original.u_bist.clear_valid || original.u_regfile.bist_start;

  logic [11:0] valid, woken, inflight;
  assign valid = original.u_miss.valid;
  assign woken = original.u_miss.woken;
  assign inflight = original.u_miss.inflight;

  // Check from the second cycle on, once the reset has acted
  always_comb begin
    if (start != 2'd0) begin
      // Stages against the directory
      if (s2_valid) begin
        `CHECK_TAGS (original.u_lookup.s2_tag_match == tags_of(original.u_lookup.s2_qpn, s2_word0, s2_word1));
        `CHECK_TAGS (original.u_lookup.s2_valid4 == original.u_directory.valid[original.u_lookup.s2_qpn[7:0]]);
      end
      if (s1_valid && original.u_lookup.s1_captured) begin
        `CHECK_TAGS (original.u_lookup.s1_held_match == tags_of(original.u_lookup.s1_qpn, s1_word0, s1_word1));
      end
      if (s1_valid && !original.u_lookup.s1_captured) begin
        `CHECK_TAGS (original.tag_a_rdata == {s1_word1, s1_word0});
      end
      if (s1_valid && s2_valid && original.u_lookup.s1_qpn == original.u_lookup.s2_qpn) begin
        `CHECK_TAGS (s1_match == original.u_lookup.s2_tag_match);
        `CHECK_TAGS (original.l_dir_valid4 == original.u_lookup.s2_valid4);
      end
      if (quiet) begin
        `CHECK_ORDER (!s1_valid && !s2_valid && !original.u_lookup.s3_valid);
      end

      // Install and flush walk, SCAN and DONE being states 8 and 9
      `CHECK_ORDER (original.u_install.state <= 4'd9);
      if (original.u_install.state inside {4'd8, 4'd9}) begin
        `CHECK_ORDER (original.u_install.walking);
      end
      if (original.u_install.walking) begin
        `CHECK_ORDER (original.u_install.state inside {4'd5, 4'd6, 4'd7, 4'd8, 4'd9});
      end

      // Age order of the entries, a strict total order
      for (int i = 0; i < 12; i++) begin
        if (valid[i]) begin
          `CHECK_ORDER (!original.u_miss.older[i][i]);
          for (int j = 0; j < 12; j++) begin
            if (valid[j] && i != j) begin
              `CHECK_ORDER (original.u_miss.older[i][j] != original.u_miss.older[j][i]);
              for (int k = 0; k < 12; k++) begin
                if (valid[k] && original.u_miss.older[i][j] && original.u_miss.older[j][k]) begin
                  `CHECK_ORDER (original.u_miss.older[i][k]);
                end
              end
            end
          end
        end
      end

      // Memory BIST
      if (original.u_bist.running || original.u_bist.bist_en || original.u_bist.last_issued || original.u_bist.check_last) begin
        `CHECK_ORDER (original.u_bist.busy);
      end
      if (original.u_bist.last_issued) begin
        `CHECK_ORDER (!original.u_bist.running);
      end
      if (original.u_bist.check_last) begin
        `CHECK_ORDER (!original.u_bist.last_issued && !original.u_bist.running);
      end
      if (original.u_regfile.bist_start) begin
        `CHECK_ORDER (original.u_install.state == 4'd9 && original.u_install.walking && !original.u_bist.busy);
        `CHECK_ORDER (original.u_regfile.reg_ack);
      end

      // Waiter matches of the lookup in stage 2
      if (s2_valid) begin
        for (int j = 0; j < 12; j++) begin
          if (valid[j]) begin
            `CHECK_ORDER (original.u_miss.waiter_match[j] == (original.u_miss.word[j][23:0] == original.u_lookup.s2_qpn
                    && (!original.u_lookup.s2_replay || original.u_miss.older[original.u_lookup.s2_idx][j])));
          end
        end
      end

      // The same matches for a new lookup in stage 1 with the QPN of the new lookup in stage 2.
      // This follows from the waiter matches above in the same cycle, which same_matches.sv
      // proves on the miss queue alone, because the block-level solver is slow to see it.
      if (s1_new && s2_new && original.u_lookup.s1_qpn == original.u_lookup.s2_qpn) begin
        `CHECK_SAME ((valid & original.u_miss.s1_match) == (valid & original.u_miss.waiter_match));
      end

      // Entries in flight
      for (int j = 0; j < 12; j++) begin
        if (valid[j] && inflight[j]) begin
          `CHECK_ORDER ((original.u_miss.rp_valid && original.u_miss.rp_idx == 4'(j))
                  || (s1_valid && original.u_lookup.s1_replay && original.u_lookup.s1_idx == 4'(j))
                  || (s2_valid && original.u_lookup.s2_replay && original.u_lookup.s2_idx == 4'(j)));
        end
      end
      if (original.u_miss.rp_valid) begin
        `CHECK_ORDER (original.u_miss.rp_idx < 4'd12);
      end
      if (s1_valid && original.u_lookup.s1_replay) begin
        `CHECK_ORDER (original.u_lookup.s1_idx < 4'd12);
      end
      if (s2_valid && original.u_lookup.s2_replay) begin
        `CHECK_ORDER (original.u_lookup.s2_idx < 4'd12);
      end
      if (original.u_miss.rp_valid) begin
        `CHECK_ORDER (valid[original.u_miss.rp_idx] && inflight[original.u_miss.rp_idx]);
      end
      if (s1_valid && original.u_lookup.s1_replay) begin
        `CHECK_ORDER (valid[original.u_lookup.s1_idx] && inflight[original.u_lookup.s1_idx]);
      end
      if (s2_valid && original.u_lookup.s2_replay) begin
        `CHECK_ORDER (valid[original.u_lookup.s2_idx] && inflight[original.u_lookup.s2_idx]);
      end
      if (original.u_miss.rp_valid && s1_valid && original.u_lookup.s1_replay) begin
        `CHECK_ORDER (original.u_miss.rp_idx != original.u_lookup.s1_idx);
      end
      if (original.u_miss.rp_valid && s2_valid && original.u_lookup.s2_replay) begin
        `CHECK_ORDER (original.u_miss.rp_idx != original.u_lookup.s2_idx);
      end
      if (s1_valid && original.u_lookup.s1_replay && s2_valid && original.u_lookup.s2_replay) begin
        `CHECK_ORDER (original.u_lookup.s1_idx != original.u_lookup.s2_idx);
      end

      // Woken entries. An install wakes entries only while stages 1 to 3 are empty, and only
      // the replay register sends replays, so no replay is ahead of a woken entry in flight.
      // New lookups can be, since each replay turn gives the next cycle to the port.
      if (s1_valid && original.u_lookup.s1_replay && s2_valid && original.u_lookup.s2_replay) begin
        `CHECK_WAKE (!woken[original.u_lookup.s1_idx]);
      end
      if (original.u_miss.rp_valid && woken[original.u_miss.rp_idx]) begin
        `CHECK_WAKE (!(s1_valid && original.u_lookup.s1_replay) && !(s2_valid && original.u_lookup.s2_replay));
      end

      // Claim of a freed fill. The claimed entry stays valid and woken or in flight until its
      // replay leaves stage 2, which ends the claim.
      if (original.u_miss.claim_valid) begin
        `CHECK_WAKE (original.u_miss.claim_idx < 4'd12);
        `CHECK_WAKE (valid[original.u_miss.claim_idx]);
        `CHECK_WAKE (woken[original.u_miss.claim_idx] || inflight[original.u_miss.claim_idx]);
      end
    end
  end
