// the fetch budget table has entries for 0, 1 and 2 flits held at a
// carry-over, so a head, a second head and a read in flight are never held at once
module local_queue_held (
  input logic       clk,
  input logic       rst_n,
  input logic       carry,
  input logic       head_valid,
  input logic       second_valid,
  input logic       arriving,
  input logic [1:0] held_at_carry
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // reset in the first cycle
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (started) begin
      assert (!(head_valid && second_valid && arriving));
      assert (!(second_valid && !head_valid));
      if (carry) begin
        assert (held_at_carry != 2'd3);
      end
    end
  end

endmodule

bind local_queue local_queue_held u_held (.*);
