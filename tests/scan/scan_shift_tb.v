`timescale 1ns / 1ps
// Shift through every scan chain of the gate-level netlist

module scan_shift_tb;

  // Traced chain lengths, written by trace_chains.py
  `include "chains.vh"

  localparam real PERIOD = 50.0;
  localparam ALTERNATING = 64;
  localparam STREAM = 256;
  localparam CYCLES = LONGEST + STREAM;

  reg shift_clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Both clock ports carry the shift clock
  orontes_tm dut (
    .clk         (shift_clock),
    .cfg_clk     (shift_clock),
    .rst_n       (1'b1),
    .cfg_rst_n   (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (4'b0),
    .in_desc     (192'b0),
    .in_ready    (),
    .out_valid   (),
    .out_desc    (),
    .drop_valid  (),
    .drop_desc   (),
    .drop_reason (),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (12'b0),
    .reg_wdata   (32'b0),
    .reg_ack     (),
    .reg_rdata   ()
  );

  reg [CHAINS-1:0] sent [0:CYCLES-1];
  reg [31:0] lfsr [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_out [0:CHAINS-1];
  integer cycle;
  integer chain;
  integer failed;
  integer length;
  reg expected;
  reg seen;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h1234_5679 * (chain + 1);
      checked[chain] = 0;
      errors[chain] = 0;
      first_out[chain] = -1;
    end
    #(PERIOD / 10);

    // Each pass samples scan_out just before a rising edge, then drives the
    // next bit. After a chain's length in rising edges the first bit is out.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = chain_length(chain);
        seen = scan_out[chain];
        if ((seen === 1'b0 || seen === 1'b1) && first_out[chain] < 0)
          first_out[chain] = cycle;
        if (cycle < length) begin
          if ((seen === 1'b0 || seen === 1'b1) && errors[chain] == 0) begin
            $display("chain %0d: scan_out is %b at cycle %0d, before the chain can deliver", chain, seen, cycle);
            errors[chain] = errors[chain] + 1;
          end
        end else begin
          expected = sent[cycle - length][chain] ^ chain_inverted(chain);
          checked[chain] = checked[chain] + 1;
          if (seen !== expected) begin
            if (errors[chain] == 0) begin
              if (seen === 1'bx || seen === 1'bz)
                $display("chain %0d: scan_out unknown (%b) at cycle %0d", chain, seen, cycle);
              else
                $display("chain %0d: scan_out %b at cycle %0d, shifted in %b at cycle %0d", chain, seen, cycle, expected, cycle - length);
            end
            errors[chain] = errors[chain] + 1;
          end
        end
      end

      // Alternating bits first, pseudo-random after. Every bit passes every
      // flop of its chain, so the stream need not be as long as the chain.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < ALTERNATING)
          sent[cycle][chain] = (cycle + chain) % 2;
        else begin
          lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
          sent[cycle][chain] = lfsr[chain][0];
        end
      end
      scan_in = sent[cycle];

      @(posedge shift_clock);
      @(negedge shift_clock);
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops traced, first bit out after %0d clocks, %0d bits checked, %0d wrong, %s",
               chain, chain_length(chain), first_out[chain], checked[chain], errors[chain],
               errors[chain] == 0 ? "pass" : "FAIL");
      if (errors[chain] != 0)
        failed = failed + 1;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
