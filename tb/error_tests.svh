// Reset and fill-error tests

// Cut one register access with a core reset
task automatic cut_access(bit write, bit [7:0] address, bit [31:0] wdata, bit [31:0] expected, string name,
                          int delay, int length);
  longint frames;
  bit [31:0] value;
  bit error;
  string kind;
  kind = "read";
  if (write)
    kind = "write";
  frames = ring_frames_in;
  reg_send(write, address, wdata);
  while (ring_frames_in == frames)
    @(posedge ring_clk);
  step(delay);
  core_reset_request = 1'b1;
  step(length);
  core_reset_request = 1'b0;
  reg_receive(write, address, value, error);
  if (!((error && value == 32'h0) || (!error && value == expected)))
    fail($sformatf("%s of %s cut by a core reset %0d cycles after its last byte, held %0d cycles, answered with error %b data %08h, expected %08h or the error bit with data zero (Rampion-CTX interface, section Register ring)",
                   kind, name, delay, length, error, value, expected));
  wait_ports_ready();
endtask

task automatic test_reset_during_access();
  int long_lengths[4] = '{25, 300, 40, 100};
  int short_lengths[6] = '{6, 11, 8, 10, 7, 9};
  int status_delays[3] = '{27, 33, 37};
  int status_lengths[3] = '{40, 8, 100};
  longint start;
  start = cycle;

  // Sweep ID reads and CONTROL writes over the acknowledge, one case per offset
  for (int delay = 18; delay < 44; delay++) begin
    int index;
    int length;
    index = delay - 18;
    length = (index / 2) % 2 == 0 ? long_lengths[(index / 4) % 4] : short_lengths[(index / 4) % 6];
    if (index % 2 == 0)
      cut_access(1'b0, 8'h00, 32'h0, 32'h52435458, "ID", delay, length);
    else
      cut_access(1'b1, 8'h01, 32'h2, 32'h2, "CONTROL", delay, length);
  end
  note("ID reads and CONTROL writes cut by core resets checked");

  // Read STATUS with FLUSH_DONE set, so that zero is no valid answer
  foreach (status_delays[i]) begin
    bit [31:0] status;
    reg_write(8'h01, 32'h3);
    for (int poll = 0; ; poll++) begin
      reg_read(8'h02, status);
      if (status == 32'h1)
        break;
      if (poll > 20)
        fail($sformatf("STATUS reads %08h with FLUSH set and nothing in flight, expected FLUSH_DONE alone", status));
    end
    cut_access(1'b0, 8'h02, 32'h0, 32'h1, "STATUS", status_delays[i], status_lengths[i]);
  end
  note("STATUS reads cut by core resets checked");

  reg_expect(8'h01, 32'h2, "CONTROL after the cut accesses");
  reg_expect(8'h00, 32'h52435458, "ID after the cut accesses");
  note($sformatf("register accesses cut by core resets took %0d cycles", cycle - start));
endtask

task automatic test_unsent_request_beat();
  bit [23:0] target;
  bit [3:0] fill;
  bit [15:0] mask;
  bit [1:0] halves;
  bit [255:0] packed_beat;
  context_t host_copy;
  fill_item_t early;
  fill_item_t late;
  bit [31:0] errors;
  longint start;
  settle();
  reg_write(8'h06, 32'h0);

  // Give the QPN a host copy, so that the true fill differs from the early beat
  target = qpn_of(16'h2984, fresh_set());
  for (int i = 0; i < 16; i++)
    host_copy[16*i +: 16] = i % 3 == 0 ? 16'h0 : 16'(16'h3100 + i);
  pack_context(host_copy, mask, halves, packed_beat);
  model.memory_desc[target] = {16'h0, mask, 2'b00, halves, 4'h0, target};
  model.memory_data[target] = packed_beat;

  // Offer the fill request and keep host_rq from taking it
  host_rq_ready_pct = 0;
  rsp_ready_pct = 0;
  lookup(target);
  start = cycle;
  while (host_rq_valid !== 1'b1) begin
    step();
    if (cycle - start > 100)
      fail($sformatf("no fill request offered for QPN %06h", target));
  end
  if (host_rq_desc[23:0] !== target)
    fail($sformatf("fill request for QPN %06h offered, expected %06h", host_rq_desc[23:0], target));
  fill = host_rq_desc[27:24];
  note($sformatf("fill %0d of QPN %06h offered and held", fill, target));

  // Deliver a beat for the request before host_rq takes it
  step(4);
  early.qpn = target;
  early.fill = fill;
  early.desc = {16'h0, 16'hffff, 2'b00, 2'b10, fill, target};
  for (int i = 0; i < 16; i++)
    early.data[16*i +: 16] = 16'(16'he200 + i);
  bogus_beats.push_back(early);
  while (bogus_beats.size() != 0 || fill_beat_busy)
    step();
  note("beat for the unsent request delivered");
  step(40);
  if (rsp_valid === 1'b1)
    fail($sformatf("lookup of QPN %06h answered with data %064h before host_rq took its fill request; a beat whose request has not been sent is dropped (Rampion-CTX specification, section Spill, fill and compression)",
                   target, rsp_data));
  reg_read(8'h06, errors);
  if (errors !== 32'h1)
    fail($sformatf("FILL_ERRORS reads %08h after a beat for a request that host_rq had not taken, expected 1 (Rampion-CTX specification, section Spill, fill and compression)",
                   errors));
  if (host_rq_valid !== 1'b1 || host_rq_desc[23:0] !== target || fill_requests_of(target) != 0)
    fail($sformatf("fill request for QPN %06h not held while host_rq_ready was low", target));

  // Deliver a second beat one edge before host_rq takes the request, and answer the request one edge after it
  late = early;
  for (int i = 0; i < 16; i++)
    late.data[16*i +: 16] = 16'(16'he300 + i);
  bogus_beats.push_back(late);
  while (bogus_beats.size() != 0 || fill_beat_busy)
    step();
  dma_latency_min = 1;
  dma_latency_max = 1;
  host_rq_ready_pct = 100;
  start = cycle;
  while (rsp_valid !== 1'b1) begin
    step();
    if (cycle - start > 200)
      fail($sformatf("lookup of QPN %06h unanswered after its fill request was taken", target));
  end
  dma_latency_min = 8;
  dma_latency_max = 8;
  if (fill_requests_of(target) != 1 || fill_request_cycle[target] != start + 1)
    fail($sformatf("fill request for QPN %06h taken %0d times, last at cycle %0d, expected once at cycle %0d",
                   target, fill_requests_of(target), fill_request_cycle[target], start + 1));
  if (rsp_qpn !== target || rsp_data !== host_copy)
    fail($sformatf("lookup of QPN %06h answered for %06h with data %064h, expected %064h from the beat that answers the taken request (Rampion-CTX specification, section Spill, fill and compression)",
                   target, rsp_qpn, rsp_data, host_copy));
  rsp_ready_pct = 100;
  settle();
  expect_hit(target);
  reg_expect(8'h06, 32'h2, "FILL_ERRORS after two beats for an unsent request (Rampion-CTX specification, section Spill, fill and compression)");
  note("beats for an unsent fill request dropped and counted");
endtask
