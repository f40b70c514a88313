module shuffle_top #(
  // queues per partition, as the partitions are built
  parameter int DESTINATIONS = 64
) (
  input  logic         clk,
  // rst_n also feeds the apb side's own synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         pclk,
  input  logic         presetn,
  input  logic [255:0] link_xp_rx_flit,
  input  logic         link_xp_rx_valid,
  output logic         link_xp_rx_ready,
  output logic         link_xp_rx_credit,
  output logic [255:0] link_xp_tx_flit,
  output logic         link_xp_tx_valid,
  input  logic         link_xp_tx_ready,
  input  logic         link_xp_tx_credit,
  output logic         link_xp_up,
  input  logic         link_xp_peer_up,
  input  logic [255:0] link_xm_rx_flit,
  input  logic         link_xm_rx_valid,
  output logic         link_xm_rx_ready,
  output logic         link_xm_rx_credit,
  output logic [255:0] link_xm_tx_flit,
  output logic         link_xm_tx_valid,
  input  logic         link_xm_tx_ready,
  input  logic         link_xm_tx_credit,
  output logic         link_xm_up,
  input  logic         link_xm_peer_up,
  input  logic [255:0] link_yp_rx_flit,
  input  logic         link_yp_rx_valid,
  output logic         link_yp_rx_ready,
  output logic         link_yp_rx_credit,
  output logic [255:0] link_yp_tx_flit,
  output logic         link_yp_tx_valid,
  input  logic         link_yp_tx_ready,
  input  logic         link_yp_tx_credit,
  output logic         link_yp_up,
  input  logic         link_yp_peer_up,
  input  logic [255:0] link_ym_rx_flit,
  input  logic         link_ym_rx_valid,
  output logic         link_ym_rx_ready,
  output logic         link_ym_rx_credit,
  output logic [255:0] link_ym_tx_flit,
  output logic         link_ym_tx_valid,
  input  logic         link_ym_tx_ready,
  input  logic         link_ym_tx_credit,
  output logic         link_ym_up,
  input  logic         link_ym_peer_up,
  input  logic [511:0] host_in_tdata,
  // only tkeep[32] is read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  host_in_tkeep,
  input  logic         host_in_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         host_in_tvalid,
  output logic         host_in_tready,
  output logic [511:0] host_out_tdata,
  output logic [63:0]  host_out_tkeep,
  output logic         host_out_tlast,
  output logic         host_out_tvalid,
  input  logic         host_out_tready,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  // bits 19:16 start the spine chains inserted after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  logic              core_rst_n;
  logic              host_rst_n;
  logic              apb_early_rst_n;
  logic              apb_rst_n;

  logic              run;
  logic [3:0]        node_x;
  logic [3:0]        node_y;
  logic [3:0]        size_x;
  logic [3:0]        size_y;
  logic [15:0]       phase_length;
  logic [6:0]        phase_count;
  logic [5:0]        phase_index;
  logic              phase_start;
  logic              phase_last;
  logic              phase_closing;

  logic [3:0][255:0] out_flit;
  logic [3:0][1:0]   out_lane;
  logic [3:0]        out_valid;
  logic [3:0][3:0]   out_credit;
  logic [3:0][255:0] straight_flit;
  logic [3:0]        straight_valid;
  logic [3:0]        straight_credit;
  logic [3:0][255:0] turn_flit;
  logic [3:0]        turn_valid;
  logic [3:0]        turn_credit;
  logic [3:0][255:0] local_flit;
  logic [3:0]        local_valid;
  logic [3:0]        local_credit;
  logic [3:0]        cfg_valid;
  logic              cfg_write;
  logic [6:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [3:0]        cfg_done;
  logic [3:0][31:0]  cfg_rdata;
  logic [3:0]        link_up;
  logic [3:0]        link_peer_up;

  logic              beat_valid;
  logic [511:0]      beat_data;
  logic              beat_second;
  logic              beat_pop;
  logic [1:0]        self_drops;
  logic [1:0]        outside_drops;
  logic [3:0]        eject_valid;
  logic [3:0][255:0] eject_flit;
  logic [3:0]        eject_credit;
  logic              gather_valid;
  logic [511:0]      gather_data;
  logic              gather_second;
  logic              gather_take;

  logic              request;
  logic [9:0]        request_word;
  logic              request_write;
  logic [31:0]       request_wdata;
  logic              acknowledge;
  logic [31:0]       response_rdata;
  logic              response_error;
  logic              register_valid;
  logic              register_write;
  logic [3:0]        register_word;
  logic [15:0]       register_wdata;
  logic [31:0]       register_rdata;
  logic              register_error;
  logic              config_valid;
  logic              config_write;
  logic [9:0]        config_word;
  logic [31:0]       config_wdata;
  logic              config_done;
  logic [31:0]       config_rdata;
  logic              config_error;

  // resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n),
    /* verilator lint_off PINCONNECTEMPTY */
    .early_n   ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // masks host_in_tready alone; it takes no test bypass, so that the mask
  // stays a single gate on the output path
  reset_sync u_host_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_out_n (),
    /* verilator lint_on PINCONNECTEMPTY */
    .early_n   (host_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n),
    .early_n   (apb_early_rst_n)
  );

  // apb side and bridge
  apb_slave u_apb_slave (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .port_rst_n     (apb_early_rst_n),
    .core_reset_n   (rst_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_word   (request_word),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  apb_bridge_core u_apb_bridge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request        (request),
    .request_word   (request_word),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .register_valid (register_valid),
    .register_write (register_write),
    .register_word  (register_word),
    .register_wdata (register_wdata),
    .register_rdata (register_rdata),
    .register_error (register_error),
    .config_valid   (config_valid),
    .config_write   (config_write),
    .config_word    (config_word),
    .config_wdata   (config_wdata),
    .config_done    (config_done),
    .config_rdata   (config_rdata),
    .config_error   (config_error)
  );

  core_registers #(
    .DESTINATIONS (DESTINATIONS)
  ) u_core_registers (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .access_valid  (register_valid),
    .access_write  (register_write),
    .access_word   (register_word),
    .access_wdata  (register_wdata),
    .access_rdata  (register_rdata),
    .access_error  (register_error),
    .link_up       (link_up),
    .link_peer_up  (link_peer_up),
    .phase_index   (phase_index),
    .self_drops    (self_drops),
    .outside_drops (outside_drops),
    .run           (run),
    .node_x        (node_x),
    .node_y        (node_y),
    .size_x        (size_x),
    .size_y        (size_y),
    .phase_length  (phase_length),
    .phase_count   (phase_count)
  );

  cfg_master u_cfg_master (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request_valid  (config_valid),
    .request_write  (config_write),
    .request_word   (config_word),
    .request_wdata  (config_wdata),
    .response_valid (config_done),
    .response_rdata (config_rdata),
    .response_error (config_error),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata)
  );

  phase_sequencer u_phase_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (run),
    .phase_length (phase_length),
    .phase_count  (phase_count),
    .phase_index  (phase_index),
    .phase_start  (phase_start),
    .phase_last   (phase_last),
    .phase_closing(phase_closing)
  );

  // host ingress and steering
  host_ingress u_host_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (host_rst_n),
    .scan_en        (scan_en),
    .run            (run),
    .host_in_tdata  (host_in_tdata),
    .host_in_second (host_in_tkeep[32]),
    .host_in_tvalid (host_in_tvalid),
    .host_in_tready (host_in_tready),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_second    (beat_second),
    .beat_pop       (beat_pop)
  );

  steering u_steering (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .node_x        (node_x),
    .node_y        (node_y),
    .size_x        (size_x),
    .size_y        (size_y),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_second   (beat_second),
    .beat_pop      (beat_pop),
    .local_credit  (local_credit),
    .local_valid   (local_valid),
    .local_flit    (local_flit),
    .self_drops    (self_drops),
    .outside_drops (outside_drops)
  );

  // transit between partitions
  transit_switch u_transit_switch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .out_flit        (out_flit),
    .out_lane        (out_lane),
    .out_valid       (out_valid),
    .out_credit      (out_credit),
    .straight_flit   (straight_flit),
    .straight_valid  (straight_valid),
    .straight_credit (straight_credit),
    .turn_flit       (turn_flit),
    .turn_valid      (turn_valid),
    .turn_credit     (turn_credit),
    .eject_valid     (eject_valid),
    .eject_flit      (eject_flit),
    .eject_credit    (eject_credit)
  );

  // ejection to the host
  eject_collection u_eject_collection (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .eject_valid   (eject_valid),
    .eject_flit    (eject_flit),
    .eject_credit  (eject_credit),
    .gather_valid  (gather_valid),
    .gather_data   (gather_data),
    .gather_second (gather_second),
    .gather_take   (gather_take)
  );

  host_egress u_host_egress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .gather_valid    (gather_valid),
    .gather_data     (gather_data),
    .gather_second   (gather_second),
    .gather_take     (gather_take),
    .host_out_tdata  (host_out_tdata),
    .host_out_tkeep  (host_out_tkeep),
    .host_out_tlast  (host_out_tlast),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tready (host_out_tready)
  );

  // link partitions
  assign link_peer_up[0] = link_xp_peer_up;
  assign link_xp_up = link_up[0];
  assign link_peer_up[1] = link_xm_peer_up;
  assign link_xm_up = link_up[1];
  assign link_peer_up[2] = link_yp_peer_up;
  assign link_yp_up = link_up[2];
  assign link_peer_up[3] = link_ym_peer_up;
  assign link_ym_up = link_up[3];

  link_partition u_link_xp (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .link_id               (2'd0),
    .rx_flit               (link_xp_rx_flit),
    .rx_valid              (link_xp_rx_valid),
    .rx_ready              (link_xp_rx_ready),
    .rx_credit             (link_xp_rx_credit),
    .tx_flit               (link_xp_tx_flit),
    .tx_valid              (link_xp_tx_valid),
    .tx_ready              (link_xp_tx_ready),
    .tx_credit             (link_xp_tx_credit),
    .up                    (link_up[0]),
    .peer_up               (link_xp_peer_up),
    .spine_out_flit        (out_flit[0]),
    .spine_out_lane        (out_lane[0]),
    .spine_out_valid       (out_valid[0]),
    .spine_out_credit      (out_credit[0]),
    .spine_straight_flit   (straight_flit[0]),
    .spine_straight_valid  (straight_valid[0]),
    .spine_straight_credit (straight_credit[0]),
    .spine_turn_flit       (turn_flit[0]),
    .spine_turn_valid      (turn_valid[0]),
    .spine_turn_credit     (turn_credit[0]),
    .spine_local_flit      (local_flit[0]),
    .spine_local_valid     (local_valid[0]),
    .spine_local_credit    (local_credit[0]),
    .spine_phase_index     (phase_index),
    .spine_phase_start     (phase_start),
    .spine_phase_last      (phase_last),
    .spine_phase_closing   (phase_closing),
    .spine_node_x          (node_x),
    .spine_node_y          (node_y),
    .spine_size_x          (size_x),
    .spine_size_y          (size_y),
    .spine_run             (run),
    .spine_cfg_valid       (cfg_valid[0]),
    .spine_cfg_write       (cfg_write),
    .spine_cfg_addr        (cfg_addr),
    .spine_cfg_wdata       (cfg_wdata),
    .spine_cfg_done        (cfg_done[0]),
    .spine_cfg_rdata       (cfg_rdata[0]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[3:0]),
    .scan_out              (scan_out[3:0])
  );

  link_partition u_link_xm (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .link_id               (2'd1),
    .rx_flit               (link_xm_rx_flit),
    .rx_valid              (link_xm_rx_valid),
    .rx_ready              (link_xm_rx_ready),
    .rx_credit             (link_xm_rx_credit),
    .tx_flit               (link_xm_tx_flit),
    .tx_valid              (link_xm_tx_valid),
    .tx_ready              (link_xm_tx_ready),
    .tx_credit             (link_xm_tx_credit),
    .up                    (link_up[1]),
    .peer_up               (link_xm_peer_up),
    .spine_out_flit        (out_flit[1]),
    .spine_out_lane        (out_lane[1]),
    .spine_out_valid       (out_valid[1]),
    .spine_out_credit      (out_credit[1]),
    .spine_straight_flit   (straight_flit[1]),
    .spine_straight_valid  (straight_valid[1]),
    .spine_straight_credit (straight_credit[1]),
    .spine_turn_flit       (turn_flit[1]),
    .spine_turn_valid      (turn_valid[1]),
    .spine_turn_credit     (turn_credit[1]),
    .spine_local_flit      (local_flit[1]),
    .spine_local_valid     (local_valid[1]),
    .spine_local_credit    (local_credit[1]),
    .spine_phase_index     (phase_index),
    .spine_phase_start     (phase_start),
    .spine_phase_last      (phase_last),
    .spine_phase_closing   (phase_closing),
    .spine_node_x          (node_x),
    .spine_node_y          (node_y),
    .spine_size_x          (size_x),
    .spine_size_y          (size_y),
    .spine_run             (run),
    .spine_cfg_valid       (cfg_valid[1]),
    .spine_cfg_write       (cfg_write),
    .spine_cfg_addr        (cfg_addr),
    .spine_cfg_wdata       (cfg_wdata),
    .spine_cfg_done        (cfg_done[1]),
    .spine_cfg_rdata       (cfg_rdata[1]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7:4]),
    .scan_out              (scan_out[7:4])
  );

  link_partition u_link_yp (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .link_id               (2'd2),
    .rx_flit               (link_yp_rx_flit),
    .rx_valid              (link_yp_rx_valid),
    .rx_ready              (link_yp_rx_ready),
    .rx_credit             (link_yp_rx_credit),
    .tx_flit               (link_yp_tx_flit),
    .tx_valid              (link_yp_tx_valid),
    .tx_ready              (link_yp_tx_ready),
    .tx_credit             (link_yp_tx_credit),
    .up                    (link_up[2]),
    .peer_up               (link_yp_peer_up),
    .spine_out_flit        (out_flit[2]),
    .spine_out_lane        (out_lane[2]),
    .spine_out_valid       (out_valid[2]),
    .spine_out_credit      (out_credit[2]),
    .spine_straight_flit   (straight_flit[2]),
    .spine_straight_valid  (straight_valid[2]),
    .spine_straight_credit (straight_credit[2]),
    .spine_turn_flit       (turn_flit[2]),
    .spine_turn_valid      (turn_valid[2]),
    .spine_turn_credit     (turn_credit[2]),
    .spine_local_flit      (local_flit[2]),
    .spine_local_valid     (local_valid[2]),
    .spine_local_credit    (local_credit[2]),
    .spine_phase_index     (phase_index),
    .spine_phase_start     (phase_start),
    .spine_phase_last      (phase_last),
    .spine_phase_closing   (phase_closing),
    .spine_node_x          (node_x),
    .spine_node_y          (node_y),
    .spine_size_x          (size_x),
    .spine_size_y          (size_y),
    .spine_run             (run),
    .spine_cfg_valid       (cfg_valid[2]),
    .spine_cfg_write       (cfg_write),
    .spine_cfg_addr        (cfg_addr),
    .spine_cfg_wdata       (cfg_wdata),
    .spine_cfg_done        (cfg_done[2]),
    .spine_cfg_rdata       (cfg_rdata[2]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[11:8]),
    .scan_out              (scan_out[11:8])
  );

  link_partition u_link_ym (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .link_id               (2'd3),
    .rx_flit               (link_ym_rx_flit),
    .rx_valid              (link_ym_rx_valid),
    .rx_ready              (link_ym_rx_ready),
    .rx_credit             (link_ym_rx_credit),
    .tx_flit               (link_ym_tx_flit),
    .tx_valid              (link_ym_tx_valid),
    .tx_ready              (link_ym_tx_ready),
    .tx_credit             (link_ym_tx_credit),
    .up                    (link_up[3]),
    .peer_up               (link_ym_peer_up),
    .spine_out_flit        (out_flit[3]),
    .spine_out_lane        (out_lane[3]),
    .spine_out_valid       (out_valid[3]),
    .spine_out_credit      (out_credit[3]),
    .spine_straight_flit   (straight_flit[3]),
    .spine_straight_valid  (straight_valid[3]),
    .spine_straight_credit (straight_credit[3]),
    .spine_turn_flit       (turn_flit[3]),
    .spine_turn_valid      (turn_valid[3]),
    .spine_turn_credit     (turn_credit[3]),
    .spine_local_flit      (local_flit[3]),
    .spine_local_valid     (local_valid[3]),
    .spine_local_credit    (local_credit[3]),
    .spine_phase_index     (phase_index),
    .spine_phase_start     (phase_start),
    .spine_phase_last      (phase_last),
    .spine_phase_closing   (phase_closing),
    .spine_node_x          (node_x),
    .spine_node_y          (node_y),
    .spine_size_x          (size_x),
    .spine_size_y          (size_y),
    .spine_run             (run),
    .spine_cfg_valid       (cfg_valid[3]),
    .spine_cfg_write       (cfg_write),
    .spine_cfg_addr        (cfg_addr),
    .spine_cfg_wdata       (cfg_wdata),
    .spine_cfg_done        (cfg_done[3]),
    .spine_cfg_rdata       (cfg_rdata[3]),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:12]),
    .scan_out              (scan_out[15:12])
  );

  // spine chains are stitched after synthesis
  assign scan_out[19:16] = 4'b0000;

endmodule
