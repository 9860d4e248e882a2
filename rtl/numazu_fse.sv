module numazu_fse
  import fse_pkg::*;
#(
  parameter int TREE_LEVELS = 5
) (
  input  logic                clk_core,
  input  logic                clk_reg,
  input  logic                rst_core_n,
  input  logic                rst_reg_n,

  input  logic                key_valid,
  output logic                key_ready,
  input  logic [KEY_W-1:0]    key_data,
  input  logic [HANDLE_W-1:0] key_handle,

  output logic                res_valid,
  output logic [RESULT_W-1:0] res_data,

  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]         scan_out
);

  localparam int LAST = 2 * TREE_LEVELS + 4;
  localparam int KEY_LAST = 2 * TREE_LEVELS + 2;
  localparam int CUT = 2 * TREE_LEVELS;
  localparam int RESPONDERS = TREE_LEVELS + 4;
  localparam int CHUNK_W = 11;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets and crossings
  logic                core_rst;
  logic                core_rst_sync2;
  logic                reg_rst;
  logic                reg_rst_sync2;
  logic                core_in_reset;
  logic                request;
  logic [31:0]         command;
  logic [WINDOW_W-1:0] window;
  logic                ack_sync;
  logic [WINDOW_W-1:0] response;
  logic                cmd_request;
  logic                cmd_take;
  logic                cmd_done;
  logic [31:0]         cmd_word;
  logic [WINDOW_W-1:0] cmd_data;
  logic                rsp_valid;
  logic [WINDOW_W-1:0] rsp_data;

  // per-unit responses, combined below
  logic                unit_rsp_valid [RESPONDERS];
  logic [WINDOW_W-1:0] unit_rsp_data [RESPONDERS];

  // pipeline
  logic                stage0_key_valid;
  logic                stage0_cmd_valid;
  logic [KEY_W-1:0]    stage0_key;
  logic [HANDLE_W-1:0] stage0_handle;
  logic [NODE_W-1:0]   root;
  logic [CHUNK_W-1:0]  root_chunk;
  logic                ctrl_enable;
  logic [3:0]          ctrl_k;
  logic                key_valid_at [0:LAST];
  logic                cmd_valid_at [0:LAST];
  logic                enabled_at [0:LAST];
  logic [KEY_W-1:0]    key_at [0:KEY_LAST];
  logic [HANDLE_W-1:0] handle_at [0:LAST];
  logic [15:0]         length_at [0:LAST];
  logic [NODE_W-1:0]   node [0:TREE_LEVELS];
  logic [CHUNK_W-1:0]  chunk [0:TREE_LEVELS];

  // lookup results at stage 2L+4
  logic                hit;
  logic                hit_enabled;
  logic [8:0]          rule;
  logic [ACTION_W-1:0] action;
  logic                counter_update;
  logic                policer_update;
  logic                drop;

  fse_cmd_cdc u_cmd_cdc (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .scan_en        (scan_en),
    .core_rst       (core_rst),
    .core_rst_sync2 (core_rst_sync2),
    .reg_rst        (reg_rst),
    .reg_rst_sync2  (reg_rst_sync2),
    .core_in_reset  (core_in_reset),
    .request        (request),
    .command        (command),
    .window         (window),
    .ack_sync       (ack_sync),
    .response       (response),
    .cmd_request    (cmd_request),
    .cmd_take       (cmd_take),
    .cmd_done       (cmd_done),
    .cmd_word       (cmd_word),
    .cmd_data       (cmd_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data)
  );

  fse_regs u_regs (
    .clk           (clk_reg),
    .rst           (reg_rst),
    .rst_sync2     (reg_rst_sync2),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_in_reset (core_in_reset),
    .ack_sync      (ack_sync),
    .request       (request),
    .command       (command),
    .window        (window),
    .response      (response)
  );

  fse_ingress u_ingress (
    .clk             (clk_core),
    .rst             (core_rst),
    .rst_sync2       (core_rst_sync2),
    .scan_en         (scan_en),
    .key_valid       (key_valid),
    .key_ready       (key_ready),
    .key_data        (key_data),
    .key_handle      (key_handle),
    .cmd_request     (cmd_request),
    .cmd_take        (cmd_take),
    .cmd_word        (cmd_word),
    .cmd_data        (cmd_data),
    .stage_key_valid (stage0_key_valid),
    .stage_cmd_valid (stage0_cmd_valid),
    .stage_key       (stage0_key),
    .stage_handle    (stage0_handle),
    .root            (root),
    .root_chunk      (root_chunk),
    .ctrl_enable     (ctrl_enable),
    .ctrl_k          (ctrl_k),
    .rsp_valid       (unit_rsp_valid[0]),
    .rsp_data        (unit_rsp_data[0])
  );

  fse_key_pipe #(
    .TREE_LEVELS (TREE_LEVELS)
  ) u_key_pipe (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_key_valid (stage0_key_valid),
    .in_cmd_valid (stage0_cmd_valid),
    .in_key       (stage0_key),
    .in_handle    (stage0_handle),
    .ctrl_enable  (ctrl_enable),
    .key_valid    (key_valid_at),
    .cmd_valid    (cmd_valid_at),
    .enabled      (enabled_at),
    .key          (key_at),
    .handle       (handle_at),
    .length       (length_at)
  );

  // tree walk
  assign node[0] = root;
  assign chunk[0] = root_chunk;

  for (genvar n = 1; n <= TREE_LEVELS; n++) begin : g_level
    fse_tree_stage #(
      .LEVEL (n)
    ) u_tree_stage (
      .clk       (clk_core),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .cmd_word  (cmd_word),
      .cmd_data  (cmd_data[NODE_W-1:0]),
      .key_valid (key_valid_at[2*n-2]),
      .cmd_valid (cmd_valid_at[2*n-2]),
      .chunk_in  (chunk[n-1]),
      .node_in   (node[n-1]),
      .key       (key_at[2*n-1]),
      .node_out  (node[n]),
      .chunk_out (chunk[n]),
      .rsp_valid (unit_rsp_valid[n]),
      .rsp_data  (unit_rsp_data[n])
    );
  end

  fse_verifier #(
    .TREE_LEVELS (TREE_LEVELS)
  ) u_verifier (
    .clk       (clk_core),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .cmd_word  (cmd_word),
    .cmd_data  (cmd_data),
    .key_valid (key_valid_at[CUT]),
    .enabled   (enabled_at[CUT]),
    .cmd_valid (cmd_valid_at[CUT]),
    .node      (node[TREE_LEVELS]),
    .chunk     (chunk[TREE_LEVELS]),
    .key       (key_at[CUT+1]),
    .dst_port  (key_at[KEY_LAST][KEY_DPORT_LO +: 16]),
    .hit       (hit),
    .rule      (rule),
    .action    (action),
    .rsp_valid (unit_rsp_valid[TREE_LEVELS+1]),
    .rsp_data  (unit_rsp_data[TREE_LEVELS+1])
  );

  // a key taken while lookups are disabled is a miss
  assign hit_enabled = hit && enabled_at[LAST] && key_valid_at[LAST];
  assign counter_update = hit_enabled;
  assign policer_update = hit_enabled && action[ACT_RATE_EN];

  fse_counters u_counters (
    .clk       (clk_core),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .cmd_word  (cmd_word),
    .cmd_data  (cmd_data),
    .update    (counter_update),
    .rule      (rule),
    .length    (length_at[LAST]),
    .cmd_valid (cmd_valid_at[LAST]),
    .rsp_valid (unit_rsp_valid[TREE_LEVELS+2]),
    .rsp_data  (unit_rsp_data[TREE_LEVELS+2])
  );

  fse_policers #(
    .TREE_LEVELS (TREE_LEVELS)
  ) u_policers (
    .clk       (clk_core),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .cmd_word  (cmd_word),
    .cmd_data  (cmd_data),
    .update    (policer_update),
    .index     (action[ACT_POLICER_LO +: 6]),
    .length    (length_at[LAST]),
    .cmd_valid (cmd_valid_at[LAST]),
    .ctrl_k    (ctrl_k),
    .drop      (drop),
    .rsp_valid (unit_rsp_valid[TREE_LEVELS+3]),
    .rsp_data  (unit_rsp_data[TREE_LEVELS+3])
  );

  fse_egress #(
    .TREE_LEVELS (TREE_LEVELS)
  ) u_egress (
    .clk       (clk_core),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .key_valid (key_valid_at[LAST]),
    .cmd_valid (cmd_valid_at[LAST]),
    .hit       (hit_enabled),
    .rule      (rule),
    .action    (action),
    .handle    (handle_at[LAST]),
    .drop      (drop),
    .res_valid (res_valid),
    .res_data  (res_data),
    .cmd_done  (cmd_done)
  );

  // response combine, each unit's data qualified by its own valid
  always_comb begin
    rsp_valid = 1'b0;
    rsp_data = '0;
    for (int i = 0; i < RESPONDERS; i++) begin
      rsp_valid = rsp_valid || unit_rsp_valid[i];
      rsp_data = rsp_data | ({WINDOW_W{unit_rsp_valid[i]}} & unit_rsp_data[i]);
    end
  end

endmodule
