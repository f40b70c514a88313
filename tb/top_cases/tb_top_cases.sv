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
  flit_t sent_flits[4][$];
  longint up_rose[4];
  logic [3:0] link_up_before = '0;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (tx_valid[k] && tx_ready[k]) begin
        sent_cycles[k].push_back(cycle);
        sent_flits[k].push_back(tx_flit[k]);
      end
      if (link_up[k] && !link_up_before[k]) up_rose[k] = cycle;
    end
    link_up_before <= link_up;
  end

  function automatic void clear_sent();
    foreach (sent_cycles[k]) begin
      sent_cycles[k].delete();
      sent_flits[k].delete();
    end
  endfunction

  // phase starts of the sequencer, and each new value of the core's PHASE_COUNT register
  longint phase_cycles[$];
  int phase_numbers[$];
  longint count_cycles[$];
  int count_values[$];
  logic [6:0] count_before;

  always @(posedge clk) begin
    if (dut.phase_start === 1'b1) begin
      phase_cycles.push_back(cycle);
      phase_numbers.push_back(int'(dut.phase_index));
    end
    if (dut.u_core_registers.phase_count !== count_before) begin
      count_cycles.push_back(cycle);
      count_values.push_back(int'(dut.u_core_registers.phase_count));
    end
    count_before = dut.u_core_registers.phase_count;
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
      clear_sent();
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
      clear_sent();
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

  // phase cases: node (2,5) of an 8 x 8 torus, whose xp link serves (3,5) and (4,5) in alternate phases

  localparam logic [15:0] PHASE_NODE = 16'h8852;
  localparam int SHORT_PHASE_COUNT = 5;
  localparam int SHORT_FLITS_EACH = 125;
  localparam int WATCHED_PHASES = 8;
  localparam int UNLIMITED_LEAST = 7;
  localparam int STORED_COUNT_FIRST = 2;
  localparam int STORED_COUNT_LAST = 9;
  localparam int STORED_FLITS_BUDGET = 80;
  localparam int STORED_FLITS_UNLIMITED = 125;
  localparam int DRAIN_LIMIT = 20000;

  // A flit admitted in the first admission cycle of a phase is shown at the xp pins 4 cycles after the
  // top's phase_start, one of them in the partition's own phase_start register. Each phase is judged on
  // the flits shown from then until PHASE_LEN cycles later.
  localparam int FIRST_SHOWN = 4;

  function automatic logic [7:0] alternate_dest(int phase);
    return phase % 2 == 0 ? coordinates(3, 5) : coordinates(4, 5);
  endfunction

  task automatic set_node();
    node_t here;
    here = node_t'(PHASE_NODE);
    write_reg(ADDR_NODE, 32'(here));
    node = here;
    u_host_in.source = here;
  endtask

  task automatic set_length(int length);
    write_reg(ADDR_PHASE_LEN, length);
    phase_len = length;
  endtask

  // The scoreboard takes each entry before it is written, because flits can leave under it before the
  // write completes.
  task automatic set_alternate_entries(int count, bit enable, int budget);
    logic [7:0] dest;
    for (int p = 0; p < count; p++) begin
      dest = alternate_dest(p);
      entries[LINK_XP][p] = phase_entry(int'(dest[3:0]), int'(dest[7:4]), enable, budget);
      set_entry(LINK_XP, p, entries[LINK_XP][p]);
    end
  endtask

  task automatic core_restart();
    core_reset_fall();
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    core_reset_rise();
    repeat (RESET_GRACE + 4) @(posedge clk);
    repeat (4) @(posedge pclk);
  endtask

  // host flits one a beat, alternating between the two destinations, which must all wait in the xp store
  task automatic store_flits(int each);
    u_host_in.pair_pct = 0;
    for (int i = 0; i < each; i++) begin
      u_host_in.push(3, 5);
      u_host_in.push(4, 5);
    end
    while (u_host_in.queued() != 0) @(posedge clk);
    while (cycle < u_host_in.last_beat + 50) @(posedge clk);
    if (sent_cycles[LINK_XP].size() != 0)
      fail($sformatf("xp sent %0d flits while every entry was disabled", sent_cycles[LINK_XP].size()));
    if (outstanding() != 2 * each)
      fail($sformatf("%0d of %0d host flits inside before their phases open", outstanding(), 2 * each));
  endtask

  bit feeding;

  task automatic drain(int total);
    int waited;
    waited = 0;
    while (outstanding() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        report_outstanding();
        fail($sformatf("%0d flits still inside %0d cycles after the watch", outstanding(), DRAIN_LIMIT));
      end
    end
    if (sent_cycles[LINK_XP].size() != total)
      fail($sformatf("xp sent %0d flits, expected %0d", sent_cycles[LINK_XP].size(), total));
  endtask

  // keeps `level` flits of each destination inside, so that no queue runs dry
  task automatic feed(int level);
    int seen;
    int held[2];
    logic [7:0] dest;
    seen = sent_flits[LINK_XP].size();
    held = '{0, 0};
    foreach (expected[id])
      foreach (held[d]) if (expected[id].flit[7:0] == alternate_dest(d)) held[d]++;
    while (feeding) begin
      for (; seen < sent_flits[LINK_XP].size(); seen++)
        foreach (held[d]) if (sent_flits[LINK_XP][seen][7:0] == alternate_dest(d)) held[d]--;
      foreach (held[d]) begin
        dest = alternate_dest(d);
        if (held[d] < level && u_host_in.queued() < 2) begin
          u_host_in.push(int'(dest[3:0]), int'(dest[7:4]));
          held[d]++;
        end
      end
      @(posedge clk);
    end
  endtask

  // waits until every flit of logged phase p can have been shown
  task automatic wait_phase_shown(int p);
    while (phase_cycles.size() <= p + 1) @(posedge clk);
    repeat (FIRST_SHOWN) @(posedge clk);
  endtask

  function automatic int phase_at(longint at);
    for (int p = phase_cycles.size() - 1; p >= 0; p--)
      if (phase_cycles[p] <= at) return p;
    return -1;
  endfunction

  // local flits that xp showed for logged phase p, each of which must be for the phase's own destination
  function automatic int phase_flits(int p, int length, output string shown);
    logic [31:0] entry;
    longint offset;
    flit_t flit;
    int count;
    entry = entries[LINK_XP][phase_numbers[p]];
    count = 0;
    shown = "";
    for (int i = 0; i < sent_cycles[LINK_XP].size(); i++) begin
      offset = sent_cycles[LINK_XP][i] - phase_cycles[p];
      flit = sent_flits[LINK_XP][i];
      if (offset >= FIRST_SHOWN && offset < FIRST_SHOWN + length) begin
        if (flit[11:8] != node.x || flit[15:12] != node.y)
          fail($sformatf("xp sent flit %0d from (%0d,%0d), which is not a local flit", flit_id(flit), flit[11:8],
                         flit[15:12]));
        if (flit[7:0] != entry[7:0])
          fail($sformatf("xp sent a flit to (%0d,%0d) %0d cycles after the start of phase %0d, whose entry names (%0d,%0d)",
                         flit_dest_x(flit), flit_dest_y(flit), offset, phase_numbers[p], entry[3:0], entry[7:4]));
        count++;
        shown = {shown, $sformatf(" %0d", offset)};
      end
    end
    return count;
  endfunction

  // cycles in which a phase's flits are shown when sent back to back from its first admission cycle
  function automatic string on_time(int budget);
    string cycles;
    cycles = "";
    for (int i = 0; i < budget; i++) cycles = {cycles, $sformatf(" %0d", FIRST_SHOWN + i)};
    return cycles;
  endfunction

  // A phase with a budget must send exactly that many on time, and a phase without one at least
  // UNLIMITED_LEAST.
  function automatic int expect_phase(int p, int length, string name);
    int budget;
    int count;
    string shown;
    string wanted;
    string seen;
    budget = int'(entries[LINK_XP][phase_numbers[p]][20:9]);
    count = phase_flits(p, length, shown);
    wanted = on_time(budget);
    seen = count == 0 ? "no local flit on xp" : $sformatf("%0d local flit%s on xp, in cycles%s after its start", count,
                                                        count == 1 ? "" : "s", shown);
    if (budget == 0 && count < UNLIMITED_LEAST)
      fail($sformatf("%s: phase %0d from cycle %0d, without a budget, sent %s, expected at least %0d", name,
                     phase_numbers[p], phase_cycles[p], seen, UNLIMITED_LEAST));
    if (budget != 0 && shown != wanted)
      fail($sformatf("%s: phase %0d from cycle %0d sent %s, expected %0d in cycles %0d to %0d", name,
                     phase_numbers[p], phase_cycles[p], seen, budget, FIRST_SHOWN, FIRST_SHOWN + budget - 1));
    return count;
  endfunction

  // short_phases: entries enabled while running, with every flit already stored

  task automatic case_short_phases(int length, int budget);
    longint written;
    int first;
    int total;
    string counts;

    set_node();
    set_length(length);
    write_reg(ADDR_PHASE_COUNT, SHORT_PHASE_COUNT);
    phase_count = SHORT_PHASE_COUNT;
    set_alternate_entries(SHORT_PHASE_COUNT, 1'b0, budget);
    set_run(1'b1);
    wait_links(1'b1);
    clear_sent();
    store_flits(SHORT_FLITS_EACH);

    // Without a budget the stored flits would run out before the watch, so they are topped up until the
    // last write.
    if (budget == 0) begin
      feeding = 1'b1;
      fork
        feed(SHORT_FLITS_EACH);
      join_none
    end
    set_alternate_entries(SHORT_PHASE_COUNT, 1'b1, budget);
    feeding = 1'b0;
    written = cycle;

    // watch from one round after the last write
    while (cycle < written + length * SHORT_PHASE_COUNT) @(posedge clk);
    first = phase_cycles.size();
    wait_phase_shown(first + WATCHED_PHASES - 1);
    counts = "";
    for (int p = first; p < first + WATCHED_PHASES; p++)
      counts = {counts, $sformatf(" %0d", expect_phase(p, length, "short phases"))};
    $display("short phases: %0d phases of %0d cycles with budget %0d from cycle %0d sent%s local flits on xp",
             WATCHED_PHASES, length, budget, phase_cycles[first], counts);

    while (u_host_in.queued() != 0) @(posedge clk);
    total = sent_cycles[LINK_XP].size() + outstanding();
    drain(total);
    $display("short phases: all %0d flits arrived at the xp neighbour", total);
  endtask

  // stored_start: RUN set again with both queues full, at every count from 2 to 9 from a core reset

  task automatic case_stored_start(int budget);
    int each;
    int first;
    int shown_count;
    string shown;
    string round_one;
    string later;

    each = budget == 0 ? STORED_FLITS_UNLIMITED : STORED_FLITS_BUDGET;
    for (int count = STORED_COUNT_FIRST; count <= STORED_COUNT_LAST; count++) begin
      if (count > STORED_COUNT_FIRST) core_restart();

      // The flits are stored under disabled entries and phases of the reset length and count, so that
      // the phase index cannot wrap before the run under test.
      set_node();
      first = phase_cycles.size();
      set_run(1'b1);
      wait_links(1'b1);
      clear_sent();
      store_flits(each);
      for (int p = first + 1; p < phase_cycles.size(); p++)
        if (phase_numbers[p] == 0) fail("testbench: the phase index wrapped while the flits were stored");

      // phases and entries written while stopped
      set_run(1'b0);
      wait_links(1'b0);
      set_length(PHASE_LEN_MIN);
      write_reg(ADDR_PHASE_COUNT, count);
      phase_count = count;
      set_alternate_entries(count, 1'b1, budget);
      first = phase_cycles.size();
      set_run(1'b1);

      wait_phase_shown(first + 3 * count - 1);
      for (int p = first; p < first + 3 * count; p++)
        if (phase_numbers[p] != (p - first) % count)
          fail($sformatf("testbench: phase %0d of the run is phase %0d, expected %0d", p - first, phase_numbers[p],
                         (p - first) % count));
      round_one = "";
      for (int p = first; p < first + count; p++) begin
        shown_count = phase_flits(p, PHASE_LEN_MIN, shown);
        round_one = {round_one, $sformatf(" %0d", shown_count)};
      end
      later = "";
      for (int p = first + count; p < first + 3 * count; p++)
        later = {later, $sformatf(" %0d", expect_phase(p, PHASE_LEN_MIN, $sformatf("stored start, %0d phases", count)))};
      $display("stored start: %0d phases with budget %0d sent%s local flits on xp in the first round and%s in the next two",
               count, budget, round_one, later);

      drain(2 * each);
    end
  endtask

  // count_change: PHASE_COUNT written from 5 to 3 while running, early in a phase, and in the sweep at every
  // cycle of phase 2 and back again

  localparam int CHANGE_PHASE_LEN = 60;
  localparam int CHANGE_COUNT_BEFORE = 5;
  localparam int CHANGE_COUNT_AFTER = 3;
  localparam int CHANGE_BUDGET = 4;
  localparam int CHANGE_PHASE = 2;
  localparam int CHANGE_LANDING = 16;
  localparam int CHANGE_MARGIN = 10;
  localparam int CHANGE_ROUNDS = 2;
  localparam int FEED_LEVEL = 24;
  localparam int SWEEP_WRITE_LIMIT = 400;

  // The latency of a write from its request to the core register depends on where the request falls
  // within the clk cycle, so it is kept for each such position, in picoseconds.
  int latency_at[longint];
  int latency_low;
  int latency_high;

  function automatic longint clk_position();
    return longint'($realtime / 1ps) % longint'(CLK_PERIOD_NS * 1000.0);
  endfunction

  // PHASE_COUNT written with the request raised now, which gives the cycle in which the core took it
  task automatic write_count(int count, output longint landed);
    longint raised;
    longint position;
    int seen;
    seen = count_cycles.size();
    raised = cycle;
    position = clk_position();
    write_reg(ADDR_PHASE_COUNT, count);
    if (count_cycles.size() == seen || count_values[count_cycles.size() - 1] != count)
      fail($sformatf("testbench: PHASE_COUNT write of %0d did not reach the core register", count));
    landed = count_cycles[count_cycles.size() - 1];
    latency_at[position] = int'(landed - raised);
    if (latency_at.num() == 1 || latency_at[position] < latency_low) latency_low = latency_at[position];
    if (latency_at.num() == 1 || latency_at[position] > latency_high) latency_high = latency_at[position];
    phase_count = count;
  endtask

  function automatic void predict_phase(longint at, output int index, output int offset);
    longint since;
    since = at - phase_cycles[$];
    index = int'((longint'(phase_numbers[$]) + since / CHANGE_PHASE_LEN) % phase_count);
    offset = int'(since % CHANGE_PHASE_LEN);
  endfunction

  // The write is raised on the first falling pclk edge from which it can reach the core in a wanted cycle
  // of phase CHANGE_PHASE. From a position not yet seen every latency seen so far is tried, so that no
  // landing cycle stays out of reach behind a wrong guess.
  task automatic aimed_count_write(int count, bit wanted[CHANGE_PHASE_LEN], output longint landed);
    int index;
    int offset;
    int low;
    int high;
    bit found;
    do begin
      @(negedge pclk);
      low = latency_at.exists(clk_position()) ? latency_at[clk_position()] : latency_low;
      high = latency_at.exists(clk_position()) ? latency_at[clk_position()] : latency_high;
      found = 1'b0;
      for (int latency = low; latency <= high; latency++) begin
        predict_phase(cycle + latency, index, offset);
        if (index == CHANGE_PHASE && wanted[offset]) found = 1'b1;
      end
    end while (!found);
    write_count(count, landed);
  endtask

  task automatic case_count_change(bit sweep);
    longint landed;
    int first;
    int watch;
    int last;
    int landed_phase;
    int landed_offset;
    int left;
    bit wanted[CHANGE_PHASE_LEN];
    int exempt[int];
    int after_count[3];
    int after_first[3];
    int after_last[3];
    int outcome;
    string outcomes;

    set_node();
    set_length(CHANGE_PHASE_LEN);
    @(negedge pclk);
    write_count(CHANGE_COUNT_BEFORE, landed);
    set_alternate_entries(CHANGE_COUNT_BEFORE, 1'b1, CHANGE_BUDGET);

    // The phase rule of the scoreboard stays off, since the count changes while running. Every phase is
    // judged here instead.
    first = phase_cycles.size();
    set_run(1'b1, 1'b0);
    wait_links(1'b1);
    clear_sent();
    u_host_in.pair_pct = 0;
    feeding = 1'b1;
    fork
      feed(FEED_LEVEL);
    join_none

    // The watch starts after the first wrap, once both queues are filled.
    watch = first + CHANGE_COUNT_BEFORE + 1;
    while (phase_cycles.size() <= watch) @(posedge clk);

    if (!sweep) begin
      foreach (wanted[o]) wanted[o] = o >= CHANGE_LANDING;
      aimed_count_write(CHANGE_COUNT_AFTER, wanted, landed);
      landed_phase = phase_at(landed);
      landed_offset = int'(landed - phase_cycles[landed_phase]);
      wait_phase_shown(landed_phase);
      left = int'(phase_cycles[landed_phase + 1] - landed);
      if (left < CHANGE_MARGIN)
        fail($sformatf("testbench: PHASE_COUNT reached the core %0d cycles before the end of phase %0d, fewer than %0d",
                       left, phase_numbers[landed_phase], CHANGE_MARGIN));
      last = landed_phase + 1 + CHANGE_ROUNDS * CHANGE_COUNT_AFTER;
      $display("count change: PHASE_COUNT %0d reached the core in cycle %0d of phase %0d, %0d cycles before its end",
               CHANGE_COUNT_AFTER, landed_offset, phase_numbers[landed_phase], left);
    end else begin
      bit covered[2][CHANGE_PHASE_LEN];
      int after[2];
      int direction;
      int writes;
      int missing;
      after = '{CHANGE_COUNT_AFTER, CHANGE_COUNT_BEFORE};
      writes = 0;
      do begin
        direction = writes % 2;
        missing = 0;
        foreach (wanted[o]) begin
          wanted[o] = !covered[direction][o];
          if (wanted[o]) missing++;
        end
        if (missing == 0) foreach (wanted[o]) wanted[o] = 1'b1;
        aimed_count_write(after[direction], wanted, landed);
        landed_phase = phase_at(landed);
        if (phase_numbers[landed_phase] == CHANGE_PHASE)
          covered[direction][landed - phase_cycles[landed_phase]] = 1'b1;
        exempt[landed_phase + 1] = int'(landed - phase_cycles[landed_phase]);
        last = landed_phase + 1 + after[direction];
        while (phase_cycles.size() <= landed_phase + 1) @(posedge clk);
        writes++;
        missing = 0;
        foreach (covered[d, o]) if (!covered[d][o]) missing++;
      end while (missing != 0 && writes < SWEEP_WRITE_LIMIT);
      if (missing != 0)
        fail($sformatf("testbench: %0d writes of PHASE_COUNT left %0d of the %0d landing cycles untried", writes,
                       missing, 2 * CHANGE_PHASE_LEN));
      $display("count sweep: %0d writes of PHASE_COUNT reached the core in every cycle of phase %0d, from %0d to %0d and back",
               writes, CHANGE_PHASE, CHANGE_COUNT_BEFORE, CHANGE_COUNT_AFTER);
    end

    // every watched phase, but the one after each landing in the sweep
    // outcomes of the phase after a landing: on time, late or short
    wait_phase_shown(last);
    after_count = '{0, 0, 0};
    after_first = '{CHANGE_PHASE_LEN, CHANGE_PHASE_LEN, CHANGE_PHASE_LEN};
    after_last = '{-1, -1, -1};
    for (int p = watch; p <= last; p++) begin
      string shown;
      int shown_count;
      if (exempt.exists(p)) begin
        shown_count = phase_flits(p, CHANGE_PHASE_LEN, shown);
        if (shown_count > CHANGE_BUDGET)
          fail($sformatf("phase %0d from cycle %0d sent %0d local flits on xp, over its budget of %0d", phase_numbers[p],
                         phase_cycles[p], shown_count, CHANGE_BUDGET));
        outcome = shown_count < CHANGE_BUDGET ? 2 : shown == on_time(CHANGE_BUDGET) ? 0 : 1;
        after_count[outcome]++;
        if (exempt[p] < after_first[outcome]) after_first[outcome] = exempt[p];
        if (exempt[p] > after_last[outcome]) after_last[outcome] = exempt[p];
      end else begin
        void'(expect_phase(p, CHANGE_PHASE_LEN, sweep ? "count sweep" : "count change"));
      end
    end
    if (sweep) begin
      outcomes = "";
      foreach (after_count[k])
        if (after_count[k] != 0)
          outcomes = {outcomes, $sformatf(", %s after %0d landings in cycles %0d to %0d of their phase", k == 0 ? "on time" :
                                          k == 1 ? "late" : "short", after_count[k], after_first[k], after_last[k])};
      $display("count sweep: the phase after a landing sent its local flits%s", outcomes);
    end
    $display("%s: %0d phases from cycle %0d sent their %0d local flits in cycles %0d to %0d after their start",
             sweep ? "count sweep" : "count change", last - watch + 1 - exempt.num(), phase_cycles[watch], CHANGE_BUDGET,
             FIRST_SHOWN, FIRST_SHOWN + CHANGE_BUDGET - 1);

    feeding = 1'b0;
    while (u_host_in.queued() != 0) @(posedge clk);
    drain(sent_cycles[LINK_XP].size() + outstanding());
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
      "short_phases": case_short_phases(PHASE_LEN_MIN, 4);
      "short_phases_unlimited": case_short_phases(PHASE_LEN_MIN, 0);
      "short_phases_nine": case_short_phases(PHASE_LEN_MIN + 1, 4);
      "stored_start": case_stored_start(4);
      "stored_start_unlimited": case_stored_start(0);
      "count_change": case_count_change(1'b0);
      "count_sweep": case_count_change(1'b1);
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
