module local_path #(
  parameter int DESTINATIONS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic [255:0] stage_flit,
  input  logic         stage_valid,
  output logic         stage_credit,
  input  logic [5:0]   phase_index,
  input  logic         phase_start,
  input  logic         phase_last,
  input  logic         phase_closing,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_index,
  input  logic [20:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [20:0]  cfg_rdata,
  output logic         local_valid,
  output logic [255:0] local_flit,
  input  logic         local_take
);

  localparam int INDEX_WIDTH = $clog2(DESTINATIONS);

  typedef enum logic [2:0] {
    NEXT_IDLE,
    NEXT_FETCH,
    NEXT_LOOKUP,
    NEXT_DECIDE,
    NEXT_POINTER,
    NEXT_DONE
  } next_state_t;

  // enqueue side
  logic                    enqueue;
  logic [INDEX_WIDTH-1:0]  enqueue_dest;
  logic [DESTINATIONS-1:0] enqueue_select;
  logic [7:0]              enqueue_slot;
  logic                    enqueue_hold;
  logic [7:0]              enqueue_tail;
  logic                    enqueue_nonempty;
  logic                    enqueue_current;
  logic                    needs_table;
  logic                    refill;
  logic                    refill_next;

  // current phase
  logic                    phase_seen;
  logic                    running;
  logic [5:0]              phase_now;
  logic                    current_loaded;
  logic [INDEX_WIDTH-1:0]  current_dest;
  logic [8:0]              current_count;
  logic                    current_nonempty_next;
  logic                    take;
  logic                    take_pending;
  logic [INDEX_WIDTH-1:0]  take_pending_dest;
  logic                    count_lagging;
  logic                    count_empty;
  logic                    count_single;
  logic                    emptied_by_take;
  logic [7:0]              first_untaken;

  // next phase
  next_state_t            next_state;
  logic [5:0]              next_index;
  logic                    next_follows;
  logic [7:0]              next_head_slot;
  logic [5:0]              target_index;
  logic                    next_ready;
  logic                    next_owns;
  logic                    restart;
  logic                    fetch;
  // the destination field is wider than the queue index
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0]             entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [INDEX_WIDTH-1:0]  entry_dest;
  logic                    entry_in_range;
  logic                    entry_enable;
  logic                    entry_follows;
  logic                    lookup_follows;
  logic                    lookup_nonempty;
  logic [8:0]              probe_count;
  logic                    probe_nonempty;
  logic [8:0]              next_count;
  logic [8:0]              next_count_up;
  logic [8:0]              next_count_now;
  logic                    next_grew;
  logic                    next_empty;
  logic                    next_nonempty_now;
  logic                    next_single_now;
  logic                    head_read;
  logic [7:0]              head_read_slot;
  logic                    written;
  logic [5:0]              written_index;
  logic                    next_allowed;
  logic                    carry_ahead;
  logic                    change_possible;
  logic                    load_possible;

  // phase change
  logic                    switch_normal;
  logic                    immediate;
  logic                    carry;
  logic                    load;
  logic                    unload;
  logic                    leaving;
  logic                    load_grows;

  // write-back of the held head
  logic                    writeback_pending;
  logic [INDEX_WIDTH-1:0]  writeback_dest;
  logic [7:0]              writeback_slot;
  logic                    head_write;
  logic [INDEX_WIDTH-1:0]  head_write_dest;
  logic [7:0]              head_write_slot;

  // an entry whose coordinates lie beyond the queue index is treated as disabled
  queue_index #(
    .DESTINATIONS (DESTINATIONS)
  ) u_entry_index (
    .dest_x   (entry[3:0]),
    .dest_y   (entry[7:4]),
    .index    (entry_dest),
    .in_range (entry_in_range)
  );

  assign entry_enable = entry[8] & entry_in_range;

  // units
  phase_table u_phase_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .fetch         (fetch),
    .fetch_index   (target_index),
    .entry         (entry),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_index     (cfg_index),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .written       (written),
    .written_index (written_index)
  );

  queue_pointers #(
    .DESTINATIONS (DESTINATIONS)
  ) u_pointers (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .enqueue          (enqueue),
    .enqueue_select   (enqueue_select),
    .enqueue_slot     (enqueue_slot),
    .enqueue_tail     (enqueue_tail),
    .enqueue_nonempty (enqueue_nonempty),
    .take             (take_pending),
    .take_dest        (take_pending_dest),
    .current_dest     (current_dest),
    .current_count    (current_count),
    .probe_dest       (entry_dest),
    .probe_count      (probe_count),
    .probe_nonempty   (probe_nonempty),
    .head_write       (head_write),
    .head_write_dest  (head_write_dest),
    .head_write_slot  (head_write_slot),
    .head_read        (head_read),
    .head_read_dest   (entry_dest),
    .head_read_slot   (head_read_slot)
  );

  local_queue #(
    .DESTINATIONS (DESTINATIONS)
  ) u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .running          (running),
    .stage_flit       (stage_flit),
    .stage_valid      (stage_valid),
    .stage_credit     (stage_credit),
    .enqueue          (enqueue),
    .enqueue_dest     (enqueue_dest),
    .enqueue_select   (enqueue_select),
    .enqueue_slot     (enqueue_slot),
    .enqueue_hold     (enqueue_hold),
    .enqueue_tail     (enqueue_tail),
    .enqueue_nonempty (enqueue_nonempty),
    .enqueue_current  (enqueue_current),
    .load             (load),
    .carry            (carry),
    .unload           (unload),
    .load_head        (next_head_slot),
    .load_count       (next_count_now),
    .load_nonempty    (next_nonempty_now),
    .load_single      (next_single_now),
    .load_grows       (load_grows),
    .load_refill      (refill_next),
    .load_enable      (entry_enable),
    .load_budget      (entry[20:9]),
    .next_allowed     (next_allowed),
    .carry_ahead      (carry_ahead),
    .change_possible  (change_possible),
    .load_possible    (load_possible),
    .first_untaken    (first_untaken),
    .take             (take),
    .local_valid      (local_valid),
    .local_flit       (local_flit),
    .local_take       (local_take)
  );

  // phase change decisions
  // a phase whose lookup missed its start is loaded late only until the last 8
  // cycles, which the lookup of the phase after it needs
  assign next_ready = (next_state == NEXT_DONE) & (next_index == phase_index);
  assign switch_normal = phase_start & next_ready;
  assign carry = switch_normal & next_follows;
  assign immediate = !phase_start & !phase_closing & phase_seen & !current_loaded & next_ready;
  assign load = (switch_normal & !next_follows) | immediate;
  assign unload = phase_start & !next_ready;
  assign leaving = (switch_normal & !next_follows) | unload;

  // lookup results that the queue acts on before the change
  assign next_allowed = (next_state == NEXT_DONE) & !next_follows & entry_enable;
  assign carry_ahead = (next_state == NEXT_DONE) & next_follows & entry_enable;

  // where a load or an unload can happen, without the index compare of next_ready
  assign change_possible = phase_start & !next_follows;
  assign load_possible = (next_state == NEXT_DONE) & (change_possible | (phase_seen & !current_loaded & !phase_closing));

  // an enqueue to the next queue in the switch cycle counts for it, and a refill gives its head
  assign load_grows = enqueue & (enqueue_dest == entry_dest);

  // count of the next queue, taken a cycle early with that cycle's enqueue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_count <= '0;
      next_grew <= 1'b0;
      next_empty <= 1'b1;
    end else begin
      next_count <= probe_count;
      next_grew <= load_grows;
      next_empty <= !probe_nonempty;
    end
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      next_count_up[i] = next_count[i] ^ (&(next_count | ~((9'd1 << i) - 9'd1)));
    end
  end

  assign next_count_now = next_grew ? next_count_up : next_count;

  // the queue's port order cannot wait for these to be decoded from the sum
  assign next_nonempty_now = next_grew | !next_empty;
  assign next_single_now = next_grew ? next_empty : (next_count == 9'd1);

  // no local flit is offered before the first phase after a stop
  assign running = run & (phase_start | phase_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_seen <= 1'b0;
      phase_now <= '0;
    end else begin
      phase_seen <= phase_start | (phase_seen & run);
      if (phase_start) begin
        phase_now <= phase_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_loaded <= 1'b0;
      current_dest <= '0;
    end else if (load) begin
      current_loaded <= 1'b1;
      current_dest <= entry_dest;
    end else if (unload) begin
      current_loaded <= 1'b0;
    end
  end

  // a take reaches the count one cycle late, which is made up for here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_pending <= 1'b0;
      take_pending_dest <= '0;
      emptied_by_take <= 1'b0;
    end else begin
      take_pending <= take;
      take_pending_dest <= current_dest;
      emptied_by_take <= take & count_single & !(enqueue & enqueue_current);
    end
  end

  assign count_lagging = take_pending & (take_pending_dest == current_dest);
  assign count_empty = count_lagging ? (current_count == 9'd1) : (current_count == 9'd0);
  assign count_single = count_lagging ? (current_count == 9'd2) : (current_count == 9'd1);
  assign current_nonempty_next = (enqueue & enqueue_current) | (!count_empty & !(take & count_single));

  // head write-back when the current queue is handed back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_pending <= 1'b0;
      writeback_dest <= '0;
      writeback_slot <= '0;
    end else begin
      writeback_pending <= leaving & current_loaded & current_nonempty_next;
      writeback_dest <= current_dest;
      writeback_slot <= first_untaken;
    end
  end

  // pointer table port: write-back, then prefetch read, then refill
  assign enqueue_current = current_loaded & (enqueue_dest == current_dest);
  assign needs_table = !enqueue_nonempty & !enqueue_current;
  assign entry_follows = current_loaded & (entry_dest == current_dest);
  // a head read never meets a write-back, because a write-back only follows a
  // phase start, which sends the prefetch back to lookup
  assign head_read = (next_state == NEXT_DECIDE)
                   & !phase_start
                   & !lookup_follows
                   & lookup_nonempty;
  // a write-back or head read pauses every enqueue, not only a refill, to keep the
  // table lookups off the enqueue decision; nor does an enqueue go in the cycle
  // after a take empties a queue, whose count still reads 1 then
  assign enqueue_hold = writeback_pending | head_read | emptied_by_take;
  assign refill = enqueue & needs_table;
  assign next_owns = (next_state == NEXT_LOOKUP
                    | next_state == NEXT_DECIDE
                    | next_state == NEXT_POINTER
                    | next_state == NEXT_DONE)
                   & !next_follows;
  assign refill_next = refill & next_owns & (enqueue_dest == entry_dest);

  assign head_write = writeback_pending | refill;
  assign head_write_dest = writeback_pending ? writeback_dest : enqueue_dest;
  assign head_write_slot = writeback_pending ? writeback_slot : enqueue_slot;

  // next phase prefetch
  // phase_last follows the phase index by a cycle, and the phase start cycle
  // fetches nothing
  always_comb begin
    if (!phase_seen) begin
      target_index = phase_index;
    end else if (!current_loaded && !phase_closing) begin
      target_index = phase_now;
    end else if (phase_last) begin
      target_index = 6'd0;
    end else begin
      target_index = phase_now + 6'd1;
    end
  end

  // a phase that starts closed, being 8 cycles long, drops its late lookup at once
  always_comb begin
    restart = 1'b0;
    if (next_state != NEXT_IDLE) begin
      if (phase_start) begin
        restart = (next_index != phase_index) | phase_closing;
      end else begin
        restart = (next_index != target_index) | (written & written_index == next_index);
      end
    end
  end

  assign fetch = (next_state == NEXT_IDLE) & !phase_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_state <= NEXT_IDLE;
      next_index <= '0;
      next_follows <= 1'b0;
      next_head_slot <= '0;
      lookup_follows <= 1'b0;
      lookup_nonempty <= 1'b0;
    end else if (switch_normal || immediate || restart) begin
      next_state <= NEXT_IDLE;
      next_follows <= 1'b0;
    end else begin
      case (next_state)
        NEXT_IDLE: begin
          if (fetch) begin
            next_state <= NEXT_FETCH;
            next_index <= target_index;
          end
        end
        NEXT_FETCH: begin
          next_state <= NEXT_LOOKUP;
        end
        NEXT_LOOKUP: begin
          if (refill_next) begin
            next_head_slot <= enqueue_slot;
          end
          lookup_follows <= entry_follows;
          lookup_nonempty <= probe_nonempty;
          if (!phase_start) begin
            next_state <= NEXT_DECIDE;
          end
        end
        NEXT_DECIDE: begin
          if (refill_next) begin
            next_head_slot <= enqueue_slot;
          end
          if (phase_start) begin
            next_state <= NEXT_LOOKUP;
          end else if (lookup_follows) begin
            next_state <= NEXT_DONE;
            next_follows <= 1'b1;
          end else if (lookup_nonempty) begin
            next_state <= NEXT_POINTER;
          end else begin
            next_state <= NEXT_DONE;
          end
        end
        // a refill here means the queue was empty when its head was read
        NEXT_POINTER: begin
          next_state <= NEXT_DONE;
          next_head_slot <= refill_next ? enqueue_slot : head_read_slot;
        end
        NEXT_DONE: begin
          if (refill_next) begin
            next_head_slot <= enqueue_slot;
          end
        end
        default: begin
          next_state <= NEXT_IDLE;
        end
      endcase
    end
  end

endmodule
