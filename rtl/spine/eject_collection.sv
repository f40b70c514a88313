module eject_collection (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       eject_valid,
  input  logic [3:0][255:0] eject_flit,
  output logic [3:0]       eject_credit,
  output logic             gather_valid,
  output logic [511:0]     gather_data,
  output logic             gather_second,
  input  logic             gather_take
);

  logic [3:0][255:0] head_flit;
  logic [3:0]        pop;
  logic [3:0]        picked;
  logic [3:0][2:0]   count;
  logic [3:0][2:0]   count_held;
  logic [3:0][2:0]   count_taken;
  logic [3:0]        waiting_held;
  logic [3:0]        waiting_taken;
  logic [1:0]        start;
  logic [1:0]        start_taken;
  logic [1:0]        last_pick;
  logic [3:0]        pick_first;
  logic [3:0]        pick_second;
  logic [7:0]        picks_held;
  logic [7:0]        picks_taken;

  // first two waiting sources in round-robin order, second in the upper half
  function automatic logic [7:0] round_robin(input logic [3:0] waiting, input logic [1:0] first_source);
    logic [1:0] source;
    logic [3:0] first;
    logic [3:0] second;
    first = 4'b0000;
    second = 4'b0000;
    for (int step = 0; step < 4; step++) begin
      source = first_source + step[1:0];
      if (waiting[source]) begin
        if (first == 4'b0000) begin
          first[source] = 1'b1;
        end else if (second == 4'b0000) begin
          second[source] = 1'b1;
        end
      end
    end
    return {second, first};
  endfunction

  // one buffer per source link, as deep as the eject lane's credit loop is
  // long, because a message's last hop arrives at one flit a cycle
  for (genvar source = 0; source < 4; source++) begin : g_source
    /* verilator lint_off PINCONNECTEMPTY */
    flit_buffer #(
      .DEPTH (6)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_valid (eject_valid[source]),
      .write_flit  (eject_flit[source]),
      .read_pop    (pop[source]),
      .read_valid  (),
      .read_flit   (head_flit[source])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign count_held[source] = count[source] + {2'b00, eject_valid[source]};
    assign count_taken[source] = count_held[source] - {2'b00, picked[source]};
    assign waiting_held[source] = count_held[source] != 3'd0;
    assign waiting_taken[source] = count_taken[source] != 3'd0;
  end

  // the picks are registered a cycle ahead, so the wide select and the pops
  // both start at a register. The next picks are prepared for a taken and a
  // held beat, because the take follows host_out_tready late in the cycle.
  assign picked = pick_first | pick_second;
  assign pop = {4{gather_take}} & picked;

  always_comb begin
    last_pick = 2'd0;
    for (int source = 0; source < 4; source++) begin
      if (pick_second == 4'b0000 ? pick_first[source] : pick_second[source]) begin
        last_pick = source[1:0];
      end
    end
  end

  assign start_taken = last_pick + 2'd1;
  assign picks_held = round_robin(waiting_held, start);
  assign picks_taken = round_robin(waiting_taken, start_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      start <= 2'd0;
      pick_first <= 4'b0000;
      pick_second <= 4'b0000;
      eject_credit <= 4'b0000;
    end else begin
      if (gather_take) begin
        count <= count_taken;
        start <= start_taken;
        {pick_second, pick_first} <= picks_taken;
      end else begin
        count <= count_held;
        {pick_second, pick_first} <= picks_held;
      end
      eject_credit <= pop;
    end
  end

  // pack into one beat, first flit low
  always_comb begin
    gather_data = '0;
    for (int source = 0; source < 4; source++) begin
      gather_data[255:0] = gather_data[255:0] | ({256{pick_first[source]}} & head_flit[source]);
      gather_data[511:256] = gather_data[511:256] | ({256{pick_second[source]}} & head_flit[source]);
    end
  end

  assign gather_valid = |pick_first;
  assign gather_second = |pick_second;

endmodule
