module fse_egress
  import fse_pkg::*;
#(
  parameter int TREE_LEVELS = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                key_valid,
  input  logic                cmd_valid,
  input  logic                hit,
  input  logic [8:0]          rule,
  input  logic [ACTION_W-1:0] action,
  input  logic [HANDLE_W-1:0] handle,
  input  logic                drop,
  output logic                res_valid,
  output logic [RESULT_W-1:0] res_data,
  output logic                cmd_done
);

  // result without the drop bit, fields zero on a miss
  logic                redirect;
  logic                mark;
  logic [RESULT_W-1:0] result;

  assign redirect = hit && action[ACT_REDIRECT_EN];
  assign mark = hit && action[ACT_MARK_EN];

  always_comb begin
    result = '0;
    result[HANDLE_W-1:0] = handle;
    result[RES_HIT] = hit;
    result[RES_RULE_LO +: 9] = hit ? rule : 9'd0;
    result[RES_RATE] = hit && action[ACT_RATE_EN];
    result[RES_REDIRECT] = redirect;
    result[RES_TARGET_LO +: 16] = redirect ? action[ACT_TARGET_LO +: 16] : 16'd0;
    result[RES_MARK] = mark;
    result[RES_DSCP_LO +: 6] = mark ? action[ACT_DSCP_LO +: 6] : 6'd0;
  end

  // stages 2L+5 to 2L+8
  logic                key_valid_5;
  logic                key_valid_6;
  logic                key_valid_7;
  logic                key_valid_8;
  logic                cmd_valid_5;
  logic                cmd_valid_6;
  logic                cmd_valid_7;
  logic                cmd_valid_8;
  logic                clk_5;
  logic                clk_6;
  logic                clk_7;
  logic                clk_8;
  logic [RESULT_W-1:0] result_5;
  logic [RESULT_W-1:0] result_6;
  logic [RESULT_W-1:0] result_7;
  logic [RESULT_W-1:0] result_8;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid_5 <= 1'b0;
      key_valid_6 <= 1'b0;
      key_valid_7 <= 1'b0;
      key_valid_8 <= 1'b0;
      cmd_valid_5 <= 1'b0;
      cmd_valid_6 <= 1'b0;
      cmd_valid_7 <= 1'b0;
      cmd_valid_8 <= 1'b0;
    end else begin
      key_valid_5 <= key_valid;
      key_valid_6 <= key_valid_5;
      key_valid_7 <= key_valid_6;
      key_valid_8 <= key_valid_7;
      cmd_valid_5 <= cmd_valid;
      cmd_valid_6 <= cmd_valid_5;
      cmd_valid_7 <= cmd_valid_6;
      cmd_valid_8 <= cmd_valid_7;
    end
  end

  fse_clock_gate u_gate_5 (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_5)
  );

  fse_clock_gate u_gate_6 (
    .clk         (clk),
    .enable      (key_valid_5),
    .test_enable (scan_en),
    .gated_clk   (clk_6)
  );

  fse_clock_gate u_gate_7 (
    .clk         (clk),
    .enable      (key_valid_6),
    .test_enable (scan_en),
    .gated_clk   (clk_7)
  );

  fse_clock_gate u_gate_8 (
    .clk         (clk),
    .enable      (key_valid_7),
    .test_enable (scan_en),
    .gated_clk   (clk_8)
  );

  always_ff @(posedge clk_5) begin
    result_5 <= result;
  end

  always_ff @(posedge clk_6) begin
    result_6 <= result_5;
  end

  always_ff @(posedge clk_7) begin
    result_7 <= result_6;
  end

  always_ff @(posedge clk_8) begin
    result_8 <= result_7;
  end

  // output registers
  logic clk_output;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      res_valid <= key_valid_8;
      cmd_done <= cmd_valid_8;
    end
  end

  fse_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (key_valid_8),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    res_data <= result_8;
    res_data[RES_DROP] <= result_8[RES_RATE] && drop;
  end

endmodule
