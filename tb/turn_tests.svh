// Fill turn tests

  localparam int TURN_REQUEST_BOUND = 400;
  localparam string TURN_RULE = "Rampion-CTX specification, section Miss queue, update retry and responses: the turn bit is cleared by reset and changes only at installs that the retry head can use, and a head that lacks only a log entry cannot use an install";

  // Wait for the first fill request of either QPN
  task automatic wait_turn_request(bit [23:0] first, bit [23:0] second, string what);
    longint start;
    start = cycle;
    while (fill_requests_of(first) == 0 && fill_requests_of(second) == 0) begin
      step();
      if (cycle - start > TURN_REQUEST_BOUND)
        fail($sformatf("no fill request for QPN %06h or %06h within %0d cycles of %s", first, second,
                       TURN_REQUEST_BOUND, what));
    end
  endtask

  // Install a fill while the retry head lacks only a log entry, then one that the head can use
  task automatic test_turn_log_wait();
    bit [23:0] lookup_fill;
    bit [23:0] merged;
    bit [23:0] joined;
    bit [23:0] other;
    bit [23:0] first_waiter;
    bit [23:0] second_waiter;
    bit [23:0] unfilled;

    lookup_fill = qpn_of(16'he600, fresh_set());
    merged = qpn_of(16'he601, fresh_set());
    joined = qpn_of(16'he602, fresh_set());
    other = qpn_of(16'he603, fresh_set());
    first_waiter = qpn_of(16'he604, fresh_set());
    second_waiter = qpn_of(16'he605, fresh_set());
    unfilled = qpn_of(16'he606, fresh_set());

    // Reset the core so the turn bit starts clear
    settle();
    core_reset();
    wait_ports_ready();
    note("turn bit cleared by a core reset");

    // Hold four fills: two opened by lookups, one with 8 log entries and one with 7
    dma_hold_new = 1'b1;
    lookup(lookup_fill);
    for (int i = 0; i < 8; i++)
      write_field(merged, i, 16'h1111 * 16'(i + 1));
    for (int i = 0; i < 7; i++)
      write_field(joined, i, 16'h2121 * 16'(i + 1));
    lookup(other);
    wait_fill_requests(4);
    step(20);

    // Queue two lookups that wait on any install, since the tracker is full
    lookup(first_waiter);
    lookup(second_waiter);
    step(20);

    // Take the last log entry, then park an update of an open fill for want of a log entry,
    // with an update that needs a fill behind it
    write_field(joined, 7, 16'h2121 * 16'd8);
    write_field(joined, 8, 16'h2121 * 16'd9);
    write_field(unfilled, 0, 16'h3131);
    step(40);
    if (fill_requests_of(first_waiter) + fill_requests_of(second_waiter) + fill_requests_of(unfilled) != 0)
      fail($sformatf("a fill opened with the tracker full (QPNs %06h, %06h, %06h)", first_waiter, second_waiter,
                     unfilled));

    // Return the fill with no log entries, at which the head lacks only a log entry
    dma_release(lookup_fill, cycle);
    wait_turn_request(first_waiter, unfilled, $sformatf("the install of QPN %06h", lookup_fill));
    if (fill_requests_of(first_waiter) == 0)
      fail($sformatf("the fill freed by the install of QPN %06h went to the update of QPN %06h, which waited behind an update lacking only a log entry, ahead of the oldest lookup waiting on any install, QPN %06h (%s)",
                     lookup_fill, unfilled, first_waiter, TURN_RULE));
    note($sformatf("install of QPN %06h with the retry head lacking a log entry: freed fill to lookup QPN %06h at cycle %0d",
                   lookup_fill, first_waiter, cycle));
    step(40);

    // Return the fill with 8 log entries, whose merge lets the head through, so the update that
    // needs a fill is the head at its install. The turn bit is still clear, so the lookup gets it.
    dma_release(merged, cycle);
    wait_turn_request(second_waiter, unfilled, $sformatf("the install of QPN %06h", merged));
    if (fill_requests_of(second_waiter) == 0)
      fail($sformatf("the fill freed by the install of QPN %06h went to the retried update of QPN %06h ahead of the lookup of QPN %06h waiting on any install, although the install of QPN %06h came while the head lacked only a log entry (%s)",
                     merged, unfilled, second_waiter, lookup_fill, TURN_RULE));
    note($sformatf("install of QPN %06h with the retry head lacking a fill: freed fill to lookup QPN %06h at cycle %0d, first lookup turn since reset",
                   merged, second_waiter, cycle));

    // Return every fill
    dma_hold_new = 1'b0;
    dma_release_all(cycle);
    settle();
    if (fill_requests_of(unfilled) != 1)
      fail($sformatf("update of QPN %06h gave %0d fill requests, expected one", unfilled, fill_requests_of(unfilled)));
  endtask
