module tb_queue_index;

  localparam int FIRST_COUNT = 32;
  localparam int LAST_COUNT = 128;
  localparam int COUNTS = LAST_COUNT - FIRST_COUNT + 1;
  localparam int CYCLE_LIMIT = 20000;

  localparam logic [3:0] WORD_CTRL = 4'd1;
  localparam logic [3:0] WORD_NODE = 4'd2;

  string test;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  // results per queue count, each written by its own block
  bit done[COUNTS];
  int failures[COUNTS];
  string first_failure[COUNTS];
  int pairs_checked[COUNTS];
  int writes_checked[COUNTS];
  int tori_checked[COUNTS];

  // queue rule, from the count alone
  function automatic int index_bits(int count);
    int bits;
    bits = 0;
    while ((1 << bits) < count) bits++;
    return bits;
  endfunction

  function automatic int columns(int count);
    return 1 << ((index_bits(count) + 1) / 2);
  endfunction

  function automatic int row_span(int count);
    return 1 << (index_bits(count) - (index_bits(count) + 1) / 2);
  endfunction

  function automatic bit has_queue(int count, int x, int y);
    return x < columns(count) && y < row_span(count) && y * columns(count) + x < count;
  endfunction

  function automatic bit size_accepted(int count, int size_x, int size_y);
    int most_x;
    int most_y;
    most_x = (columns(count) < 8) ? columns(count) : 8;
    most_y = (count / columns(count) < 8) ? count / columns(count) : 8;
    return size_x >= 1 && size_x <= most_x && size_y >= 1 && size_y <= most_y;
  endfunction

  for (genvar g = 0; g < COUNTS; g++) begin : g_count
    localparam int COUNT = FIRST_COUNT + g;
    localparam int WIDTH = $clog2(COUNT);

    logic [3:0]       dest_x;
    logic [3:0]       dest_y;
    logic [WIDTH-1:0] index;
    logic             in_range;
    logic             access_valid;
    logic             access_write;
    logic [3:0]       access_word;
    logic [15:0]      access_wdata;
    logic [31:0]      access_rdata;
    logic             access_error;
    logic             run;
    logic [3:0]       node_x;
    logic [3:0]       node_y;
    logic [3:0]       size_x;
    logic [3:0]       size_y;
    logic [15:0]      phase_length;
    logic [6:0]       phase_count;

    queue_index #(
      .DESTINATIONS (COUNT)
    ) u_index (
      .dest_x   (dest_x),
      .dest_y   (dest_y),
      .index    (index),
      .in_range (in_range)
    );

    core_registers #(
      .DESTINATIONS (COUNT)
    ) u_registers (
      .clk           (clk),
      .rst_n         (rst_n),
      .access_valid  (access_valid),
      .access_write  (access_write),
      .access_word   (access_word),
      .access_wdata  (access_wdata),
      .access_rdata  (access_rdata),
      .access_error  (access_error),
      .link_up       (4'd0),
      .link_peer_up  (4'd0),
      .phase_index   (6'd0),
      .self_drops    (2'd0),
      .outside_drops (2'd0),
      .run           (run),
      .node_x        (node_x),
      .node_y        (node_y),
      .size_x        (size_x),
      .size_y        (size_y),
      .phase_length  (phase_length),
      .phase_count   (phase_count)
    );

    function automatic void fail(string reason);
      if (failures[g] == 0) first_failure[g] = $sformatf("%0d queues: %s", COUNT, reason);
      failures[g]++;
    endfunction

    // one access, driven from a falling edge, with its result sampled ahead of the rising edge
    task automatic access(bit write, logic [3:0] word, logic [15:0] data, output logic error,
                          output logic [31:0] rdata);
      @(negedge clk);
      access_valid = 1'b1;
      access_write = write;
      access_word = word;
      access_wdata = data;
      #0.5;
      error = access_error;
      rdata = access_rdata;
    endtask

    task automatic idle();
      @(negedge clk);
      access_valid = 1'b0;
      access_write = 1'b0;
    endtask

    // every coordinate pair
    task automatic check_index();
      bit expected;
      for (int y = 0; y < 16; y++) for (int x = 0; x < 16; x++) begin
        dest_x = 4'(x);
        dest_y = 4'(y);
        #0.01;
        pairs_checked[g]++;
        expected = has_queue(COUNT, x, y);
        if (in_range !== expected)
          fail($sformatf("(%0d,%0d) gives in_range %b, %b expected", x, y, in_range, expected));
        else if (expected && index !== WIDTH'(y * columns(COUNT) + x))
          fail($sformatf("(%0d,%0d) gives index %0d, %0d expected", x, y, index, y * columns(COUNT) + x));
      end
    endtask

    // every size pair, with RUN clear and then set
    task automatic check_node();
      logic error;
      logic [31:0] rdata;
      logic [15:0] data;
      logic [15:0] held;
      bit refused;
      held = 16'd0;
      for (int running = 0; running < 2; running++) begin
        access(1'b1, WORD_CTRL, 16'(running), error, rdata);
        if (error !== 1'b0) fail($sformatf("CTRL write of RUN %0d refused", running));
        for (int sy = 0; sy < 16; sy++) for (int sx = 0; sx < 16; sx++) begin
          data = {4'(sy), 4'(sx), 4'($urandom), 4'($urandom)};
          refused = running || !size_accepted(COUNT, sx, sy);
          access(1'b1, WORD_NODE, data, error, rdata);
          writes_checked[g]++;
          if (error !== refused)
            fail($sformatf("NODE write of %0d x %0d with RUN %0d gives access_error %b, %b expected", sx, sy, running,
                           error, refused));
          if (!refused) held = data;
          access(1'b0, WORD_NODE, 16'd0, error, rdata);
          if (rdata[15:0] !== held)
            fail($sformatf("NODE reads %h after a write of %0d x %0d with RUN %0d, %h expected", rdata[15:0], sx, sy,
                           running, held));
        end
      end
      access(1'b1, WORD_CTRL, 16'd0, error, rdata);
      idle();
    endtask

    // every destination of every torus that NODE takes
    task automatic check_torus();
      logic error;
      logic [31:0] rdata;
      bit used[128];
      for (int sy = 0; sy < 16; sy++) for (int sx = 0; sx < 16; sx++) begin
        access(1'b1, WORD_NODE, {4'(sy), 4'(sx), 8'd0}, error, rdata);
        if (error !== 1'b0) continue;
        access(1'b0, WORD_NODE, 16'd0, error, rdata);
        if (rdata[15:8] !== {4'(sy), 4'(sx)}) begin
          fail($sformatf("NODE write of %0d x %0d not refused but reads %h", sx, sy, rdata[15:0]));
          continue;
        end
        tori_checked[g]++;
        foreach (used[i]) used[i] = 1'b0;
        for (int y = 0; y < sy; y++) for (int x = 0; x < sx; x++) begin
          dest_x = 4'(x);
          dest_y = 4'(y);
          #0.01;
          if (in_range !== 1'b1) begin
            fail($sformatf("(%0d,%0d) of an accepted %0d x %0d torus has no queue", x, y, sx, sy));
          end else if ($isunknown(index)) begin
            fail($sformatf("(%0d,%0d) of an accepted %0d x %0d torus gives index %b", x, y, sx, sy, index));
          end else if (used[index]) begin
            fail($sformatf("(%0d,%0d) of an accepted %0d x %0d torus shares index %0d", x, y, sx, sy, index));
          end else begin
            used[index] = 1'b1;
          end
        end
      end
      idle();
      if (tori_checked[g] == 0) fail("NODE takes no torus");
    endtask

    initial begin
      access_valid = 1'b0;
      access_write = 1'b0;
      access_word = '0;
      access_wdata = '0;
      dest_x = '0;
      dest_y = '0;
      wait (rst_n === 1'b1);
      case (test)
        "index": check_index();
        "node": check_node();
        "torus": check_torus();
        default: begin
          check_index();
          check_node();
          check_torus();
        end
      endcase
      done[g] = 1'b1;
    end
  end

  function automatic bit all_done();
    foreach (done[g]) if (!done[g]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int cycles;
    int failed_counts;
    string first;
    if (!$value$plusargs("test=%s", test)) test = "all";
    if (!(test inside {"all", "index", "node", "torus"})) begin
      $display("BENCH FAIL unknown test %s", test);
      $finish;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    cycles = 0;
    while (!all_done() && cycles < CYCLE_LIMIT) begin
      @(posedge clk);
      cycles++;
    end

    failed_counts = 0;
    first = "";
    foreach (failures[g]) if (failures[g] > 0) begin
      $display("COUNT FAIL %s (%0d failures)", first_failure[g], failures[g]);
      if (failed_counts == 0) first = first_failure[g];
      failed_counts++;
    end
    $display("FIGURE test %s, queue counts %0d to %0d", test, FIRST_COUNT, LAST_COUNT);
    $display("FIGURE pairs %0d node writes %0d tori %0d", pairs_checked.sum(), writes_checked.sum(), tori_checked.sum());
    $display("FIGURE cycles %0d", cycles);
    if (!all_done()) begin
      $display("BENCH FAIL no verdict from every queue count in %0d cycles", CYCLE_LIMIT);
    end else if (failed_counts > 0) begin
      $display("BENCH FAIL %s, and %0d queue counts failed", first, failed_counts);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
