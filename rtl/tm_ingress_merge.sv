// Round-robin merge of the four FIFO heads, one descriptor per slot. The
// choice is registered at the odd edge, so merge_next_valid and
// merge_next_flow reach the policer macros' address pins straight from
// flops in the slot_end cycle. Descriptors written at the odd edge take part
// in the choice, which is therefore the one that the FIFO heads would give
// in the slot_end cycle. The merge register loads the chosen head at the
// even edge unless the policer holds the merge.
module tm_ingress_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         slot_end,
  input  logic [3:0]   push,
  input  logic [35:0]  in_flow,
  input  logic [3:0]   head_valid,
  input  logic [191:0] head_desc,
  output logic [3:0]   pop,
  output logic         merge_next_valid,
  output logic [8:0]   merge_next_flow,
  input  logic         merge_hold,
  output logic         merge_valid,
  output logic [47:0]  merge_desc,
  output logic         ev_accepted
);

  logic [1:0]  last_stream;
  logic [3:0]  candidate_valid;
  logic [35:0] candidate_flow;
  logic [3:0]  ahead [4];
  logic [3:0]  grant;
  logic [8:0]  pick_flow;
  logic [3:0]  next_grant;
  logic [1:0]  next_stream;
  logic [47:0] next_desc;
  logic        load;
  logic        merge_clk;

  // Heads as they stand after the odd edge, when no FIFO pops
  for (genvar stream = 0; stream < 4; stream++) begin : gen_candidate
    assign candidate_valid[stream] = head_valid[stream] || push[stream];
    assign candidate_flow[9*stream +: 9] = head_valid[stream] ? head_desc[48*stream +: 9] : in_flow[9*stream +: 9];
  end

  // Round-robin grant, starting after the stream served last. The masks
  // depend on registers only, so in_valid enters only the last few levels.
  for (genvar stream = 0; stream < 4; stream++) begin : gen_grant
    logic [1:0] position;

    assign position = 2'(stream) - last_stream - 2'd1;

    for (genvar other = 0; other < 4; other++) begin : gen_ahead
      logic [1:0] other_position;

      assign other_position = 2'(other) - last_stream - 2'd1;
      assign ahead[stream][other] = other_position < position;
    end

    assign grant[stream] = candidate_valid[stream] && !(|(candidate_valid & ahead[stream]));
  end

  always_comb begin
    pick_flow = '0;
    for (int stream = 0; stream < 4; stream++) begin
      pick_flow = pick_flow | ({9{grant[stream]}} & candidate_flow[9*stream +: 9]);
    end
  end

  // Choice, held through the slot_end cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_next_valid <= 1'b0;
      next_grant <= '0;
    end else if (slot_end) begin
      merge_next_valid <= 1'b0;
    end else begin
      merge_next_valid <= |candidate_valid;
      next_grant <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_end) begin
      merge_next_flow <= pick_flow;
    end
  end

  assign next_stream = {next_grant[3] || next_grant[2], next_grant[3] || next_grant[1]};

  // Load at the slot edge
  assign load = slot_end && merge_next_valid && !merge_hold;

  assign pop = {4{load}} & next_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      last_stream <= 2'd3;
    end else if (slot_end) begin
      merge_valid <= load;
      if (load) begin
        last_stream <= next_stream;
      end
    end
  end

  // Merge register
  assign next_desc = head_desc[48*next_stream +: 48];

  tm_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_desc <= next_desc;
  end

  assign ev_accepted = merge_valid && !slot_end;

endmodule
