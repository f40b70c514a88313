module phase_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [15:0] phase_length,
  input  logic [6:0]  phase_count,
  output logic [5:0]  phase_index,
  output logic        phase_start,
  output logic        phase_last,
  output logic        phase_closing
);

  logic        running;
  logic [15:0] cycle;
  logic [15:0] active_length;
  logic        phase_end;
  logic [6:0]  following;
  logic [5:0]  next_index;

  assign phase_end = cycle == active_length;
  assign following = {1'b0, phase_index} + 7'd1;
  assign next_index = (following >= phase_count) ? 6'd0 : following[5:0];

  // the partitions look up the phase that follows from this flag, so a count
  // written while running moves their lookup before the phase start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_last <= 1'b0;
    end else begin
      phase_last <= following >= phase_count;
    end
  end

  // the last 8 cycles of a phase, in which a partition no longer loads its
  // queue late, because the lookup of the next phase needs them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_closing <= 1'b0;
    end else if (!run) begin
      phase_closing <= 1'b0;
    end else if (!running || phase_end) begin
      phase_closing <= phase_length <= 16'd8;
    end else begin
      phase_closing <= cycle >= active_length - 16'd8;
    end
  end

  // length and count are taken at each phase start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= 16'd0;
      active_length <= 16'd64;
      phase_index <= 6'd0;
      phase_start <= 1'b0;
    end else if (!run) begin
      running <= 1'b0;
      phase_index <= 6'd0;
      phase_start <= 1'b0;
    end else if (!running || phase_end) begin
      running <= 1'b1;
      cycle <= 16'd1;
      active_length <= phase_length;
      phase_start <= 1'b1;
      if (running) begin
        phase_index <= next_index;
      end else begin
        phase_index <= 6'd0;
      end
    end else begin
      cycle <= cycle + 16'd1;
      phase_start <= 1'b0;
    end
  end

endmodule
