module queue_index #(
  parameter int DESTINATIONS = 64
) (
  input  logic [3:0]                      dest_x,
  input  logic [3:0]                      dest_y,
  output logic [$clog2(DESTINATIONS)-1:0] index,
  output logic                            in_range
);

  localparam int INDEX_WIDTH = $clog2(DESTINATIONS);
  localparam int X_BITS = (INDEX_WIDTH + 1) / 2;
  localparam int Y_BITS = INDEX_WIDTH - X_BITS;

  logic coordinates_fit;

  assign index = {dest_y[Y_BITS-1:0], dest_x[X_BITS-1:0]};

  // the index alone drops the upper coordinate bits and would alias
  assign coordinates_fit = ((dest_x >> X_BITS) == 4'd0) & ((dest_y >> Y_BITS) == 4'd0);

  if (DESTINATIONS == (1 << INDEX_WIDTH)) begin : g_full_index
    assign in_range = coordinates_fit;
  end else begin : g_partial_index
    assign in_range = coordinates_fit & (index < INDEX_WIDTH'(DESTINATIONS));
  end

endmodule
