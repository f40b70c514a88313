// a gated register loads on the clock edge that follows an enable, so the
// miter copies turn each gated clock into an enable on clk, and the gate
// passes its enable
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = enable | test_enable;
endmodule

// reset for the first two cycles, and every later reset for at least two,
// which is shorter than any reset the partition can see
module reset_rule (
  input  logic clk,
  input  logic rst_n,
  output logic first_edge,
  output logic compare
);

  logic [1:0] age = 2'd0;
  logic       low_last = 1'b0;
  logic       low_before = 1'b0;

  always_ff @(posedge clk) begin
    if (!age[1]) begin
      age <= age + 2'd1;
    end
    low_last <= !rst_n;
    low_before <= low_last;
  end

  assign first_edge = (age == 2'd1);
  assign compare = (age != 2'd0);

  always_comb begin
    if (!age[1]) begin
      assume (!rst_n);
    end
    if (rst_n && low_last) begin
      assume (low_before);
    end
  end

endmodule
