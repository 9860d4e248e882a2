module fse_verifier
  import fse_pkg::*;
#(
  parameter int TREE_LEVELS = 4,
  localparam int CHUNK_W = 11
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                key_valid,
  input  logic                enabled,
  input  logic                cmd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NODE_W-1:0]   node,
  input  logic [31:0]         cmd_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CHUNK_W-1:0]  chunk,
  input  logic [KEY_W-1:0]    key,
  input  logic [15:0]         dst_port,
  input  logic [WINDOW_W-1:0] cmd_data,
  output logic                hit,
  output logic [8:0]          rule,
  output logic [ACTION_W-1:0] action,
  output logic                rsp_valid,
  output logic [WINDOW_W-1:0] rsp_data
);

  localparam int HALF_W = RULE_W / 2;
  localparam int LINKS = TERMS * (TERMS - 1) / 2;
  localparam int PREC_W = 12;

  // bit of the link vectors that joins terms first and last (first < last)
  function automatic int link_bit(input int first, input int last);
    return first * (2 * TERMS - first - 1) / 2 + (last - first - 1);
  endfunction

  // less, greater and equal merged over halves in a tree, to keep the compare off a carry chain
  function automatic logic [2:0] order(input logic [15:0] data, input logic [15:0] value);
    logic [15:0] less;
    logic [15:0] more;
    logic [15:0] same;
    less = ~data & value;
    more = data & ~value;
    same = ~(data ^ value);
    for (int step = 1; step < 16; step = 2 * step) begin
      for (int i = 0; i < 16; i = i + 2 * step) begin
        less[i] = less[i + step] || (same[i + step] && less[i]);
        more[i] = more[i + step] || (same[i + step] && more[i]);
        same[i] = same[i + step] && same[i];
      end
    end
    return {less[0], more[0], same[0]};
  endfunction

  function automatic logic term_compare(input logic [15:0] data, input logic [TERM_W-1:0] term,
                                        input logic [15:0] prefix_mask);
    logic [15:0] value;
    logic [2:0] relation;
    logic numeric;
    logic bitmask;
    logic prefix;
    value = term[TERM_VALUE_LO +: 16];
    relation = order(data, value);
    numeric = (term[TERM_LT] && relation[2]) || (term[TERM_GT] && relation[1])
              || (term[TERM_EQ] && relation[0]);
    bitmask = term[TERM_GT] ? ((data & value) == value) : ((data & value) != 16'd0);
    prefix = ((data ^ value) & prefix_mask) == 16'd0;
    if (!term[TERM_KIND]) begin
      return numeric;
    end
    return (term[TERM_EQ] ? prefix : bitmask) ^ term[TERM_LT];
  endfunction

  // command decode
  logic [3:0] cmd_table;
  logic [8:0] cmd_index;
  logic       cmd_write;
  logic       rule_cmd;
  logic       rule_read;

  assign cmd_table = cmd_word[CMD_TABLE_LO +: 4];
  assign cmd_index = cmd_word[CMD_INDEX_LO +: 9];
  assign cmd_write = cmd_word[CMD_WRITE];
  assign rule_cmd = cmd_valid && cmd_table == TABLE_RULE;
  assign rule_read = rule_cmd && !cmd_write;

  // last-level cut
  logic       lookup;
  logic       leaf;
  logic [2:0] window_start;
  logic [1:0] window_width;
  logic [3:0] window_bits;
  logic [3:0] window_mask;
  logic [7:0] cut_index;

  assign lookup = key_valid && enabled;
  assign leaf = node[NODE_LEAF];
  assign window_start = node[NODE_START_LO +: 3];
  assign window_width = node[NODE_WIDTH_LO +: 2];
  assign window_bits = 4'(chunk >> window_start);
  assign window_mask = {window_width == 2'd3, window_width[1], window_width != 2'd0, 1'b1};
  assign cut_index = node[NODE_BASE_LO +: 8] + {4'd0, window_bits & window_mask};

  // candidates
  logic [7:0] index_a;
  logic [7:0] index_b;
  logic [1:0] candidate_valid;

  assign index_a = leaf ? node[NODE_CAND_A_LO +: 8] : cut_index;
  assign index_b = leaf ? node[NODE_CAND_B_LO +: 8] : cut_index;
  assign candidate_valid[0] = lookup && (!leaf || node[NODE_CAND_A_VALID]);
  assign candidate_valid[1] = lookup && (!leaf || node[NODE_CAND_B_VALID]);

  // rule sram ports
  logic              enable_a;
  logic              enable_b;
  logic              write_a;
  logic              write_b;
  logic [7:0]        address_a;
  logic [7:0]        address_b;
  logic [RULE_W-1:0] read_a;
  logic [RULE_W-1:0] read_b;

  assign enable_a = candidate_valid[0] || (rule_cmd && !cmd_index[8]);
  assign enable_b = candidate_valid[1] || (rule_cmd && cmd_index[8]);
  assign write_a = rule_cmd && cmd_write && !cmd_index[8];
  assign write_b = rule_cmd && cmd_write && cmd_index[8];
  assign address_a = rule_cmd ? cmd_index[7:0] : index_a;
  assign address_b = rule_cmd ? cmd_index[7:0] : index_b;

  fse_sram_sp #(.DEPTH(256), .WIDTH(HALF_W)) u_sram_a_low (
    .clk   (clk),
    .ce    (enable_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (cmd_data[HALF_W-1:0]),
    .rdata (read_a[HALF_W-1:0])
  );

  fse_sram_sp #(.DEPTH(256), .WIDTH(HALF_W)) u_sram_a_high (
    .clk   (clk),
    .ce    (enable_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (cmd_data[RULE_W-1:HALF_W]),
    .rdata (read_a[RULE_W-1:HALF_W])
  );

  fse_sram_sp #(.DEPTH(256), .WIDTH(HALF_W)) u_sram_b_low (
    .clk   (clk),
    .ce    (enable_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (cmd_data[HALF_W-1:0]),
    .rdata (read_b[HALF_W-1:0])
  );

  fse_sram_sp #(.DEPTH(256), .WIDTH(HALF_W)) u_sram_b_high (
    .clk   (clk),
    .ce    (enable_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (cmd_data[RULE_W-1:HALF_W]),
    .rdata (read_b[RULE_W-1:HALF_W])
  );

  // stage 2L+1
  logic       lookup_1;
  logic [1:0] candidate_valid_1;
  logic       cmd_valid_1;
  logic       rule_read_1;
  logic       read_bank_1;
  logic       clk_index_1;
  logic [7:0] index_a_1;
  logic [7:0] index_b_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_1 <= 1'b0;
      candidate_valid_1 <= 2'b0;
      cmd_valid_1 <= 1'b0;
      rule_read_1 <= 1'b0;
    end else begin
      lookup_1 <= lookup;
      candidate_valid_1 <= candidate_valid;
      cmd_valid_1 <= cmd_valid;
      rule_read_1 <= rule_read;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_1 <= cmd_index[8];
  end

  fse_clock_gate u_gate_index_1 (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .gated_clk   (clk_index_1)
  );

  always_ff @(posedge clk_index_1) begin
    index_a_1 <= index_a;
    index_b_1 <= index_b;
  end

  // component views of the key at stage 2L+1
  logic [15:0] view [32];
  logic [7:0]  protocol;
  logic        l4_present;
  logic        port_allowed;
  logic        tcp_allowed;
  logic        icmp_allowed;

  assign protocol = key[KEY_PROTO_LO +: 8];
  assign l4_present = key[KEY_L4];
  assign port_allowed = l4_present && (protocol == 8'd6 || protocol == 8'd17);
  assign tcp_allowed = l4_present && protocol == 8'd6;
  assign icmp_allowed = l4_present && protocol == (key[KEY_IPV6] ? 8'd58 : 8'd1);

  always_comb begin
    for (int code = 0; code < 32; code++) begin
      view[code] = 16'd0;
    end
    for (int word = 0; word < 8; word++) begin
      view[32'(COMP_DST_WORD0) + word] = key[KEY_DST_LO + 16 * word +: 16];
      view[32'(COMP_SRC_WORD0) + word] = key[KEY_SRC_LO + 16 * word +: 16];
    end
    view[COMP_PROTOCOL] = {8'd0, protocol};
    view[COMP_EITHER_PORT] = key[KEY_SPORT_LO +: 16];
    view[COMP_DST_PORT] = key[KEY_DPORT_LO +: 16];
    view[COMP_SRC_PORT] = key[KEY_SPORT_LO +: 16];
    view[COMP_ICMP_TYPE] = {8'd0, key[KEY_ICMP_TYPE_LO +: 8]};
    view[COMP_ICMP_CODE] = {8'd0, key[KEY_ICMP_CODE_LO +: 8]};
    view[COMP_TCP_FLAGS] = {4'd0, key[KEY_TCP_FLAGS_LO +: 12]};
    view[COMP_LENGTH] = key[KEY_LENGTH_LO +: 16];
    view[COMP_DSCP] = {10'd0, key[KEY_DSCP_LO +: 6]};
    view[COMP_FRAGMENT] = {12'd0, key[KEY_FRAG_LO +: 4]};
    view[COMP_FLAGS] = {14'd0, key[KEY_L4], key[KEY_IPV6]};
  end

  // stage 2L+2, rule words and lane 0 term data
  logic              lookup_2;
  logic [1:0]        candidate_valid_2;
  logic              cmd_valid_2;
  logic              rule_read_2;
  logic              read_bank_2;
  logic              clk_word_2 [2];
  logic              clk_index_2;
  logic [RULE_W-1:0] read_word [2];
  logic [RULE_W-1:0] word_2 [2];
  logic [15:0]       data_2 [2][TERMS];
  logic [TERMS-1:0]  unused_2 [2];
  logic [TERMS-1:0]  either_2 [2];
  logic [TERMS-1:0]  allowed_2 [2];
  logic [7:0]        index_a_2;
  logic [7:0]        index_b_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_2 <= 1'b0;
      candidate_valid_2 <= 2'b0;
      cmd_valid_2 <= 1'b0;
      rule_read_2 <= 1'b0;
    end else begin
      lookup_2 <= lookup_1;
      candidate_valid_2 <= candidate_valid_1;
      cmd_valid_2 <= cmd_valid_1;
      rule_read_2 <= rule_read_1;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_2 <= read_bank_1;
  end

  fse_clock_gate u_gate_word_a_2 (
    .clk         (clk),
    .enable      (candidate_valid_1[0] || (rule_read_1 && !read_bank_1)),
    .test_enable (scan_en),
    .gated_clk   (clk_word_2[0])
  );

  fse_clock_gate u_gate_word_b_2 (
    .clk         (clk),
    .enable      (candidate_valid_1[1] || (rule_read_1 && read_bank_1)),
    .test_enable (scan_en),
    .gated_clk   (clk_word_2[1])
  );

  fse_clock_gate u_gate_index_2 (
    .clk         (clk),
    .enable      (lookup_1),
    .test_enable (scan_en),
    .gated_clk   (clk_index_2)
  );

  assign read_word[0] = read_a;
  assign read_word[1] = read_b;

  // each term's component is selected from the read word, so that stage 2L+3 holds only the
  // compares. lane 1 differs only for the either-port code and takes the port at stage 2L+2.
  for (genvar c = 0; c < 2; c++) begin : g_select
    logic [RULE_W-1:0] word_q;
    logic [15:0]       data_q [TERMS];
    logic [TERMS-1:0]  unused_q;
    logic [TERMS-1:0]  either_q;
    logic [TERMS-1:0]  allowed_q;

    for (genvar t = 0; t < TERMS; t++) begin : g_term
      logic [4:0]  code;
      logic [15:0] data;
      logic        allowed;

      assign code = read_word[c][TERM_W * t + TERM_COMP_LO +: 5];

      always_comb begin
        data = 16'd0;
        for (int view_code = 1; view_code < 32'(COMP_FIRST_RESERVED); view_code++) begin
          data = data | ({16{code == 5'(view_code)}} & view[view_code]);
        end
      end

      always_comb begin
        case (code)
          COMP_EITHER_PORT, COMP_DST_PORT, COMP_SRC_PORT: allowed = port_allowed;
          COMP_ICMP_TYPE, COMP_ICMP_CODE: allowed = icmp_allowed;
          COMP_TCP_FLAGS: allowed = tcp_allowed;
          default: allowed = code < COMP_FIRST_RESERVED;
        endcase
      end

      always_ff @(posedge clk_word_2[c]) begin
        data_q[t] <= data;
        unused_q[t] <= code == COMP_UNUSED;
        either_q[t] <= code == COMP_EITHER_PORT;
        allowed_q[t] <= allowed;
      end

      assign data_2[c][t] = data_q[t];
    end

    always_ff @(posedge clk_word_2[c]) begin
      word_q <= read_word[c];
    end

    assign word_2[c] = word_q;
    assign unused_2[c] = unused_q;
    assign either_2[c] = either_q;
    assign allowed_2[c] = allowed_q;
  end

  always_ff @(posedge clk_index_2) begin
    index_a_2 <= index_a_1;
    index_b_2 <= index_b_1;
  end

  // term evaluation and group boundaries
  logic [TERMS-1:0]    result_0 [2];
  logic [TERMS-1:0]    result_1 [2];
  logic [LINKS-1:0]    group_link [2];
  logic [LINKS-1:0]    product_link [2];
  logic [1:0]          rule_broken;

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    logic [4:0]       code [TERMS];
    logic [TERMS-1:0] reserved;
    logic [TERMS-1:0] same_group;
    logic [TERMS-1:0] same_product;

    for (genvar t = 0; t < TERMS; t++) begin : g_term
      logic [TERM_W-1:0] term;
      logic [15:0]       value;
      logic [15:0]       prefix_mask;
      logic              compare_0;
      logic              compare_1;
      logic              lane_0;
      logic              lane_1;

      assign term = word_2[c][TERM_W * t +: TERM_W];
      assign value = term[TERM_VALUE_LO +: 16];
      assign code[t] = term[TERM_COMP_LO +: 5];
      assign reserved[t] = code[t] >= COMP_FIRST_RESERVED;

      // bits above the lowest set bit of the value
      always_comb begin
        logic [15:0] spread;
        spread = value;
        for (int step = 1; step < 16; step = 2 * step) begin
          spread = spread | (spread << step);
        end
        prefix_mask = spread << 1;
      end

      assign compare_0 = term_compare(data_2[c][t], term, prefix_mask);
      assign compare_1 = term_compare(dst_port, term, prefix_mask);
      assign lane_0 = unused_2[c][t] || (allowed_2[c][t] && compare_0);
      assign lane_1 = either_2[c][t] ? allowed_2[c][t] && compare_1 : lane_0;
      assign result_0[c][t] = lane_0;
      assign result_1[c][t] = lane_1;

      if (t == 0) begin : g_first
        assign same_group[t] = 1'b0;
        assign same_product[t] = 1'b0;
      end else begin : g_next
        assign same_group[t] = code[t] == code[t-1];
        assign same_product[t] = same_group[t] && term[TERM_AND];
      end
    end

    always_comb begin
      logic group_run;
      logic product_run;
      for (int first = 0; first < TERMS - 1; first++) begin
        group_run = 1'b1;
        product_run = 1'b1;
        for (int last = first + 1; last < TERMS; last++) begin
          group_run = group_run && same_group[last];
          product_run = product_run && same_product[last];
          group_link[c][link_bit(first, last)] = group_run;
          product_link[c][link_bit(first, last)] = product_run;
        end
      end
    end

    assign rule_broken[c] = !word_2[c][RULE_VALID] || |reserved;
  end

  // stage 2L+3
  logic                lookup_3;
  logic [1:0]          candidate_valid_3;
  logic                cmd_valid_3;
  logic                error_3;
  logic                clk_terms_3;
  logic [TERMS-1:0]    result_0_3 [2];
  logic [TERMS-1:0]    result_1_3 [2];
  logic [LINKS-1:0]    group_link_3 [2];
  logic [LINKS-1:0]    product_link_3 [2];
  logic [1:0]          rule_valid_3;
  logic [ACTION_W-1:0] action_3 [2];
  logic                a_first_3;
  logic [7:0]          index_a_3;
  logic [7:0]          index_b_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_3 <= 1'b0;
      candidate_valid_3 <= 2'b0;
      cmd_valid_3 <= 1'b0;
      error_3 <= 1'b0;
    end else begin
      lookup_3 <= lookup_2;
      candidate_valid_3 <= candidate_valid_2;
      cmd_valid_3 <= cmd_valid_2;
      error_3 <= |(candidate_valid_2 & rule_broken);
    end
  end

  fse_clock_gate u_gate_terms_3 (
    .clk         (clk),
    .enable      (lookup_2),
    .test_enable (scan_en),
    .gated_clk   (clk_terms_3)
  );

  always_ff @(posedge clk_terms_3) begin
    for (int c = 0; c < 2; c++) begin
      result_0_3[c] <= result_0[c];
      result_1_3[c] <= result_1[c];
      group_link_3[c] <= group_link[c];
      product_link_3[c] <= product_link[c];
      rule_valid_3[c] <= word_2[c][RULE_VALID];
      action_3[c] <= word_2[c][RULE_ACTION_LO +: ACTION_W];
    end
    a_first_3 <= (word_2[0][RULE_PREC_LO +: PREC_W] <= word_2[1][RULE_PREC_LO +: PREC_W]);
    index_a_3 <= index_a_2;
    index_b_3 <= index_b_2;
  end

  // products, groups and rule match
  logic [1:0] match;

  always_comb begin
    logic [TERMS-1:0] lane_result [2];
    logic [TERMS-1:0] product_true [2];
    logic [TERMS-1:0] group_true [2];
    logic             joined;
    for (int c = 0; c < 2; c++) begin
      lane_result[0] = result_0_3[c];
      lane_result[1] = result_1_3[c];
      for (int lane = 0; lane < 2; lane++) begin
        for (int t = 0; t < TERMS; t++) begin
          product_true[lane][t] = 1'b1;
          group_true[lane][t] = 1'b0;
        end
        for (int t = 0; t < TERMS; t++) begin
          for (int u = 0; u < TERMS; u++) begin
            if (u == t) begin
              joined = 1'b1;
            end else if (u < t) begin
              joined = product_link_3[c][link_bit(u, t)];
            end else begin
              joined = product_link_3[c][link_bit(t, u)];
            end
            product_true[lane][t] = product_true[lane][t] && (lane_result[lane][u] || !joined);
          end
        end
        for (int t = 0; t < TERMS; t++) begin
          for (int u = 0; u < TERMS; u++) begin
            if (u == t) begin
              joined = 1'b1;
            end else if (u < t) begin
              joined = group_link_3[c][link_bit(u, t)];
            end else begin
              joined = group_link_3[c][link_bit(t, u)];
            end
            group_true[lane][t] = group_true[lane][t] || (product_true[lane][u] && joined);
          end
        end
      end
      match[c] = candidate_valid_3[c] && rule_valid_3[c] && &(group_true[0] | group_true[1]);
    end
  end

  // precedence select, a wins a tie
  logic a_wins;
  logic clk_result_4;

  assign a_wins = match[0] && (!match[1] || a_first_3);

  always_ff @(posedge clk) begin
    if (rst) begin
      hit <= 1'b0;
    end else begin
      hit <= |match;
    end
  end

  fse_clock_gate u_gate_result_4 (
    .clk         (clk),
    .enable      (lookup_3),
    .test_enable (scan_en),
    .gated_clk   (clk_result_4)
  );

  always_ff @(posedge clk_result_4) begin
    rule <= a_wins ? {1'b0, index_a_3} : {1'b1, index_b_3};
    action <= a_wins ? action_3[0] : action_3[1];
  end

  // table error, read and cleared by a status read
  logic status_read;
  logic table_error;
  logic status_valid_4;
  logic status_error_4;

  assign status_read = cmd_valid_3 && cmd_table == TABLE_STATUS && !cmd_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_error <= 1'b0;
      status_valid_4 <= 1'b0;
      status_error_4 <= 1'b0;
    end else begin
      table_error <= !status_read && (table_error || error_3);
      status_valid_4 <= status_read;
      status_error_4 <= status_read && table_error;
    end
  end

  // responses
  logic respond_a;
  logic respond_b;

  assign respond_a = rule_read_2 && !read_bank_2;
  assign respond_b = rule_read_2 && read_bank_2;
  assign rsp_valid = rule_read_2 || status_valid_4;
  assign rsp_data = ({WINDOW_W{respond_a}} & word_2[0]) | ({WINDOW_W{respond_b}} & word_2[1])
                    | {{(WINDOW_W - 1){1'b0}}, status_error_4};

endmodule
