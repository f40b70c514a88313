module tb_top_cases;

  import shuffle_tb_pkg::*;
  import shuffle_scoreboard_pkg::*;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 48;
  localparam int CYCLE_LIMIT = 200000;

  string test;
  int seed;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // link pins, index 0 xp, 1 xm, 2 yp, 3 ym
  flit_t rx_flit[4];
  logic [3:0] rx_valid;
  logic [3:0] rx_ready;
  logic [3:0] rx_credit;
  flit_t tx_flit[4];
  logic [3:0] tx_valid;
  logic [3:0] tx_ready;
  logic [3:0] tx_credit;
  logic [3:0] link_up;
  logic [3:0] peer_up;

  logic [511:0] host_in_tdata;
  logic [63:0] host_in_tkeep;
  logic host_in_tlast;
  logic host_in_tvalid;
  logic host_in_tready;
  logic [511:0] host_out_tdata;
  logic [63:0] host_out_tkeep;
  logic host_out_tlast;
  logic host_out_tvalid;
  logic host_out_tready;

  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [19:0] scan_out;

  shuffle_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .link_xp_rx_flit  (rx_flit[0]),
    .link_xp_rx_valid (rx_valid[0]),
    .link_xp_rx_ready (rx_ready[0]),
    .link_xp_rx_credit(rx_credit[0]),
    .link_xp_tx_flit  (tx_flit[0]),
    .link_xp_tx_valid (tx_valid[0]),
    .link_xp_tx_ready (tx_ready[0]),
    .link_xp_tx_credit(tx_credit[0]),
    .link_xp_up       (link_up[0]),
    .link_xp_peer_up  (peer_up[0]),
    .link_xm_rx_flit  (rx_flit[1]),
    .link_xm_rx_valid (rx_valid[1]),
    .link_xm_rx_ready (rx_ready[1]),
    .link_xm_rx_credit(rx_credit[1]),
    .link_xm_tx_flit  (tx_flit[1]),
    .link_xm_tx_valid (tx_valid[1]),
    .link_xm_tx_ready (tx_ready[1]),
    .link_xm_tx_credit(tx_credit[1]),
    .link_xm_up       (link_up[1]),
    .link_xm_peer_up  (peer_up[1]),
    .link_yp_rx_flit  (rx_flit[2]),
    .link_yp_rx_valid (rx_valid[2]),
    .link_yp_rx_ready (rx_ready[2]),
    .link_yp_rx_credit(rx_credit[2]),
    .link_yp_tx_flit  (tx_flit[2]),
    .link_yp_tx_valid (tx_valid[2]),
    .link_yp_tx_ready (tx_ready[2]),
    .link_yp_tx_credit(tx_credit[2]),
    .link_yp_up       (link_up[2]),
    .link_yp_peer_up  (peer_up[2]),
    .link_ym_rx_flit  (rx_flit[3]),
    .link_ym_rx_valid (rx_valid[3]),
    .link_ym_rx_ready (rx_ready[3]),
    .link_ym_rx_credit(rx_credit[3]),
    .link_ym_tx_flit  (tx_flit[3]),
    .link_ym_tx_valid (tx_valid[3]),
    .link_ym_tx_ready (tx_ready[3]),
    .link_ym_tx_credit(tx_credit[3]),
    .link_ym_up       (link_up[3]),
    .link_ym_peer_up  (peer_up[3]),
    .host_in_tdata    (host_in_tdata),
    .host_in_tkeep    (host_in_tkeep),
    .host_in_tlast    (host_in_tlast),
    .host_in_tvalid   (host_in_tvalid),
    .host_in_tready   (host_in_tready),
    .host_out_tdata   (host_out_tdata),
    .host_out_tkeep   (host_out_tkeep),
    .host_out_tlast   (host_out_tlast),
    .host_out_tvalid  (host_out_tvalid),
    .host_out_tready  (host_out_tready),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (20'd0),
    .scan_out         (scan_out)
  );

  // neighbours, host streams and APB

  link_peer #(.LINK(LINK_XP)) u_peer_xp (
    .clk(clk), .rx_flit(rx_flit[0]), .rx_valid(rx_valid[0]), .rx_ready(rx_ready[0]), .rx_credit(rx_credit[0]),
    .tx_flit(tx_flit[0]), .tx_valid(tx_valid[0]), .tx_ready(tx_ready[0]), .tx_credit(tx_credit[0]),
    .up(link_up[0]), .peer_up(peer_up[0]), .mirror_flit('0), .mirror_valid(1'b0), .mirror_credit(1'b0));

  link_peer #(.LINK(LINK_XM)) u_peer_xm (
    .clk(clk), .rx_flit(rx_flit[1]), .rx_valid(rx_valid[1]), .rx_ready(rx_ready[1]), .rx_credit(rx_credit[1]),
    .tx_flit(tx_flit[1]), .tx_valid(tx_valid[1]), .tx_ready(tx_ready[1]), .tx_credit(tx_credit[1]),
    .up(link_up[1]), .peer_up(peer_up[1]), .mirror_flit('0), .mirror_valid(1'b0), .mirror_credit(1'b0));

  link_peer #(.LINK(LINK_YP)) u_peer_yp (
    .clk(clk), .rx_flit(rx_flit[2]), .rx_valid(rx_valid[2]), .rx_ready(rx_ready[2]), .rx_credit(rx_credit[2]),
    .tx_flit(tx_flit[2]), .tx_valid(tx_valid[2]), .tx_ready(tx_ready[2]), .tx_credit(tx_credit[2]),
    .up(link_up[2]), .peer_up(peer_up[2]), .mirror_flit('0), .mirror_valid(1'b0), .mirror_credit(1'b0));

  link_peer #(.LINK(LINK_YM)) u_peer_ym (
    .clk(clk), .rx_flit(rx_flit[3]), .rx_valid(rx_valid[3]), .rx_ready(rx_ready[3]), .rx_credit(rx_credit[3]),
    .tx_flit(tx_flit[3]), .tx_valid(tx_valid[3]), .tx_ready(tx_ready[3]), .tx_credit(tx_credit[3]),
    .up(link_up[3]), .peer_up(peer_up[3]), .mirror_flit('0), .mirror_valid(1'b0), .mirror_credit(1'b0));

  host_source u_host_in (
    .clk(clk), .tdata(host_in_tdata), .tkeep(host_in_tkeep), .tlast(host_in_tlast),
    .tvalid(host_in_tvalid), .tready(host_in_tready));

  host_sink u_host_out (
    .clk(clk), .tdata(host_out_tdata), .tkeep(host_out_tkeep), .tlast(host_out_tlast),
    .tvalid(host_out_tvalid), .tready(host_out_tready));

  apb_master u_apb (
    .pclk(pclk), .presetn(presetn), .paddr(apb_paddr), .psel(apb_psel), .penable(apb_penable),
    .pwrite(apb_pwrite), .pwdata(apb_pwdata), .prdata(apb_prdata), .pready(apb_pready), .pslverr(apb_pslverr));

  always @(negedge clk) cycle++;

  always @(posedge clk)
    if (cycle > CYCLE_LIMIT) fail($sformatf("watchdog: run still going after %0d cycles", CYCLE_LIMIT));

  // flits sent on each link, and the cycle in which its link_up last rose
  longint sent_cycles[4][$];
  longint up_rose[4];
  logic [3:0] link_up_before = '0;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (tx_valid[k] && tx_ready[k]) sent_cycles[k].push_back(cycle);
      if (link_up[k] && !link_up_before[k]) up_rose[k] = cycle;
    end
    link_up_before <= link_up;
  end

  // register access

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    bit done;
    u_apb.access(write, address, wdata, rdata, error, done);
    if (!done) fail($sformatf("APB access to %h cut short", address));
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("APB write of %h to %h failed with pslverr", data, address));
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b0, address, '0, rdata, error);
    if (error) fail($sformatf("APB read of %h failed with pslverr", address));
    if (rdata !== value) fail($sformatf("register %h reads %h, expected %h", address, rdata, value));
  endtask

  task automatic set_entry(int link, int phase, logic [31:0] value);
    write_reg(addr_phase_entry(link, phase), value);
    entries[link][phase] = value;
  endtask

  task automatic set_run(bit on, bit judge_phases = 1'b1);
    write_reg(ADDR_CTRL, 32'(on));
    if (on && judge_phases) phase_check_start();
    else phase_check = 1'b0;
  endtask

  task automatic wait_links(bit state);
    int waited;
    waited = 0;
    while ((link_up & peer_up) !== (state ? 4'b1111 : 4'b0000)) begin
      @(posedge clk);
      waited++;
      if (waited > 400) fail($sformatf("links not %s after 400 cycles", state ? "up" : "down"));
    end
  endtask

  // resets

  task automatic core_reset_fall();
    rst_n = 1'b0;
    core_reset();
  endtask

  task automatic core_reset_rise();
    rst_n = 1'b1;
    fork
      begin
        repeat (RESET_GRACE) @(posedge clk);
        core_reset_end();
      end
    join_none
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset();
    repeat (RESET_CYCLES) @(posedge clk);
    monitoring = 1'b1;
    repeat (16) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    core_reset_rise();
    repeat (RESET_GRACE + 4) @(posedge clk);
    repeat (4) @(posedge pclk);
  endtask

  // reset_read: rst_n falls at every half clk period from the rise of psel to SWEEP_CYCLES later

  localparam int SWEEP_CYCLES = 60;
  localparam int SWEEP_POINTS = 2 * SWEEP_CYCLES + 1;
  localparam logic [31:0] LENGTH_WRITTEN = 32'd77;
  localparam logic [31:0] LENGTH_REFUSED = 32'd3;
  localparam logic [31:0] LENGTH_AFTER = 32'd40;
  localparam logic [31:0] LENGTH_RESET = 32'd64;

  // The access after the reset is requested as rst_n rises, so that psel rises on the first pclk edge
  // after the release, where the APB side's synchronizer may still show the core in reset.
  task automatic cut_access(bit write, int halves, real shift_ns, output bit error, output logic [31:0] rdata,
                            output bit after_error, output logic [31:0] after_rdata);
    fork
      apb_access(write, ADDR_PHASE_LEN, write ? LENGTH_REFUSED : 32'd0, rdata, error);
      begin
        @(posedge apb_psel);
        #((real'(halves) * 0.5 * CLK_PERIOD_NS + shift_ns) * 1ns);
        core_reset_fall();
        #(real'(RESET_CYCLES) * CLK_PERIOD_NS * 1ns);
        core_reset_rise();
        apb_access(!write, ADDR_PHASE_LEN, LENGTH_AFTER, after_rdata, after_error);
      end
    join
  endtask

  task automatic case_reset_read();
    real shift_ns;
    bit error;
    bit after_error;
    logic [31:0] rdata;
    logic [31:0] after_rdata;
    int reads_failed;
    int writes_after_failed;
    int reads_after_failed;
    int last_read_failed;
    shift_ns = real'($urandom_range(49)) * 0.01 * CLK_PERIOD_NS;
    reads_failed = 0;
    writes_after_failed = 0;
    reads_after_failed = 0;
    last_read_failed = -1;

    // reads
    for (int halves = 0; halves < SWEEP_POINTS; halves++) begin
      write_reg(ADDR_PHASE_LEN, LENGTH_WRITTEN);
      cut_access(1'b0, halves, shift_ns, error, rdata, after_error, after_rdata);
      if (!error && rdata !== LENGTH_WRITTEN)
        fail($sformatf("PHASE_LEN read returned %h without pslverr, not %0d, with rst_n falling %0.1f clk cycles after psel rose",
                       rdata, LENGTH_WRITTEN, real'(halves) * 0.5));
      if (error) begin
        reads_failed++;
        last_read_failed = halves;
      end
      if (after_error) writes_after_failed++;
      repeat (4) @(posedge pclk);
      expect_reg(ADDR_PHASE_LEN, after_error ? LENGTH_RESET : LENGTH_AFTER);
    end
    $display("reset read: %0d of %0d reads failed with pslverr, the last with rst_n falling %0.1f clk cycles and %0.3f ns after psel rose",
             reads_failed, SWEEP_POINTS, real'(last_read_failed) * 0.5, shift_ns);
    $display("reset read: %0d of %0d writes on the first pclk edge after the release failed", writes_after_failed,
             SWEEP_POINTS);

    // The sweep must reach past the end of the read, or it has not shown that a read cut late returns its value.
    if (reads_failed == 0 || last_read_failed > SWEEP_POINTS - 8)
      fail($sformatf("testbench: %0d of %0d cut reads failed, the last at point %0d, so the sweep missed the end of the read",
                     reads_failed, SWEEP_POINTS, last_read_failed));

    // refused writes
    for (int halves = 0; halves < SWEEP_POINTS; halves++) begin
      write_reg(ADDR_PHASE_LEN, LENGTH_WRITTEN);
      cut_access(1'b1, halves, shift_ns, error, rdata, after_error, after_rdata);
      if (!error)
        fail($sformatf("PHASE_LEN write of %0d completed without pslverr, with rst_n falling %0.1f clk cycles after psel rose",
                       LENGTH_REFUSED, real'(halves) * 0.5));
      if (after_error) reads_after_failed++;
      else if (after_rdata !== LENGTH_RESET)
        fail($sformatf("PHASE_LEN read %h on the first pclk edge after the release, not its reset value %0d",
                       after_rdata, LENGTH_RESET));
      repeat (4) @(posedge pclk);
      expect_reg(ADDR_PHASE_LEN, LENGTH_RESET);
    end
    $display("reset read: %0d of %0d reads on the first pclk edge after the release failed", reads_after_failed,
             SWEEP_POINTS);
  endtask

  // entry_outside: entry 0 of every link names a coordinate past the 8 x 8 torus whose low bits give a
  // destination that the link holds flits for, and entry 1 names that destination

  localparam int OUTSIDE_PHASE_LEN = 40;
  localparam int OUTSIDE_PHASE_COUNT = 2;
  localparam int FLITS_EACH = 10;
  localparam int CLOSED_ROUNDS = 4;

  function automatic logic [7:0] coordinates(int x, int y);
    return {4'(y), 4'(x)};
  endfunction

  task automatic case_entry_outside();
    node_t here;
    logic [7:0] dests[4];
    logic [7:0] named[4];
    int shifts[3][2];
    longint earliest;
    longint latest;
    here = '{size_y: 4'd8, size_x: 4'd8, y: 4'd5, x: 4'd2};
    dests = '{coordinates(4, 6), coordinates(0, 3), coordinates(2, 7), coordinates(2, 3)};
    shifts = '{'{0, 8}, '{8, 0}, '{8, 8}};

    write_reg(ADDR_NODE, 32'(here));
    node = here;
    foreach (dests[k])
      if (host_route(here, int'(dests[k][3:0]), int'(dests[k][7:4])) != k)
        fail($sformatf("testbench: (%0d,%0d) does not leave on %s", dests[k][3:0], dests[k][7:4], exit_name(k)));

    foreach (shifts[s]) begin

      // tables, with the destinations' own entries disabled
      set_run(1'b0);
      wait_links(1'b0);
      foreach (dests[k]) begin
        named[k] = coordinates(int'(dests[k][3:0]) + shifts[s][0], int'(dests[k][7:4]) + shifts[s][1]);
        set_entry(k, 0, phase_entry(int'(named[k][3:0]), int'(named[k][7:4]), 1'b1, 0));
        set_entry(k, 1, phase_entry(int'(dests[k][3:0]), int'(dests[k][7:4]), 1'b0, 0));
        expect_reg(addr_phase_entry(k, 0), entries[k][0]);
      end
      write_reg(ADDR_PHASE_LEN, OUTSIDE_PHASE_LEN);
      write_reg(ADDR_PHASE_COUNT, OUTSIDE_PHASE_COUNT);
      phase_len = OUTSIDE_PHASE_LEN;
      phase_count = OUTSIDE_PHASE_COUNT;

      // The phase rule of the scoreboard stays off here, so that a flit sent under an outside entry
      // is reported with the entry that sent it.
      set_run(1'b1, 1'b0);
      wait_links(1'b1);

      // host flits, none of which may leave
      foreach (sent_cycles[k]) sent_cycles[k].delete();
      for (int i = 0; i < FLITS_EACH; i++)
        foreach (dests[k]) u_host_in.push(int'(dests[k][3:0]), int'(dests[k][7:4]));
      while (u_host_in.queued() != 0) @(posedge clk);
      repeat (CLOSED_ROUNDS * OUTSIDE_PHASE_LEN * OUTSIDE_PHASE_COUNT) @(posedge clk);
      foreach (dests[k])
        if (sent_cycles[k].size() != 0)
          fail($sformatf("%s sent %0d flits of (%0d,%0d) under an entry naming (%0d,%0d), with the destination's own entry disabled",
                         exit_name(k), sent_cycles[k].size(), dests[k][3:0], dests[k][7:4], named[k][3:0], named[k][7:4]));
      if (outstanding() != 4 * FLITS_EACH)
        fail($sformatf("%0d of %0d host flits inside before their phases open", outstanding(), 4 * FLITS_EACH));

      // destinations' own phases
      set_run(1'b0);
      wait_links(1'b0);
      foreach (dests[k]) set_entry(k, 1, entries[k][1] | 32'h100);
      foreach (sent_cycles[k]) sent_cycles[k].delete();
      set_run(1'b1);
      wait_links(1'b1);
      begin
        int waited;
        waited = 0;
        while (outstanding() != 0) begin
          @(posedge clk);
          waited++;
          if (waited > 2000) report_outstanding();
          if (waited > 2000) fail($sformatf("%0d flits still inside 2000 cycles after their phases opened", outstanding()));
        end
      end

      // Phase 0 starts as RUN is set, a few cycles before link_up rises. The window allows for those
      // cycles and the admission pipeline, and still excludes the phase 0 before and after phase 1.
      earliest = 2 * OUTSIDE_PHASE_LEN;
      latest = 0;
      foreach (dests[k]) begin
        longint first;
        longint last;
        if (sent_cycles[k].size() != FLITS_EACH)
          fail($sformatf("%s sent %0d flits once (%0d,%0d) had its phase, expected %0d", exit_name(k),
                         sent_cycles[k].size(), dests[k][3:0], dests[k][7:4], FLITS_EACH));
        first = sent_cycles[k][0] - up_rose[k];
        last = sent_cycles[k][FLITS_EACH - 1] - up_rose[k];
        if (first < OUTSIDE_PHASE_LEN - 4 || last > 2 * OUTSIDE_PHASE_LEN + 4)
          fail($sformatf("flits of (%0d,%0d) left %s %0d to %0d cycles after link_up rose, outside phase 1",
                         dests[k][3:0], dests[k][7:4], exit_name(k), first, last));
        if (first < earliest) earliest = first;
        if (last > latest) latest = last;
      end
      $display("entry outside: entries naming (%0d,%0d) (%0d,%0d) (%0d,%0d) (%0d,%0d) sent nothing, then every link sent its %0d flits %0d to %0d cycles after link_up rose",
               named[0][3:0], named[0][7:4], named[1][3:0], named[1][7:4], named[2][3:0], named[2][7:4],
               named[3][3:0], named[3][7:4], FLITS_EACH, earliest, latest);
    end
  endtask

  // clocks, the APB clock at a phase set by the seed

  initial begin
    real pclk_offset_ns;
    if (!$value$plusargs("test=%s", test)) test = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    start(32'(seed) << 24);
    pclk_offset_ns = real'($urandom_range(999)) * 0.01;
    clk = 1'b0;
    pclk = 1'b0;
    fork
      forever #(CLK_PERIOD_NS * 0.5ns) clk = ~clk;
      begin
        #(pclk_offset_ns * 1ns);
        forever #(PCLK_PERIOD_NS * 0.5ns) pclk = ~pclk;
      end
    join_none

    power_on();
    $display("test %s, seed %0d, pclk offset %0.2f ns", test, seed, pclk_offset_ns);
    case (test)
      "reset_read": case_reset_read();
      "entry_outside": case_entry_outside();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
