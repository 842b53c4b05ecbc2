// Post-reset table clear: 512 index cycles, then a margin before the core opens
module tm_table_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_active,
  output logic [8:0] clear_index,
  output logic       clear_done
);

  localparam logic [9:0] LastCount = 10'd519;

  logic [9:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      count <= count + 10'd1;
      clear_done <= count == LastCount;
    end
  end

  // Units may pipeline their clear writes behind clear_index, so the core
  // stays closed for 8 more cycles after the last index
  assign clear_active = !count[9];
  assign clear_index = count[8:0];

endmodule
