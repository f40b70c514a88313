module spine_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] spine_local_flit,
  input  logic         spine_local_valid,
  output logic         spine_local_credit,
  input  logic [5:0]   spine_phase_index,
  input  logic         spine_phase_start,
  input  logic         spine_phase_last,
  input  logic         spine_phase_closing,
  input  logic [3:0]   spine_node_x,
  input  logic [3:0]   spine_node_y,
  input  logic [3:0]   spine_size_x,
  input  logic [3:0]   spine_size_y,
  input  logic         spine_run,
  input  logic         spine_cfg_valid,
  input  logic         spine_cfg_write,
  input  logic [6:0]   spine_cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  spine_cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         spine_cfg_done,
  output logic [31:0]  spine_cfg_rdata,
  input  logic [3:0]   spine_out_credit,
  output logic [255:0] stage_flit,
  output logic         stage_valid,
  input  logic         stage_credit,
  output logic [5:0]   phase_index,
  output logic         phase_start,
  output logic         phase_last,
  output logic         phase_closing,
  output logic [3:0]   node_x,
  output logic [3:0]   node_y,
  output logic [3:0]   size_x,
  output logic [3:0]   size_y,
  output logic         run,
  output logic [3:0]   lane_credit,
  output logic         table_valid,
  output logic         table_write,
  output logic [5:0]   table_index,
  output logic [20:0]  table_wdata,
  input  logic         table_done,
  input  logic [20:0]  table_rdata,
  input  logic [31:0]  tx_flits,
  input  logic [31:0]  rx_flits,
  input  logic [15:0]  route_errors,
  input  logic [6:0]   credits,
  input  logic [6:0]   owed
);

  logic         stage_clk;
  logic         cfg_valid;
  logic         cfg_write;
  logic [6:0]   cfg_addr;
  logic [20:0]  cfg_wdata;
  logic         counter_access;
  logic         other_access;
  logic [31:0]  counter_value;
  logic [31:0]  rdata_next;

  // host flit
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (spine_local_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_flit <= spine_local_flit;
  end

  // control pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      spine_local_credit <= 1'b0;
      phase_index <= 6'd0;
      phase_start <= 1'b0;
      phase_last <= 1'b0;
      phase_closing <= 1'b0;
      node_x <= 4'd0;
      node_y <= 4'd0;
      size_x <= 4'd0;
      size_y <= 4'd0;
      run <= 1'b0;
      lane_credit <= 4'd0;
      cfg_valid <= 1'b0;
    end else begin
      stage_valid <= spine_local_valid;
      spine_local_credit <= stage_credit;
      phase_index <= spine_phase_index;
      phase_start <= spine_phase_start;
      phase_last <= spine_phase_last;
      phase_closing <= spine_phase_closing;
      node_x <= spine_node_x;
      node_y <= spine_node_y;
      size_x <= spine_size_x;
      size_y <= spine_size_y;
      run <= spine_run;
      lane_credit <= spine_out_credit;
      cfg_valid <= spine_cfg_valid;
    end
  end

  // entries are 21 bits wide, so the upper write data bits have no register
  always_ff @(posedge clk) begin
    cfg_write <= spine_cfg_write;
    cfg_addr <= spine_cfg_addr;
    cfg_wdata <= spine_cfg_wdata[20:0];
  end

  // configuration decode
  assign table_valid = cfg_valid && !cfg_addr[6];
  assign table_write = cfg_write;
  assign table_index = cfg_addr[5:0];
  assign table_wdata = cfg_wdata;

  assign counter_access = cfg_valid && cfg_addr[6] && cfg_addr[5:2] == 4'd0;
  assign other_access = cfg_valid && cfg_addr[6] && cfg_addr[5:2] != 4'd0;

  always_comb begin
    case (cfg_addr[1:0])
      2'd0: counter_value = tx_flits;
      2'd1: counter_value = rx_flits;
      2'd2: counter_value = {16'd0, route_errors};
      default: counter_value = {16'd0, 1'b0, owed, 1'b0, credits};
    endcase
  end

  always_comb begin
    rdata_next = 32'd0;
    if (table_done) begin
      rdata_next = {11'd0, table_rdata};
    end else if (counter_access && !cfg_write) begin
      rdata_next = counter_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_cfg_done <= 1'b0;
      spine_cfg_rdata <= 32'd0;
    end else begin
      spine_cfg_done <= table_done || counter_access || other_access;
      spine_cfg_rdata <= rdata_next;
    end
  end

endmodule
