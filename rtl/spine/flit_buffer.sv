module flit_buffer #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [255:0] write_flit,
  input  logic         read_pop,
  output logic         read_valid,
  output logic [255:0] read_flit
);

  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] occupied_next;
  logic [DEPTH-1:0] read_slot_next;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_release;
  logic [DEPTH-1:0] entry_clk;
  logic [255:0]     entry_flit [DEPTH];

  assign entry_load = {DEPTH{write_valid}} & write_slot;
  assign entry_release = {DEPTH{read_pop}} & read_slot;
  assign occupied_next = (occupied | entry_load) & ~entry_release;
  assign read_slot_next = read_pop ? {read_slot[DEPTH-2:0], read_slot[DEPTH-1]} : read_slot;

  // slot pointers and a registered head flag for the arbiters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      occupied <= '0;
      read_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      read_slot <= read_slot_next;
      occupied <= occupied_next;
      read_valid <= |(occupied_next & read_slot_next);
    end
  end

  // entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    logic [255:0] stored;

    always_ff @(posedge entry_clk[slot]) begin
      stored <= write_flit;
    end

    assign entry_flit[slot] = stored;
  end

  // head
  always_comb begin
    read_flit = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      read_flit = read_flit | ({256{read_slot[slot]}} & entry_flit[slot]);
    end
  end

endmodule
