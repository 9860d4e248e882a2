module fse_regs
  import fse_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_sync2,
  input  logic                scan_en,

  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  input  logic                core_in_reset,
  input  logic                ack_sync,
  output logic                request,
  output logic [31:0]         command,
  output logic [WINDOW_W-1:0] window,
  input  logic [WINDOW_W-1:0] response
);

  typedef enum logic [1:0] {
    STATE_WAIT_LOW,
    STATE_IDLE,
    STATE_BUSY
  } state_t;

  state_t                 state;
  logic                   req_q;
  logic                   we_q;
  logic [15:0]            addr_q;
  logic [31:0]            wdata_q;
  logic                   armed;
  logic                   take;
  logic                   hit_window;
  logic                   hit_command;
  logic                   hit_status;
  logic                   window_write;
  logic                   command_write;
  logic                   status_write;
  logic                   launch;
  logic                   abort_now;
  logic                   done;
  logic                   aborted;
  logic                   load_response;
  logic                   expect_response;
  logic                   ack_next;
  logic [31:0]            rdata_next;
  logic [31:0]            status_word;
  logic [31:0]            window_word;
  logic                   window_clk;
  logic [CMD_TABLE_W-1:0] launch_table;

  // port input flops
  always_ff @(posedge clk) begin
    req_q <= reg_req;
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // a request is taken only after reg_req was seen low, counting samples taken in reset
  always_ff @(posedge clk) begin
    if (rst_sync2 && !rst) begin
      armed <= !req_q;
    end else begin
      armed <= (armed || !req_q) && !take;
    end
  end

  assign take = state == STATE_IDLE && req_q && armed && !rst_sync2;

  // address decode
  assign hit_window = addr_q[15:3] == ADDR_WINDOW0[15:3];
  assign hit_command = addr_q == ADDR_COMMAND;
  assign hit_status = addr_q == ADDR_STATUS;

  assign window_write = take && we_q && hit_window;
  assign command_write = take && we_q && hit_command;
  assign status_write = take && we_q && hit_status;

  // command launch, refused while the core is in reset
  assign launch = command_write && !core_in_reset;
  assign abort_now = command_write && core_in_reset;
  assign launch_table = wdata_q[CMD_TABLE_LO +: CMD_TABLE_W];

  // completion or abort of a command in flight
  assign done = state == STATE_BUSY && ack_sync;
  assign load_response = done && expect_response;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_WAIT_LOW;
      request <= 1'b0;
    end else begin
      case (state)
        STATE_WAIT_LOW: begin
          if (!ack_sync) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (launch) begin
            state <= STATE_BUSY;
            request <= 1'b1;
          end
        end
        STATE_BUSY: begin
          if (ack_sync || core_in_reset) begin
            state <= STATE_WAIT_LOW;
            request <= 1'b0;
          end
        end
        default: begin
          state <= STATE_WAIT_LOW;
          request <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      expect_response <= !wdata_q[CMD_WRITE] || launch_table == TABLE_RULE;
    end
  end

  // command aborted flag
  always_ff @(posedge clk) begin
    if (rst) begin
      aborted <= 1'b0;
    end else if (abort_now || (state == STATE_BUSY && !ack_sync && core_in_reset)) begin
      aborted <= 1'b1;
    end else if (status_write && wdata_q[STATUS_ABORTED]) begin
      aborted <= 1'b0;
    end
  end

  // command word
  always_ff @(posedge clk) begin
    if (command_write) begin
      command <= wdata_q;
    end
  end

  // staging window
  fse_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (window_write || load_response),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // the response register is still while the acknowledge level is high
  always_ff @(posedge window_clk) begin
    if (load_response) begin
      window <= response;
    end else begin
      for (int i = 0; i < WINDOW_WORDS; i++) begin
        if (addr_q[2:0] == 3'(i)) begin
          window[32*i +: 32] <= wdata_q;
        end
      end
    end
  end

  // read data
  assign window_word = window[32*addr_q[2:0] +: 32];

  always_comb begin
    status_word = '0;
    status_word[STATUS_ABORTED] = aborted;
    status_word[STATUS_CORE_RESET] = core_in_reset;
  end

  always_comb begin
    rdata_next = '0;
    if (take && !we_q) begin
      if (hit_window) begin
        rdata_next = window_word;
      end else if (hit_command) begin
        rdata_next = command;
      end else if (hit_status) begin
        rdata_next = status_word;
      end
    end
  end

  assign ack_next = (take && !launch) || (state == STATE_BUSY && (ack_sync || core_in_reset));

  // port output flops
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_next;
      reg_rdata <= rdata_next;
    end
  end

endmodule
