module fse_key_pipe
  import fse_pkg::*;
#(
  parameter int TREE_LEVELS = 4,
  localparam int LAST = 2 * TREE_LEVELS + 4,
  localparam int KEY_LAST = 2 * TREE_LEVELS + 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                in_key_valid,
  input  logic                in_cmd_valid,
  input  logic [KEY_W-1:0]    in_key,
  input  logic [HANDLE_W-1:0] in_handle,
  input  logic                ctrl_enable,

  output logic                key_valid [0:LAST],
  output logic                cmd_valid [0:LAST],
  output logic                enabled [0:LAST],
  output logic [KEY_W-1:0]    key [0:KEY_LAST],
  output logic [HANDLE_W-1:0] handle [0:LAST],
  output logic [15:0]         length [0:LAST]
);

  // stage 0 is the ingress register, and the enable is sampled at edge 1
  assign key_valid[0] = in_key_valid;
  assign cmd_valid[0] = in_cmd_valid;
  assign enabled[0] = ctrl_enable;
  assign key[0] = in_key;
  assign handle[0] = in_handle;
  assign length[0] = in_key[KEY_LENGTH_LO +: 16];

  for (genvar s = 1; s <= LAST; s++) begin : g_stage
    logic                stage_clk;
    logic                key_valid_q;
    logic                cmd_valid_q;
    logic                enabled_q;
    logic [HANDLE_W-1:0] handle_q;

    // slot valids
    always_ff @(posedge clk) begin
      if (rst) begin
        key_valid_q <= 1'b0;
        cmd_valid_q <= 1'b0;
        enabled_q <= 1'b0;
      end else begin
        key_valid_q <= key_valid[s-1];
        cmd_valid_q <= cmd_valid[s-1];
        enabled_q <= enabled[s-1];
      end
    end

    assign key_valid[s] = key_valid_q;
    assign cmd_valid[s] = cmd_valid_q;
    assign enabled[s] = enabled_q;

    // key data, loaded only behind a key
    fse_clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (key_valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      handle_q <= handle[s-1];
    end

    assign handle[s] = handle_q;

    if (s <= KEY_LAST) begin : g_key
      logic [KEY_W-1:0] key_q;

      always_ff @(posedge stage_clk) begin
        key_q <= key[s-1];
      end

      assign key[s] = key_q;
      assign length[s] = key_q[KEY_LENGTH_LO +: 16];
    end else begin : g_tail
      logic [15:0] length_q;

      always_ff @(posedge stage_clk) begin
        length_q <= length[s-1];
      end

      assign length[s] = length_q;
    end
  end

endmodule
