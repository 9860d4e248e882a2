module fse_cmd_cdc
  import fse_pkg::*;
(
  input  logic                clk_core,
  input  logic                clk_reg,
  input  logic                rst_core_n,
  input  logic                rst_reg_n,
  input  logic                scan_en,

  output logic                core_rst,
  output logic                core_rst_sync2,
  output logic                reg_rst,
  output logic                reg_rst_sync2,
  output logic                core_in_reset,

  input  logic                request,
  input  logic [31:0]         command,
  input  logic [WINDOW_W-1:0] window,
  output logic                ack_sync,
  output logic [WINDOW_W-1:0] response,

  output logic                cmd_request,
  input  logic                cmd_take,
  input  logic                cmd_done,
  output logic [31:0]         cmd_word,
  output logic [WINDOW_W-1:0] cmd_data,

  input  logic                rsp_valid,
  input  logic [WINDOW_W-1:0] rsp_data
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_BUSY,
    STATE_ACK
  } state_t;

  state_t state;
  logic   reg_in_reset;
  logic   request_sync;
  logic   request_low;
  logic   seen_low;
  logic   capture;
  logic   ack_level;
  logic   command_clk;
  logic   response_clk;

  // core reset
  fse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_core_reset (
    .clk (clk_core),
    .d   (!rst_core_n),
    .q   (core_rst_sync2)
  );

  always_ff @(posedge clk_core) begin
    core_rst <= core_rst_sync2;
  end

  // register reset
  fse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_reg_reset (
    .clk (clk_reg),
    .d   (!rst_reg_n),
    .q   (reg_rst_sync2)
  );

  always_ff @(posedge clk_reg) begin
    reg_rst <= reg_rst_sync2;
  end

  // reset state crossings
  fse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_core_state (
    .clk (clk_reg),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  fse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_reg_state (
    .clk (clk_core),
    .d   (reg_rst),
    .q   (reg_in_reset)
  );

  // request and acknowledge levels
  fse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_request (
    .clk (clk_core),
    .d   (request),
    .q   (request_sync)
  );

  fse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_ack (
    .clk (clk_reg),
    .d   (ack_level),
    .q   (ack_sync)
  );

  // core command state
  assign request_low = !request_sync || reg_in_reset;
  assign capture = state == STATE_IDLE && seen_low && !request_low;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      state <= STATE_IDLE;
      seen_low <= 1'b0;
      cmd_request <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      seen_low <= (seen_low || request_low) && !capture;
      case (state)
        STATE_IDLE: begin
          if (capture) begin
            state <= STATE_BUSY;
            cmd_request <= 1'b1;
          end
        end
        STATE_BUSY: begin
          if (cmd_take) begin
            cmd_request <= 1'b0;
          end
          // a request that fell in flight gets no acknowledge
          if (cmd_done) begin
            if (!seen_low && !request_low) begin
              state <= STATE_ACK;
              ack_level <= 1'b1;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_ACK: begin
          if (request_low) begin
            state <= STATE_IDLE;
            ack_level <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
          cmd_request <= 1'b0;
          ack_level <= 1'b0;
        end
      endcase
    end
  end

  // command capture, the register side holds both words while its request is high
  fse_clock_gate u_gate_command (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_word <= command;
    cmd_data <= window;
  end

  // response register, cleared at capture so that unanswered reads return zero
  fse_clock_gate u_gate_response (
    .clk         (clk_core),
    .enable      (capture || rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (capture) begin
      response <= '0;
    end else begin
      response <= rsp_data;
    end
  end

endmodule
