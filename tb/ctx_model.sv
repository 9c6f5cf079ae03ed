// Context reference model

`timescale 1ns/1ps

package ctx_model_pkg;

  localparam int RSP_CREDITS = 12;
  localparam int SPILL_BEATS = 4;
  localparam int HIT_LATENCY = 6;
  localparam int WAIT_BOUND = 128;
  localparam int BIST_CYCLES = 2562;

  typedef bit [255:0] context_t;

  typedef struct {
    bit [7:0] opcode;
    int lower;
    longint accept_cycle;
    int expect_latency;
    longint rsp_stall_count;
    bit cached;
    int fill_requests_before;
  } lookup_entry_t;

  // Decode update words
  function automatic bit [23:0] update_qpn(bit [63:0] word);
    return word[23:0];
  endfunction

  function automatic bit [63:0] make_update(bit [23:0] qpn, int field, bit add, bit [15:0] mask,
                                            bit [15:0] value, bit [2:0] ignored = 3'b000);
    bit [63:0] word;
    word[23:0] = qpn;
    word[24] = add;
    word[27:25] = ignored;
    word[31:28] = field[3:0];
    word[47:32] = mask;
    word[63:48] = value;
    return word;
  endfunction

  function automatic context_t apply_update(context_t contents, bit [63:0] word);
    int field;
    bit [15:0] old_value;
    bit [15:0] mask;
    bit [15:0] value;
    field = int'(word[31:28]);
    old_value = contents[16*field +: 16];
    mask = word[47:32];
    value = word[63:48];
    if (word[24])
      contents[16*field +: 16] = old_value + value;
    else
      contents[16*field +: 16] = (old_value & ~mask) | (value & mask);
    return contents;
  endfunction

  // Pack and unpack contexts
  function automatic void pack_context(context_t contents, output bit [15:0] mask,
                                       output bit [1:0] halves, output bit [255:0] beat);
    int count;
    count = 0;
    beat = '0;
    mask = '0;
    for (int i = 0; i < 16; i++) begin
      if (contents[16*i +: 16] != 16'h0) begin
        mask[i] = 1'b1;
        beat[16*count +: 16] = contents[16*i +: 16];
        count++;
      end
    end
    halves = count == 0 ? 2'd0 : (count <= 8 ? 2'd1 : 2'd2);
  endfunction

  function automatic context_t unpack_beat(bit [15:0] mask, bit [255:0] beat);
    context_t contents;
    int count;
    contents = '0;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      if (mask[i]) begin
        contents[16*i +: 16] = beat[16*count +: 16];
        count++;
      end
    end
    return contents;
  endfunction

  function automatic int count_ones(bit [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += int'(value[i]);
    return count;
  endfunction

  class qpn_record;
    context_t states[$];
    int spill_index;
    int spills;
    lookup_entry_t lookups[$];
  endclass

  // Track every QPN and host memory
  class ctx_model;
    qpn_record records[bit [23:0]];
    bit [63:0] memory_desc[bit [23:0]];
    bit [255:0] memory_data[bit [23:0]];
    int outstanding;
    longint updates_accepted;
    longint lookups_accepted;
    longint responses;
    longint spills;

    function context_t memory_context(bit [23:0] qpn);
      if (!memory_desc.exists(qpn))
        return '0;
      return unpack_beat(memory_desc[qpn][47:32], memory_data[qpn]);
    endfunction

    function qpn_record record(bit [23:0] qpn);
      if (!records.exists(qpn)) begin
        records[qpn] = new();
        records[qpn].states.push_back(memory_context(qpn));
        records[qpn].spill_index = 0;
        records[qpn].spills = 0;
      end
      return records[qpn];
    endfunction

    function context_t truth(bit [23:0] qpn);
      qpn_record entry;
      entry = record(qpn);
      return entry.states[entry.states.size() - 1];
    endfunction

    function int update_count(bit [23:0] qpn);
      qpn_record entry;
      entry = record(qpn);
      return entry.states.size() - 1;
    endfunction

    function int waiting_lookups(bit [23:0] qpn);
      if (!records.exists(qpn))
        return 0;
      return records[qpn].lookups.size();
    endfunction

    function void accept_update(bit [63:0] word);
      qpn_record entry;
      entry = record(update_qpn(word));
      entry.states.push_back(apply_update(entry.states[entry.states.size() - 1], word));
      updates_accepted++;
    endfunction

    function void accept_lookup(bit [23:0] qpn, lookup_entry_t lookup);
      qpn_record entry;
      entry = record(qpn);
      lookup.lower = entry.states.size() - 1;
      entry.lookups.push_back(lookup);
      outstanding++;
      lookups_accepted++;
    endfunction

    // Return an empty string for an allowed response
    function string check_response(bit [23:0] qpn, logic [7:0] opcode, logic [255:0] data,
                                   output lookup_entry_t lookup);
      qpn_record entry;
      if (!records.exists(qpn) || records[qpn].lookups.size() == 0)
        return $sformatf("response for QPN %06h with no lookup in flight", qpn);
      entry = records[qpn];
      lookup = entry.lookups.pop_front();
      outstanding--;
      responses++;
      if (opcode !== lookup.opcode)
        return $sformatf("response for QPN %06h has opcode %02h, expected %02h (order per QPN)",
                         qpn, opcode, lookup.opcode);
      for (int k = lookup.lower; k < entry.states.size(); k++)
        if (data === entry.states[k])
          return "";
      return $sformatf("QPN %06h response %064h is no allowed prefix, updates %0d to %0d, earliest %064h",
                       qpn, data, lookup.lower, entry.states.size() - 1, entry.states[lookup.lower]);
    endfunction

    // Check a spill beat and store it
    function string accept_spill(logic [63:0] desc, logic [255:0] data);
      bit [23:0] qpn;
      bit [15:0] mask;
      bit [1:0] halves;
      bit [255:0] beat;
      context_t value;
      qpn_record entry;
      int count;
      int found;
      if ($isunknown(desc) || $isunknown(data))
        return $sformatf("host_wr beat has unknown bits: desc %016h", desc);
      qpn = desc[23:0];
      count = count_ones(desc[47:32]);
      if (desc[27:24] != 4'd0 || desc[31:30] != 2'd0 || desc[63:48] != 16'd0)
        return $sformatf("host_wr descriptor %016h has nonzero fill or reserved bits", desc);
      value = unpack_beat(desc[47:32], data);
      pack_context(value, mask, halves, beat);
      if (mask != desc[47:32])
        return $sformatf("host_wr QPN %06h mask %04h marks a zero field (nonzero fields %04h)",
                         qpn, desc[47:32], mask);
      if (halves != desc[29:28])
        return $sformatf("host_wr QPN %06h halves %0d for %0d fields", qpn, desc[29:28], count);
      if (beat != data)
        return $sformatf("host_wr QPN %06h beat %064h not packed, expected %064h", qpn, data, beat);
      entry = record(qpn);
      if (entry.states.size() - 1 <= entry.spill_index && entry.spills > 0)
        return $sformatf("host_wr QPN %06h spilled with no update since its last spill", qpn);
      if (entry.states.size() == 1)
        return $sformatf("host_wr QPN %06h spilled but was never updated", qpn);
      found = -1;
      for (int k = entry.spill_index; k < entry.states.size(); k++)
        if (value == entry.states[k]) begin
          found = k;
          break;
        end
      if (found < 0)
        return $sformatf("host_wr QPN %06h contents %064h is no prefix from update %0d on, truth %064h",
                         qpn, value, entry.spill_index, entry.states[entry.states.size() - 1]);
      entry.spill_index = found;
      entry.spills++;
      memory_desc[qpn] = desc;
      memory_data[qpn] = data;
      spills++;
      return "";
    endfunction

    function void core_reset();
      foreach (records[qpn]) begin
        records[qpn].states.delete();
        records[qpn].states.push_back(memory_context(qpn));
        records[qpn].spill_index = 0;
        records[qpn].spills = 0;
        records[qpn].lookups.delete();
      end
      outstanding = 0;
    endfunction

    function string compare_memory();
      foreach (records[qpn])
        if (memory_context(qpn) != records[qpn].states[records[qpn].states.size() - 1])
          return $sformatf("host memory of QPN %06h is %064h, truth %064h", qpn,
                           memory_context(qpn), records[qpn].states[records[qpn].states.size() - 1]);
      return "";
    endfunction
  endclass

endpackage
