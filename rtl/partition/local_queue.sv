module local_queue #(
  parameter int DESTINATIONS = 64
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            running,
  input  logic [255:0]                    stage_flit,
  input  logic                            stage_valid,
  output logic                            stage_credit,
  output logic                            enqueue,
  output logic [$clog2(DESTINATIONS)-1:0] enqueue_dest,
  output logic [DESTINATIONS-1:0]         enqueue_select,
  output logic [7:0]                      enqueue_slot,
  input  logic                            enqueue_hold,
  input  logic [7:0]                      enqueue_tail,
  input  logic                            enqueue_nonempty,
  input  logic                            enqueue_current,
  input  logic                            load,
  input  logic                            carry,
  input  logic                            unload,
  input  logic [7:0]                      load_head,
  input  logic [8:0]                      load_count,
  input  logic                            load_nonempty,
  input  logic                            load_single,
  input  logic                            load_grows,
  input  logic                            load_refill,
  input  logic                            load_enable,
  input  logic [11:0]                     load_budget,
  input  logic                            next_allowed,
  input  logic                            carry_ahead,
  input  logic                            change_possible,
  input  logic                            load_possible,
  output logic [7:0]                      first_untaken,
  output logic                            take,
  output logic                            local_valid,
  output logic [255:0]                    local_flit,
  input  logic                            local_take
);

  logic         staged;
  logic [255:0] staged_flit;
  logic         spare_valid;
  logic         enqueue_here;

  logic         head_valid;
  logic [7:0]   head_slot;
  logic         second_valid;
  logic [7:0]   second_slot;
  logic [255:0] second_flit;
  logic         head_from_second;
  logic         arriving;
  logic [7:0]   arriving_slot;
  logic [7:0]   read_pointer;
  logic         pointer_pending;
  logic [8:0]   unread;
  logic         unread_any;
  logic [8:0]   unread_up;
  logic [8:0]   unread_down;
  logic [8:0]   unread_next;
  logic         read_possible;
  logic         read_room;
  logic [8:0]   load_count_up;
  logic [8:0]   load_count_down;
  logic         load_read;
  logic         load_read_wanted;
  logic [8:0]   load_unread;
  logic         load_unread_any;
  logic         load_count_two;
  logic         load_count_over_one;
  logic [7:0]   load_pointer;
  logic         active;
  logic [11:0]  budget_left;
  logic         budget_unlimited;
  logic         fetch_allowed;
  logic         current_wants;
  logic         next_wants;
  logic         steady_claim;
  logic         port_claimed;
  logic         room_read;
  logic [11:0]  fetch_budget;
  logic         fetch_budget_zero;
  logic [11:0]  fetch_budget_down;
  logic [11:0]  fetch_budget_kept;
  logic         fetch_budget_zero_kept;
  logic [11:0]  fetch_budget_read;
  logic         fetch_budget_zero_read;
  logic [1:0]   held;
  logic [1:0]   held_at_load;
  logic [1:0]   held_at_carry;
  logic [1:0]   held_at_carry_read;
  logic         entry_budget_one;
  logic [11:0]  entry_budget_down;
  logic [11:0]  entry_budget_down_two;
  logic [11:0]  entry_fetch_budget [3];
  logic         entry_fetch_zero [3];

  logic         next_held;
  logic         next_arriving;
  logic         next_fetched;
  logic         next_unread_any;
  logic         next_landing;
  logic [7:0]   next_pointer;
  logic [7:0]   next_address;
  logic         prefetch;
  logic         load_from_next;
  logic         load_unread_zero;
  logic         load_unread_one;
  logic [8:0]   load_count_down_two;

  logic         read;
  logic         link_follows;
  logic [7:0]   read_address;
  logic [7:0]   data_address;
  logic [7:0]   link_address;
  logic [255:0] memory_flit;
  // only the low byte of a link word is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  link_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         head_valid_next;
  logic         second_valid_next;
  logic [7:0]   head_slot_next;
  logic         second_load;
  logic         head_flit_load;
  logic         head_select_second;
  logic [7:0]   pointer_now;
  logic         budget_ok_next;
  logic         local_valid_next;
  logic         head_clk;
  logic         second_clk;

  // staging and enqueue
  local_staging #(
    .DESTINATIONS (DESTINATIONS)
  ) u_staging (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stage_flit   (stage_flit),
    .stage_valid  (stage_valid),
    .stage_credit (stage_credit),
    .pop          (enqueue),
    .head_valid   (staged),
    .head_flit    (staged_flit),
    .head_dest    (enqueue_dest),
    .head_select  (enqueue_select)
  );

  // head reads with room, the next head and the read at a change go first
  assign enqueue = staged & spare_valid & !enqueue_hold & !port_claimed;
  assign enqueue_here = enqueue & enqueue_current;

  local_slot_pool u_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .allocate      (enqueue),
    .release_valid (take),
    .release_slot  (head_slot),
    .spare_valid   (spare_valid),
    .spare_slot    (enqueue_slot)
  );

  // current head reads
  assign take = local_take & local_valid;
  assign fetch_allowed = (active & (budget_unlimited | !fetch_budget_zero)) | carry_ahead;
  assign current_wants = fetch_allowed & unread_any;
  assign read_possible = current_wants & !load & !unload;
  assign read_room = next_fetched ? !(head_valid | arriving) : !(head_valid & (second_valid | arriving));
  assign room_read = read_possible & read_room;
  assign read = room_read | (read_possible & take & !(next_fetched & arriving) & !enqueue);

  // next head, into the second flit register once the current phase reads no more
  assign next_fetched = next_held | next_arriving;
  assign next_landing = next_arriving & next_allowed;
  assign next_wants = next_allowed & !next_fetched & !second_valid & !arriving & load_nonempty;
  assign prefetch = next_wants & !current_wants & !load & !unload;
  assign load_from_next = next_allowed & next_fetched;

  // a new queue reads the flit behind its head in the cycle it is loaded
  assign load_unread_zero = load_from_next ? !next_unread_any : !load_nonempty;
  assign load_unread_one = load_from_next ? load_count_two : load_single;
  assign load_read_wanted = load_enable & !load_unread_zero & !(load_from_next & entry_budget_one);
  assign load_read = load & load_read_wanted;

  // the enqueue does not wait for the phase index compare, so it yields to the
  // read at a change wherever a load can happen, whether or not it does
  assign steady_claim = current_wants ? read_room : next_wants;
  assign port_claimed = (load_possible & load_read_wanted) | (!change_possible & steady_claim);

  // the link word read in the last cycle addresses this read directly
  assign link_follows = load ? next_landing : pointer_pending;

  always_comb begin
    if (link_follows) begin
      read_address = link_read_data[7:0];
    end else if (load && next_held) begin
      read_address = next_pointer;
    end else if (load || prefetch) begin
      read_address = load_head;
    end else begin
      read_address = read_pointer;
    end
  end

  assign next_address = next_landing ? link_read_data[7:0] : next_pointer;

  assign data_address = enqueue ? enqueue_slot : read_address;
  assign link_address = enqueue ? enqueue_tail : read_address;

  sram_256x128_sp u_data_low (
    .clk        (clk),
    .enable     (enqueue | read | load_read | prefetch),
    .write      (enqueue),
    .address    (data_address),
    .write_data (staged_flit[127:0]),
    .read_data  (memory_flit[127:0])
  );

  sram_256x128_sp u_data_high (
    .clk        (clk),
    .enable     (enqueue | read | load_read | prefetch),
    .write      (enqueue),
    .address    (data_address),
    .write_data (staged_flit[255:128]),
    .read_data  (memory_flit[255:128])
  );

  sram_256x32_sp u_links (
    .clk        (clk),
    .enable     ((enqueue & enqueue_nonempty) | read | load_read | prefetch),
    .write      (enqueue),
    .address    (link_address),
    .write_data ({24'd0, enqueue_slot}),
    .read_data  (link_read_data)
  );

  // two-flit head register
  assign head_valid_next = take ? (second_valid | arriving) : (head_valid | arriving);
  assign second_valid_next = take ? (second_valid & arriving) : (second_valid | (head_valid & arriving));
  assign head_slot_next = (take | !head_valid) ? (second_valid ? second_slot : arriving_slot) : head_slot;
  assign second_load = (arriving & (take ? second_valid : head_valid)) | next_landing;
  assign head_flit_load = (take & (second_valid | arriving)) | (!head_valid & arriving) | (load & load_from_next);
  assign head_select_second = head_from_second | (load & next_held);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_flit_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // a copy of second_valid drives the wide select and keeps the valid bit fast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_from_second <= 1'b0;
    end else begin
      head_from_second <= second_valid_next & !(load | unload);
    end
  end

  always_ff @(posedge head_clk) begin
    local_flit <= head_select_second ? second_flit : memory_flit;
  end

  always_ff @(posedge second_clk) begin
    second_flit <= memory_flit;
  end

  // read and enqueue come late and only select between counts formed ahead
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      unread_up[i] = unread[i] ^ (&(unread | ~((9'd1 << i) - 9'd1)));
      unread_down[i] = unread[i] ^ !(|(unread & ((9'd1 << i) - 9'd1)));
      load_count_up[i] = load_count[i] ^ (&(load_count | ~((9'd1 << i) - 9'd1)));
      load_count_down[i] = load_count[i] ^ !(|(load_count & ((9'd1 << i) - 9'd1)));
      load_count_down_two[i] = load_count_down[i] ^ !(|(load_count_down & ((9'd1 << i) - 9'd1)));
    end
  end

  always_comb begin
    if (read) begin
      unread_next = unread_down;
    end else if (enqueue_here) begin
      unread_next = unread_up;
    end else begin
      unread_next = unread;
    end
  end

  // new queue, less a held next head, with this cycle's head read or enqueue
  assign load_count_two = (load_count == 9'd2);
  assign load_count_over_one = load_nonempty & !load_single;

  always_comb begin
    if (load_grows) begin
      load_unread = load_from_next ? load_count : load_count_up;
      load_unread_any = 1'b1;
    end else if (load_read) begin
      load_unread = load_from_next ? load_count_down_two : load_count_down;
      load_unread_any = load_count_over_one & !(load_from_next & load_count_two);
    end else begin
      load_unread = load_from_next ? load_count_down : load_count;
      load_unread_any = load_from_next ? load_count_over_one : load_nonempty;
    end
  end

  always_comb begin
    if (load_from_next) begin
      load_pointer = (load_single & load_grows) ? enqueue_slot : next_address;
    end else begin
      load_pointer = load_refill ? enqueue_slot : load_head;
    end
  end

  // first unread slot after this cycle
  always_comb begin
    pointer_now = read_pointer;
    if (enqueue_here && !unread_any) begin
      pointer_now = enqueue_slot;
    end else if (pointer_pending) begin
      pointer_now = link_read_data[7:0];
    end
  end

  assign first_untaken = head_valid_next ? head_slot_next : pointer_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      arriving <= 1'b0;
      pointer_pending <= 1'b0;
      read_pointer <= '0;
      unread <= '0;
      unread_any <= 1'b0;
    end else if (load) begin
      head_valid <= load_from_next;
      second_valid <= 1'b0;
      arriving <= load_read;
      pointer_pending <= load_read & !load_unread_one;
      read_pointer <= load_pointer;
      unread <= load_unread;
      unread_any <= load_unread_any;
    end else if (unload) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      arriving <= 1'b0;
      pointer_pending <= 1'b0;
      unread <= 9'd0;
      unread_any <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      arriving <= read;
      pointer_pending <= read && unread != 9'd1;
      read_pointer <= pointer_now;
      unread <= unread_next;
      unread_any <= read ? (unread != 9'd1) : (unread_any | enqueue_here);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= '0;
      second_slot <= '0;
      arriving_slot <= '0;
    end else begin
      if (load && load_from_next) begin
        head_slot <= next_held ? second_slot : arriving_slot;
      end else begin
        head_slot <= head_slot_next;
      end
      if (second_load) begin
        second_slot <= arriving_slot;
      end
      arriving_slot <= read_address;
    end
  end

  // next destination's head and fetch pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_held <= 1'b0;
      next_arriving <= 1'b0;
      next_unread_any <= 1'b0;
      next_pointer <= '0;
    end else if (load || unload || !next_allowed) begin
      next_held <= 1'b0;
      next_arriving <= 1'b0;
      next_unread_any <= 1'b0;
    end else begin
      next_held <= next_held | next_landing;
      next_arriving <= prefetch;
      if (prefetch) begin
        next_unread_any <= !load_single;
      end else if (load_grows) begin
        next_unread_any <= 1'b1;
      end
      if (load_single && load_grows) begin
        next_pointer <= enqueue_slot;
      end else if (next_landing) begin
        next_pointer <= link_read_data[7:0];
      end
    end
  end

  // phase entry and budget
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      budget_left <= '0;
      budget_unlimited <= 1'b0;
    end else if (load || carry) begin
      active <= load_enable;
      budget_left <= load_budget;
      budget_unlimited <= (load_budget == 12'd0);
    end else if (unload) begin
      active <= 1'b0;
    end else if (take) begin
      budget_left <= budget_left - 12'd1;
    end
  end

  assign budget_ok_next = budget_unlimited | (take ? (budget_left > 12'd1) : (budget_left != 12'd0));

  // fetch budget, the budget left less the flits held and in flight
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      fetch_budget_down[i] = fetch_budget[i] ^ !(|(fetch_budget & ((12'd1 << i) - 12'd1)));
      entry_budget_down[i] = load_budget[i] ^ !(|(load_budget & ((12'd1 << i) - 12'd1)));
      entry_budget_down_two[i] = entry_budget_down[i] ^ !(|(entry_budget_down & ((12'd1 << i) - 12'd1)));
    end
  end

  assign entry_budget_one = (load_budget == 12'd1);

  // new budget less the 0, 1 or 2 flits that the phase starts with, which a
  // carry-over can hold beyond the budget
  assign entry_fetch_budget[0] = load_budget;
  assign entry_fetch_zero[0] = (load_budget == 12'd0);
  assign entry_fetch_budget[1] = (load_budget > 12'd1) ? entry_budget_down : 12'd0;
  assign entry_fetch_zero[1] = (load_budget <= 12'd1);
  assign entry_fetch_budget[2] = (load_budget > 12'd2) ? entry_budget_down_two : 12'd0;
  assign entry_fetch_zero[2] = (load_budget <= 12'd2);

  // flits held at a change
  assign held = 2'(head_valid) + 2'(second_valid) + 2'(arriving);
  assign held_at_load = 2'(load_from_next) + 2'(load_read_wanted);
  assign held_at_carry = held - 2'(take);
  assign held_at_carry_read = (held_at_carry == 2'd0) ? 2'd1 : 2'd2;

  always_comb begin
    if (load) begin
      fetch_budget_kept = entry_fetch_budget[held_at_load];
      fetch_budget_zero_kept = entry_fetch_zero[held_at_load];
    end else if (carry) begin
      fetch_budget_kept = entry_fetch_budget[held_at_carry];
      fetch_budget_zero_kept = entry_fetch_zero[held_at_carry];
    end else begin
      fetch_budget_kept = fetch_budget;
      fetch_budget_zero_kept = fetch_budget_zero;
    end
  end

  always_comb begin
    if (carry) begin
      fetch_budget_read = entry_fetch_budget[held_at_carry_read];
      fetch_budget_zero_read = entry_fetch_zero[held_at_carry_read];
    end else if (fetch_budget_zero) begin
      fetch_budget_read = fetch_budget;
      fetch_budget_zero_read = 1'b1;
    end else begin
      fetch_budget_read = fetch_budget_down;
      fetch_budget_zero_read = (fetch_budget == 12'd1);
    end
  end

  // read comes late and only makes the last choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_budget_zero <= 1'b1;
    end else begin
      fetch_budget_zero <= read ? fetch_budget_zero_read : fetch_budget_zero_kept;
    end
  end

  // the count is left out of reset to keep it off the reset tree, because
  // every load and carry-over sets it before it is used
  always_ff @(posedge clk) begin
    fetch_budget <= read ? fetch_budget_read : fetch_budget_kept;
  end

  always_comb begin
    if (load) begin
      local_valid_next = running & load_enable & load_from_next;
    end else if (unload) begin
      local_valid_next = 1'b0;
    end else if (carry) begin
      local_valid_next = running & load_enable & head_valid_next;
    end else begin
      local_valid_next = running & active & head_valid_next & budget_ok_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= local_valid_next;
    end
  end

endmodule
