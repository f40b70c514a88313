module transit_buffer_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic [255:0] arrival_flit,
  input logic [1:0]   arrival_lane,
  input logic         arrival_valid,
  input logic [3:0]   lane_credit
);

  logic         first_edge;
  logic         compare;
  logic [255:0] design_flit, mutant_flit;
  logic [1:0]   design_lane, mutant_lane;
  logic         design_valid, mutant_valid;
  logic         design_departure, mutant_departure;

  reset_rule u_reset (.clk, .rst_n, .first_edge, .compare);

  transit_buffer u_design (
    .clk, .rst_n, .scan_en, .arrival_flit, .arrival_lane, .arrival_valid, .lane_credit,
    .spine_out_flit  (design_flit),
    .spine_out_lane  (design_lane),
    .spine_out_valid (design_valid),
    .departure       (design_departure)
  );

  transit_buffer_mutant u_mutant (
    .clk, .rst_n, .scan_en, .arrival_flit, .arrival_lane, .arrival_valid, .lane_credit,
    .spine_out_flit  (mutant_flit),
    .spine_out_lane  (mutant_lane),
    .spine_out_valid (mutant_valid),
    .departure       (mutant_departure)
  );

  // the copies are compared from the first reset edge on, and registers
  // without reset and the memories start equal there
  always_comb begin
    if (first_edge) begin
      assume (u_design.next_slot == u_mutant.next_slot);
      assume (u_design.bypass_flit == u_mutant.bypass_flit);
      assume (u_design.spine_out_flit == u_mutant.spine_out_flit);
    end
  end

  // one flit memory of four macros
  for (genvar w = 0; w < 4; w++) begin : g_word
    always_comb begin
      assume (u_design.g_word[w].u_memory.read_data == u_mutant.g_word[w].u_memory.read_data);
      if (compare) begin
        assert (u_design.g_word[w].u_memory.read_enable == u_mutant.g_word[w].u_memory.read_enable);
        assert (u_design.g_word[w].u_memory.write_enable == u_mutant.g_word[w].u_memory.write_enable);
        if (u_design.g_word[w].u_memory.read_enable) begin
          assert (u_design.g_word[w].u_memory.read_address == u_mutant.g_word[w].u_memory.read_address);
        end
        if (u_design.g_word[w].u_memory.write_enable) begin
          assert (u_design.g_word[w].u_memory.write_address == u_mutant.g_word[w].u_memory.write_address);
          assert (u_design.g_word[w].u_memory.write_data == u_mutant.g_word[w].u_memory.write_data);
        end
      end
    end
  end

  // state kept equal, which lets the induction close in a few steps. An empty
  // queue's head slot and an unused release slot are never read, so they may
  // differ.
  always_comb begin
    if (compare) begin
      assert (u_design.stored_count == u_mutant.stored_count);
      assert (u_design.queue_empty == u_mutant.queue_empty);
      assert (u_design.tail_slot == u_mutant.tail_slot);
      assert (u_design.second_slot == u_mutant.second_slot);
      assert (u_design.second_known == u_mutant.second_known);
      assert (u_design.refill_pending == u_mutant.refill_pending);
      assert (u_design.refill_queue == u_mutant.refill_queue);
      assert (u_design.next_slot == u_mutant.next_slot);
      assert (u_design.slot_free == u_mutant.slot_free);
      assert (u_design.lane_credits == u_mutant.lane_credits);
      assert (u_design.last_grant == u_mutant.last_grant);
      assert (u_design.alloc_slot == u_mutant.alloc_slot);
      assert (u_design.spare_slot == u_mutant.spare_slot);
      assert (u_design.reserved == u_mutant.reserved);
      assert (u_design.release_pending == u_mutant.release_pending);
      assert (u_design.stage_valid == u_mutant.stage_valid);
      assert (u_design.stage_lane == u_mutant.stage_lane);
      assert (u_design.stage_bypass == u_mutant.stage_bypass);
      assert (u_design.bypass_flit == u_mutant.bypass_flit);
      if (u_design.release_pending) begin
        assert (u_design.release_slot == u_mutant.release_slot);
      end
      for (int q = 0; q < 4; q++) begin
        if (!u_design.queue_empty[q]) begin
          assert (u_design.head_slot[q] == u_mutant.head_slot[q]);
        end
      end
    end
  end

  // invariants of the design copy. A refill, and a pop with no second slot
  // known, read the head slot of the refill queue, so that queue must hold a
  // flit whenever the result is kept.
  always_comb begin
    if (compare) begin
      if (u_design.refill_pending) begin
        assert (!u_design.queue_empty[u_design.refill_queue]);
      end
      for (int q = 0; q < 4; q++) begin
        if (u_design.queue_empty[q]) begin
          assert (u_design.stored_count[q] == 7'd0);
        end
        if (!u_design.queue_empty[q] && u_design.stored_count[q] != 7'd1
            && !u_design.second_known[q]) begin
          assert (u_design.refill_pending && u_design.refill_queue == 2'(q));
        end
      end
    end
  end

  always_comb begin
    if (compare) begin
      assert (design_flit == mutant_flit);
      assert (design_lane == mutant_lane);
      assert (design_valid == mutant_valid);
      assert (design_departure == mutant_departure);
    end
  end

endmodule
