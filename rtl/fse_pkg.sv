package fse_pkg;

  // widths
  localparam int KEY_W = 352;
  localparam int HANDLE_W = 16;
  localparam int NODE_W = 64;
  localparam int RULE_W = 256;
  localparam int RESULT_W = 52;
  localparam int ACTION_W = 31;
  localparam int WINDOW_W = 256;
  localparam int TERMS = 8;
  localparam int TERM_W = 26;

  // key fields
  localparam int KEY_DST_LO = 0;
  localparam int KEY_SRC_LO = 128;
  localparam int KEY_PROTO_LO = 256;
  localparam int KEY_SPORT_LO = 264;
  localparam int KEY_DPORT_LO = 280;
  localparam int KEY_ICMP_TYPE_LO = 296;
  localparam int KEY_ICMP_CODE_LO = 304;
  localparam int KEY_TCP_FLAGS_LO = 312;
  localparam int KEY_LENGTH_LO = 324;
  localparam int KEY_DSCP_LO = 340;
  localparam int KEY_FRAG_LO = 346;
  localparam int KEY_IPV6 = 350;
  localparam int KEY_L4 = 351;

  // tree node
  localparam int NODE_LEAF = 63;
  localparam int NODE_START_LO = 0;
  localparam int NODE_WIDTH_LO = 9;
  localparam int NODE_BASE_LO = 11;
  localparam int NODE_CAND_A_LO = 0;
  localparam int NODE_CAND_A_VALID = 8;
  localparam int NODE_CAND_B_LO = 9;
  localparam int NODE_CAND_B_VALID = 17;

  // rule word
  localparam int RULE_PREC_LO = 208;
  localparam int RULE_ACTION_LO = 220;
  localparam int RULE_VALID = 251;

  // term fields, relative to the term's bit 0
  localparam int TERM_VALUE_LO = 0;
  localparam int TERM_COMP_LO = 16;
  localparam int TERM_EQ = 21;
  localparam int TERM_GT = 22;
  localparam int TERM_LT = 23;
  localparam int TERM_KIND = 24;
  localparam int TERM_AND = 25;

  // action fields, relative to the action's bit 0
  localparam int ACT_RATE_EN = 0;
  localparam int ACT_POLICER_LO = 1;
  localparam int ACT_REDIRECT_EN = 7;
  localparam int ACT_TARGET_LO = 8;
  localparam int ACT_MARK_EN = 24;
  localparam int ACT_DSCP_LO = 25;

  // component codes
  localparam logic [4:0] COMP_UNUSED = 5'd0;
  localparam logic [4:0] COMP_DST_WORD0 = 5'd1;
  localparam logic [4:0] COMP_SRC_WORD0 = 5'd9;
  localparam logic [4:0] COMP_PROTOCOL = 5'd17;
  localparam logic [4:0] COMP_EITHER_PORT = 5'd18;
  localparam logic [4:0] COMP_DST_PORT = 5'd19;
  localparam logic [4:0] COMP_SRC_PORT = 5'd20;
  localparam logic [4:0] COMP_ICMP_TYPE = 5'd21;
  localparam logic [4:0] COMP_ICMP_CODE = 5'd22;
  localparam logic [4:0] COMP_TCP_FLAGS = 5'd23;
  localparam logic [4:0] COMP_LENGTH = 5'd24;
  localparam logic [4:0] COMP_DSCP = 5'd25;
  localparam logic [4:0] COMP_FRAGMENT = 5'd26;
  localparam logic [4:0] COMP_FLAGS = 5'd27;
  localparam logic [4:0] COMP_FIRST_RESERVED = 5'd28;

  // result fields
  localparam int RES_HIT = 16;
  localparam int RES_RULE_LO = 17;
  localparam int RES_RATE = 26;
  localparam int RES_DROP = 27;
  localparam int RES_REDIRECT = 28;
  localparam int RES_TARGET_LO = 29;
  localparam int RES_MARK = 45;
  localparam int RES_DSCP_LO = 46;

  // command word
  localparam int CMD_INDEX_LO = 0;
  localparam int CMD_TABLE_LO = 16;
  localparam int CMD_WRITE = 31;
  localparam int CMD_TABLE_W = 4;

  // table codes
  localparam logic [3:0] TABLE_ROOT = 4'd0;
  localparam logic [3:0] TABLE_CONTROL = 4'd1;
  localparam logic [3:0] TABLE_STATUS = 4'd2;
  localparam logic [3:0] TABLE_LEVEL0 = 4'd3;
  localparam logic [3:0] TABLE_RULE = 4'd9;
  localparam logic [3:0] TABLE_COUNTER = 4'd10;
  localparam logic [3:0] TABLE_POLICER = 4'd11;

  // control register
  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_SHIFT_LO = 4;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0020;
  localparam int CTRL_SHIFT_W = 4;
  localparam int CTRL_SHIFT_MIN = 2;

  // counter word
  localparam int COUNT_BYTES_W = 36;
  localparam int COUNT_PACKETS_W = 28;

  // policer word
  localparam int POL_TOKENS_LO = 0;
  localparam int POL_LAST_LO = 24;
  localparam int POL_RATE_M_LO = 40;
  localparam int POL_RATE_E_LO = 48;
  localparam int POL_BURST_M_LO = 52;
  localparam int POL_BURST_E_LO = 60;

  // register port addresses
  localparam logic [15:0] ADDR_WINDOW0 = 16'h0000;
  localparam logic [15:0] ADDR_COMMAND = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h0009;
  localparam int WINDOW_WORDS = 8;

  // register-side status
  localparam int STATUS_ABORTED = 0;
  localparam int STATUS_CORE_RESET = 1;

endpackage
