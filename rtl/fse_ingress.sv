module fse_ingress
  import fse_pkg::*;
#(
  localparam int CHUNK_W = 11
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_sync2,
  input  logic                scan_en,

  input  logic                key_valid,
  output logic                key_ready,
  input  logic [KEY_W-1:0]    key_data,
  input  logic [HANDLE_W-1:0] key_handle,

  input  logic                cmd_request,
  output logic                cmd_take,
  input  logic [31:0]         cmd_word,
  input  logic [WINDOW_W-1:0] cmd_data,

  output logic                stage_key_valid,
  output logic                stage_cmd_valid,
  output logic [KEY_W-1:0]    stage_key,
  output logic [HANDLE_W-1:0] stage_handle,

  output logic [NODE_W-1:0]   root,
  output logic [CHUNK_W-1:0]  root_chunk,
  output logic                ctrl_enable,
  output logic [3:0]          ctrl_k,

  output logic                rsp_valid,
  output logic [WINDOW_W-1:0] rsp_data
);

  localparam int CHUNKS = (KEY_W + 7) / 8;
  localparam int WIDE_W = 8 * CHUNKS + CHUNK_W - 8;

  logic                   accept;
  logic                   slot_next;
  logic                   cmd_slot;
  logic                   key_clk;
  logic                   root_clk;
  logic [CMD_TABLE_W-1:0] cmd_table;
  logic                   cmd_write;
  logic                   root_write;
  logic                   ctrl_write;
  logic                   root_read;
  logic                   ctrl_read;
  logic                   rsp_root;
  logic [3:0]             ctrl_shift;
  logic [CHUNKS-1:0]      root_select;
  logic [WIDE_W-1:0]      key_wide;

  // slot insertion
  assign slot_next = cmd_request && !cmd_slot && !rst_sync2;
  assign accept = key_valid && key_ready;
  assign cmd_take = cmd_slot;

  // key_ready follows the reset synchronizer one edge ahead of the internal reset
  always_ff @(posedge clk) begin
    key_ready <= !rst_sync2 && !slot_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_slot <= 1'b0;
      stage_key_valid <= 1'b0;
      stage_cmd_valid <= 1'b0;
    end else begin
      cmd_slot <= slot_next;
      stage_key_valid <= accept;
      stage_cmd_valid <= cmd_slot;
    end
  end

  // stage 0 key register
  fse_clock_gate u_gate_key (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    stage_key <= key_data;
    stage_handle <= key_handle;
  end

  // command decode at stage 0
  assign cmd_table = cmd_word[CMD_TABLE_LO +: CMD_TABLE_W];
  assign cmd_write = cmd_word[CMD_WRITE];
  assign root_write = stage_cmd_valid && cmd_write && cmd_table == TABLE_ROOT;
  assign ctrl_write = stage_cmd_valid && cmd_write && cmd_table == TABLE_CONTROL;
  assign root_read = stage_cmd_valid && !cmd_write && cmd_table == TABLE_ROOT;
  assign ctrl_read = stage_cmd_valid && !cmd_write && cmd_table == TABLE_CONTROL;

  // root node
  fse_clock_gate u_gate_root (
    .clk         (clk),
    .enable      (root_write),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // the root's start is decoded when it is written, so that the level 1 select of the key is
  // an and-or with static selects. a start of 352 or more selects nothing.
  always_ff @(posedge root_clk) begin
    root <= cmd_data[NODE_W-1:0];
    for (int c = 0; c < CHUNKS; c++) begin
      root_select[c] <= cmd_data[NODE_START_LO + 3 +: 6] == 6'(c);
    end
  end

  // root chunk of the stage 0 key
  assign key_wide = {{(WIDE_W - KEY_W){1'b0}}, stage_key};

  always_comb begin
    root_chunk = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      root_chunk = root_chunk | ({CHUNK_W{root_select[c]}} & key_wide[8 * c +: CHUNK_W]);
    end
  end

  // control register
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= CTRL_RESET[CTRL_ENABLE];
      ctrl_shift <= CTRL_RESET[CTRL_SHIFT_LO +: CTRL_SHIFT_W];
    end else if (ctrl_write) begin
      ctrl_enable <= cmd_data[CTRL_ENABLE];
      ctrl_shift <= cmd_data[CTRL_SHIFT_LO +: CTRL_SHIFT_W];
    end
  end

  // shifts below the minimum act as the minimum but read back as written
  assign ctrl_k = (ctrl_shift < 4'(CTRL_SHIFT_MIN)) ? 4'(CTRL_SHIFT_MIN) : ctrl_shift;

  // read response
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= root_read || ctrl_read;
    end
  end

  always_ff @(posedge clk) begin
    if (root_read || ctrl_read) begin
      rsp_root <= root_read;
    end
  end

  // root and control hold still until the response is captured
  always_comb begin
    rsp_data = '0;
    if (rsp_root) begin
      rsp_data[NODE_W-1:0] = root;
    end else begin
      rsp_data[CTRL_ENABLE] = ctrl_enable;
      rsp_data[CTRL_SHIFT_LO +: CTRL_SHIFT_W] = ctrl_shift;
    end
  end

endmodule
