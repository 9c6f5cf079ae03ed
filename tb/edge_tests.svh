// Fill beats at the take edge

// Give an uncached QPN a host copy and offer its fill request while host_rq holds it
task automatic offer_held_fill(int tag, output bit [23:0] target, output bit [3:0] fill,
                               output context_t host_copy);
  bit [15:0] mask;
  bit [1:0] halves;
  bit [255:0] packed_beat;
  longint start;
  target = qpn_of(tag, fresh_set());
  for (int i = 0; i < 16; i++)
    host_copy[16*i +: 16] = i % 4 == 1 ? 16'h0 : {tag[7:0], 4'h0, 4'(i)};
  pack_context(host_copy, mask, halves, packed_beat);
  model.memory_desc[target] = {16'h0, mask, 2'b00, halves, 4'h0, target};
  model.memory_data[target] = packed_beat;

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
  step(3);
endtask

// Wait for the lookup of a filled QPN and check its data
task automatic expect_fill_answer(bit [23:0] target, context_t host_copy, string what);
  longint start;
  start = cycle;
  while (rsp_valid !== 1'b1) begin
    step();
    if (cycle - start > 200)
      fail($sformatf("lookup of QPN %06h unanswered 200 cycles after %s", target, what));
  end
  if (rsp_qpn !== target || rsp_data !== host_copy)
    fail($sformatf("lookup of QPN %06h answered for %06h with data %064h after %s, expected %064h (Rampion-CTX interface, section Host port)",
                   target, rsp_qpn, rsp_data, what, host_copy));
  rsp_ready_pct = 100;
  settle();
  expect_hit(target);
endtask

task automatic test_take_edge_beat();
  bit [23:0] target;
  bit [3:0] fill;
  context_t host_copy;
  fill_item_t early;
  longint take;
  longint beat;
  settle();
  reg_write(8'h06, 32'h0);

  // Deliver a beat with the right QPN and fill number at the edge host_rq takes the request
  offer_held_fill(16'h2a61, target, fill, host_copy);
  note($sformatf("fill %0d of QPN %06h offered and held", fill, target));
  early.qpn = target;
  early.fill = fill;
  early.desc = {16'h0, 16'hffff, 2'b00, 2'b10, fill, target};
  for (int i = 0; i < 16; i++)
    early.data[16*i +: 16] = 16'(16'he600 + i);
  dma_latency_min = 8;
  dma_latency_max = 8;

  // Queue the beat and raise host_rq_ready in one cycle. The port driver runs at
  // the falling edge, so both transfers then take place at the next rising edge.
  bogus_beats.push_back(early);
  host_rq_ready_pct = 100;
  step();
  take = fill_request_cycle[target];
  beat = set_beat_cycle[target[7:0]];
  if (fill_requests_of(target) != 1 || bogus_beats.size() != 0 || fill_beat_busy || beat != take)
    fail($sformatf("beat for QPN %06h accepted at cycle %0d, its request taken at cycle %0d, expected the same edge",
                   target, beat, take));
  note($sformatf("beat accepted at the take edge, cycle %0d", take));

  // Expect the DMA engine's own beat, 8 edges later, to answer the lookup
  expect_fill_answer(target, host_copy, "a beat at the take edge and the true beat 8 edges later");
  reg_expect(8'h06, 32'h1, "FILL_ERRORS after a beat at the edge host_rq took its request (Rampion-CTX interface, section Host port)");
  note("beat at the take edge dropped and counted");

  // Return the true beat at the first edge after the take
  offer_held_fill(16'h2a62, target, fill, host_copy);
  note($sformatf("fill %0d of QPN %06h offered and held", fill, target));

  // Answer the request one cycle after it is taken
  dma_latency_min = 1;
  dma_latency_max = 1;
  host_rq_ready_pct = 100;
  step(2);
  dma_latency_min = 8;
  dma_latency_max = 8;
  take = fill_request_cycle[target];
  beat = set_beat_cycle[target[7:0]];
  if (fill_requests_of(target) != 1 || beat != take + 1)
    fail($sformatf("beat for QPN %06h accepted at cycle %0d, its request taken at cycle %0d, expected one edge later",
                   target, beat, take));
  note($sformatf("beat accepted at cycle %0d, one edge after the take", beat));

  // Expect the beat installed with FILL_ERRORS unchanged
  expect_fill_answer(target, host_copy, "a beat one edge after the take");
  reg_expect(8'h06, 32'h1, "FILL_ERRORS after a beat one edge after host_rq took its request (Rampion-CTX interface, section Host port)");
  note("beat one edge after the take installed");
endtask
