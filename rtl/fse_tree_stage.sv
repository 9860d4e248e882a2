module fse_tree_stage
  import fse_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [31:0]         cmd_word,
  input  logic [NODE_W-1:0]   cmd_data,

  input  logic                key_valid,
  input  logic                cmd_valid,
  input  logic [KEY_W-1:0]    key,
  input  logic [NODE_W-1:0]   node_in,

  output logic [NODE_W-1:0]   node_out,

  output logic                rsp_valid,
  output logic [WINDOW_W-1:0] rsp_data
);

  localparam int LEAF_W = NODE_CAND_B_VALID + 1;
  localparam int SHIFT_W = 515;

  // shift from the top start bit down so that each level keeps only the bits still reachable,
  // which gives a balanced mux tree. key bits from 352 upwards read as zero.
  function automatic logic [3:0] window_bits(input logic [KEY_W-1:0] bits, input logic [8:0] start);
    logic [SHIFT_W-1:0] shifted;
    shifted = {{(SHIFT_W - KEY_W){1'b0}}, bits};
    for (int i = 8; i >= 0; i--) begin
      if (start[i]) begin
        shifted = shifted >> (1 << i);
      end
    end
    return shifted[3:0];
  endfunction

  logic [8:0]             start;
  logic [1:0]             width_m1;
  logic [7:0]             base;
  logic [3:0]             window;
  logic [3:0]             mask;
  logic [7:0]             child;
  logic [CMD_TABLE_W-1:0] cmd_table;
  logic                   cmd_access;
  logic                   walk;
  logic                   ce;
  logic                   we;
  logic [7:0]             addr;
  logic [NODE_W-1:0]      rdata;
  logic                   step_key;
  logic                   step_read;
  logic                   carried;
  logic [LEAF_W-1:0]      leaf;
  logic                   leaf_clk;
  logic                   node_clk;

  // window select and child index
  assign start = node_in[NODE_START_LO +: 9];
  assign width_m1 = node_in[NODE_WIDTH_LO +: 2];
  assign base = node_in[NODE_BASE_LO +: 8];
  assign window = window_bits(key, start);
  assign mask = {width_m1 == 2'd3, width_m1 >= 2'd2, width_m1 != 2'd0, 1'b1};
  assign child = base + {4'b0, window & mask};

  // sram access at edge 2n-1
  assign cmd_table = cmd_word[CMD_TABLE_LO +: CMD_TABLE_W];
  assign cmd_access = cmd_valid && cmd_table == TABLE_LEVEL0 + CMD_TABLE_W'(LEVEL);
  assign walk = key_valid && !node_in[NODE_LEAF];
  assign ce = walk || cmd_access;
  assign we = cmd_access && cmd_word[CMD_WRITE];
  assign addr = cmd_valid ? cmd_word[CMD_INDEX_LO +: 8] : child;

  fse_sram_sp #(
    .DEPTH (256),
    .WIDTH (NODE_W)
  ) u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (cmd_data),
    .rdata (rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      step_key <= 1'b0;
      step_read <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      step_key <= key_valid;
      step_read <= cmd_access && !cmd_word[CMD_WRITE];
      rsp_valid <= step_read;
    end
  end

  // leaf carry
  fse_clock_gate u_gate_leaf (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    carried <= node_in[NODE_LEAF];
    leaf <= node_in[LEAF_W-1:0];
  end

  // node register at edge 2n
  fse_clock_gate u_gate_node (
    .clk         (clk),
    .enable      (step_key || step_read),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk) begin
    if (carried && !step_read) begin
      node_out <= {1'b1, {(NODE_W - LEAF_W - 1){1'b0}}, leaf};
    end else begin
      node_out <= rdata;
    end
  end

  assign rsp_data = {{(WINDOW_W - NODE_W){1'b0}}, node_out};

endmodule
