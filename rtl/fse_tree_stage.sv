module fse_tree_stage
  import fse_pkg::*;
#(
  parameter int LEVEL = 1,
  localparam int CHUNK_W = 11
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [31:0]         cmd_word,
  input  logic [NODE_W-1:0]   cmd_data,

  input  logic                key_valid,
  input  logic                cmd_valid,
  input  logic [CHUNK_W-1:0]  chunk_in,
  input  logic [NODE_W-1:0]   node_in,
  input  logic [KEY_W-1:0]    key,

  output logic [NODE_W-1:0]   node_out,
  output logic [CHUNK_W-1:0]  chunk_out,

  output logic                rsp_valid,
  output logic [WINDOW_W-1:0] rsp_data
);

  localparam int LEAF_W = NODE_CAND_B_VALID + 1;
  localparam int CHUNKS = (KEY_W + 7) / 8;
  localparam int WIDE_W = 8 * CHUNKS + CHUNK_W - 8;

  logic [2:0]             start;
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
  logic [5:0]             read_chunk;
  logic [WIDE_W-1:0]      key_wide;
  logic [CHUNK_W-1:0]     chunk_next;

  // window select and child index
  assign start = node_in[NODE_START_LO +: 3];
  assign width_m1 = node_in[NODE_WIDTH_LO +: 2];
  assign base = node_in[NODE_BASE_LO +: 8];
  assign window = 4'(chunk_in >> start);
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

  // the next level's chunk is selected here from the read node, so that the next stage keeps
  // only a small fine select. key bits from 352 upwards read as zero.
  assign read_chunk = rdata[NODE_START_LO + 3 +: 6];
  assign key_wide = {{(WIDE_W - KEY_W){1'b0}}, key};

  always_comb begin
    chunk_next = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_next = chunk_next | ({CHUNK_W{read_chunk == 6'(c)}} & key_wide[8 * c +: CHUNK_W]);
    end
  end

  always_ff @(posedge node_clk) begin
    if (carried && !step_read) begin
      node_out <= {1'b1, {(NODE_W - LEAF_W - 1){1'b0}}, leaf};
    end else begin
      node_out <= rdata;
    end
    chunk_out <= chunk_next;
  end

  assign rsp_data = {{(WINDOW_W - NODE_W){1'b0}}, node_out};

endmodule
