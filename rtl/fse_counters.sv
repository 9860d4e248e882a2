module fse_counters
  import fse_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                update,
  input  logic [8:0]          rule,
  input  logic [15:0]         length,
  input  logic                cmd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         cmd_word,
  input  logic [WINDOW_W-1:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                rsp_valid,
  output logic [WINDOW_W-1:0] rsp_data
);

  localparam int BANKS = 4;
  localparam int ROWS = 128;

  // command decode
  logic [3:0] cmd_table;
  logic       cmd_write;
  logic       clear;
  logic       set;
  logic       active;
  logic [8:0] entry;

  assign cmd_table = cmd_word[CMD_TABLE_LO +: 4];
  assign cmd_write = cmd_word[CMD_WRITE];

  // a counter read and a rule write both return the old word and clear it
  assign clear = cmd_valid && ((cmd_table == TABLE_COUNTER && !cmd_write) || (cmd_table == TABLE_RULE && cmd_write));
  assign set = cmd_valid && cmd_table == TABLE_COUNTER && cmd_write;
  assign active = update || clear || set;
  assign entry = update ? rule : cmd_word[CMD_INDEX_LO +: 9];

  // tables
  logic [63:0] read_word [BANKS];
  logic        update_6;
  logic        clear_6;
  logic        set_6;
  logic [8:0]  entry_6;
  logic [63:0] new_word;

  for (genvar i = 0; i < BANKS; i++) begin : g_sram
    fse_sram_1r1w #(.DEPTH(ROWS), .WIDTH(64)) u_sram (
      .clk   (clk),
      .re    ((update || clear) && entry[8:7] == 2'(i)),
      .raddr (entry[6:0]),
      .rdata (read_word[i]),
      .we    ((update_6 || clear_6 || set_6) && entry_6[8:7] == 2'(i)),
      .waddr (entry_6[6:0]),
      .wdata (new_word)
    );
  end

  // stage 2L+5
  logic        update_5;
  logic        clear_5;
  logic        set_5;
  logic        clk_5;
  logic [8:0]  entry_5;
  logic [15:0] length_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_5 <= 1'b0;
      clear_5 <= 1'b0;
      set_5 <= 1'b0;
    end else begin
      update_5 <= update;
      clear_5 <= clear;
      set_5 <= set;
    end
  end

  fse_clock_gate u_gate_5 (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (clk_5)
  );

  always_ff @(posedge clk_5) begin
    entry_5 <= entry;
    length_5 <= length;
  end

  // forwarding from the write in progress and from the word stored at the last edge
  logic        active_6;
  logic        stored_valid;
  logic [8:0]  stored_entry;
  logic [63:0] stored_word;
  logic [63:0] forward_word;

  assign active_6 = update_6 || clear_6 || set_6;

  always_comb begin
    forward_word = read_word[entry_5[8:7]];
    if (stored_valid && stored_entry == entry_5) begin
      forward_word = stored_word;
    end
    if (active_6 && entry_6 == entry_5) begin
      forward_word = new_word;
    end
  end

  // stage 2L+6
  logic        clk_6;
  logic [63:0] word_6;
  logic [15:0] length_6;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_6 <= 1'b0;
      clear_6 <= 1'b0;
      set_6 <= 1'b0;
    end else begin
      update_6 <= update_5;
      clear_6 <= clear_5;
      set_6 <= set_5;
    end
  end

  fse_clock_gate u_gate_6 (
    .clk         (clk),
    .enable      (update_5 || clear_5 || set_5),
    .test_enable (scan_en),
    .gated_clk   (clk_6)
  );

  always_ff @(posedge clk_6) begin
    entry_6 <= entry_5;
    word_6 <= forward_word;
    length_6 <= length_5;
  end

  // saturating add
  logic [COUNT_PACKETS_W-1:0] packets;
  logic [COUNT_BYTES_W-1:0]   bytes;
  logic [COUNT_PACKETS_W:0]   packets_sum;
  logic [COUNT_BYTES_W:0]     bytes_sum;
  logic [COUNT_PACKETS_W-1:0] packets_next;
  logic [COUNT_BYTES_W-1:0]   bytes_next;

  assign packets = word_6[COUNT_BYTES_W +: COUNT_PACKETS_W];
  assign bytes = word_6[0 +: COUNT_BYTES_W];
  assign packets_sum = {1'b0, packets} + (COUNT_PACKETS_W + 1)'(1);
  assign bytes_sum = {1'b0, bytes} + (COUNT_BYTES_W + 1)'(length_6);
  assign packets_next = packets_sum[COUNT_PACKETS_W] ? '1 : packets_sum[COUNT_PACKETS_W-1:0];
  assign bytes_next = bytes_sum[COUNT_BYTES_W] ? '1 : bytes_sum[COUNT_BYTES_W-1:0];

  always_comb begin
    if (update_6) begin
      new_word = {packets_next, bytes_next};
    end else if (set_6) begin
      new_word = cmd_data[63:0];
    end else begin
      new_word = 64'd0;
    end
  end

  // word stored at the last edge
  logic clk_stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= active_6;
    end
  end

  fse_clock_gate u_gate_stored (
    .clk         (clk),
    .enable      (active_6),
    .test_enable (scan_en),
    .gated_clk   (clk_stored)
  );

  always_ff @(posedge clk_stored) begin
    stored_entry <= entry_6;
    stored_word <= new_word;
  end

  // old word for a counter read or a rule write
  assign rsp_valid = clear_6;
  assign rsp_data = {{(WINDOW_W - 64){1'b0}}, {64{clear_6}} & word_6};

endmodule
