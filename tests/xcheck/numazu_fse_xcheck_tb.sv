`timescale 1ns / 1ps

module numazu_fse_xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic key_valid = 1'b0;
  logic key_ready;
  logic [351:0] key_data = '0;
  logic [15:0] key_handle = '0;
  logic res_valid;
  logic [51:0] res_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  numazu_fse dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .key_handle(key_handle),
    .res_valid(res_valid),
    .res_data(res_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.4715 clk_core = ~clk_core;

  initial begin
    #1.4142;
    forever #2.0 clk_reg = ~clk_reg;
  end

  int failures = 0;
  bit watching = 1'b0;
  int keys_sent = 0;
  int results_seen = 0;
  int acks_seen = 0;

  // control outputs known once both resets have acted
  always @(posedge clk_core) begin
    if (watching) begin
      if ($isunknown(key_ready) || $isunknown(res_valid) || $isunknown(scan_out)) begin
        failures++;
        if (failures <= 5)
          $display("unknown control output at %.3f ns: key_ready %b res_valid %b scan_out %h", $realtime, key_ready,
                   res_valid, scan_out);
      end
      if (res_valid === 1'b1)
        results_seen++;
    end
  end

  always @(posedge clk_reg) begin
    if (watching) begin
      if ($isunknown(reg_ack)) begin
        failures++;
        if (failures <= 5)
          $display("unknown reg_ack at %.3f ns", $realtime);
      end
      if (reg_ack === 1'b1)
        acks_seen++;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400) begin
      @(negedge clk_reg);
      waited++;
    end
    if (waited >= 400) begin
      failures++;
      $display("no reg_ack for address %h", address);
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    @(negedge clk_reg);
  endtask

  initial begin
    // minimum reset lengths from an unknown start
    #(33 * 0.943 + 0.2);
    rst_core_n = 1'b1;
    #(9 * 4.0 - 33 * 0.943);
    rst_reg_n = 1'b1;
    repeat (6) @(posedge clk_reg);
    repeat (6) @(posedge clk_core);
    watching = 1'b1;

    // keys with lookups disabled, then register traffic with no table written
    fork
      begin
        repeat (400) begin
          @(negedge clk_core);
          key_valid = 1'b1;
          key_handle = key_handle + 16'd1;
          key_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                      $urandom, $urandom};
          if (key_ready === 1'b1)
            keys_sent++;
        end
        @(negedge clk_core);
        key_valid = 1'b0;
      end
      begin
        reg_access(1'b0, 16'h0009, 32'h0);
        reg_access(1'b0, 16'h0000, 32'h0);
        reg_access(1'b0, 16'h0008, 32'h0);
        reg_access(1'b1, 16'h0008, 32'h0007_0000);
        reg_access(1'b1, 16'h0008, 32'h0008_0000);
        reg_access(1'b1, 16'h0008, 32'h0009_0005);
        reg_access(1'b1, 16'h0008, 32'h000A_0005);
        reg_access(1'b1, 16'h0008, 32'h000B_0003);
      end
    join
    repeat (100) @(posedge clk_core);

    if (keys_sent == 0 || results_seen != keys_sent || acks_seen != 8)
      failures++;
    $display("keys %0d, results %0d, acknowledges %0d", keys_sent, results_seen, acks_seen);
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL: %0d problems", failures);
    $fatal(1);
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog");
    $fatal(1);
  end

endmodule
