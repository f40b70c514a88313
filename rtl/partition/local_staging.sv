module local_staging #(
  parameter int DESTINATIONS = 64
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [255:0]                    stage_flit,
  input  logic                            stage_valid,
  output logic                            stage_credit,
  input  logic                            pop,
  output logic                            head_valid,
  output logic [255:0]                    head_flit,
  output logic [$clog2(DESTINATIONS)-1:0] head_dest,
  output logic [DESTINATIONS-1:0]         head_select
);

  localparam int INDEX_WIDTH = $clog2(DESTINATIONS);

  logic [255:0]            entry [4];
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              occupancy;
  logic [2:0]              occupancy_next;
  logic [1:0]              following_pointer;
  logic [INDEX_WIDTH-1:0]  dest_from_input;
  logic [INDEX_WIDTH-1:0]  dest_from_entry;
  // a flit never lies beyond the index, because NODE refuses such a torus
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    input_in_range;
  logic                    entry_in_range;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]              following_dest;
  logic [INDEX_WIDTH-1:0]  dest_after_pop;
  logic [DESTINATIONS-1:0] select_from_input;
  logic [DESTINATIONS-1:0] select_from_entry;
  logic [DESTINATIONS-1:0] select_after_pop;

  // entries, each behind its own clock gate
  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic                    entry_clk;
    logic [255:0]            flit;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (stage_valid && write_pointer == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit <= stage_flit;
    end

    assign entry[k] = flit;
  end

  assign head_valid = (occupancy != 3'd0);

  // the credit leaves through the partition's pin register, and a register here
  // as well would lengthen the credit loop of the local lane to six edges
  assign stage_credit = pop;
  assign head_flit = entry[read_pointer];

  // pop comes late and only selects between counts formed ahead
  always_comb begin
    case ({stage_valid, pop})
      2'b10: occupancy_next = occupancy + 3'd1;
      2'b01: occupancy_next = occupancy - 3'd1;
      default: occupancy_next = occupancy;
    endcase
  end

  // queue index of the next head, also decoded, kept apart from the wide read mux
  assign following_pointer = read_pointer + 2'd1;
  assign following_dest = entry[following_pointer][7:0];

  queue_index #(
    .DESTINATIONS (DESTINATIONS)
  ) u_input_index (
    .dest_x   (stage_flit[3:0]),
    .dest_y   (stage_flit[7:4]),
    .index    (dest_from_input),
    .in_range (input_in_range)
  );

  queue_index #(
    .DESTINATIONS (DESTINATIONS)
  ) u_entry_index (
    .dest_x   (following_dest[3:0]),
    .dest_y   (following_dest[7:4]),
    .index    (dest_from_entry),
    .in_range (entry_in_range)
  );

  // both candidates decoded ahead, so pop only makes the last choice
  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      select_from_input[d] = (dest_from_input == INDEX_WIDTH'(d));
      select_from_entry[d] = (dest_from_entry == INDEX_WIDTH'(d));
    end
  end

  assign dest_after_pop = (occupancy == 3'd1) ? dest_from_input : dest_from_entry;
  assign select_after_pop = (occupancy == 3'd1) ? select_from_input : select_from_entry;

  always_ff @(posedge clk) begin
    if (occupancy == 3'd0) begin
      head_dest <= dest_from_input;
      head_select <= select_from_input;
    end else if (pop) begin
      head_dest <= dest_after_pop;
      head_select <= select_after_pop;
    end
  end

  // a push always finds room, because the spine holds one credit per entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (stage_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupancy <= occupancy_next;
    end
  end

endmodule
