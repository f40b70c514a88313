module apb_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [9:0]  request_word,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        register_valid,
  output logic        register_write,
  output logic [3:0]  register_word,
  output logic [15:0] register_wdata,
  input  logic [31:0] register_rdata,
  input  logic        register_error,
  output logic        config_valid,
  output logic        config_write,
  output logic [9:0]  config_word,
  output logic [31:0] config_wdata,
  input  logic        config_done,
  input  logic [31:0] config_rdata,
  input  logic        config_error
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    CONFIG,
    DONE
  } state_t;

  state_t      state;
  logic        request_seen;
  logic [9:0]  word;
  logic        write;
  logic [31:0] wdata;
  logic        target_register;
  logic        target_config;
  logic        withdrawn;
  logic        finish;
  logic [31:0] finish_rdata;
  logic        finish_error;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // fields are copied once the request is seen, while the apb side holds them
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      word <= request_word;
      write <= request_write;
      wdata <= request_wdata;
    end
  end

  assign target_register = (word[9:3] == 7'd0) | (word == 10'd8);
  assign target_config = ((word[9:6] == 4'b0001) & (word[3:2] == 2'b00)) | (word[9:8] == 2'b01);

  assign register_valid = (state == ACCESS) & target_register;
  assign register_write = write;
  assign register_word = word[3:0];
  assign register_wdata = wdata[15:0];

  assign config_valid = (state == ACCESS) & target_config;
  assign config_write = write;
  assign config_word = word;
  assign config_wdata = wdata;

  // completion
  always_comb begin
    finish = 1'b0;
    finish_rdata = 32'd0;
    finish_error = 1'b0;
    if (state == ACCESS && !target_config) begin
      finish = 1'b1;
      if (target_register) begin
        finish_rdata = register_rdata;
        finish_error = register_error;
      end
    end else if (state == CONFIG && config_done) begin
      finish = 1'b1;
      finish_rdata = config_rdata;
      finish_error = config_error;
    end
  end

  // the response stays out of the core reset, because an acknowledge raised
  // just before the reset is still crossing to the apb side, which takes the
  // response once it sees that acknowledge
  always_ff @(posedge clk) begin
    if (finish) begin
      response_rdata <= finish_rdata;
      response_error <= finish_error;
    end
  end

  // an access whose request fell while it ran still completes, but is not
  // acknowledged, because the apb side was reset and no longer waits for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      withdrawn <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (request_seen) begin
            state <= ACCESS;
          end
        end
        ACCESS, CONFIG: begin
          withdrawn <= withdrawn | ~request_seen;
          if (state == ACCESS && target_config) begin
            state <= CONFIG;
          end
          if (finish) begin
            if (withdrawn || !request_seen) begin
              state <= IDLE;
            end else begin
              acknowledge <= 1'b1;
              state <= DONE;
            end
          end
        end
        DONE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
