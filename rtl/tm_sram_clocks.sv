// Port clocks of a two-port SRAM macro: a clock gate per port, and a check
// of the word line that a port leaves open
module tm_sram_clocks #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  test_en,
  input  logic                  clear_active,
  input  logic                  p0_en,
  input  logic                  p0_we,
  input  logic [ADDR_WIDTH-1:0] p0_addr,
  input  logic                  p1_en,
  input  logic [ADDR_WIDTH-1:0] p1_addr,
  output logic                  clk0,
  output logic                  clk1
);

  // Port clocks
  // A port takes its chip select at a rising edge, and its word line stays
  // open while the clock is low after a selected edge, where a write to that
  // row from the other port fails. Each access is therefore followed by one
  // deselected edge, and the table clear, active from reset, clocks every
  // port to close any select left from power-up.
  logic p0_en_last;
  logic p1_en_last;

  always_ff @(posedge clk) begin
    p0_en_last <= p0_en;
    p1_en_last <= p1_en;
  end

  tm_clock_gate u_clk0_gate (
    .clk         (clk),
    .enable      (p0_en || p0_en_last || clear_active),
    .test_enable (test_en),
    .gated_clk   (clk0)
  );

  tm_clock_gate u_clk1_gate (
    .clk         (clk),
    .enable      (p1_en || p1_en_last || clear_active),
    .test_enable (test_en),
    .gated_clk   (clk1)
  );

  // Word line check
  // These flops serve the assertions below and nothing else. The macro keeps
  // a port's word line open from a selected rising edge of its clock until the
  // next edge, and a port 0 write lands while clk0 is low, so we compare each
  // write there with port 1's last capture. A port 1 read of the row at the
  // write's own edge fails too. p1_clocked starts at 0 because port 1's select
  // is unknown until its first edge, and p0_writing for a falling edge at 0.
  logic       p1_clocked = 1'b0;
  logic       p1_word_line_open;
  logic [ADDR_WIDTH-1:0] p1_word_line_row;
  logic       p0_writing = 1'b0;
  logic [ADDR_WIDTH-1:0] p0_write_row;

  always_ff @(posedge clk1) begin
    p1_clocked <= 1'b1;
    p1_word_line_open <= p1_en;
    p1_word_line_row <= p1_addr;
  end

  always_ff @(posedge clk0) begin
    p0_writing <= p0_en && p0_we;
    p0_write_row <= p0_addr;
  end

  always @(negedge clk0) begin
    assert (!p0_writing || p1_clocked)
      else $error("%m: port 0 wrote row %0d before port 1's first clock edge", p0_write_row);
    assert (!p0_writing || !p1_clocked || !p1_word_line_open || p1_word_line_row != p0_write_row)
      else $error("%m: port 0 wrote row %0d while port 1's word line was open on it", p0_write_row);
  end

endmodule
