// Ingress descriptor FIFO. Each entry is a register on its own clock gate,
// written straight from the input when a transfer selects it. The head is a
// mux on the read pointer, popped by the merge at slot edges. in_ready comes
// from registers only: the entry count and the core's open flag.
module tm_ingress_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        core_open,
  input  logic        in_valid,
  input  logic [47:0] in_desc,
  output logic        in_ready,
  output logic        push,
  output logic        head_valid,
  output logic [47:0] head_desc,
  input  logic        pop
);

  localparam int PointerWidth = $clog2(DEPTH);
  localparam int CountWidth = $clog2(DEPTH + 1);
  localparam logic [PointerWidth-1:0] LastEntry = PointerWidth'(DEPTH - 1);
  localparam logic [CountWidth-1:0] Full = CountWidth'(DEPTH);

  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic [CountWidth-1:0]   count;
  logic [47:0]             entries [DEPTH];

  assign in_ready = core_open && (count != Full);
  assign push = in_valid && in_ready;

  // Entry registers
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic        entry_write;
    logic        entry_clk;
    logic [47:0] entry_data;

    assign entry_write = push && (write_pointer == PointerWidth'(entry));

    tm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_desc;
    end

    assign entries[entry] = entry_data;
  end

  // Pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LastEntry) ? '0 : write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= (read_pointer == LastEntry) ? '0 : read_pointer + 1'b1;
      end

      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Head
  assign head_valid = count != '0;
  assign head_desc = entries[read_pointer];

endmodule
