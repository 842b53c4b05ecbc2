// Clock gate cell for the proofs
//
// The latch is open while CLK is low, so GCLK rises at a clk edge exactly
// when GATE or SCE was 1 in the cycle before it. run.sh lets Yosys
// (formalff -declockgate) turn a flop on GCLK into a flop on clk with
// GATE | SCE as its enable, which is the same register in a model that takes
// one step per clk cycle. This holds because each unit has clk as its only
// clock and no GATE depends on clk itself. The units hold SCE at 0, as in
// functional mode. The kit's model builds its latch from a user-defined
// primitive, which read_slang does not read.

module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
