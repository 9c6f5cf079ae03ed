// Miss queue waits, wakes and replay order

`timescale 1ns / 1ps

module miss_queue_tb;

  localparam logic [1:0] WAIT_FILL = 2'd0;
  localparam logic [1:0] WAIT_SET  = 2'd1;
  localparam logic [1:0] WAIT_ANY  = 2'd2;

  logic        clk = 1'b0;
  logic        rst = 1'b1;

  logic        s1_valid = 1'b0;
  logic [23:0] s1_qpn = '0;
  logic [7:0]  s1_opcode = '0;
  logic        s1_replay = 1'b0;
  logic [3:0]  s1_idx = '0;
  logic        s2_valid = 1'b0;
  logic [23:0] s2_qpn = '0;
  logic [7:0]  s2_opcode = '0;
  logic        s2_replay = 1'b0;
  logic [3:0]  s2_idx = '0;
  logic        s2_hit;
  logic        older_waiter;
  logic [1:0]  l_kind;
  logic [1:0]  l_fill;
  logic        wake = 1'b0;
  logic [1:0]  wake_fill = '0;
  logic [7:0]  wake_set = '0;
  logic        rp_valid;
  logic [3:0]  rp_idx;
  logic [23:0] rp_qpn;
  logic [7:0]  rp_opcode;
  logic        rp_pending;
  logic        rp_issue;
  logic        withhold;
  logic        update_claim;
  logic        claim_end;
  logic        empty;
  logic        take_x = 1'b0;
  logic        l_open;

  always #1 clk = !clk;

  ctx_miss_queue #(
    .ENTRIES (12),
    .IDX_W   (4),
    .FILL_W  (2)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .s1_qpn       (s1_qpn),
    .s1_replay    (s1_replay),
    .s1_idx       (s1_idx),
    .s2_load      (s1_valid),
    .s2_valid     (s2_valid),
    .s2_go        (s2_valid),
    .s2_hit       (s2_hit),
    .s2_replay    (s2_replay),
    .s2_idx       (s2_idx),
    .s2_qpn       (s2_qpn),
    .s2_opcode    (s2_opcode),
    .older_waiter (older_waiter),
    .l_kind       (l_kind),
    .l_fill       (l_fill),
    .wake         (wake),
    .wake_fill    (wake_fill),
    .wake_set     (wake_set),
    .fill_free    (1'b0),
    .l_open       (l_open),
    .u_open       (1'b0),
    .u_set        (8'd0),
    .rp_valid     (rp_valid),
    .rp_idx       (rp_idx),
    .rp_qpn       (rp_qpn),
    .rp_opcode    (rp_opcode),
    .rp_pending   (rp_pending),
    .rp_issue     (rp_issue),
    .retry_waiting (1'b0),
    .retry_wait_fill (1'b0),
    .retry_full   (1'b0),
    .retry_set    (8'd0),
    .retry_done   (1'b0),
    .withhold     (withhold),
    .update_claim (update_claim),
    .claim_end    (claim_end),
    .empty        (empty)
  );

  // Model the directory and fill tracker as seen by stage 2, for X and Y alone
  localparam logic [23:0] X = 24'h000905;
  localparam logic [23:0] Y = 24'h000a06;

  logic       cached_x = 1'b0;
  logic       cached_y = 1'b0;
  logic       open_x = 1'b0;
  logic       open_y = 1'b0;
  logic [1:0] fill_x = '0;
  logic [1:0] fill_y = '0;
  logic       fill_open;

  assign s2_hit    = (s2_qpn == X && cached_x) || (s2_qpn == Y && cached_y);
  assign fill_open = (s2_qpn == X && open_x) || (s2_qpn == Y && open_y);
  assign l_kind    = fill_open ? WAIT_FILL : WAIT_SET;
  assign l_fill    = s2_qpn == X ? fill_x : fill_y;

  // Open X's fill in stage 2 when the case says the replay takes the freed way
  assign l_open = s2_valid && s2_qpn == X && take_x && !cached_x;

  // Issue a replay first, then a new lookup, both stopped by the install hold
  logic        hold = 1'b0;
  logic [31:0] new_lookups [8];
  int          new_head = 0;
  int          new_tail = 0;
  logic        issue_new;

  assign rp_issue  = rp_valid && !hold;
  assign issue_new = !rp_valid && !rp_pending && !hold && new_head != new_tail;

  int errors = 0;
  int cycle = 0;
  int replays = 0;
  int beside = 0;
  logic [7:0] answered [$];

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("  error in cycle %0d: %s", cycle, message);
  endtask

  // Advance stages 1 and 2 and record the answers in order
  always @(posedge clk) begin
    logic [31:0] head;
    if (s2_valid && s2_hit && !older_waiter) begin
      answered.push_back(s2_opcode);
    end
    if (issue_new && s2_valid && s2_replay && older_waiter) begin
      beside = beside + 1;
    end
    if (wake && (s1_valid || s2_valid)) begin
      fail("wake with a lookup in stage 1 or 2, which the install never does");
    end
    s2_valid <= s1_valid;
    s2_qpn <= s1_qpn;
    s2_opcode <= s1_opcode;
    s2_replay <= s1_replay;
    s2_idx <= s1_idx;
    s1_valid <= rp_issue || issue_new;
    if (rp_issue) begin
      replays = replays + 1;
      s1_qpn <= rp_qpn;
      s1_opcode <= rp_opcode;
      s1_replay <= 1'b1;
      s1_idx <= rp_idx;
    end else if (issue_new) begin
      head = new_lookups[new_head];
      new_head = new_head + 1;
      s1_qpn <= head[23:0];
      s1_opcode <= head[31:24];
      s1_replay <= 1'b0;
    end
    cycle = cycle + 1;
  end

  task automatic add_lookup(input logic [31:0] lookup);
    new_lookups[new_tail] = lookup;
    new_tail = new_tail + 1;
  endtask

  task automatic pulse_wake(input logic [1:0] fill, input logic [7:0] set);
    @(negedge clk);
    wake = 1'b1;
    wake_fill = fill;
    wake_set = set;
    @(negedge clk);
    wake = 1'b0;
  endtask

  // Wait until the pipeline is empty, or give up after a number of cycles
  task automatic drain(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (!s1_valid && !s2_valid && !rp_valid && !rp_pending && new_head == new_tail) break;
    end
    @(negedge clk);
  endtask

  task automatic expect_answers(input string name, input int count, input logic [23:0] order);
    logic [23:0] got;
    got = '0;
    for (int i = 0; i < answered.size() && i < 3; i++) got[8*i +: 8] = answered[i];
    if (answered.size() != count || got != order) begin
      fail($sformatf("%s: %0d answers %06h, expected %0d in the order %06h", name, answered.size(), got, count, order));
    end
    if (!empty) fail($sformatf("%s: entries left waiting", name));
    answered.delete();
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // Two lookups of Y wait on its fill, and only that fill wakes them
    $display("miss_queue_tb: two lookups wait on one fill");
    open_y = 1'b1;
    fill_y = 2'd1;
    add_lookup({8'hB1, Y});
    add_lookup({8'hB2, Y});
    drain(20);
    if (dut.kind[1] != WAIT_FILL || dut.fill[1] != 2'd1 || dut.woken[1]) fail("second lookup does not wait on fill 1");
    pulse_wake(2'd2, 8'h07);
    drain(20);
    if (replays != 0) fail("a wake of another fill and set replayed a lookup");
    cached_y = 1'b1;
    open_y = 1'b0;
    pulse_wake(2'd1, 8'h06);
    drain(40);
    expect_answers("fill wait", 2, 24'h00b2b1);
    $display("  %0d replays", replays);

    // Two lookups of X wait on its set. An install in the set wakes only the older one, which
    // keeps the freed fill until it leaves stage 2, and the younger one keeps waiting on the set
    // until then. The older one joins X's fill without taking the freed way, so the younger one
    // then waits on any install, and the next install wakes it. It
    // sits in the replay register through X's install, goes first and finds the older one in
    // flight, so it must replay behind it without another wake. A new lookup of Y issues in
    // that cycle and is answered between them.
    $display("miss_queue_tb: a replay finds the older lookup of its QPN in flight");
    replays = 0;
    add_lookup({8'hA1, X});
    add_lookup({8'hA2, X});
    drain(20);
    if (dut.kind[0] != WAIT_SET || dut.kind[1] != WAIT_SET) fail("lookups of X do not wait on the set");
    hold = 1'b1;
    pulse_wake(2'd3, 8'h05);
    if (!dut.woken[0] || dut.woken[1]) fail("a set wake did not wake the older lookup alone");
    if (dut.kind[1] != WAIT_SET) fail("younger lookup of the set stops waiting on it during the claim");
    if (!withhold) fail("freed fill not kept for the woken lookup");
    open_x = 1'b1;
    fill_x = 2'd0;
    repeat (2) @(negedge clk);
    hold = 1'b0;
    @(negedge clk);
    hold = 1'b1;
    @(negedge clk);
    if (!s2_valid || !s2_replay || withhold) fail("freed fill still kept with its lookup in stage 2");
    @(negedge clk);
    if (withhold) fail("freed fill kept after its lookup left stage 2");
    if (dut.kind[0] != WAIT_FILL || dut.fill[0] != 2'd0) fail("older lookup does not wait on X's fill");
    @(negedge clk);
    if (dut.kind[1] != WAIT_ANY) fail("younger lookup of the set does not wait on any install with the freed way untaken");
    pulse_wake(2'd2, 8'h07);
    repeat (2) @(negedge clk);
    if (!rp_valid || rp_opcode != 8'hA2) fail("younger lookup not held in the replay register");
    cached_x = 1'b1;
    open_x = 1'b0;
    pulse_wake(2'd0, 8'h05);
    add_lookup({8'hB3, Y});
    hold = 1'b0;
    drain(40);
    $display("  %0d replays, and %0d new lookup issued beside the rejoining replay", replays, beside);
    if (beside != 1) fail("no new lookup issued in the cycle of the rejoin");
    expect_answers("replay behind an entry in flight", 3, 24'ha2b3a1);

    // Two lookups of X wait on its set again. The older one takes the freed way this time, so the
    // younger one keeps waiting on the set, and an install of another set leaves it alone.
    $display("miss_queue_tb: a replay that takes the freed way leaves the set's waiters on the set");
    replays = 0;
    cached_x = 1'b0;
    add_lookup({8'hC1, X});
    add_lookup({8'hC2, X});
    drain(20);
    if (dut.kind[0] != WAIT_SET || dut.kind[1] != WAIT_SET) fail("lookups of X do not wait on the set");
    take_x = 1'b1;
    open_x = 1'b1;
    fill_x = 2'd1;
    pulse_wake(2'd3, 8'h05);
    drain(20);
    take_x = 1'b0;
    if (dut.kind[0] != WAIT_FILL || dut.fill[0] != 2'd1) fail("older lookup does not wait on X's new fill");
    if (dut.kind[1] != WAIT_SET) fail("younger lookup of the set waits on any install after the freed way was taken");
    pulse_wake(2'd2, 8'h07);
    drain(20);
    if (replays != 1) fail($sformatf("an install of another set replayed a lookup of the full set (%0d replays)", replays));
    cached_x = 1'b1;
    open_x = 1'b0;
    pulse_wake(2'd1, 8'h05);
    drain(40);
    $display("  %0d replays", replays);
    expect_answers("claimant takes the way", 2, 24'h00c2c1);

    if (errors == 0)
      $display("PASS miss_queue_tb");
    else
      $display("FAIL miss_queue_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL miss_queue_tb: watchdog expired");
    $finish;
  end

endmodule
