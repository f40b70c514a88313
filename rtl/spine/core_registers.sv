module core_registers #(
  parameter int DESTINATIONS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [3:0]  access_word,
  input  logic [15:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_error,
  input  logic [3:0]  link_up,
  input  logic [3:0]  link_peer_up,
  input  logic [5:0]  phase_index,
  input  logic [1:0]  self_drops,
  input  logic [1:0]  outside_drops,
  output logic        run,
  output logic [3:0]  node_x,
  output logic [3:0]  node_y,
  output logic [3:0]  size_x,
  output logic [3:0]  size_y,
  output logic [15:0] phase_length,
  output logic [6:0]  phase_count
);

  localparam logic [3:0] WORD_CTRL = 4'd1;
  localparam logic [3:0] WORD_NODE = 4'd2;
  localparam logic [3:0] WORD_PHASE_LEN = 4'd3;
  localparam logic [3:0] WORD_PHASE_COUNT = 4'd4;
  localparam logic [3:0] WORD_STATUS = 4'd5;
  localparam logic [3:0] WORD_PHASE_NOW = 4'd6;
  localparam logic [3:0] WORD_SELF_DROPS = 4'd7;
  localparam logic [3:0] WORD_OUTSIDE_DROPS = 4'd8;

  logic        write_ctrl;
  logic        write_node;
  logic        write_phase_length;
  logic        write_phase_count;
  logic        node_refused;
  logic        size_refused;
  logic        length_refused;
  logic        count_refused;
  logic [7:0]  status;
  logic [15:0] drop_count;
  logic [16:0] drop_sum;
  logic [15:0] outside_count;
  logic [16:0] outside_sum;

  // torus sizes that the partitions' queue index holds, at most 8 x 8
  localparam int INDEX_WIDTH = $clog2(DESTINATIONS);
  localparam int COLUMNS = 1 << ((INDEX_WIDTH + 1) / 2);
  localparam int ROWS = DESTINATIONS / COLUMNS;
  localparam logic [3:0] SIZE_X_MAX = (COLUMNS < 8) ? 4'(COLUMNS) : 4'd8;
  localparam logic [3:0] SIZE_Y_MAX = (ROWS < 8) ? 4'(ROWS) : 4'd8;

  // refused writes
  assign size_refused = (access_wdata[11:8] == 4'd0) | (access_wdata[11:8] > SIZE_X_MAX) | (access_wdata[15:12] == 4'd0) | (access_wdata[15:12] > SIZE_Y_MAX);
  assign node_refused = run | size_refused;
  assign length_refused = access_wdata[15:0] < 16'd8;
  assign count_refused = (access_wdata[6:0] == 7'd0) | (access_wdata[6:0] > 7'd64);

  assign write_ctrl = access_valid & access_write & (access_word == WORD_CTRL);
  assign write_node = access_valid & access_write & (access_word == WORD_NODE) & ~node_refused;
  assign write_phase_length = access_valid & access_write & (access_word == WORD_PHASE_LEN) & ~length_refused;
  assign write_phase_count = access_valid & access_write & (access_word == WORD_PHASE_COUNT) & ~count_refused;

  always_comb begin
    access_error = 1'b0;
    if (access_write) begin
      case (access_word)
        WORD_NODE: access_error = node_refused;
        WORD_PHASE_LEN: access_error = length_refused;
        WORD_PHASE_COUNT: access_error = count_refused;
        default: access_error = 1'b0;
      endcase
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      node_x <= 4'd0;
      node_y <= 4'd0;
      size_x <= 4'd0;
      size_y <= 4'd0;
      phase_length <= 16'd64;
      phase_count <= 7'd64;
    end else begin
      if (write_ctrl) begin
        run <= access_wdata[0];
      end
      if (write_node) begin
        node_x <= access_wdata[3:0];
        node_y <= access_wdata[7:4];
        size_x <= access_wdata[11:8];
        size_y <= access_wdata[15:12];
      end
      if (write_phase_length) begin
        phase_length <= access_wdata[15:0];
      end
      if (write_phase_count) begin
        phase_count <= access_wdata[6:0];
      end
    end
  end

  // status and saturating drop counts
  assign drop_sum = {1'b0, drop_count} + {15'd0, self_drops};
  assign outside_sum = {1'b0, outside_count} + {15'd0, outside_drops};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 8'd0;
      drop_count <= 16'd0;
      outside_count <= 16'd0;
    end else begin
      status <= {link_peer_up, link_up};
      if (drop_sum[16]) begin
        drop_count <= 16'hffff;
      end else begin
        drop_count <= drop_sum[15:0];
      end
      if (outside_sum[16]) begin
        outside_count <= 16'hffff;
      end else begin
        outside_count <= outside_sum[15:0];
      end
    end
  end

  // read
  always_comb begin
    case (access_word)
      WORD_CTRL: access_rdata = {31'd0, run};
      WORD_NODE: access_rdata = {16'd0, size_y, size_x, node_y, node_x};
      WORD_PHASE_LEN: access_rdata = {16'd0, phase_length};
      WORD_PHASE_COUNT: access_rdata = {25'd0, phase_count};
      WORD_STATUS: access_rdata = {24'd0, status};
      WORD_PHASE_NOW: access_rdata = {26'd0, phase_index};
      WORD_SELF_DROPS: access_rdata = {16'd0, drop_count};
      WORD_OUTSIDE_DROPS: access_rdata = {16'd0, outside_count};
      default: access_rdata = 32'd0;
    endcase
  end

endmodule
