module phase_table_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        fetch,
  input logic [5:0]  fetch_index,
  input logic        cfg_valid,
  input logic        cfg_write,
  input logic [5:0]  cfg_index,
  input logic [20:0] cfg_wdata
);

  logic        first_edge;
  logic        compare;
  logic [20:0] design_entry, mutant_entry;
  logic        design_cfg_done, mutant_cfg_done;
  logic [20:0] design_cfg_rdata, mutant_cfg_rdata;
  logic        design_written, mutant_written;
  logic [5:0]  design_written_index, mutant_written_index;

  reset_rule u_reset (.clk, .rst_n, .first_edge, .compare);

  phase_table u_design (
    .clk, .rst_n, .fetch, .fetch_index, .cfg_valid, .cfg_write, .cfg_index, .cfg_wdata,
    .entry         (design_entry),
    .cfg_done      (design_cfg_done),
    .cfg_rdata     (design_cfg_rdata),
    .written       (design_written),
    .written_index (design_written_index)
  );

  phase_table_mutant u_mutant (
    .clk, .rst_n, .fetch, .fetch_index, .cfg_valid, .cfg_write, .cfg_index, .cfg_wdata,
    .entry         (mutant_entry),
    .cfg_done      (mutant_cfg_done),
    .cfg_rdata     (mutant_cfg_rdata),
    .written       (mutant_written),
    .written_index (mutant_written_index)
  );

  // the copies are compared from the first reset edge on, and registers
  // without reset and the memories start equal there
  always_comb begin
    if (first_edge) begin
      assume (u_design.request_write == u_mutant.request_write);
      assume (u_design.request_index == u_mutant.request_index);
      assume (u_design.request_wdata == u_mutant.request_wdata);
      assume (u_design.fetch_written == u_mutant.fetch_written);
      assume (u_design.request_written == u_mutant.request_written);
      assume (u_design.entry == u_mutant.entry);
    end
  end

  // one table
  always_comb begin
    assume (u_design.u_table.read_data == u_mutant.u_table.read_data);
  end

  // state kept equal, which lets the induction close in a few steps. The
  // read capture may differ only after a reset edge, and after two of them
  // the written mark of the addressed entry is clear.
  always_comb begin
    if (compare) begin
      assert (u_design.request_pending == u_mutant.request_pending);
      assert (u_design.request_write == u_mutant.request_write);
      assert (u_design.request_index == u_mutant.request_index);
      assert (u_design.request_wdata == u_mutant.request_wdata);
      assert (u_design.entry_written == u_mutant.entry_written);
      assert (u_design.fetch_written == u_mutant.fetch_written);
      assert (u_design.request_written == u_mutant.request_written);
      assert (u_design.fetch_returning == u_mutant.fetch_returning);
      assert (u_design.access_returning == u_mutant.access_returning);
      assert (u_design.cfg_done == u_mutant.cfg_done);
      assert (u_design.cfg_rdata == u_mutant.cfg_rdata);
      assert (u_design.entry == u_mutant.entry);
      if (u_design.read_returning != u_mutant.read_returning) begin
        assert (u_reset.low_last);
      end
      if (u_reset.low_last && u_reset.low_before) begin
        assert (!u_design.request_written);
      end
    end
  end

  always_comb begin
    if (compare) begin
      assert (u_design.u_table.enable == u_mutant.u_table.enable);
      if (u_design.u_table.enable) begin
        assert (u_design.u_table.write == u_mutant.u_table.write);
        assert (u_design.u_table.address == u_mutant.u_table.address);
        if (u_design.u_table.write) begin
          assert (u_design.u_table.write_data == u_mutant.u_table.write_data);
        end
      end
      assert (design_entry == mutant_entry);
      assert (design_cfg_done == mutant_cfg_done);
      assert (design_cfg_rdata == mutant_cfg_rdata);
      assert (design_written == mutant_written);
      assert (design_written_index == mutant_written_index);
    end
  end

endmodule
