// Bucket refill: elapsed cycles times a 16-bit floating rate, saturated
// to WIDTH bits of 1/256 byte. The mantissa's twelve partial products pass a
// carry-save tree, a Kogge-Stone adder forms the product, and the exponent
// shift and the saturation follow in the same cycle.
module tm_refill #(
  parameter int WIDTH = 24
) (
  input  logic [23:0]      elapsed,
  input  logic [15:0]      rate,
  output logic [WIDTH-1:0] refill
);

  // carry-save rows
  function automatic logic [39:0] csa_sum(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [39:0] csa_carry(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // partial products and the Wallace tree
  logic [39:0] rows [12];
  logic [39:0] level1 [8];
  logic [39:0] level2 [6];
  logic [39:0] level3 [4];
  logic [39:0] level4 [3];
  logic [35:0] sum_bits;
  logic [35:0] carry_bits;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      rows[j] = rate[j] ? ({16'd0, elapsed} << j) : 40'd0;
    end
    for (int g = 0; g < 4; g++) begin
      level1[2 * g] = csa_sum(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      level1[2 * g + 1] = csa_carry(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      level2[2 * g] = csa_sum(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
      level2[2 * g + 1] = csa_carry(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int g = 0; g < 2; g++) begin
      level3[2 * g] = csa_sum(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
      level3[2 * g + 1] = csa_carry(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  // The product of a 24-bit and a 12-bit value fits in 36 bits
  // verilator lint_off UNUSEDSIGNAL
  logic [39:0] last_sum;
  logic [39:0] last_carry;
  // verilator lint_on UNUSEDSIGNAL

  assign last_sum = csa_sum(level4[0], level4[1], level4[2]);
  assign last_carry = csa_carry(level4[0], level4[1], level4[2]);
  assign sum_bits = last_sum[35:0];
  assign carry_bits = last_carry[35:0];

  // The adder's levels are kept: synthesis would otherwise fold the tree
  // into a chain, which the placed design cannot afford after the CSA tree.
  // A propagate term is formed only where a later level reads it.
  (* keep *) logic [6:0][35:0] generate_bits;
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic [5:0][35:0] propagate_bits;
  // verilator lint_on UNUSEDSIGNAL

  assign generate_bits[0] = sum_bits & carry_bits;
  assign propagate_bits[0] = sum_bits ^ carry_bits;

  for (genvar level = 1; level < 7; level++) begin : g_level
    for (genvar i = 0; i < 36; i++) begin : g_bit
      if (i >= (1 << (level - 1))) begin : g_generate
        assign generate_bits[level][i] = generate_bits[level - 1][i] | (propagate_bits[level - 1][i] & generate_bits[level - 1][i - (1 << (level - 1))]);
      end else begin : g_generate_pass
        assign generate_bits[level][i] = generate_bits[level - 1][i];
      end
      if (level < 6 && i >= (1 << level)) begin : g_propagate
        assign propagate_bits[level][i] = propagate_bits[level - 1][i] & propagate_bits[level - 1][i - (1 << (level - 1))];
      end else if (level < 6) begin : g_propagate_pass
        assign propagate_bits[level][i] = propagate_bits[level - 1][i];
      end
    end
  end

  // exponent shift and saturation
  logic [35:0] product;
  // verilator lint_off UNUSEDSIGNAL
  logic [51:0] scaled;
  // verilator lint_on UNUSEDSIGNAL

  assign product = propagate_bits[0] ^ {generate_bits[6][34:0], 1'b0};
  assign scaled = {16'd0, product} << rate[15:12];
  assign refill = (|scaled[51:WIDTH + 14]) ? '1 : scaled[WIDTH + 13:14];

endmodule
