// Shared token bank, signed 24.8 bytes between -cap and +cap
module tm_token_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] bank_rate,
  input  logic [23:0] bank_cap,
  input  logic        bank_debit,
  input  logic [31:0] bank_base,
  output logic [31:0] bank_value
);

  // Capacities above 2^23 - 1 bytes are limited there, because the bank's
  // whole bytes are compared as 24-bit signed values.
  logic signed [32:0] cap;
  logic signed [32:0] floor_value;

  assign cap = {2'b00, bank_cap[23] ? 23'h7f_ffff : bank_cap[22:0], 8'd0};
  assign floor_value = -cap;

  // Both candidates are limited before the select, because bank_debit
  // comes late from the policer's P3 stage.
  logic signed [32:0] refilled;
  logic signed [32:0] debited;
  logic signed [31:0] refilled_limited;
  logic signed [31:0] debited_limited;

  assign refilled = {bank_value[31], bank_value} + {17'd0, bank_rate};
  assign debited = {bank_base[31], bank_base} + {16'd0, bank_rate, 1'b0};

  always_comb begin
    if (refilled > cap) begin
      refilled_limited = cap[31:0];
    end else begin
      refilled_limited = refilled[31:0];
    end
  end

  always_comb begin
    if (debited > cap) begin
      debited_limited = cap[31:0];
    end else if (debited < floor_value) begin
      debited_limited = floor_value[31:0];
    end else begin
      debited_limited = debited[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_value <= 32'd0;
    end else if (bank_debit) begin
      bank_value <= debited_limited;
    end else begin
      bank_value <= refilled_limited;
    end
  end

endmodule
