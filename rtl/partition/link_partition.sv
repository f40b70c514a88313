module link_partition #(
  parameter int DESTINATIONS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   link_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] rx_flit,
  input  logic         rx_valid,
  output logic         rx_ready,
  output logic         rx_credit,
  output logic [255:0] tx_flit,
  output logic         tx_valid,
  input  logic         tx_ready,
  input  logic         tx_credit,
  output logic         up,
  input  logic         peer_up,
  output logic [255:0] spine_out_flit,
  output logic [1:0]   spine_out_lane,
  output logic         spine_out_valid,
  input  logic [3:0]   spine_out_credit,
  input  logic [255:0] spine_straight_flit,
  input  logic         spine_straight_valid,
  output logic         spine_straight_credit,
  input  logic [255:0] spine_turn_flit,
  input  logic         spine_turn_valid,
  output logic         spine_turn_credit,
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
  input  logic [31:0]  spine_cfg_wdata,
  output logic         spine_cfg_done,
  output logic [31:0]  spine_cfg_rdata,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic         core_rst_n;

  logic [255:0] stage_flit;
  logic         stage_valid;
  logic         stage_credit;
  logic [5:0]   phase_index;
  logic         phase_start;
  logic         phase_last;
  logic         phase_closing;
  logic [3:0]   node_x;
  logic [3:0]   node_y;
  logic [3:0]   size_x;
  logic [3:0]   size_y;
  logic         run;
  logic [3:0]   lane_credit;
  logic         table_valid;
  logic         table_write;
  logic [5:0]   table_index;
  logic [20:0]  table_wdata;
  logic         table_done;
  logic [20:0]  table_rdata;

  logic         peer_up_seen;
  logic [255:0] arrival_flit;
  logic [1:0]   arrival_lane;
  logic         arrival_valid;
  logic         received;
  logic         route_error;
  logic [6:0]   owed;
  logic         departure;

  logic [255:0] straight_flit;
  logic         straight_valid;
  logic         straight_take;
  logic [255:0] turn_flit;
  logic         turn_valid;
  logic         turn_take;
  logic [255:0] local_flit;
  logic         local_valid;
  logic         local_take;

  logic         credit_one;
  logic         credit_two;
  logic         skid_full;
  logic         drain;
  logic         spend;
  logic [255:0] admitted_flit;
  logic         admitted_valid;
  logic         transmitted;
  logic [6:0]   credits;

  logic [31:0]  tx_flits;
  logic [31:0]  rx_flits;
  logic [15:0]  route_errors;

  // core reset, registered once at the pin
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  assign scan_out = 4'd0;

  spine_port u_spine_port (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .spine_local_flit   (spine_local_flit),
    .spine_local_valid  (spine_local_valid),
    .spine_local_credit (spine_local_credit),
    .spine_phase_index  (spine_phase_index),
    .spine_phase_start  (spine_phase_start),
    .spine_phase_last   (spine_phase_last),
    .spine_phase_closing(spine_phase_closing),
    .spine_node_x       (spine_node_x),
    .spine_node_y       (spine_node_y),
    .spine_size_x       (spine_size_x),
    .spine_size_y       (spine_size_y),
    .spine_run          (spine_run),
    .spine_cfg_valid    (spine_cfg_valid),
    .spine_cfg_write    (spine_cfg_write),
    .spine_cfg_addr     (spine_cfg_addr),
    .spine_cfg_wdata    (spine_cfg_wdata),
    .spine_cfg_done     (spine_cfg_done),
    .spine_cfg_rdata    (spine_cfg_rdata),
    .spine_out_credit   (spine_out_credit),
    .stage_flit         (stage_flit),
    .stage_valid        (stage_valid),
    .stage_credit       (stage_credit),
    .phase_index        (phase_index),
    .phase_start        (phase_start),
    .phase_last         (phase_last),
    .phase_closing      (phase_closing),
    .node_x             (node_x),
    .node_y             (node_y),
    .size_x             (size_x),
    .size_y             (size_y),
    .run                (run),
    .lane_credit        (lane_credit),
    .table_valid        (table_valid),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .tx_flits           (tx_flits),
    .rx_flits           (rx_flits),
    .route_errors       (route_errors),
    .credits            (credits),
    .owed               (owed)
  );

  // ingress side
  link_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .y_link        (link_id[1]),
    .run           (run),
    .node_x        (node_x),
    .node_y        (node_y),
    .size_x        (size_x),
    .size_y        (size_y),
    .rx_flit       (rx_flit),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_credit     (rx_credit),
    .up            (up),
    .peer_up       (peer_up),
    .peer_up_seen  (peer_up_seen),
    .arrival_flit  (arrival_flit),
    .arrival_lane  (arrival_lane),
    .arrival_valid (arrival_valid),
    .departure     (departure),
    .received      (received),
    .route_error   (route_error),
    .owed          (owed)
  );

  transit_buffer u_transit_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .arrival_flit    (arrival_flit),
    .arrival_lane    (arrival_lane),
    .arrival_valid   (arrival_valid),
    .lane_credit     (lane_credit),
    .spine_out_flit  (spine_out_flit),
    .spine_out_lane  (spine_out_lane),
    .spine_out_valid (spine_out_valid),
    .departure       (departure)
  );

  // egress side
  transit_landing u_straight_landing (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .landing_flit   (spine_straight_flit),
    .landing_valid  (spine_straight_valid),
    .landing_credit (spine_straight_credit),
    .head_flit      (straight_flit),
    .head_valid     (straight_valid),
    .take           (straight_take)
  );

  transit_landing u_turn_landing (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .landing_flit   (spine_turn_flit),
    .landing_valid  (spine_turn_valid),
    .landing_credit (spine_turn_credit),
    .head_flit      (turn_flit),
    .head_valid     (turn_valid),
    .take           (turn_take)
  );

  local_path #(
    .DESTINATIONS (DESTINATIONS)
  ) u_local_path (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .run          (run),
    .stage_flit   (stage_flit),
    .stage_valid  (stage_valid),
    .stage_credit (stage_credit),
    .phase_index  (phase_index),
    .phase_start  (phase_start),
    .phase_last   (phase_last),
    .phase_closing(phase_closing),
    .cfg_valid    (table_valid),
    .cfg_write    (table_write),
    .cfg_index    (table_index),
    .cfg_wdata    (table_wdata),
    .cfg_done     (table_done),
    .cfg_rdata    (table_rdata),
    .local_valid  (local_valid),
    .local_flit   (local_flit),
    .local_take   (local_take)
  );

  admission u_admission (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .local_valid    (local_valid),
    .local_flit     (local_flit),
    .local_take     (local_take),
    .straight_valid (straight_valid),
    .straight_flit  (straight_flit),
    .straight_take  (straight_take),
    .turn_valid     (turn_valid),
    .turn_flit      (turn_flit),
    .turn_take      (turn_take),
    .credit_one     (credit_one),
    .credit_two     (credit_two),
    .skid_full      (skid_full),
    .drain          (drain),
    .spend          (spend),
    .admitted_flit  (admitted_flit),
    .admitted_valid (admitted_valid)
  );

  link_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .run            (run),
    .link_up        (up),
    .peer_up        (peer_up_seen),
    .tx_flit        (tx_flit),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_credit      (tx_credit),
    .admitted_flit  (admitted_flit),
    .admitted_valid (admitted_valid),
    .spend          (spend),
    .drain          (drain),
    .skid_full      (skid_full),
    .credit_one     (credit_one),
    .credit_two     (credit_two),
    .transmitted    (transmitted),
    .credits        (credits)
  );

  link_counters u_counters (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .transmitted  (transmitted),
    .received     (received),
    .route_error  (route_error),
    .tx_flits     (tx_flits),
    .rx_flits     (rx_flits),
    .route_errors (route_errors)
  );

endmodule
