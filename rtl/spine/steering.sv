module steering (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       node_x,
  input  logic [3:0]       node_y,
  input  logic [3:0]       size_x,
  input  logic [3:0]       size_y,
  input  logic             beat_valid,
  input  logic [511:0]     beat_data,
  input  logic             beat_second,
  output logic             beat_pop,
  input  logic [3:0]       local_credit,
  output logic [3:0]       local_valid,
  output logic [3:0][255:0] local_flit,
  output logic [1:0]       self_drops,
  output logic [1:0]       outside_drops
);

  logic [15:0]     x_toward;
  logic [15:0]     y_toward;
  logic [15:0]     x_halfway;
  logic [15:0]     y_halfway;
  logic [15:0]     x_forward;
  logic [15:0]     y_forward;
  logic [15:0]     x_tie;
  logic [15:0]     y_tie;
  logic [7:0]      x_within;
  logic [7:0]      y_within;
  logic [7:0]      x_inside;
  logic [7:0]      y_inside;
  logic [1:0]      flit_self;
  logic [1:0]      flit_outside;
  logic [1:0]      flit_kept;
  logic [1:0][3:0] flit_link;
  logic [1:0]      x_positive;
  logic [1:0]      y_positive;

  logic [511:0]    held_data;
  logic            held_clk;
  logic [1:0]      pending;
  logic [1:0][3:0] pending_link;
  logic [1:0]      remaining;
  logic [1:0]      pending_next;
  logic [1:0][3:0] pending_link_next;
  logic [3:0]      first_waiting;

  logic [3:0]      want_first;
  logic [3:0]      want_second;
  logic [3:0]      send;
  logic [3:0]      output_clk;
  logic [3:0][2:0] credit_count;
  logic [3:0]      credit_available;

  // ring direction toward every coordinate, so that a header needs only a
  // table lookup in the cycle it arrives
  for (genvar coordinate = 0; coordinate < 16; coordinate++) begin : g_table
    ring_direction u_x_direction (
      .position  (node_x),
      .target    (coordinate[3:0]),
      .ring_size (size_x),
      .shorter   (x_toward[coordinate]),
      .halfway   (x_halfway[coordinate])
    );

    ring_direction u_y_direction (
      .position  (node_y),
      .target    (coordinate[3:0]),
      .ring_size (size_y),
      .shorter   (y_toward[coordinate]),
      .halfway   (y_halfway[coordinate])
    );
  end

  // NODE refuses a size above 8, so a coordinate of 8 or more is always
  // outside the torus and only the lower eight need an entry
  for (genvar coordinate = 0; coordinate < 8; coordinate++) begin : g_inside
    assign x_within[coordinate] = coordinate[3:0] < size_x;
    assign y_within[coordinate] = coordinate[3:0] < size_y;
  end

  always_ff @(posedge clk) begin
    x_forward <= x_toward;
    y_forward <= y_toward;
    x_tie <= x_halfway;
    y_tie <= y_halfway;
    x_inside <= x_within;
    y_inside <= y_within;
  end

  // first hop of each incoming flit
  for (genvar flit = 0; flit < 2; flit++) begin : g_route
    logic [3:0] dest_x;
    logic [3:0] dest_y;
    logic       x_match;
    logic       y_match;
    logic       even_sum;

    assign dest_x = beat_data[256*flit +: 4];
    assign dest_y = beat_data[256*flit+4 +: 4];
    assign x_match = dest_x == node_x;
    assign y_match = dest_y == node_y;
    assign even_sum = ~(dest_x[0] ^ dest_y[0]);

    // half-way ties go positive when dest_x + dest_y is even
    assign x_positive[flit] = x_forward[dest_x] | (x_tie[dest_x] & even_sum);
    assign y_positive[flit] = y_forward[dest_y] | (y_tie[dest_y] & even_sum);

    assign flit_self[flit] = x_match & y_match;
    assign flit_outside[flit] = dest_x[3] | dest_y[3] | ~x_inside[dest_x[2:0]] | ~y_inside[dest_y[2:0]];
    assign flit_kept[flit] = ~flit_self[flit] & ~flit_outside[flit];
    assign flit_link[flit][0] = ~x_match & x_positive[flit];
    assign flit_link[flit][1] = ~x_match & ~x_positive[flit];
    assign flit_link[flit][2] = x_match & ~y_match & y_positive[flit];
    assign flit_link[flit][3] = x_match & ~y_match & ~y_positive[flit];
  end

  // dispatch, first flit ahead of the second on a shared link
  assign want_first = {4{pending[0]}} & pending_link[0];
  assign want_second = {4{pending[1]}} & pending_link[1];
  assign send = (want_first | want_second) & credit_available;

  assign remaining[0] = pending[0] & ~|(send & want_first);
  assign remaining[1] = pending[1] & ~|(send & ~want_first & want_second);
  assign beat_pop = beat_valid & ~|remaining;

  // held beat
  always_comb begin
    if (beat_pop) begin
      pending_next[0] = flit_kept[0];
      pending_next[1] = beat_second & flit_kept[1];
      pending_link_next = flit_link;
    end else begin
      pending_next = remaining;
      pending_link_next = pending_link;
    end
  end

  // first_waiting repeats want_first in a register of its own, so that the
  // buffer tree of the wide output select stays off the credit logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'b00;
      pending_link <= '0;
      first_waiting <= 4'b0000;
      self_drops <= 2'd0;
      outside_drops <= 2'd0;
    end else begin
      pending <= pending_next;
      pending_link <= pending_link_next;
      first_waiting <= {4{pending_next[0]}} & pending_link_next[0];

      // NODE may place the node itself outside the torus, and such a flit
      // then counts as outside only
      self_drops <= {1'b0, beat_pop & flit_self[0] & ~flit_outside[0]} + {1'b0, beat_pop & beat_second & flit_self[1] & ~flit_outside[1]};
      outside_drops <= {1'b0, beat_pop & flit_outside[0]} + {1'b0, beat_pop & beat_second & flit_outside[1]};
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (beat_pop),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= beat_data;
  end

  // staging credits and output registers
  for (genvar link = 0; link < 4; link++) begin : g_link
    assign credit_available[link] = credit_count[link] != 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[link] <= 3'd4;
        local_valid[link] <= 1'b0;
      end else begin
        credit_count[link] <= credit_count[link] - {2'b00, send[link]} + {2'b00, local_credit[link]};
        local_valid[link] <= send[link];
      end
    end

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (send[link]),
      .test_enable (scan_en),
      .gated_clk   (output_clk[link])
    );

    logic [255:0] output_flit;

    always_ff @(posedge output_clk[link]) begin
      if (first_waiting[link]) begin
        output_flit <= held_data[255:0];
      end else begin
        output_flit <= held_data[511:256];
      end
    end

    assign local_flit[link] = output_flit;
  end

endmodule
