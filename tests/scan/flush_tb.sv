`timescale 1ns/10ps

module flush_tb;

  parameter int FLOPS = 8311;
  parameter int LONGEST = 520;
  localparam int CHAINS = 16;
  localparam int CYCLES = LONGEST + 256;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire key_ready, res_valid, reg_ack;
  wire [51:0] res_data;
  wire [31:0] reg_rdata;

  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  logic unknown [CHAINS][CYCLES];

  // shift mode: both clock ports from the tester, in phase, at 10 ns
  always #5 clk = ~clk;

  numazu_fse dut (
    .clk_core   (clk),
    .clk_reg    (clk),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .key_valid  (1'b0),
    .key_ready  (key_ready),
    .key_data   (352'd0),
    .key_handle (16'd0),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  int total;
  int shortest;
  int longest;
  bit failed;
  bit match;
  int seed = 7;

  initial begin

    // random bits in at every chain, sampled out half a cycle after each edge
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        unknown[c][t] = $isunknown(scan_out[c]);
        seen[c][t] = scan_out[c];
      end
      scan_in = $urandom(seed);
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][t] = scan_in[c];
      end
    end

    // a chain of n scan flops returns each bit n edges later, inverted when n is odd (QN to SI at every link)
    total = 0;
    shortest = CYCLES;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      for (int n = 1; n <= LONGEST + 1 && length[c] == 0; n++) begin
        match = 1'b1;
        for (int t = n; t < CYCLES && match; t++) begin
          if (unknown[c][t] || seen[c][t] != (sent[c][t - n] ^ n[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          length[c] = n;
        end
      end
      if (length[c] == 0) begin
        $display("chain %0d: scan_out never repeats scan_in", c);
        failed = 1'b1;
      end else begin
        $display("chain %0d: %0d flops", c, length[c]);
      end
      total += length[c];
      shortest = length[c] < shortest ? length[c] : shortest;
      longest = length[c] > longest ? length[c] : longest;
    end

    if (total != FLOPS) begin
      $display("chains hold %0d flops, the netlist %0d", total, FLOPS);
      failed = 1'b1;
    end
    if (longest - shortest > 1) begin
      $display("chain lengths from %0d to %0d", shortest, longest);
      failed = 1'b1;
    end
    if (failed) begin
      $display("FLUSH FAIL");
    end else begin
      $display("FLUSH PASS");
    end
    $finish;
  end

endmodule
