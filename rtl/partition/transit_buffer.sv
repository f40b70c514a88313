module transit_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] arrival_flit,
  input  logic [1:0]   arrival_lane,
  input  logic         arrival_valid,
  input  logic [3:0]   lane_credit,
  output logic [255:0] spine_out_flit,
  output logic [1:0]   spine_out_lane,
  output logic         spine_out_valid,
  output logic         departure
);

  localparam int QUEUES = 4;
  localparam int SLOTS = 64;

  logic [6:0]       stored_count [QUEUES];
  logic [QUEUES-1:0] queue_empty;
  logic [5:0]       head_slot [QUEUES];
  logic [5:0]       tail_slot [QUEUES];
  logic [5:0]       second_slot [QUEUES];
  logic             second_known [QUEUES];
  logic             refill_pending;
  logic [1:0]       refill_queue;
  logic [5:0]       next_slot [SLOTS];
  logic [SLOTS-1:0] slot_free;
  logic [3:0]       lane_credits [QUEUES];
  logic [1:0]       last_grant;

  logic [QUEUES-1:0] eligible;
  logic [1:0]        candidate;
  logic [1:0]        granted_queue;
  logic              pick;
  logic              bypass;
  logic              sram_pop;
  logic              store;
  logic [5:0]        read_slot;
  logic [5:0]        refill_slot;

  logic [7:0]        group_free;
  logic [2:0]        group_lowest [8];
  logic [2:0]        free_group;
  logic [5:0]        lowest_free;
  logic              free_any;
  logic [5:0]        alloc_slot;
  logic [5:0]        spare_slot;
  logic [1:0]        reserved;
  logic              alloc_ready;
  logic              reserve;
  logic              release_pending;
  logic [5:0]        release_slot;

  logic [6:0]        remaining [QUEUES];
  logic [6:0]        count_next [QUEUES];
  logic [QUEUES-1:0] empty_next;
  logic [5:0]        head_next [QUEUES];
  logic [5:0]        tail_next [QUEUES];
  logic [5:0]        second_next [QUEUES];
  logic              known_next [QUEUES];
  logic              link_write;
  logic [5:0]        link_slot;

  logic              stage_valid;
  logic [1:0]        stage_lane;
  logic              stage_bypass;
  logic [255:0]      bypass_flit;
  logic [255:0]      read_flit;
  logic              bypass_clk;
  logic              out_clk;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (bits[b]) begin
        index = 3'(b);
      end
    end
    return index;
  endfunction

  // eligible queues, a returning credit counts at once
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      eligible[q] = (lane_credits[q] != 4'd0 || lane_credit[q])
                 && (!queue_empty[q] || (arrival_valid && arrival_lane == 2'(q)));
    end
  end

  // the straight queue first, because its egress gets transit from this
  // buffer alone, and the others in round robin after the last grant
  always_comb begin
    pick = 1'b0;
    granted_queue = 2'd0;
    candidate = 2'd0;
    for (int step = 1; step <= QUEUES; step++) begin
      candidate = last_grant + 2'(step);
      if (!pick && eligible[candidate]) begin
        pick = 1'b1;
        granted_queue = candidate;
      end
    end
    if (eligible[0]) begin
      pick = 1'b1;
      granted_queue = 2'd0;
    end
  end

  // an arrival for an empty granted queue skips the memory
  assign bypass = pick && arrival_valid && arrival_lane == granted_queue
                && queue_empty[granted_queue];
  assign sram_pop = pick && !bypass;
  assign read_slot = head_slot[granted_queue];

  // lowest free slot
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g] = |slot_free[g*8 +: 8];
      group_lowest[g] = lowest_of_eight(slot_free[g*8 +: 8]);
    end
    free_group = lowest_of_eight(group_free);
    lowest_free = {free_group, group_lowest[free_group]};
    free_any = |group_free;
  end

  // a flit beyond the credited 64 finds no slot and is dropped
  assign alloc_ready = reserved != 2'd0;
  assign store = arrival_valid && !bypass && alloc_ready;
  assign reserve = !reserved[1] && free_any;

  // second slot of the queue popped in the previous cycle
  assign refill_slot = next_slot[head_slot[refill_queue]];

  // queue pointers
  always_comb begin
    link_write = 1'b0;
    link_slot = tail_slot[arrival_lane];
    for (int q = 0; q < QUEUES; q++) begin
      logic popped;
      logic pushed;
      popped = sram_pop && granted_queue == 2'(q);
      pushed = store && arrival_lane == 2'(q);
      remaining[q] = stored_count[q] - {6'd0, popped};
      count_next[q] = remaining[q] + {6'd0, pushed};
      empty_next[q] = !pushed && (queue_empty[q] || (popped && stored_count[q] == 7'd1));

      head_next[q] = head_slot[q];
      if (popped) begin
        head_next[q] = second_known[q] ? second_slot[q] : refill_slot;
      end
      if (pushed && remaining[q] == 7'd0) begin
        head_next[q] = alloc_slot;
      end

      tail_next[q] = pushed ? alloc_slot : tail_slot[q];

      second_next[q] = second_slot[q];
      known_next[q] = second_known[q];
      if (refill_pending && refill_queue == 2'(q)) begin
        second_next[q] = refill_slot;
        known_next[q] = 1'b1;
      end
      if (popped) begin
        known_next[q] = 1'b0;
      end
      if (pushed && remaining[q] == 7'd1) begin
        second_next[q] = alloc_slot;
        known_next[q] = 1'b1;
      end

      if (pushed && remaining[q] != 7'd0) begin
        link_write = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        stored_count[q] <= 7'd0;
        queue_empty[q] <= 1'b1;
        head_slot[q] <= 6'd0;
        tail_slot[q] <= 6'd0;
        second_slot[q] <= 6'd0;
        second_known[q] <= 1'b0;
      end
      refill_pending <= 1'b0;
      refill_queue <= 2'd0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        stored_count[q] <= count_next[q];
        queue_empty[q] <= empty_next[q];
        head_slot[q] <= head_next[q];
        tail_slot[q] <= tail_next[q];
        second_slot[q] <= second_next[q];
        second_known[q] <= known_next[q];
      end
      refill_pending <= sram_pop && remaining[granted_queue] >= 7'd2;
      refill_queue <= granted_queue;
    end
  end

  // slot links
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (link_write && link_slot == 6'(s)) begin
        next_slot[s] <= alloc_slot;
      end
    end
  end

  // free slots
  // up to two slots are reserved ahead of use from registered state alone, so
  // the arbiter never reaches the 64 map bits, and a read slot returns to the
  // map two cycles after its read, well inside the credit loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '1;
      alloc_slot <= 6'd0;
      spare_slot <= 6'd0;
      reserved <= 2'd0;
      release_pending <= 1'b0;
      release_slot <= 6'd0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (reserve && lowest_free == 6'(s)) begin
          slot_free[s] <= 1'b0;
        end else if (release_pending && release_slot == 6'(s)) begin
          slot_free[s] <= 1'b1;
        end
      end
      if (store) begin
        alloc_slot <= reserved[1] ? spare_slot : lowest_free;
      end else if (reserved == 2'd0) begin
        alloc_slot <= lowest_free;
      end
      if (!store && reserved == 2'd1) begin
        spare_slot <= lowest_free;
      end
      reserved <= reserved - 2'(store) + 2'(reserve);
      release_pending <= sram_pop;
      release_slot <= read_slot;
    end
  end

  // lane credits and arbitration pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credits[0] <= 4'd8;
      lane_credits[1] <= 4'd4;
      lane_credits[2] <= 4'd4;
      lane_credits[3] <= 4'd6;
      last_grant <= 2'd3;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        lane_credits[q] <= lane_credits[q] - {3'd0, pick && granted_queue == 2'(q)}
                         + {3'd0, lane_credit[q]};
      end
      if (pick) begin
        last_grant <= granted_queue;
      end
    end
  end

  // flit memory, one 64-bit word per macro
  for (genvar w = 0; w < 4; w++) begin : g_word
    sram_64x64_2p u_memory (
      .clk           (clk),
      .read_enable   (sram_pop),
      .read_address  (read_slot),
      .read_data     (read_flit[w*64 +: 64]),
      .write_enable  (store),
      .write_address (alloc_slot),
      .write_data    (arrival_flit[w*64 +: 64])
    );
  end

  // head stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_lane <= 2'd0;
      stage_bypass <= 1'b0;
    end else begin
      stage_valid <= pick;
      stage_lane <= granted_queue;
      stage_bypass <= bypass;
    end
  end

  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_flit <= arrival_flit;
  end

  // spine output register
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    spine_out_flit <= stage_bypass ? bypass_flit : read_flit;
  end

  assign departure = stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_out_valid <= 1'b0;
      spine_out_lane <= 2'd0;
    end else begin
      spine_out_valid <= stage_valid;
      spine_out_lane <= stage_lane;
    end
  end

endmodule
