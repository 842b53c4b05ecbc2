// Core time counter and slot phase
module tm_timebase (
  input  logic        clk,
  input  logic        rst_n,
  output logic [23:0] now,
  output logic        slot_end
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 24'd1;
    end
  end

  // Slots start at even counts, since the counter starts at 0 and 2^24 is even
  assign slot_end = now[0];

endmodule
