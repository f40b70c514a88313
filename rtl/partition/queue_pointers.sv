module queue_pointers #(
  parameter int DESTINATIONS = 64
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              enqueue,
  input  logic [DESTINATIONS-1:0]           enqueue_select,
  input  logic [7:0]                        enqueue_slot,
  output logic [7:0]                        enqueue_tail,
  output logic                              enqueue_nonempty,
  input  logic                              take,
  input  logic [$clog2(DESTINATIONS)-1:0]   take_dest,
  input  logic [$clog2(DESTINATIONS)-1:0]   current_dest,
  output logic [8:0]                        current_count,
  input  logic [$clog2(DESTINATIONS)-1:0]   probe_dest,
  output logic [8:0]                        probe_count,
  output logic                              probe_nonempty,
  input  logic                              head_write,
  input  logic [$clog2(DESTINATIONS)-1:0]   head_write_dest,
  input  logic [7:0]                        head_write_slot,
  input  logic                              head_read,
  input  logic [$clog2(DESTINATIONS)-1:0]   head_read_dest,
  output logic [7:0]                        head_read_slot
);

  localparam int INDEX_WIDTH = $clog2(DESTINATIONS);
  localparam int BANKS = (DESTINATIONS + 63) / 64;
  localparam int BANK_WIDTH = (BANKS > 1) ? $clog2(BANKS) : 1;

  logic [7:0]            tail_of [DESTINATIONS];
  logic [8:0]            count_of [DESTINATIONS];
  logic                  nonempty_of [DESTINATIONS];

  // tail and count per destination
  for (genvar d = 0; d < DESTINATIONS; d++) begin : g_destination
    logic                  enqueue_here;
    logic                  take_here;
    logic                  tail_clk;
    logic                  count_clk;
    logic [7:0]            tail;
    logic [8:0]            count;
    logic [8:0]            count_up;
    logic [8:0]            count_down;
    logic                  nonempty;

    assign enqueue_here = enqueue & enqueue_select[d];
    assign take_here = take & (take_dest == INDEX_WIDTH'(d));

    // enqueue comes late and only opens the clock gates. The counts are spelled
    // out bit by bit to keep synthesis from merging them into one adder.
    always_comb begin
      for (int i = 0; i < 9; i++) begin
        count_up[i] = count[i] ^ (&(count | ~((9'd1 << i) - 9'd1)));
        count_down[i] = count[i] ^ !(|(count & ((9'd1 << i) - 9'd1)));
      end
    end

    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (enqueue_here | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      if (!rst_n) begin
        tail <= '0;
      end else begin
        tail <= enqueue_slot;
      end
    end

    // an enqueue and a take in one cycle leave the count as it is
    clock_gate u_count_gate (
      .clk         (clk),
      .enable      ((enqueue_here ^ take_here) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
        nonempty <= 1'b0;
      end else if (take_here) begin
        count <= count_down;
        nonempty <= (count != 9'd1);
      end else begin
        count <= count_up;
        nonempty <= 1'b1;
      end
    end

    assign tail_of[d] = tail;
    assign count_of[d] = count;
    assign nonempty_of[d] = nonempty;
  end

  // and-or trees on the decoded staged destination
  always_comb begin
    enqueue_tail = '0;
    enqueue_nonempty = 1'b0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      enqueue_tail = enqueue_tail | (tail_of[d] & {8{enqueue_select[d]}});
      enqueue_nonempty = enqueue_nonempty | (nonempty_of[d] & enqueue_select[d]);
    end
  end

  // an index beyond the last queue, which a disabled entry can name, reads as
  // an empty queue
  if (DESTINATIONS == (1 << INDEX_WIDTH)) begin : g_full_index
    assign current_count = count_of[current_dest];
    assign probe_count = count_of[probe_dest];
    assign probe_nonempty = nonempty_of[probe_dest];
  end else begin : g_partial_index
    assign current_count = (current_dest < INDEX_WIDTH'(DESTINATIONS)) ? count_of[current_dest] : 9'd0;
    assign probe_count = (probe_dest < INDEX_WIDTH'(DESTINATIONS)) ? count_of[probe_dest] : 9'd0;
    assign probe_nonempty = (probe_dest < INDEX_WIDTH'(DESTINATIONS)) ? nonempty_of[probe_dest] : 1'b0;
  end

  // head table, one macro per 64 destinations
  logic [5:0]            write_row;
  logic [5:0]            read_row;
  logic [BANK_WIDTH-1:0] write_bank;
  logic [BANK_WIDTH-1:0] read_bank;
  logic [27:0]           bank_read_data [BANKS];

  assign write_row = 6'(head_write_dest);
  assign read_row = 6'(head_read_dest);
  assign write_bank = BANK_WIDTH'(head_write_dest >> 6);
  assign read_bank = BANK_WIDTH'(head_read_dest >> 6);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                  write_here;
    logic                  read_here;

    assign write_here = head_write & (write_bank == BANK_WIDTH'(b));
    assign read_here = head_read & (read_bank == BANK_WIDTH'(b));

    sram_64x28_sp u_heads (
      .clk        (clk),
      .enable     (write_here | read_here),
      .write      (write_here),
      .address    (write_here ? write_row : read_row),
      .write_data ({20'd0, head_write_slot}),
      .read_data  (bank_read_data[b])
    );
  end

  if (BANKS > 1) begin : g_bank_select
    logic [BANK_WIDTH-1:0] read_bank_returning;

    always_ff @(posedge clk) begin
      if (head_read) begin
        read_bank_returning <= read_bank;
      end
    end

    assign head_read_slot = bank_read_data[read_bank_returning][7:0];
  end else begin : g_single_bank
    assign head_read_slot = bank_read_data[0][7:0];
  end

endmodule
