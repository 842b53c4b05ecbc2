// Lending decision of the revision at the gate boundary of the physical
// ECO: the base's decision (bank above threshold) passes unless the class
// is strict, when the bank less this packet's length is compared instead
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
  wire strict_lend = $signed(threshold) < $signed(bank_less_length);

  assign lend = strict ? strict_lend : lend_base;

endmodule
