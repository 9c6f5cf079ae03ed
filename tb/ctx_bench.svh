// Rampion-CTX bench harness

  // Drive clocks, resets and test pins
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic shift_clk0 = 1'b0;
  logic shift_clk1 = 1'b0;
  logic shift_clk2 = 1'b0;
  logic shift_clk3 = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;

  // Drive the transport pipeline ports
  logic lkp_valid = 1'b0;
  wire lkp_ready;
  logic [23:0] lkp_qpn = '0;
  logic [7:0] lkp_opcode = '0;
  wire rsp_valid;
  logic rsp_ready = 1'b0;
  wire [255:0] rsp_data;
  wire [23:0] rsp_qpn;
  wire [7:0] rsp_opcode;
  logic upd_valid = 1'b0;
  wire upd_ready;
  logic [63:0] upd_data = '0;
  logic dbl_valid = 1'b0;
  wire dbl_ready;
  logic [31:0] dbl_data = '0;

  // Model the host port
  wire host_rq_valid;
  logic host_rq_ready = 1'b0;
  wire [63:0] host_rq_desc;
  logic host_rd_valid = 1'b0;
  wire host_rd_ready;
  logic [63:0] host_rd_desc = '0;
  logic [255:0] host_rd_data = '0;
  wire host_wr_valid;
  logic host_wr_ready = 1'b0;
  wire [63:0] host_wr_desc;
  wire [255:0] host_wr_data;

  // Drive the ring and pass-through
  logic ring_in_valid = 1'b0;
  wire ring_in_ready;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  logic ring_out_ready = 1'b0;
  wire [7:0] ring_out_data;
  logic [511:0] ptb_in_data = '0;
  logic [31:0] ptb_in_ctrl = '0;
  wire [511:0] ptb_out_data;
  wire [31:0] ptb_out_ctrl;


  // Generate the clocks
  realtime core_half = 0.588;
  localparam realtime RING_HALF = 5.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_half = period / 2.0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // Report progress and failures
  string test_name = "none";
  bit verbose = 1'b0;
  bit finished = 1'b0;

  function automatic void fail(string reason);
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    $fatal(1, "%s", reason);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic bit [23:0] qpn_of(int tag, int set);
    return {tag[15:0], set[7:0]};
  endfunction

  ctx_model model = new();

  // Set port policies per test
  int rsp_ready_pct = 100;
  int host_rq_ready_pct = 100;
  int host_wr_ready_pct = 100;
  int ring_out_ready_pct = 100;
  int ptb_valid_pct = 70;
  int dma_latency_min = 8;
  int dma_latency_max = 8;
  bit dma_random_order = 1'b0;
  bit dma_garbage = 1'b0;
  bit dma_hold_new = 1'b0;
  bit ports_closed_expected = 1'b0;
  bit ports_paused = 1'b0;

  // Count cycles and resets
  longint cycle = 0;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = -1;
  bit core_reset_request = 1'b1;
  bit reset_done = 1'b0;
  longint rsp_stall_count = 0;
  longint last_wr_stall = -1000;
  longint last_core_reset = -1000;

  // Queue requests per port
  typedef struct {
    bit [23:0] qpn;
    bit [7:0] opcode;
    longint at;
    int expect_latency;
    bit paired;
  } lookup_item_t;

  typedef struct {
    bit [63:0] word;
    longint at;
  } update_item_t;

  typedef struct {
    bit [31:0] word;
    longint at;
  } doorbell_item_t;

  lookup_item_t lookup_queue[$];
  update_item_t update_queue[$];
  doorbell_item_t doorbell_queue[$];
  bit lookup_busy = 1'b0;
  bit update_busy = 1'b0;
  bit doorbell_busy = 1'b0;
  bit [7:0] opcode_next = 8'h0;
  bit update_taken_now = 1'b0;
  bit [23:0] update_taken_qpn;

  longint lookup_transfers = 0;
  longint update_transfers = 0;
  longint doorbell_transfers = 0;
  longint doorbell_stalls = 0;
  longint response_transfers = 0;
  longint fill_request_transfers = 0;
  longint fill_beat_transfers = 0;
  longint spill_transfers = 0;
  longint last_activity = 0;
  int latency_max = 0;
  int fill_request_count[bit [23:0]];
  longint fill_request_cycle[bit [23:0]];
  int spill_count[bit [23:0]];
  longint spill_cycle[bit [23:0]];
  longint set_beat_cycle[256];
  bit known_cached[bit [23:0]];
  longint response_cycle[bit [23:0]];

  // Keep lookups in flight in acceptance order
  typedef struct {
    bit [23:0] qpn;
    longint accept_cycle;
    longint rsp_stall_count;
    bit cached;
  } in_flight_t;

  in_flight_t in_flight[$];

  // Treat a set as settled only 512 cycles after its last fill beat, because an install can lag its beat
  localparam longint INSTALL_MARGIN = 512;

  function automatic bit is_cached(bit [23:0] qpn);
    return known_cached.exists(qpn) && known_cached[qpn];
  endfunction

  // Model the DMA engine
  typedef struct {
    bit [23:0] qpn;
    bit [3:0] fill;
    longint ready_at;
    longint request_cycle;
    bit [63:0] desc;
    bit [255:0] data;
  } fill_item_t;

  fill_item_t dma_pending[$];
  fill_item_t bogus_beats[$];
  bit fill_beat_busy = 1'b0;
  bit fill_beat_bogus = 1'b0;
  fill_item_t fill_beat_current;
  longint burst_first = -1;
  longint burst_last = -1;
  longint burst_beats = 0;

  localparam longint HELD = 64'h7fff_ffff_ffff_ffff;

  function automatic int fill_requests_of(bit [23:0] qpn);
    return fill_request_count.exists(qpn) ? fill_request_count[qpn] : 0;
  endfunction

  function automatic int spills_of(bit [23:0] qpn);
    return spill_count.exists(qpn) ? spill_count[qpn] : 0;
  endfunction

  function automatic bit dma_has(bit [23:0] qpn);
    foreach (dma_pending[i])
      if (dma_pending[i].qpn == qpn)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void dma_release(bit [23:0] qpn, longint at);
    foreach (dma_pending[i])
      if (dma_pending[i].qpn == qpn)
        dma_pending[i].ready_at = at;
  endfunction

  function automatic void dma_release_all(longint at);
    foreach (dma_pending[i])
      dma_pending[i].ready_at = at;
  endfunction

  function automatic bit [255:0] random_beat();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // Check and drive at the falling edge
  bit prev_rsp_stall = 1'b0;
  logic [287:0] prev_rsp;
  bit prev_rq_stall = 1'b0;
  logic [63:0] prev_rq_desc;
  bit prev_wr_stall = 1'b0;
  logic [319:0] prev_wr;
  bit rsp_pending_seen = 1'b0;
  longint rsp_first_seen = 0;
  logic [543:0] ptb_sent[$];
  logic [543:0] ptb_prev_seen;
  bit ptb_started = 1'b0;
  bit ptb_defined = 1'b0;

  function automatic bit core_quiet_window();
    return core_rst_n == 1'b0 || cycle < core_rise_cycle + 5;
  endfunction

  function automatic void check_core_reset_rules();
    // Count the rise cycle as reset, because the outputs seen now predate the pin change
    if ((core_rst_n == 1'b0 && cycle >= core_fall_cycle + 3) || cycle == core_rise_cycle) begin
      if (lkp_ready !== 1'b0 || upd_ready !== 1'b0 || dbl_ready !== 1'b0 || host_rd_ready !== 1'b0)
        fail($sformatf("port ready during core reset (lkp %b upd %b dbl %b host_rd %b)",
                       lkp_ready, upd_ready, dbl_ready, host_rd_ready));
      if (rsp_valid !== 1'b0 || host_rq_valid !== 1'b0 || host_wr_valid !== 1'b0)
        fail($sformatf("valid during core reset (rsp %b host_rq %b host_wr %b)",
                       rsp_valid, host_rq_valid, host_wr_valid));
    end
    if (core_rst_n == 1'b1 && cycle == core_rise_cycle + 4 && !ports_closed_expected) begin
      if (lkp_ready !== 1'b1 || upd_ready !== 1'b1 || dbl_ready !== 1'b1 || host_rd_ready !== 1'b1)
        fail($sformatf("ports not ready four cycles after core reset (lkp %b upd %b dbl %b host_rd %b)",
                       lkp_ready, upd_ready, dbl_ready, host_rd_ready));
    end
    if (core_rst_n == 1'b1 && cycle >= core_rise_cycle + 4 && host_rd_ready !== 1'b1)
      fail("host_rd_ready low while the core is out of reset");
    if (reset_done && !core_quiet_window()) begin
      if ($isunknown({lkp_ready, upd_ready, dbl_ready, rsp_valid, host_rq_valid, host_rd_ready,
                      host_wr_valid, ptb_out_ctrl[0]}))
        fail("unknown valid or ready after reset");
      if (rsp_valid && $isunknown({rsp_data, rsp_qpn, rsp_opcode}))
        fail("unknown response bits");
    end
    if (ports_closed_expected && core_rst_n == 1'b1 && (lkp_ready || upd_ready || dbl_ready))
      fail($sformatf("port open while FLUSH or BIST holds it closed (lkp %b upd %b dbl %b)",
                     lkp_ready, upd_ready, dbl_ready));
  endfunction

  // Check the pass-through
  function automatic void check_passthrough();
    logic [543:0] seen;
    logic [543:0] sent;
    seen = {ptb_out_ctrl, ptb_out_data};
    if (ptb_started && ptb_sent.size() >= 3 && reset_done) begin
      sent = ptb_sent[ptb_sent.size() - 2];
      if (core_rst_n == 1'b0 && cycle >= core_fall_cycle + 3 && ptb_out_ctrl[0] !== 1'b0)
        fail("pass-through valid high during core reset");
      if (core_rst_n == 1'b1 && cycle > core_rise_cycle + 5 && cycle > core_fall_cycle + 5) begin
        if (seen[512] === 1'b1)
          ptb_defined = 1'b1;
        if (sent[512]) begin
          if (seen !== sent)
            fail($sformatf("pass-through out %0h ctrl %08h, expected %08h two cycles after input",
                           seen[511:0], seen[543:512], sent[543:512]));
        end
        else if (seen[512] !== 1'b0 || (ptb_defined && (seen[543:513] !== ptb_prev_seen[543:513] ||
                 seen[511:0] !== ptb_prev_seen[511:0])))
          fail($sformatf("pass-through output changed while invalid (ctrl %08h, was %08h)",
                         seen[543:512], ptb_prev_seen[543:512]));
      end
    end
    ptb_prev_seen = seen;
  endfunction

  function automatic void drive_passthrough();
    logic [543:0] value;
    for (int i = 0; i < 17; i++)
      value[32*i +: 32] = $urandom;
    value[512] = chance(ptb_valid_pct);
    {ptb_in_ctrl, ptb_in_data} = value;
    ptb_sent.push_back(value);
    if (ptb_sent.size() > 3)
      void'(ptb_sent.pop_front());
    ptb_started = 1'b1;
  endfunction

  // Apply the wait bound only to a lookup of a cached context with rsp_ready high since its acceptance
  function automatic bit wait_bound_applies(bit [23:0] qpn, longint accept_cycle, longint stalls, bit cached);
    return cached && is_cached(qpn) && stalls == rsp_stall_count &&
           set_beat_cycle[qpn[7:0]] < accept_cycle - INSTALL_MARGIN &&
           last_wr_stall < accept_cycle && last_core_reset < accept_cycle;
  endfunction

  function automatic string describe_in_flight(int limit = 4);
    string text;
    text = "";
    foreach (in_flight[i])
      if (i < limit) begin
        if (text != "")
          text = {text, "; "};
        text = {text, $sformatf("QPN %06h accepted at cycle %0d, %0d cycles ago", in_flight[i].qpn,
                                in_flight[i].accept_cycle, cycle - in_flight[i].accept_cycle)};
      end
    return text;
  endfunction

  // Fail a cached lookup as soon as it is over the bound, rather than when it is answered
  function automatic void check_wait_bound();
    int older;
    longint oldest;
    foreach (in_flight[i]) begin
      if (cycle - 1 - in_flight[i].accept_cycle > WAIT_BOUND &&
          wait_bound_applies(in_flight[i].qpn, in_flight[i].accept_cycle, in_flight[i].rsp_stall_count,
                             in_flight[i].cached)) begin
        older = 0;
        oldest = in_flight[i].accept_cycle;
        for (int k = i - 1; k >= 0; k--)
          if (in_flight[k].qpn == in_flight[i].qpn) begin
            older++;
            oldest = in_flight[k].accept_cycle;
          end
        fail($sformatf("lookup of cached QPN %06h accepted at cycle %0d unanswered after %0d cycles with rsp_ready high, bound %0d (Rampion-CTX interface, section Lookups); older lookups of it in flight: %0d, the oldest accepted at cycle %0d",
                       in_flight[i].qpn, in_flight[i].accept_cycle, cycle - 1 - in_flight[i].accept_cycle,
                       WAIT_BOUND, older, oldest));
      end
    end
  endfunction

  function automatic void forget_in_flight(bit [23:0] qpn);
    foreach (in_flight[i])
      if (in_flight[i].qpn == qpn) begin
        in_flight.delete(i);
        return;
      end
  endfunction

  // Check lookup responses
  function automatic void handle_response();
    lookup_entry_t entry;
    string error;
    int latency;
    if (prev_rsp_stall && !core_quiet_window()) begin
      if (rsp_valid !== 1'b1 || {rsp_data, rsp_qpn, rsp_opcode} !== prev_rsp)
        fail("response dropped or changed while rsp_ready was low");
    end
    // Count latency to the edge after which rsp_valid rose
    // A response seen in a reset window is not one: at power-up the netlist shows whatever its flops start with.
    if (core_quiet_window())
      rsp_pending_seen = 1'b0;
    else if (rsp_valid === 1'b1 && !rsp_pending_seen) begin
      rsp_pending_seen = 1'b1;
      rsp_first_seen = cycle - 1;
    end
    rsp_ready = core_rst_n == 1'b1 && chance(rsp_ready_pct);
    if (!rsp_ready)
      rsp_stall_count++;
    if (rsp_valid === 1'b1 && rsp_ready) begin
      error = model.check_response(rsp_qpn, rsp_opcode, rsp_data, entry);
      if (error != "")
        fail(error);
      latency = int'(rsp_first_seen - entry.accept_cycle);
      if (entry.expect_latency >= 0) begin
        if (latency != entry.expect_latency)
          fail($sformatf("hit on QPN %06h answered after %0d cycles, expected %0d",
                         rsp_qpn, latency, entry.expect_latency));
        if (fill_requests_of(rsp_qpn) != entry.fill_requests_before)
          fail($sformatf("expected hit on QPN %06h sent a fill request", rsp_qpn));
      end
      if (latency > WAIT_BOUND && wait_bound_applies(rsp_qpn, entry.accept_cycle, entry.rsp_stall_count, entry.cached))
        fail($sformatf("lookup of cached QPN %06h waited %0d cycles", rsp_qpn, latency));
      forget_in_flight(rsp_qpn);
      response_cycle[rsp_qpn] = cycle;
      known_cached[rsp_qpn] = 1'b1;
      if (latency > latency_max)
        latency_max = latency;
      rsp_pending_seen = 1'b0;
      response_transfers++;
      last_activity = cycle;
      if (verbose)
        note($sformatf("response QPN %06h opcode %02h latency %0d", rsp_qpn, rsp_opcode, latency));
    end
    prev_rsp_stall = rsp_valid === 1'b1 && !rsp_ready;
    prev_rsp = {rsp_data, rsp_qpn, rsp_opcode};
  endfunction

  // Take fill requests
  function automatic void handle_fill_request();
    fill_item_t item;
    bit [23:0] qpn;
    bit [15:0] mask;
    bit [1:0] halves;
    bit [255:0] beat;
    if (prev_rq_stall && !core_quiet_window()) begin
      if (host_rq_valid !== 1'b1 || host_rq_desc !== prev_rq_desc)
        fail("fill request dropped or changed while host_rq_ready was low");
    end
    host_rq_ready = core_rst_n == 1'b1 && chance(host_rq_ready_pct);
    if (host_rq_valid === 1'b1 && host_rq_ready) begin
      qpn = host_rq_desc[23:0];
      if ($isunknown(host_rq_desc))
        fail("unknown host_rq descriptor");
      if (host_rq_desc[63:28] != '0)
        fail($sformatf("host_rq descriptor %016h has halves, mask or reserved bits set", host_rq_desc));
      if (host_rq_desc[27:24] >= FILLS)
        fail($sformatf("host_rq fill number %0d out of range", host_rq_desc[27:24]));
      if (dma_pending.size() >= FILLS)
        fail("more than FILLS fills in flight");
      foreach (dma_pending[i]) begin
        if (dma_pending[i].qpn == qpn)
          fail($sformatf("second fill request for QPN %06h while its fill is in flight", qpn));
        if (dma_pending[i].fill == host_rq_desc[27:24])
          fail($sformatf("fill number %0d reused while in flight", host_rq_desc[27:24]));
      end
      item.qpn = qpn;
      item.fill = host_rq_desc[27:24];
      item.request_cycle = cycle;
      item.ready_at = dma_hold_new ? HELD : cycle + random_range(dma_latency_min, dma_latency_max);
      if (model.memory_desc.exists(qpn)) begin
        mask = model.memory_desc[qpn][47:32];
        halves = model.memory_desc[qpn][29:28];
        beat = model.memory_data[qpn];
      end
      else begin
        mask = '0;
        halves = '0;
        beat = '0;
      end
      if (dma_garbage) begin
        bit [255:0] noise;
        noise = random_beat();
        for (int i = count_ones(mask); i < 16; i++)
          beat[16*i +: 16] = noise[16*i +: 16];
      end
      item.desc = {16'h0, mask, 2'b00, halves, item.fill, qpn};
      item.data = beat;
      dma_pending.push_back(item);
      fill_request_count[qpn] = fill_requests_of(qpn) + 1;
      fill_request_cycle[qpn] = cycle;
      fill_request_transfers++;
      last_activity = cycle;
      if (verbose)
        note($sformatf("host_rq QPN %06h fill %0d", qpn, item.fill));
    end
    prev_rq_stall = host_rq_valid === 1'b1 && !host_rq_ready;
    prev_rq_desc = host_rq_desc;
  endfunction

  // Take spills
  function automatic void handle_spill();
    string error;
    bit [23:0] qpn;
    if (prev_wr_stall && !core_quiet_window()) begin
      if (host_wr_valid !== 1'b1 || {host_wr_desc, host_wr_data} !== prev_wr)
        fail("spill beat dropped or changed while host_wr_ready was low");
    end
    host_wr_ready = core_rst_n == 1'b1 && chance(host_wr_ready_pct);
    if (host_wr_valid === 1'b1 && !host_wr_ready)
      last_wr_stall = cycle;
    if (host_wr_valid === 1'b1 && host_wr_ready) begin
      qpn = host_wr_desc[23:0];
      error = model.accept_spill(host_wr_desc, host_wr_data);
      if (error != "")
        fail(error);
      spill_count[qpn] = spills_of(qpn) + 1;
      spill_cycle[qpn] = cycle;
      known_cached[qpn] = 1'b0;
      spill_transfers++;
      last_activity = cycle;
      if (verbose)
        note($sformatf("host_wr QPN %06h mask %04h", qpn, host_wr_desc[47:32]));
    end
    prev_wr_stall = host_wr_valid === 1'b1 && !host_wr_ready;
    prev_wr = {host_wr_desc, host_wr_data};
  endfunction

  // Return fill beats
  function automatic void drive_fill_beat();
    int pick;
    if (!fill_beat_busy && core_rst_n == 1'b1) begin
      pick = -1;
      foreach (dma_pending[i])
        if (dma_pending[i].ready_at <= cycle && (pick < 0 || (dma_random_order && chance(50))))
          pick = i;
      if (pick >= 0) begin
        fill_beat_current = dma_pending[pick];
        dma_pending.delete(pick);
        fill_beat_busy = 1'b1;
        fill_beat_bogus = 1'b0;
        if (burst_first < 0)
          burst_first = cycle;
      end
      else if (bogus_beats.size() > 0) begin
        fill_beat_current = bogus_beats.pop_front();
        fill_beat_busy = 1'b1;
        fill_beat_bogus = 1'b1;
      end
    end
    host_rd_valid = fill_beat_busy;
    if (fill_beat_busy) begin
      host_rd_desc = fill_beat_current.desc;
      host_rd_data = fill_beat_current.data;
    end
    else begin
      host_rd_desc = {$urandom, $urandom};
      host_rd_data = random_beat();
    end
    if (fill_beat_busy && host_rd_ready === 1'b1) begin
      burst_last = cycle;
      burst_beats++;
      fill_beat_busy = 1'b0;
      set_beat_cycle[fill_beat_current.qpn[7:0]] = cycle;
      fill_beat_transfers++;
      last_activity = cycle;
      if (verbose)
        note($sformatf("host_rd QPN %06h fill %0d%s", fill_beat_current.qpn, fill_beat_current.fill,
                       fill_beat_bogus ? " (bogus)" : ""));
    end
  endfunction

  // Drive updates before lookups, so a lookup sees an update of the same edge
  function automatic void drive_update();
    update_taken_now = 1'b0;
    if (!update_busy && update_queue.size() > 0 && update_queue[0].at <= cycle && core_rst_n == 1'b1)
      update_busy = 1'b1;
    upd_valid = update_busy;
    upd_data = update_busy ? update_queue[0].word : {$urandom, $urandom};
    if (update_busy && upd_ready === 1'b1) begin
      model.accept_update(update_queue[0].word);
      update_taken_now = 1'b1;
      update_taken_qpn = update_queue[0].word[23:0];
      if (verbose)
        note($sformatf("update %016h", update_queue[0].word));
      void'(update_queue.pop_front());
      update_busy = 1'b0;
      update_transfers++;
      last_activity = cycle;
    end
  endfunction

  function automatic bit update_queued(bit [23:0] qpn);
    foreach (update_queue[i])
      if (update_queue[i].word[23:0] == qpn)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void drive_lookup();
    lookup_entry_t entry;
    in_flight_t flight;
    // Present a paired lookup only in the cycle in which an update of its QPN is taken
    if (!lookup_busy && lookup_queue.size() > 0 && lookup_queue[0].at <= cycle && core_rst_n == 1'b1 &&
        (!lookup_queue[0].paired || (update_taken_now && update_taken_qpn == lookup_queue[0].qpn) ||
         !update_queued(lookup_queue[0].qpn)))
      lookup_busy = 1'b1;
    lkp_valid = lookup_busy;
    lkp_qpn = lookup_busy ? lookup_queue[0].qpn : 24'($urandom);
    lkp_opcode = lookup_busy ? lookup_queue[0].opcode : 8'($urandom);
    if (lookup_busy && lkp_ready === 1'b1) begin
      entry.opcode = lookup_queue[0].opcode;
      entry.accept_cycle = cycle;
      entry.expect_latency = lookup_queue[0].expect_latency;
      entry.rsp_stall_count = rsp_stall_count;
      entry.cached = is_cached(lookup_queue[0].qpn);
      entry.fill_requests_before = fill_requests_of(lookup_queue[0].qpn);
      model.accept_lookup(lookup_queue[0].qpn, entry);
      flight.qpn = lookup_queue[0].qpn;
      flight.accept_cycle = cycle;
      flight.rsp_stall_count = rsp_stall_count;
      flight.cached = entry.cached;
      in_flight.push_back(flight);
      if (verbose)
        note($sformatf("lookup QPN %06h opcode %02h", lookup_queue[0].qpn, entry.opcode));
      if (model.outstanding > RSP_CREDITS)
        fail($sformatf("%0d lookups in flight, more than RSP_CREDITS", model.outstanding));
      void'(lookup_queue.pop_front());
      lookup_busy = 1'b0;
      lookup_transfers++;
      last_activity = cycle;
    end
  endfunction

  function automatic void drive_doorbell();
    if (!doorbell_busy && doorbell_queue.size() > 0 && doorbell_queue[0].at <= cycle && core_rst_n == 1'b1)
      doorbell_busy = 1'b1;
    dbl_valid = doorbell_busy;
    dbl_data = doorbell_busy ? doorbell_queue[0].word : $urandom;
    if (doorbell_busy && dbl_ready !== 1'b1)
      doorbell_stalls++;
    if (doorbell_busy && dbl_ready === 1'b1) begin
      void'(doorbell_queue.pop_front());
      doorbell_busy = 1'b0;
      doorbell_transfers++;
      last_activity = cycle;
    end
  endfunction

  // Drive the core reset pin
  function automatic void apply_core_reset();
    if (core_reset_request && core_rst_n == 1'b1) begin
      core_rst_n = 1'b0;
      forget_core_state();
    end
    else if (!core_reset_request && core_rst_n == 1'b0) begin
      core_rst_n = 1'b1;
      core_rise_cycle = cycle;
      last_core_reset = cycle;
    end
  endfunction

  // Drop what a core reset loses
  function automatic void forget_core_state();
    core_fall_cycle = cycle;
    ptb_defined = 1'b0;
    last_core_reset = cycle;
    lookup_queue.delete();
    update_queue.delete();
    doorbell_queue.delete();
    lookup_busy = 1'b0;
    update_busy = 1'b0;
    doorbell_busy = 1'b0;
    dma_pending.delete();
    bogus_beats.delete();
    fill_beat_busy = 1'b0;
    rsp_pending_seen = 1'b0;
    prev_rsp_stall = 1'b0;
    prev_rq_stall = 1'b0;
    prev_wr_stall = 1'b0;
    model.core_reset();
    known_cached.delete();
    in_flight.delete();
  endfunction

  always @(negedge core_clk) begin
    if (!finished && !ports_paused) begin
      cycle++;
      apply_core_reset();
      check_core_reset_rules();
      check_passthrough();
      drive_passthrough();
      handle_response();
      check_wait_bound();
      handle_fill_request();
      handle_spill();
      drive_fill_beat();
      drive_update();
      drive_lookup();
      drive_doorbell();
    end
  end

  // Model the register ring
  typedef struct {
    bit [7:0] data;
    longint at;
    bit last;
  } ring_byte_t;

  typedef struct {
    bit forwarded;
    bit [47:0] frame;
  } ring_expect_t;

  ring_byte_t ring_tx[$];
  ring_expect_t ring_expect[$];
  bit [47:0] ring_responses[$];
  bit [47:0] ring_rx_frame;
  int ring_rx_count = 0;
  longint ring_frames_in = 0;
  longint ring_frames_out = 0;
  longint ring_cycle = 0;
  longint ring_fall_cycle = 0;
  longint ring_rise_cycle = -1;
  bit ring_reset_request = 1'b1;
  bit ring_tx_busy = 1'b0;
  bit prev_ring_stall = 1'b0;
  logic [7:0] prev_ring_data;

  function automatic void apply_ring_reset();
    if (ring_reset_request && ring_rst_n == 1'b1) begin
      ring_rst_n = 1'b0;
      forget_ring_state();
    end
    else if (!ring_reset_request && ring_rst_n == 1'b0) begin
      ring_rst_n = 1'b1;
      ring_rise_cycle = ring_cycle;
    end
  endfunction

  // Drop what a ring reset loses
  function automatic void forget_ring_state();
    ring_fall_cycle = ring_cycle;
    ring_tx.delete();
    ring_tx_busy = 1'b0;
    ring_expect.delete();
    ring_rx_count = 0;
    ring_frames_in = 0;
    ring_frames_out = 0;
    prev_ring_stall = 1'b0;
  endfunction

  function automatic void ring_step();
    ring_expect_t expected;
    bit ring_quiet;
    ring_quiet = ring_rst_n == 1'b0 || ring_cycle < ring_rise_cycle + 4;
    if ((ring_rst_n == 1'b0 && ring_cycle >= ring_fall_cycle + 3) || ring_cycle == ring_rise_cycle) begin
      if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)
        fail("ring_in_ready or ring_out_valid high during ring reset");
    end
    if (!ring_quiet && reset_done && $isunknown({ring_in_ready, ring_out_valid}))
      fail("unknown ring valid or ready after reset");
    if (prev_ring_stall && !ring_quiet && (ring_out_valid !== 1'b1 || ring_out_data !== prev_ring_data))
      fail("ring byte dropped or changed while ring_out_ready was low");

    // Collect downstream bytes
    ring_out_ready = ring_rst_n == 1'b1 && chance(ring_out_ready_pct);
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      if (ring_rx_count == 0) begin
        if (ring_frames_out >= ring_frames_in)
          fail("ring frame forwarded before all six bytes arrived");
        ring_frames_out++;
      end
      ring_rx_frame[8*ring_rx_count +: 8] = ring_out_data;
      ring_rx_count++;
      if (ring_rx_count == 6) begin
        ring_rx_count = 0;
        if (ring_expect.size() == 0)
          fail($sformatf("unexpected ring frame %012h", ring_rx_frame));
        expected = ring_expect.pop_front();
        if (expected.forwarded) begin
          if (ring_rx_frame !== expected.frame)
            fail($sformatf("ring frame forwarded as %012h, expected %012h", ring_rx_frame, expected.frame));
        end
        else
          ring_responses.push_back(ring_rx_frame);
      end
    end
    prev_ring_stall = ring_out_valid === 1'b1 && !ring_out_ready;
    prev_ring_data = ring_out_data;

    // Send upstream bytes
    if (!ring_tx_busy && ring_tx.size() > 0 && ring_tx[0].at <= ring_cycle && ring_rst_n == 1'b1)
      ring_tx_busy = 1'b1;
    ring_in_valid = ring_tx_busy;
    ring_in_data = ring_tx_busy ? ring_tx[0].data : 8'($urandom);
    if (ring_tx_busy && ring_in_ready === 1'b1) begin
      if (ring_tx[0].last)
        ring_frames_in++;
      void'(ring_tx.pop_front());
      ring_tx_busy = 1'b0;
    end
  endfunction

  always @(negedge ring_clk) begin
    if (!finished && !ports_paused) begin
      ring_cycle++;
      apply_ring_reset();
      ring_step();
    end
  end

  // Build ring frames
  function automatic void ring_send(bit [47:0] frame, longint at = 0);
    ring_byte_t item;
    for (int i = 0; i < 6; i++) begin
      item.data = frame[8*i +: 8];
      item.at = i == 0 ? at : 0;
      item.last = i == 5;
      ring_tx.push_back(item);
    end
  endfunction

  function automatic bit [47:0] make_frame(bit [7:0] header, bit [7:0] address, bit [31:0] data);
    return {data, address, header};
  endfunction

  function automatic void reg_send(bit write, bit [7:0] address, bit [31:0] wdata, longint at = 0);
    ring_expect_t expected;
    expected.forwarded = 1'b0;
    expected.frame = '0;
    ring_expect.push_back(expected);
    ring_send(make_frame({1'b0, write, 6'b0}, address, write ? wdata : 32'h0), at);
  endfunction

  task automatic reg_access(bit write, bit [7:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                            output bit error, input longint at = 0);
    reg_send(write, address, wdata, at);
    reg_receive(write, address, rdata, error);
  endtask

  task automatic reg_receive(bit write, bit [7:0] address, output bit [31:0] rdata, output bit error);
    bit [47:0] response;
    int waited;
    waited = 0;
    while (ring_responses.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400)
        fail($sformatf("no ring response to %s of register %02h", write ? "write" : "read", address));
    end
    response = ring_responses.pop_front();
    if (response[7] !== 1'b1 || response[6] !== write || response[4:0] !== 5'd0 || response[15:8] !== address)
      fail($sformatf("ring response header %02h address %02h to %s of %02h", response[7:0], response[15:8],
                     write ? "write" : "read", address));
    rdata = response[47:16];
    error = response[5];
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] value);
    bit error;
    reg_access(1'b0, address, 32'h0, value, error);
    if (error)
      fail($sformatf("read of register %02h answered with the error bit", address));
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] value);
    bit error;
    bit [31:0] echo;
    reg_access(1'b1, address, value, echo, error);
    if (error)
      fail($sformatf("write of register %02h answered with the error bit", address));
    if (echo !== value)
      fail($sformatf("write response of register %02h carries %08h, written %08h", address, echo, value));
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // Queue requests
  task automatic step(int count = 1);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void lookup(bit [23:0] qpn, longint at = 0, int expect_latency = -1, bit paired = 1'b0);
    lookup_item_t item;
    item.paired = paired;
    item.qpn = qpn;
    item.opcode = opcode_next;
    opcode_next++;
    item.at = at;
    item.expect_latency = expect_latency;
    lookup_queue.push_back(item);
  endfunction

  function automatic void update(bit [63:0] word, longint at = 0);
    update_item_t item;
    item.word = word;
    item.at = at;
    update_queue.push_back(item);
  endfunction

  function automatic void write_field(bit [23:0] qpn, int field, bit [15:0] value, bit [15:0] mask = 16'hffff,
                                      longint at = 0);
    update(make_update(qpn, field, 1'b0, mask, value, 3'($urandom)), at);
  endfunction

  function automatic void add_field(bit [23:0] qpn, int field, bit [15:0] value, longint at = 0);
    update(make_update(qpn, field, 1'b1, 16'($urandom), value, 3'($urandom)), at);
  endfunction

  function automatic void doorbell(bit [23:0] qpn, longint at = 0);
    doorbell_item_t item;
    item.word = {8'($urandom), qpn};
    item.at = at;
    doorbell_queue.push_back(item);
  endfunction

  function automatic bit requests_idle();
    return lookup_queue.size() == 0 && update_queue.size() == 0 && doorbell_queue.size() == 0 &&
           !lookup_busy && !update_busy && !doorbell_busy && !fill_beat_busy && bogus_beats.size() == 0;
  endfunction

  function automatic int held_fills();
    int count;
    count = 0;
    foreach (dma_pending[i])
      if (dma_pending[i].ready_at == HELD)
        count++;
    return count;
  endfunction

  function automatic int waiting_on_held();
    int count;
    count = 0;
    foreach (dma_pending[i])
      if (dma_pending[i].ready_at == HELD)
        count += model.waiting_lookups(dma_pending[i].qpn);
    return count;
  endfunction

  // Keep only a request that is being presented
  function automatic void drop_requests();
    while (lookup_queue.size() > (lookup_busy ? 1 : 0))
      void'(lookup_queue.pop_back());
    while (update_queue.size() > (update_busy ? 1 : 0))
      void'(update_queue.pop_back());
    while (doorbell_queue.size() > (doorbell_busy ? 1 : 0))
      void'(doorbell_queue.pop_back());
  endfunction

  // Wait until requests are taken, lookups answered and host traffic stopped
  task automatic settle(int quiet = 24, int timeout = 20000, int allow_waiting = 0);
    longint start;
    start = cycle;
    forever begin
      step();
      if (requests_idle() && model.outstanding <= allow_waiting + waiting_on_held() &&
          dma_pending.size() == held_fills() &&
          cycle - last_activity >= quiet && host_wr_valid !== 1'b1 && host_rq_valid !== 1'b1)
        break;
      if (cycle - start > timeout)
        fail($sformatf("no settle within %0d cycles (%0d lookups in flight, %0d lookups and %0d updates queued, %0d fills; %s)",
                       timeout, model.outstanding, lookup_queue.size(), update_queue.size(), dma_pending.size(),
                       describe_in_flight()));
    end
  endtask

  task automatic wait_fill_requests(int count, int timeout = 2000);
    longint start;
    start = cycle;
    while (dma_pending.size() < count) begin
      step();
      if (cycle - start > timeout)
        fail($sformatf("only %0d of %0d fill requests arrived", dma_pending.size(), count));
    end
  endtask

  task automatic wait_request(bit [23:0] qpn, int timeout = 2000);
    longint start;
    start = cycle;
    while (!dma_has(qpn)) begin
      step();
      if (cycle - start > timeout)
        fail($sformatf("no fill request for QPN %06h", qpn));
    end
  endtask

  task automatic core_reset(int length = 8);
    core_reset_request = 1'b1;
    step(length + 1);
    core_reset_request = 1'b0;
    step(1);
  endtask

  task automatic wait_ports_ready(int timeout = 100);
    longint start;
    start = cycle;
    while (!(lkp_ready === 1'b1 && upd_ready === 1'b1 && dbl_ready === 1'b1)) begin
      step();
      if (cycle - start > timeout)
        fail("ports did not open");
    end
  endtask

  // Read the run's plusargs and bring the block out of reset
  task automatic open_run(string default_test);
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = default_test;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    start_run();
    note("reset done");
  endtask

  // Check that the block ends idle and report the run passed
  task automatic close_run();
    finish_run();
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic start_run();
    core_reset_request = 1'b1;
    ring_reset_request = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_reset_request = 1'b0;
    step(10);
    core_reset_request = 1'b0;
    step(2);
    wait_ports_ready();
    reset_done = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // Expect a hit in exactly six cycles
  task automatic expect_hit(bit [23:0] qpn);
    settle(8);
    lookup(qpn, 0, HIT_LATENCY);
    settle(8);
  endtask

  task automatic expect_miss(bit [23:0] qpn);
    int previous;
    previous = fill_requests_of(qpn);
    lookup(qpn);
    settle();
    if (fill_requests_of(qpn) != previous + 1)
      fail($sformatf("lookup of QPN %06h gave %0d fill requests, expected a miss with one",
                     qpn, fill_requests_of(qpn) - previous));
  endtask

  task automatic fill_set(bit [23:0] qpns[$]);
    foreach (qpns[i]) begin
      lookup(qpns[i]);
      settle();
    end
  endtask

  function automatic void dirty_fields(bit [23:0] qpn, int count);
    int order[16];
    for (int i = 0; i < 16; i++)
      order[i] = i;
    order.shuffle();
    for (int i = 0; i < count; i++)
      write_field(qpn, order[i], 16'(random_range(1, 16'hffff)));
  endfunction

  // Flush and compare host memory
  task automatic flush_and_compare(string what, int timeout_reads = 400);
    bit [31:0] status;
    string error;
    reg_write(8'h01, 32'h3);
    ports_closed_expected = 1'b1;
    for (int i = 0; ; i++) begin
      reg_read(8'h02, status);
      if (status[0])
        break;
      if (i > timeout_reads)
        fail($sformatf("%s: FLUSH_DONE not set", what));
    end
    if (model.outstanding != 0)
      fail($sformatf("%s: FLUSH_DONE with %0d lookups unanswered", what, model.outstanding));
    if (dma_pending.size() != 0)
      fail($sformatf("%s: FLUSH_DONE with %0d fills in flight", what, dma_pending.size()));
    if (host_wr_valid === 1'b1)
      fail($sformatf("%s: FLUSH_DONE with a spill beat waiting", what));
    error = model.compare_memory();
    if (error != "")
      fail($sformatf("%s: after flush, %s", what, error));
    note($sformatf("%s: flush done, host memory matches for %0d QPNs", what, model.records.size()));
  endtask

  task automatic clear_flush();
    ports_closed_expected = 1'b0;
    reg_write(8'h01, 32'h2);
    wait_ports_ready(200);
  endtask

  task automatic finish_run();
    settle();
    if (model.outstanding != 0)
      fail($sformatf("%0d lookups never answered: %s", model.outstanding, describe_in_flight()));
    if (dma_pending.size() != 0)
      fail($sformatf("%0d fills never returned", dma_pending.size()));
    note($sformatf("%0d lookups, %0d updates, %0d doorbells, %0d fills, %0d spills checked",
                   lookup_transfers, update_transfers, doorbell_transfers, fill_beat_transfers, spill_transfers));
  endtask

  // Stop a hung run
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit))
      limit = 200000;
    while (cycle < limit)
      @(posedge core_clk);
    fail($sformatf("watchdog after %0d cycles", limit));
  end
