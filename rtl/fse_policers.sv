module fse_policers
  import fse_pkg::*;
#(
  parameter int TREE_LEVELS = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                update,
  input  logic [5:0]          index,
  input  logic [15:0]         length,
  input  logic                cmd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         cmd_word,
  input  logic [WINDOW_W-1:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]          ctrl_k,
  output logic                drop,
  output logic                rsp_valid,
  output logic [WINDOW_W-1:0] rsp_data
);

  localparam int ENTRIES = 64;
  localparam int TOKENS_W = 24;
  localparam int TICK_W = 16;
  localparam int PROFILE_W = 64 - POL_RATE_M_LO;
  localparam int EPOCH_W = 15;
  localparam int BURST_W = 23;
  localparam int DIFF_W = TOKENS_W + 1;
  localparam int SUM_W = TOKENS_W + 2;
  localparam int CARRY_W = SUM_W - 1;
  localparam int ROW_CARRY_W = TOKENS_W - 1;

  // profile fields, relative to the rate mantissa
  localparam int RATE_M_LO = 0;
  localparam int RATE_E_LO = POL_RATE_E_LO - POL_RATE_M_LO;
  localparam int BURST_M_LO = POL_BURST_M_LO - POL_RATE_M_LO;
  localparam int BURST_E_LO = POL_BURST_E_LO - POL_RATE_M_LO;

  // three-to-two carry-save adder
  function automatic logic [2*TOKENS_W-1:0] compress(input logic [TOKENS_W-1:0] first,
                                                     input logic [TOKENS_W-1:0] second,
                                                     input logic [TOKENS_W-1:0] third);
    logic [ROW_CARRY_W-1:0] carry_out;
    carry_out = ROW_CARRY_W'((first & second) | (first & third) | (second & third));
    return {first ^ second ^ third, carry_out, 1'b0};
  endfunction

  // command decode
  logic       policer_cmd;
  logic       read;
  logic       write;
  logic       active;
  logic [5:0] entry;

  assign policer_cmd = cmd_valid && cmd_word[CMD_TABLE_LO +: 4] == TABLE_POLICER;
  assign read = policer_cmd && !cmd_word[CMD_WRITE];
  assign write = policer_cmd && cmd_word[CMD_WRITE];
  assign active = update || policer_cmd;
  assign entry = update ? index : cmd_word[CMD_INDEX_LO +: 6];

  // table
  logic [63:0] read_word;
  logic        store;
  logic [5:0]  entry_8;
  logic [63:0] store_word;

  fse_sram_1r1w #(.DEPTH(ENTRIES), .WIDTH(64)) u_sram (
    .clk   (clk),
    .re    (update || read),
    .raddr (entry),
    .rdata (read_word),
    .we    (store),
    .waddr (entry_8),
    .wdata (store_word)
  );

  // stage 2L+5
  logic        update_5;
  logic        write_5;
  logic        read_5;
  logic        clk_5;
  logic [5:0]  entry_5;
  logic [15:0] length_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_5 <= 1'b0;
      write_5 <= 1'b0;
      read_5 <= 1'b0;
    end else begin
      update_5 <= update;
      write_5 <= write;
      read_5 <= read;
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

  // timestamp
  logic [31:0]        cycle_count;
  logic [3:0]         tick_shift;
  logic [29:0]        ticks;
  logic [TICK_W-1:0]  tick;
  logic [EPOCH_W-1:0] epoch;
  logic [EPOCH_W-1:0] last_epoch;
  logic [EPOCH_W-1:0] following_epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  assign tick_shift = ctrl_k < 4'd2 ? 4'd2 : ctrl_k;
  assign ticks = 30'(cycle_count >> tick_shift);
  assign tick = ticks[TICK_W-1:0];
  assign epoch = ticks[TICK_W-1 +: EPOCH_W];

  // idle flags, one vector per epoch
  logic                epoch_same;
  logic                epoch_advanced;
  logic [ENTRIES-1:0]  touched_current;
  logic [ENTRIES-1:0]  touched_previous;
  logic [ENTRIES-1:0]  touch;
  logic                recent;
  logic                idle;

  assign epoch_same = epoch == last_epoch;
  assign epoch_advanced = epoch == following_epoch;
  assign touch = (update_5 || write_5) ? ENTRIES'(1) << entry_5 : '0;
  assign recent = (epoch_same && (touched_current[entry_5] || touched_previous[entry_5]))
                  || (epoch_advanced && touched_current[entry_5]);
  assign idle = !recent;

  // an epoch change other than one step, as after a new tick shift, leaves every entry idle
  always_ff @(posedge clk) begin
    if (rst) begin
      last_epoch <= '0;
      following_epoch <= EPOCH_W'(1);
      touched_current <= '0;
      touched_previous <= '0;
    end else begin
      last_epoch <= epoch;
      following_epoch <= epoch + EPOCH_W'(1);
      if (epoch_same) begin
        touched_current <= touched_current | touch;
      end else begin
        touched_current <= touch;
        touched_previous <= epoch_advanced ? touched_current : '0;
      end
    end
  end

  // later stages and the stored word
  logic                 update_6;
  logic                 write_6;
  logic                 read_6;
  logic [5:0]           entry_6;
  logic [PROFILE_W-1:0] profile_6;
  logic [TICK_W-1:0]    tick_6;
  logic [TICK_W-1:0]    previous_6;
  logic [TOKENS_W-1:0]  tokens_6;
  logic                 idle_6;
  logic [15:0]          length_6;

  logic                 update_7;
  logic                 write_7;
  logic                 read_7;
  logic [5:0]           entry_7;
  logic [PROFILE_W-1:0] profile_7;
  logic [TICK_W-1:0]    last_7;
  logic [TOKENS_W-1:0]  tokens_7;
  logic [TOKENS_W-1:0]  product_save_7;
  logic [TOKENS_W-1:0]  product_carry_7;
  logic [BURST_W-1:0]   burst_7;
  logic                 rate_zero_7;
  logic [15:0]          length_7;

  logic                 update_8;
  logic                 write_8;
  logic                 read_8;
  logic                 follow_8;
  logic [PROFILE_W-1:0] profile_8;
  logic [TICK_W-1:0]    last_8;
  logic [TOKENS_W-1:0]  tokens_8;
  logic [TOKENS_W-1:0]  refill_8;
  logic [SUM_W-1:0]     length_operand_8;
  logic [BURST_W-1:0]   burst_operand_8;
  logic [TOKENS_W-1:0]  fallback_8;
  logic                 burst_pass_8;

  logic                 stored_valid;
  logic [5:0]           stored_entry;
  logic [63:0]          stored_word;
  logic [TOKENS_W-1:0]  stored_tokens;

  logic                 writer_6;
  logic                 writer_7;
  logic                 writer_8;

  assign writer_6 = update_6 || write_6;
  assign writer_7 = update_7 || write_7;
  assign writer_8 = update_8 || write_8;
  assign stored_tokens = stored_word[POL_TOKENS_LO +: TOKENS_W];

  // static fields come from every writer in flight and tokens from the word stored at
  // the last edge, because the table returned the old word for a read at that edge
  logic                 same_6;
  logic                 same_7;
  logic                 same_8;
  logic                 same_stored;
  logic [PROFILE_W-1:0] profile_forward;
  logic [TICK_W-1:0]    last_forward;
  logic [TOKENS_W-1:0]  tokens_forward;

  assign same_6 = writer_6 && entry_6 == entry_5;
  assign same_7 = writer_7 && entry_7 == entry_5;
  assign same_8 = writer_8 && entry_8 == entry_5;
  assign same_stored = stored_valid && stored_entry == entry_5;

  always_comb begin
    profile_forward = read_word[POL_RATE_M_LO +: PROFILE_W];
    last_forward = read_word[POL_LAST_LO +: TICK_W];
    tokens_forward = read_word[POL_TOKENS_LO +: TOKENS_W];
    if (same_stored) begin
      profile_forward = stored_word[POL_RATE_M_LO +: PROFILE_W];
      last_forward = stored_word[POL_LAST_LO +: TICK_W];
      tokens_forward = stored_tokens;
    end
    if (same_8) begin
      profile_forward = profile_8;
      last_forward = last_8;
    end
    if (same_7) begin
      profile_forward = profile_7;
      last_forward = last_7;
    end
    if (same_6) begin
      profile_forward = profile_6;
      last_forward = tick_6;
    end
  end

  // stage 2L+6
  logic clk_6;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_6 <= 1'b0;
      write_6 <= 1'b0;
      read_6 <= 1'b0;
    end else begin
      update_6 <= update_5;
      write_6 <= write_5;
      read_6 <= read_5;
    end
  end

  fse_clock_gate u_gate_6 (
    .clk         (clk),
    .enable      (update_5 || write_5 || read_5),
    .test_enable (scan_en),
    .gated_clk   (clk_6)
  );

  always_ff @(posedge clk_6) begin
    entry_6 <= entry_5;
    profile_6 <= write_5 ? cmd_data[POL_RATE_M_LO +: PROFILE_W] : profile_forward;
    tick_6 <= tick;
    previous_6 <= last_forward;
    tokens_6 <= write_5 ? cmd_data[POL_TOKENS_LO +: TOKENS_W] : tokens_forward;
    idle_6 <= idle;
    length_6 <= length_5;
  end

  // stage 2L+7, rate mantissa times elapsed ticks in carry-save form
  logic                clk_7;
  logic [7:0]          rate_mantissa_6;
  logic [TICK_W-1:0]   elapsed_6;
  logic [TOKENS_W-1:0] row [8];
  logic [TOKENS_W-1:0] save [6];
  logic [TOKENS_W-1:0] carry [6];

  assign rate_mantissa_6 = profile_6[RATE_M_LO +: 8];
  assign elapsed_6 = idle_6 ? TICK_W'(1 << 15) : tick_6 - previous_6;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      row[bit_index] = rate_mantissa_6[bit_index] ? TOKENS_W'(elapsed_6) << bit_index : '0;
    end
    {save[0], carry[0]} = compress(row[0], row[1], row[2]);
    {save[1], carry[1]} = compress(row[3], row[4], row[5]);
    {save[2], carry[2]} = compress(save[0], carry[0], save[1]);
    {save[3], carry[3]} = compress(carry[1], row[6], row[7]);
    {save[4], carry[4]} = compress(save[2], carry[2], save[3]);
    {save[5], carry[5]} = compress(save[4], carry[4], carry[3]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_7 <= 1'b0;
      write_7 <= 1'b0;
      read_7 <= 1'b0;
    end else begin
      update_7 <= update_6;
      write_7 <= write_6;
      read_7 <= read_6;
    end
  end

  fse_clock_gate u_gate_7 (
    .clk         (clk),
    .enable      (update_6 || write_6 || read_6),
    .test_enable (scan_en),
    .gated_clk   (clk_7)
  );

  // a read keeps the entry's last tick, a writer stamps its own
  always_ff @(posedge clk_7) begin
    entry_7 <= entry_6;
    profile_7 <= profile_6;
    last_7 <= read_6 ? previous_6 : tick_6;
    if (stored_valid && stored_entry == entry_6 && !write_6) begin
      tokens_7 <= stored_tokens;
    end else begin
      tokens_7 <= tokens_6;
    end
    product_save_7 <= save[5];
    product_carry_7 <= carry[5];
    burst_7 <= BURST_W'(profile_6[BURST_M_LO +: 8]) << profile_6[BURST_E_LO +: 4];
    rate_zero_7 <= rate_mantissa_6 == 8'd0;
    length_7 <= length_6;
  end

  // stage 2L+8, refill and loop operands
  logic                clk_8;
  logic [3:0]          rate_exponent_7;
  logic [TOKENS_W-1:0] product;
  logic [TOKENS_W-1:0] overflow_mask;
  logic                overflow;
  logic [TOKENS_W-1:0] scaled;
  logic [DIFF_W-1:0]   burst_less_length;
  logic                burst_pass;

  // the product fits in 24 bits, so the carry-save sum wraps safely and the refill
  // overflows exactly when a product bit at or above 24 - exponent is set
  assign rate_exponent_7 = profile_7[RATE_E_LO +: 4];
  assign product = product_save_7 + product_carry_7;
  assign overflow_mask = ~({TOKENS_W{1'b1}} >> rate_exponent_7);
  assign overflow = |(product & overflow_mask);
  assign scaled = product << rate_exponent_7;
  assign burst_less_length = DIFF_W'(burst_7) - DIFF_W'(length_7);
  assign burst_pass = !rate_zero_7 && !burst_less_length[DIFF_W-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      update_8 <= 1'b0;
      write_8 <= 1'b0;
      read_8 <= 1'b0;
      follow_8 <= 1'b0;
    end else begin
      update_8 <= update_7;
      write_8 <= write_7;
      read_8 <= read_7;
      follow_8 <= writer_8 && entry_8 == entry_7;
    end
  end

  fse_clock_gate u_gate_8 (
    .clk         (clk),
    .enable      (update_7 || write_7 || read_7),
    .test_enable (scan_en),
    .gated_clk   (clk_8)
  );

  // a policer write leaves the loop with its own tokens in the fallback, because its zero
  // refill and zero burst operand keep the burst test positive. A zero rate mantissa gets
  // an oversized length operand, which fails the length test
  always_ff @(posedge clk_8) begin
    entry_8 <= entry_7;
    profile_8 <= profile_7;
    last_8 <= last_7;
    if (stored_valid && stored_entry == entry_7 && !write_7) begin
      tokens_8 <= stored_tokens;
    end else begin
      tokens_8 <= tokens_7;
    end
    if (write_7) begin
      refill_8 <= '0;
    end else if (overflow) begin
      refill_8 <= '1;
    end else begin
      refill_8 <= scaled;
    end
    length_operand_8 <= rate_zero_7 ? SUM_W'(1) << (SUM_W - 1) : SUM_W'(length_7);
    burst_operand_8 <= write_7 ? '0 : burst_7;
    if (write_7) begin
      fallback_8 <= tokens_7;
    end else if (burst_pass) begin
      fallback_8 <= burst_less_length[TOKENS_W-1:0];
    end else begin
      fallback_8 <= TOKENS_W'(burst_7);
    end
    burst_pass_8 <= burst_pass;
  end

  // token loop, the writer one slot ahead is already in the stored word
  logic [TOKENS_W-1:0] tokens_in;
  logic [SUM_W-1:0]    tokens_wide;
  logic [SUM_W-1:0]    refill_wide;
  logic [SUM_W-1:0]    minus_length;
  logic [SUM_W-1:0]    minus_burst;
  logic [SUM_W-1:0]    save_length;
  logic [CARRY_W-1:0]  carry_length;
  logic [SUM_W-1:0]    save_burst;
  logic [CARRY_W-1:0]  carry_burst;
  logic [TOKENS_W-1:0] sum;
  logic [SUM_W-1:0]    sum_less_length;
  logic [SUM_W-1:0]    sum_less_burst;
  logic                under_burst;
  logic                short;
  logic                pass;
  logic [TOKENS_W-1:0] new_tokens;

  assign tokens_in = follow_8 ? stored_tokens : tokens_8;
  assign tokens_wide = SUM_W'(tokens_in);
  assign refill_wide = SUM_W'(refill_8);
  assign minus_length = ~length_operand_8;
  assign minus_burst = ~SUM_W'(burst_operand_8);
  assign save_length = tokens_wide ^ refill_wide ^ minus_length;
  assign carry_length = CARRY_W'((tokens_wide & refill_wide) | (tokens_wide & minus_length) | (refill_wide & minus_length));
  assign save_burst = tokens_wide ^ refill_wide ^ minus_burst;
  assign carry_burst = CARRY_W'((tokens_wide & refill_wide) | (tokens_wide & minus_burst) | (refill_wide & minus_burst));
  assign sum = tokens_in + refill_8;
  assign sum_less_length = save_length + {carry_length, 1'b1};
  assign sum_less_burst = save_burst + {carry_burst, 1'b1};

  assign under_burst = sum_less_burst[SUM_W-1];
  assign short = sum_less_length[SUM_W-1];
  assign pass = under_burst ? !short : burst_pass_8;

  always_comb begin
    if (!under_burst) begin
      new_tokens = fallback_8;
    end else if (short) begin
      new_tokens = sum;
    end else begin
      new_tokens = sum_less_length[TOKENS_W-1:0];
    end
  end

  assign drop = update_8 && !pass;
  assign store = writer_8;
  assign store_word = {profile_8, last_8, new_tokens};

  // word stored at the last edge
  logic clk_stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= writer_8;
    end
  end

  fse_clock_gate u_gate_stored (
    .clk         (clk),
    .enable      (writer_8),
    .test_enable (scan_en),
    .gated_clk   (clk_stored)
  );

  always_ff @(posedge clk_stored) begin
    stored_entry <= entry_8;
    stored_word <= store_word;
  end

  // read response
  assign rsp_valid = read_8;
  assign rsp_data = {{(WINDOW_W - 64){1'b0}}, {64{read_8}} & {profile_8, last_8, tokens_in}};

endmodule
