// SRAM macros cut out of the unit for the proofs. Only what a read or a write
// depends on leaves through the port cells, and read data come back as free
// inputs, so both copies of a unit see the same memory while their pins agree.
// The clock pins are not used. Each wrapper opens a port's clock gate at
// every edge at which the port is selected and at the edge after it, and the
// kit's model makes read data unknown at every clocked edge without a read.
// Data that a port holds while its gate is shut are therefore never a read
// word, and free data after an edge without a read model them.

(* blackbox *)
module formal_port_512 (
  input         read0,
  input         write0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         read1,
  input  [8:0]  addr1,
  output [31:0] dout1
);
endmodule

(* blackbox *)
module formal_port_256 (
  input         read0,
  input         write0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         read1,
  input  [7:0]  addr1,
  output [31:0] dout1
);
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  wire write0 = !csb0 && !web0;
  wire [3:0] lanes = write0 ? wmask0 : 4'd0;

  formal_port_512 port (
    .read0  (!csb0 && web0),
    .write0 (write0),
    .wmask0 (lanes),
    .addr0  (csb0 ? 9'd0 : addr0),
    .din0   (din0 & {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}}),
    .dout0  (dout0),
    .read1  (!csb1),
    .addr1  (csb1 ? 9'd0 : addr1),
    .dout1  (dout1)
  );

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  wire write0 = !csb0 && !web0;
  wire [3:0] lanes = write0 ? wmask0 : 4'd0;

  formal_port_256 port (
    .read0  (!csb0 && web0),
    .write0 (write0),
    .wmask0 (lanes),
    .addr0  (csb0 ? 8'd0 : addr0),
    .din0   (din0 & {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}}),
    .dout0  (dout0),
    .read1  (!csb1),
    .addr1  (csb1 ? 8'd0 : addr1),
    .dout1  (dout1)
  );

endmodule
