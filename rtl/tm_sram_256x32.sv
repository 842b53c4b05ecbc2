// 256 x 32 two-port SRAM: port 0 reads or writes, port 1 reads
module tm_sram_256x32 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // Port clocks
  // The macro's clock pins draw the same power on every edge, selected or
  // not, so each port's clock runs only in the cycles that access it. A
  // port whose enable is tied low is never clocked outside test.
  logic clk0;
  logic clk1;

  tm_clock_gate u_clk0_gate (
    .clk         (clk),
    .enable      (p0_en),
    .test_enable (test_en),
    .gated_clk   (clk0)
  );

  tm_clock_gate u_clk1_gate (
    .clk         (clk),
    .enable      (p1_en),
    .test_enable (test_en),
    .gated_clk   (clk1)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0   (clk0),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk1),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
