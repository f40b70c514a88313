module local_queue_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         running,
  input logic [255:0] stage_flit,
  input logic         stage_valid,
  input logic         enqueue_hold,
  input logic [7:0]   enqueue_tail,
  input logic         enqueue_nonempty,
  input logic         enqueue_current,
  input logic         load,
  input logic         carry,
  input logic         unload,
  input logic [7:0]   load_head,
  input logic [8:0]   load_count,
  input logic         load_nonempty,
  input logic         load_single,
  input logic         load_grows,
  input logic         load_refill,
  input logic         load_enable,
  input logic [11:0]  load_budget,
  input logic         next_allowed,
  input logic         carry_ahead,
  input logic         change_possible,
  input logic         load_possible,
  input logic         local_take
);

  typedef struct packed {
    logic         stage_credit;
    logic         enqueue;
    logic [5:0]   enqueue_dest;
    logic [63:0]  enqueue_select;
    logic [7:0]   enqueue_slot;
    logic [7:0]   first_untaken;
    logic         take;
    logic         local_valid;
    logic [255:0] local_flit;
  } outputs_t;

  logic     first_edge;
  logic     compare;
  outputs_t design_out, mutant_out;

  reset_rule u_reset (.clk, .rst_n, .first_edge, .compare);

  local_queue u_design (
    .clk, .rst_n, .scan_en, .running, .stage_flit, .stage_valid, .enqueue_hold,
    .enqueue_tail, .enqueue_nonempty, .enqueue_current, .load, .carry, .unload,
    .load_head, .load_count, .load_nonempty, .load_single, .load_grows, .load_refill,
    .load_enable, .load_budget, .next_allowed, .carry_ahead, .change_possible,
    .load_possible, .local_take,
    .stage_credit   (design_out.stage_credit),
    .enqueue        (design_out.enqueue),
    .enqueue_dest   (design_out.enqueue_dest),
    .enqueue_select (design_out.enqueue_select),
    .enqueue_slot   (design_out.enqueue_slot),
    .first_untaken  (design_out.first_untaken),
    .take           (design_out.take),
    .local_valid    (design_out.local_valid),
    .local_flit     (design_out.local_flit)
  );

  local_queue_mutant u_mutant (
    .clk, .rst_n, .scan_en, .running, .stage_flit, .stage_valid, .enqueue_hold,
    .enqueue_tail, .enqueue_nonempty, .enqueue_current, .load, .carry, .unload,
    .load_head, .load_count, .load_nonempty, .load_single, .load_grows, .load_refill,
    .load_enable, .load_budget, .next_allowed, .carry_ahead, .change_possible,
    .load_possible, .local_take,
    .stage_credit   (mutant_out.stage_credit),
    .enqueue        (mutant_out.enqueue),
    .enqueue_dest   (mutant_out.enqueue_dest),
    .enqueue_select (mutant_out.enqueue_select),
    .enqueue_slot   (mutant_out.enqueue_slot),
    .first_untaken  (mutant_out.first_untaken),
    .take           (mutant_out.take),
    .local_valid    (mutant_out.local_valid),
    .local_flit     (mutant_out.local_flit)
  );

  // the copies are compared from the first reset edge on, and registers
  // without reset and the memories start equal there
  always_comb begin
    if (first_edge) begin
      assume (u_design.local_flit == u_mutant.local_flit);
      assume (u_design.second_flit == u_mutant.second_flit);
      assume (u_design.fetch_budget == u_mutant.fetch_budget);
      assume (u_design.u_staging.head_dest == u_mutant.u_staging.head_dest);
      assume (u_design.u_staging.head_select == u_mutant.u_staging.head_select);
      assume (u_design.u_staging.g_entry[0].flit == u_mutant.u_staging.g_entry[0].flit);
      assume (u_design.u_staging.g_entry[1].flit == u_mutant.u_staging.g_entry[1].flit);
      assume (u_design.u_staging.g_entry[2].flit == u_mutant.u_staging.g_entry[2].flit);
      assume (u_design.u_staging.g_entry[3].flit == u_mutant.u_staging.g_entry[3].flit);
    end
  end

  // flit and link memories
  always_comb begin
    assume (u_design.u_data_low.read_data == u_mutant.u_data_low.read_data);
    assume (u_design.u_data_high.read_data == u_mutant.u_data_high.read_data);
    assume (u_design.u_links.read_data == u_mutant.u_links.read_data);
  end

  // the held-flit bound of make prove-local-queue-held, without which a
  // carry-over would index past the fetch budget table
  always_comb begin
    if (compare) begin
      assume (!(u_design.head_valid && u_design.second_valid && u_design.arriving));
      assume (!(u_design.second_valid && !u_design.head_valid));
      if (u_design.carry) begin
        assume (u_design.held_at_carry != 2'd3);
      end
    end
  end

  // state kept equal, which lets the induction close in a few steps
  always_comb begin
    if (compare) begin
      assert (u_design.head_from_second == u_mutant.head_from_second);
      assert (u_design.head_valid == u_mutant.head_valid);
      assert (u_design.second_valid == u_mutant.second_valid);
      assert (u_design.arriving == u_mutant.arriving);
      assert (u_design.pointer_pending == u_mutant.pointer_pending);
      assert (u_design.read_pointer == u_mutant.read_pointer);
      assert (u_design.unread == u_mutant.unread);
      assert (u_design.unread_any == u_mutant.unread_any);
      assert (u_design.head_slot == u_mutant.head_slot);
      assert (u_design.second_slot == u_mutant.second_slot);
      assert (u_design.arriving_slot == u_mutant.arriving_slot);
      assert (u_design.next_held == u_mutant.next_held);
      assert (u_design.next_arriving == u_mutant.next_arriving);
      assert (u_design.next_unread_any == u_mutant.next_unread_any);
      assert (u_design.next_pointer == u_mutant.next_pointer);
      assert (u_design.active == u_mutant.active);
      assert (u_design.budget_left == u_mutant.budget_left);
      assert (u_design.budget_unlimited == u_mutant.budget_unlimited);
      assert (u_design.fetch_budget_zero == u_mutant.fetch_budget_zero);
      assert (u_design.fetch_budget == u_mutant.fetch_budget);
      assert (u_design.local_valid == u_mutant.local_valid);
      assert (u_design.local_flit == u_mutant.local_flit);
      assert (u_design.second_flit == u_mutant.second_flit);
      assert (u_design.u_staging.write_pointer == u_mutant.u_staging.write_pointer);
      assert (u_design.u_staging.read_pointer == u_mutant.u_staging.read_pointer);
      assert (u_design.u_staging.occupancy == u_mutant.u_staging.occupancy);
      assert (u_design.u_staging.head_dest == u_mutant.u_staging.head_dest);
      assert (u_design.u_staging.head_select == u_mutant.u_staging.head_select);
      assert (u_design.u_staging.g_entry[0].flit == u_mutant.u_staging.g_entry[0].flit);
      assert (u_design.u_staging.g_entry[1].flit == u_mutant.u_staging.g_entry[1].flit);
      assert (u_design.u_staging.g_entry[2].flit == u_mutant.u_staging.g_entry[2].flit);
      assert (u_design.u_staging.g_entry[3].flit == u_mutant.u_staging.g_entry[3].flit);
      assert (u_design.u_slots.candidate_valid == u_mutant.u_slots.candidate_valid);
      assert (u_design.u_slots.candidate_slot == u_mutant.u_slots.candidate_slot);
      assert (u_design.u_slots.spare_valid == u_mutant.u_slots.spare_valid);
      assert (u_design.u_slots.spare_slot == u_mutant.u_slots.spare_slot);
      assert (u_design.u_slots.reserve_valid == u_mutant.u_slots.reserve_valid);
      assert (u_design.u_slots.reserve_slot == u_mutant.u_slots.reserve_slot);
      assert (u_design.u_slots.returning == u_mutant.u_slots.returning);
      assert (u_design.u_slots.returning_slot == u_mutant.u_slots.returning_slot);
      assert (u_design.u_slots.free_slots == u_mutant.u_slots.free_slots);
    end
  end

  always_comb begin
    if (compare) begin
      assert (u_design.u_data_low.enable == u_mutant.u_data_low.enable);
      if (u_design.u_data_low.enable) begin
        assert (u_design.u_data_low.write == u_mutant.u_data_low.write);
        assert (u_design.u_data_low.address == u_mutant.u_data_low.address);
        if (u_design.u_data_low.write) begin
          assert (u_design.u_data_low.write_data == u_mutant.u_data_low.write_data);
        end
      end
      assert (u_design.u_data_high.enable == u_mutant.u_data_high.enable);
      if (u_design.u_data_high.enable) begin
        assert (u_design.u_data_high.write == u_mutant.u_data_high.write);
        assert (u_design.u_data_high.address == u_mutant.u_data_high.address);
        if (u_design.u_data_high.write) begin
          assert (u_design.u_data_high.write_data == u_mutant.u_data_high.write_data);
        end
      end
      assert (u_design.u_links.enable == u_mutant.u_links.enable);
      if (u_design.u_links.enable) begin
        assert (u_design.u_links.write == u_mutant.u_links.write);
        assert (u_design.u_links.address == u_mutant.u_links.address);
        if (u_design.u_links.write) begin
          assert (u_design.u_links.write_data == u_mutant.u_links.write_data);
        end
      end
      assert (design_out == mutant_out);
    end
  end

endmodule
