module apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        core_reset_n,
  // bits 1:0 of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [9:0]  request_word,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [31:0] IDENTITY = 32'h4154_5301;

  logic core_up;
  logic acknowledge_seen;
  logic ready_q;
  logic waiting;
  logic access;
  logic identity_space;
  logic register_space;
  logic counter_space;
  logic entry_space;
  logic forwarded;

  // both synchronizers run without reset so that they show the true level
  // as soon as the apb side leaves its own reset
  sync_2ff u_core_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_up)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // address map
  assign identity_space = apb_paddr[11:2] == 10'd0;
  assign register_space = ((apb_paddr[11:5] == 7'd0) & ~identity_space) | (apb_paddr[11:2] == 10'd8);
  assign counter_space = (apb_paddr[11:8] == 4'h1) & (apb_paddr[5:4] == 2'b00);
  assign entry_space = apb_paddr[11:10] == 2'b01;
  assign forwarded = register_space | counter_space | entry_space;

  assign access = apb_psel & apb_penable & ~ready_q;

  // access and handshake
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      waiting <= 1'b0;
      request <= 1'b0;
    end else begin
      ready_q <= 1'b0;
      // a core reset seen during the access fails it, even where the
      // acknowledge arrives in the same cycle
      if (waiting) begin
        if (!core_up) begin
          ready_q <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= 32'd0;
          waiting <= 1'b0;
          request <= 1'b0;
        end else if (acknowledge_seen) begin
          ready_q <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata <= response_rdata;
          waiting <= 1'b0;
          request <= 1'b0;
        end
      end else if (access) begin
        if (!forwarded) begin
          ready_q <= 1'b1;
          apb_pslverr <= 1'b0;
          apb_prdata <= identity_space ? IDENTITY : 32'd0;
        end else if (!core_up) begin
          ready_q <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= 32'd0;
        end else if (!acknowledge_seen) begin
          waiting <= 1'b1;
          request <= 1'b1;
        end
      end
    end
  end

  // request fields, held while the request is up
  always_ff @(posedge pclk) begin
    if (!waiting && access && forwarded && core_up && !acknowledge_seen) begin
      request_word <= apb_paddr[11:2];
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // the logic enters reset a few edges after presetn falls, so the early
  // reset masks the port to keep pready low from the moment it is asserted
  assign apb_pready = ready_q & port_rst_n;

endmodule
