// Lending decision of the revision at the gate boundary of the physical
// ECO: the base's decision (bank above threshold) passes unless the class
// is strict, when the bank less this packet's length is compared instead.
// The signed compare is written as a prefix tree to keep its depth at five
// levels, since it ends in the bucket update's critical path.
module lend_select (
  input  wire [23:0] threshold,
  input  wire [23:0] bank_less_length,
  input  wire [3:0]  strict_bits,
  input  wire [1:0]  class_id,
  input  wire        refresh,
  input  wire        lend_base,
  output wire        lend
);

  wire strict = strict_bits[class_id] & ~refresh;

  // threshold below bank less length, bit by bit, sign bit reversed
  wire [31:0] less [0:5];
  wire [31:0] equal [0:5];

  genvar bit_index, level;
  generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : gen_bit
      if (bit_index < 23) begin : gen_magnitude
        assign less[0][bit_index] = ~threshold[bit_index] & bank_less_length[bit_index];
        assign equal[0][bit_index] = ~(threshold[bit_index] ^ bank_less_length[bit_index]);
      end else if (bit_index == 23) begin : gen_sign
        assign less[0][bit_index] = threshold[bit_index] & ~bank_less_length[bit_index];
        assign equal[0][bit_index] = ~(threshold[bit_index] ^ bank_less_length[bit_index]);
      end else begin : gen_pad
        assign less[0][bit_index] = 1'b0;
        assign equal[0][bit_index] = 1'b1;
      end
    end

    for (level = 0; level < 5; level = level + 1) begin : gen_level
      for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : gen_node
        if (bit_index >= (1 << level)) begin : gen_merge
          assign less[level + 1][bit_index] = less[level][bit_index]
              | (equal[level][bit_index] & less[level][bit_index - (1 << level)]);
          assign equal[level + 1][bit_index] = equal[level][bit_index]
              & equal[level][bit_index - (1 << level)];
        end else begin : gen_pass
          assign less[level + 1][bit_index] = less[level][bit_index];
          assign equal[level + 1][bit_index] = equal[level][bit_index];
        end
      end
    end
  endgenerate

  assign lend = strict ? less[5][31] : lend_base;

endmodule
