module fse_sram_1r1w #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              re,
  input  logic [ADDR_W-1:0] raddr,
  output logic [WIDTH-1:0]  rdata,
  input  logic              we,
  input  logic [ADDR_W-1:0] waddr,
  input  logic [WIDTH-1:0]  wdata
);

  if (DEPTH == 64) begin : g_macro
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (re),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (we),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({WIDTH{1'b1}})
    );
  end else begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (re),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (we),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({WIDTH{1'b1}})
    );
  end

endmodule
