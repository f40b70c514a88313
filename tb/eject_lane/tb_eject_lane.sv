module tb_eject_lane;

  // the eject lane's credits and collection depth, from the specification
  localparam int CREDITS = 6;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  // spine reset as its synchronizer gives it, the partition one edge later
  logic spine_rst_n = 1'b0;
  logic part_rst_n;
  always_ff @(posedge clk) part_rst_n <= spine_rst_n;

  logic scan_en = 1'b0;

  logic [3:0][255:0] arrival_flit;
  logic [3:0][1:0]   arrival_lane;
  logic [3:0]        arrival_valid;
  logic [3:0][3:0]   lane_credit;
  logic [3:0][255:0] out_flit;
  logic [3:0][1:0]   out_lane;
  logic [3:0]        out_valid;
  logic [3:0]        departure;
  logic [3:0][3:0]   out_credit;
  logic [3:0][255:0] straight_flit;
  logic [3:0]        straight_valid;
  logic [3:0][255:0] turn_flit;
  logic [3:0]        turn_valid;
  logic [3:0]        eject_valid;
  logic [3:0][255:0] eject_flit;
  logic [3:0]        eject_credit;
  logic              gather_valid;
  logic [511:0]      gather_data;
  logic              gather_second;
  logic              gather_take;
  logic [511:0]      host_out_tdata;
  logic [63:0]       host_out_tkeep;
  logic              host_out_tlast;
  logic              host_out_tvalid;
  logic              host_out_tready;

  // four ingresses, each with its pin register, the switch, the collection and host_out
  for (genvar link = 0; link < 4; link++) begin : g_link
    transit_buffer u_transit (
      .clk             (clk),
      .rst_n           (part_rst_n),
      .scan_en         (scan_en),
      .arrival_flit    (arrival_flit[link]),
      .arrival_lane    (arrival_lane[link]),
      .arrival_valid   (arrival_valid[link]),
      .lane_credit     (lane_credit[link]),
      .spine_out_flit  (out_flit[link]),
      .spine_out_lane  (out_lane[link]),
      .spine_out_valid (out_valid[link]),
      .departure       (departure[link])
    );

    spine_port u_port (
      .clk                (clk),
      .rst_n              (part_rst_n),
      .scan_en            (scan_en),
      .spine_local_flit   ('0),
      .spine_local_valid  (1'b0),
      .spine_local_credit (),
      .spine_phase_index  (6'd0),
      .spine_phase_start  (1'b0),
      .spine_phase_last   (1'b0),
      .spine_phase_closing(1'b0),
      .spine_node_x       (4'd0),
      .spine_node_y       (4'd0),
      .spine_size_x       (4'd0),
      .spine_size_y       (4'd0),
      .spine_run          (1'b0),
      .spine_cfg_valid    (1'b0),
      .spine_cfg_write    (1'b0),
      .spine_cfg_addr     (7'd0),
      .spine_cfg_wdata    (32'd0),
      .spine_cfg_done     (),
      .spine_cfg_rdata    (),
      .spine_out_credit   (out_credit[link]),
      .stage_flit         (),
      .stage_valid        (),
      .stage_credit       (1'b0),
      .phase_index        (),
      .phase_start        (),
      .phase_last         (),
      .phase_closing      (),
      .node_x             (),
      .node_y             (),
      .size_x             (),
      .size_y             (),
      .run                (),
      .lane_credit        (lane_credit[link]),
      .table_valid        (),
      .table_write        (),
      .table_index        (),
      .table_wdata        (),
      .table_done         (1'b0),
      .table_rdata        (21'd0),
      .tx_flits           (32'd0),
      .rx_flits           (32'd0),
      .route_errors       (16'd0),
      .credits            (7'd0),
      .owed               (7'd0)
    );
  end

  transit_switch u_switch (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .scan_en         (scan_en),
    .out_flit        (out_flit),
    .out_lane        (out_lane),
    .out_valid       (out_valid),
    .out_credit      (out_credit),
    .straight_flit   (straight_flit),
    .straight_valid  (straight_valid),
    .straight_credit (4'd0),
    .turn_flit       (turn_flit),
    .turn_valid      (turn_valid),
    .turn_credit     (4'd0),
    .eject_valid     (eject_valid),
    .eject_flit      (eject_flit),
    .eject_credit    (eject_credit)
  );

  eject_collection u_collection (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .scan_en       (scan_en),
    .eject_valid   (eject_valid),
    .eject_flit    (eject_flit),
    .eject_credit  (eject_credit),
    .gather_valid  (gather_valid),
    .gather_data   (gather_data),
    .gather_second (gather_second),
    .gather_take   (gather_take)
  );

  host_egress u_egress (
    .clk             (clk),
    .rst_n           (spine_rst_n),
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

  // stimulus and reference state
  int          rate [4];
  int          ready_rate;
  int          link_credits [4];
  logic [3:0]  credit_pipe [4];
  logic [31:0] sequence_next [4];
  logic [31:0] expected [4][$];
  int          lane_total [4];
  int          errors;
  int          cycle;
  int          departures [4];
  int          host_flits;
  int          window_start;
  int          window_end;
  logic        arrivals_on;
  logic        ready_forced_low;
  string       test;

  function automatic logic [255:0] make_flit(int link, logic [31:0] number);
    logic [255:0] flit;
    flit = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    flit[255:248] = 8'(link);
    flit[247:216] = number;
    return flit;
  endfunction

  function automatic void error(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // each source's flits leave host_out once and in order
  function automatic void check_flit(logic [255:0] flit, string half);
    int source;
    logic [31:0] number;
    logic [31:0] wanted;
    source = int'(flit[255:248]);
    number = flit[247:216];
    if (source > 3) begin
      error($sformatf("%s flit from source %0d", half, source));
    end else if (expected[source].size() == 0) begin
      error($sformatf("%s flit %0d of source %0d not sent or sent twice", half, number, source));
    end else begin
      wanted = expected[source].pop_front();
      if (wanted != number) error($sformatf("%s flit %0d of source %0d where %0d was next", half, number, source, wanted));
    end
  endfunction

  // drive on the falling edge
  always @(negedge clk) begin
    host_out_tready <= !ready_forced_low && ($urandom_range(99) < ready_rate);
    for (int link = 0; link < 4; link++) begin
      arrival_valid[link] <= arrivals_on && spine_rst_n && part_rst_n && link_credits[link] > 0
                             && $urandom_range(99) < rate[link];
      arrival_lane[link] <= 2'd3;
      arrival_flit[link] <= make_flit(link, sequence_next[link]);
    end
  end

  // the upstream link's credits come back four cycles after a departure
  always @(posedge clk) begin
    cycle++;
    if (!spine_rst_n || !part_rst_n) begin
      for (int link = 0; link < 4; link++) begin
        expected[link].delete();
        link_credits[link] = 64;
        credit_pipe[link] = '0;
        lane_total[link] = -1;
      end
    end else begin
      for (int link = 0; link < 4; link++) begin
        credit_pipe[link] = {credit_pipe[link][2:0], departure[link]};
        link_credits[link] += int'(credit_pipe[link][3]);
        if (arrival_valid[link]) begin
          expected[link].push_back(sequence_next[link]);
          sequence_next[link]++;
          link_credits[link]--;
        end
        if (departure[link] && cycle >= window_start && cycle < window_end) departures[link]++;
      end
      if (host_out_tvalid && host_out_tready) begin
        check_flit(host_out_tdata[255:0], "low");
        if (host_out_tkeep[32]) check_flit(host_out_tdata[511:256], "high");
        if (cycle >= window_start && cycle < window_end) host_flits += host_out_tkeep[32] ? 2 : 1;
      end
    end
  end

  // credits, flits in flight and held flits add up to the count at reset, and
  // the collection buffer is neither overwritten nor popped empty
  for (genvar link = 0; link < 4; link++) begin : g_check
    always @(negedge clk) begin
      if (spine_rst_n && part_rst_n) begin
        int in_flight;
        int held;
        int total;
        held = int'(u_collection.count[link]);
        in_flight = int'(g_link[link].u_transit.stage_valid && g_link[link].u_transit.stage_lane == 2'd3)
                  + int'(g_link[link].u_transit.spine_out_valid && g_link[link].u_transit.spine_out_lane == 2'd3)
                  + int'(eject_valid[link]);
        total = int'(g_link[link].u_transit.lane_credits[3]) + in_flight + held
              + int'(eject_credit[link]) + int'(lane_credit[link][3]);
        if (lane_total[link] < 0) lane_total[link] = total;
        if (total != lane_total[link])
          error($sformatf("link %0d holds %0d credits and flits, %0d after reset", link, total, lane_total[link]));
        if (total > CREDITS) error($sformatf("link %0d has %0d eject credits", link, total));
        if ($countones(u_collection.g_source[link].u_buffer.occupied) != held)
          error($sformatf("link %0d counts %0d held flits in %0d slots", link, held,
                          $countones(u_collection.g_source[link].u_buffer.occupied)));
        if ((u_collection.g_source[link].u_buffer.entry_load & u_collection.g_source[link].u_buffer.occupied) != 0)
          error($sformatf("link %0d writes an occupied slot", link));
        if ((u_collection.g_source[link].u_buffer.entry_release & ~u_collection.g_source[link].u_buffer.occupied) != 0)
          error($sformatf("link %0d pops an empty slot", link));
        if ($countones(u_collection.g_source[link].u_buffer.write_slot) != 1
            || $countones(u_collection.g_source[link].u_buffer.read_slot) != 1)
          error($sformatf("link %0d slot pointer not one-hot", link));
      end
    end

    always @(posedge clk) begin
      if (spine_rst_n && part_rst_n && arrival_valid[link]
          && !g_link[link].u_transit.bypass && !g_link[link].u_transit.alloc_ready)
        error($sformatf("link %0d transit buffer dropped an arrival", link));
    end
  end

  task automatic core_reset(int length);
    @(negedge clk);
    spine_rst_n = 1'b0;
    repeat (length) @(negedge clk);
    spine_rst_n = 1'b1;
  endtask

  task automatic drain();
    arrivals_on = 1'b0;
    ready_forced_low = 1'b0;
    ready_rate = 100;
    repeat (300) @(negedge clk);
    for (int link = 0; link < 4; link++)
      if (expected[link].size() != 0) error($sformatf("link %0d: %0d flits never left host_out", link, expected[link].size()));
  endtask

  // links ejecting at one flit a cycle, with host_out always ready; each lane
  // must reach its share of the two flits a host_out beat carries
  task automatic full_rate(int links);
    real lane_rate;
    real wanted;
    for (int link = 4 - links; link < 4; link++) rate[link] = 100;
    arrivals_on = 1'b1;
    window_start = cycle + 100;
    window_end = cycle + 400;
    repeat (420) @(negedge clk);
    wanted = (links <= 2) ? 1.0 : 2.0 / links;
    for (int link = 4 - links; link < 4; link++) begin
      lane_rate = departures[link] / 300.0;
      $display("eject lane %0d: %0.3f flits per cycle, %0.3f wanted", link, lane_rate, wanted);
      if (lane_rate < wanted - 0.01) error($sformatf("eject lane %0d ran at %0.3f flits per cycle", link, lane_rate));
    end
    $display("FIGURE host_flits_per_cycle %0.3f", host_flits / 300.0);
    drain();
  endtask

  initial begin
    int seed;
    errors = 0;
    cycle = 0;
    host_flits = 0;
    arrivals_on = 1'b0;
    ready_forced_low = 1'b0;
    ready_rate = 100;
    window_start = 0;
    window_end = 0;
    for (int link = 0; link < 4; link++) begin
      rate[link] = 0;
      departures[link] = 0;
      sequence_next[link] = 0;
      arrival_valid[link] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test)) test = "two_links";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    spine_rst_n = 1'b1;
    @(negedge clk);

    case (test)
      "one_link": full_rate(1);
      "two_links": full_rate(2);
      "three_links": full_rate(3);
      "four_links": full_rate(4);

      // host_out held off for 300 cycles under full traffic on every link
      "host_held": begin
        for (int link = 0; link < 4; link++) rate[link] = 100;
        arrivals_on = 1'b1;
        repeat (50) @(negedge clk);
        ready_forced_low = 1'b1;
        repeat (300) @(negedge clk);
        ready_forced_low = 1'b0;
        repeat (200) @(negedge clk);
        drain();
      end

      // random rates and host_out readiness, core resets of 2 to 48 cycles in
      // mid-traffic (the reset synchronizer holds a reset for 2 edges at least)
      "resets": begin
        for (int step = 0; step < 6000; step += 200) begin
          for (int link = 0; link < 4; link++) rate[link] = $urandom_range(100);
          ready_rate = $urandom_range(20, 100);
          arrivals_on = 1'b1;
          repeat ($urandom_range(150, 250)) @(negedge clk);
          if ($urandom_range(3) == 0) core_reset($urandom_range(2, 48));
        end
        drain();
      end

      // arrivals in the first cycle after the partition leaves reset
      "first_cycle": begin
        rate[3] = 100;
        rate[2] = 100;
        for (int trial = 0; trial < 20; trial++) begin
          arrivals_on = 1'b1;
          ready_rate = (trial % 2 == 0) ? 100 : 50;
          repeat ($urandom_range(5, 60)) @(negedge clk);
          core_reset($urandom_range(2, 8));
        end
        repeat (100) @(negedge clk);
        drain();
      end

      default: error($sformatf("no test %s", test));
    endcase

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", errors, test);
    $finish;
  end

endmodule
