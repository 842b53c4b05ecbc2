// 512 x 32 two-port SRAM: port 0 reads or writes, port 1 reads
module tm_sram_512x32 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        clear_active,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic clk0;
  logic clk1;

  tm_sram_clocks #(
    .ADDR_WIDTH (9)
  ) u_clocks (
    .clk          (clk),
    .test_en      (test_en),
    .clear_active (clear_active),
    .p0_en        (p0_en),
    .p0_we        (p0_we),
    .p0_addr      (p0_addr),
    .p1_en        (p1_en),
    .p1_addr      (p1_addr),
    .clk0         (clk0),
    .clk1         (clk1)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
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
