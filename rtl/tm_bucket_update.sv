// Bucket update: P1, P2 and result registers of the policer pipeline.
// P1 takes the policer word as it leaves the macros and forms the elapsed
// time from the stored T0 or from an operation of the same flow still in
// flight. P2 forms both refill products and takes the buckets, forwarded
// from the result or write-back register when the flow matches. P3 builds
// every candidate bucket value in parallel and picks one by overflow,
// lending and color.
module tm_bucket_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slot_end,
  input  logic [23:0]  now,

  // operation read at the last even edge
  input  logic         op_valid,
  input  logic         op_refresh,
  input  logic [8:0]   op_flow,
  input  logic [127:0] read_word,

  // P2 side inputs
  input  logic [13:0]  p2_length,
  input  logic [23:0]  p2_threshold,
  input  logic [31:0]  bank_value,

  // P3 side inputs
  input  logic [13:0]  p3_length,
  input  logic [1:0]   p3_color,

  // write-back register
  input  logic [23:0]  wb_committed,
  input  logic [23:0]  wb_excess,

  output logic [127:0] p1_word,
  output logic         bank_debit,
  output logic [31:0]  bank_base,

  output logic         result_valid,
  output logic         result_descriptor,
  output logic         result_disabled,
  output logic [1:0]   result_color,
  output logic [8:0]   result_flow,
  output logic [23:0]  result_committed,
  output logic [23:0]  result_excess,
  output logic [23:0]  result_time
);

  // The sums below are 40 bits wide, and each use takes only its low bits
  // or its sign, so unused bits are expected here.
  // verilator lint_off UNUSEDSIGNAL

  // Kogge-Stone sum, used for every wide add on a timed path
  function automatic logic [39:0] fast_sum(input logic [39:0] a, input logic [39:0] b, input logic carry_in);
    logic [39:0] generate_bits;
    logic [39:0] propagate_bits;
    logic [39:0] next_generate;
    logic [39:0] next_propagate;
    logic [39:0] carries;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 40; i++) begin
        if (i >= (1 << level)) begin
          next_generate[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - (1 << level)]);
          next_propagate[i] = propagate_bits[i] & propagate_bits[i - (1 << level)];
        end else begin
          next_generate[i] = generate_bits[i];
          next_propagate[i] = propagate_bits[i];
        end
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    carries = {generate_bits[38:0], carry_in};
    return a ^ b ^ carries;
  endfunction

  // carry-save adder rows
  function automatic logic [39:0] csa_sum(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [39:0] csa_carry(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction


  // verilator lint_on UNUSEDSIGNAL

  // arrival time, now in the first cycle of the slot before the read
  logic [23:0] arrival;

  always_ff @(posedge clk) begin
    if (!slot_end) begin
      arrival <= now;
    end
  end

  // P1 register
  logic        p1_valid;
  logic        p1_refresh;
  logic        p1_near_match;
  logic        p1_far_match;
  logic [8:0]  p1_flow;
  logic [23:0] p1_arrival;
  logic [23:0] p1_elapsed;

  logic        p2_valid;
  logic        p2_refresh;
  logic        p2_enable;
  logic        p2_aware;
  logic [23:0] p2_time;

  // P1: forwarded T0
  logic        near_match;
  logic        far_match;
  logic        forward;
  logic [23:0] p1_time_out;
  logic [23:0] read_time;
  logic [23:0] forward_time;
  // verilator lint_off UNUSEDSIGNAL
  logic [39:0] elapsed_read;
  logic [39:0] elapsed_forward;
  // verilator lint_on UNUSEDSIGNAL

  assign near_match = op_valid && p1_valid && (op_flow == p1_flow);
  assign far_match = op_valid && result_valid && (op_flow == result_flow);
  assign forward = near_match || far_match;
  assign p1_time_out = p1_word[93] ? p1_arrival : p1_word[87:64];
  assign forward_time = near_match ? p1_time_out : result_time;
  assign read_time = read_word[87:64];

  // The stored T0 arrives half a cycle late, so both differences are formed
  // and the late one only passes the final select.
  // The difference against the macros' T0 is a Kogge-Stone tree whose levels
  // are kept: synthesis times this path as a full cycle and would otherwise
  // fold the tree into a slower chain, but the read data arrive half a cycle
  // late. A propagate term is formed only where a later level reads it.
  (* keep *) logic [5:0][23:0] read_generate;
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic [4:0][23:0] read_propagate;
  // verilator lint_on UNUSEDSIGNAL
  logic [23:0] read_inverse;

  assign read_inverse = ~read_time;
  assign read_generate[0] = {arrival[23:1] & read_inverse[23:1], arrival[0] | read_inverse[0]};
  assign read_propagate[0] = arrival ^ read_inverse;

  for (genvar level = 1; level < 6; level++) begin : g_read_level
    for (genvar i = 0; i < 24; i++) begin : g_read_bit
      if (i >= (1 << (level - 1))) begin : g_generate
        assign read_generate[level][i] = read_generate[level - 1][i] | (read_propagate[level - 1][i] & read_generate[level - 1][i - (1 << (level - 1))]);
      end else begin : g_generate_pass
        assign read_generate[level][i] = read_generate[level - 1][i];
      end
      if (level < 5 && i >= (1 << level)) begin : g_propagate
        assign read_propagate[level][i] = read_propagate[level - 1][i] & read_propagate[level - 1][i - (1 << (level - 1))];
      end else if (level < 5) begin : g_propagate_pass
        assign read_propagate[level][i] = read_propagate[level - 1][i];
      end
    end
  end

  assign elapsed_read = {16'd0, read_propagate[0] ^ {read_generate[5][22:0], 1'b1}};
  assign elapsed_forward = fast_sum({16'd0, arrival}, {16'd0, ~forward_time}, 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_refresh <= 1'b0;
      p1_near_match <= 1'b0;
      p1_far_match <= 1'b0;
    end else if (!slot_end) begin
      p1_valid <= op_valid;
      p1_refresh <= op_refresh;
      p1_near_match <= near_match;
      p1_far_match <= far_match;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_end) begin
      p1_flow <= op_flow;
      p1_arrival <= arrival;
      p1_word <= {read_word[127:88], forward ? forward_time : read_time, read_word[63:0]};
      p1_elapsed <= forward ? elapsed_forward[23:0] : elapsed_read[23:0];
    end
  end

  // P2: profile fields
  logic [23:0] p1_committed;
  logic [23:0] p1_excess;
  logic [9:0]  p1_committed_burst;
  logic [9:0]  p1_excess_burst;

  assign p1_committed = p1_word[23:0];
  assign p1_excess = p1_word[55:32];
  assign p1_committed_burst = {p1_word[89:88], p1_word[31:24]};
  assign p1_excess_burst = {p1_word[91:90], p1_word[63:56]};

  // P2: buckets, forwarded from the result or write-back register
  logic [23:0] committed_in;
  logic [23:0] excess_in;

  always_comb begin
    if (p1_near_match) begin
      committed_in = result_committed;
      excess_in = result_excess;
    end else if (p1_far_match) begin
      committed_in = wb_committed;
      excess_in = wb_excess;
    end else begin
      committed_in = p1_committed;
      excess_in = p1_excess;
    end
  end

  // P2: compare operands, all in 27-bit two's complement
  // verilator lint_off UNUSEDSIGNAL
  logic [39:0] committed_less_burst;
  logic [39:0] overflow_base;
  logic [39:0] committed_less_length;
  // verilator lint_on UNUSEDSIGNAL
  logic [39:0] burst_units;

  assign burst_units = {16'd0, p1_committed_burst, 14'd0};
  assign committed_less_burst = fast_sum({16'd0, committed_in}, ~burst_units, 1'b1);
  assign committed_less_length = fast_sum({16'd0, committed_in}, ~{18'd0, p2_length, 8'd0}, 1'b1);
  assign overflow_base = fast_sum(csa_sum({16'd0, excess_in}, {16'd0, committed_in}, ~burst_units),
                                  csa_carry({16'd0, excess_in}, {16'd0, committed_in}, ~burst_units), 1'b1);

  // P2: bank less length, limited at the most negative value
  logic [32:0] bank_less_length;
  logic [31:0] bank_less_limited;

  assign bank_less_length = {bank_value[31], bank_value} - {11'd0, p2_length, 8'd0};
  assign bank_less_limited = (bank_less_length[32] != bank_less_length[31]) ? 32'h8000_0000 : bank_less_length[31:0];

  // P2: refill products, the committed one wide enough for CBS plus EBS
  logic [24:0] committed_refill_next;
  logic [23:0] lend_refill_next;

  tm_refill #(.WIDTH (25)) u_committed_refill (
    .elapsed (p1_elapsed),
    .rate    (p1_word[111:96]),
    .refill  (committed_refill_next)
  );

  tm_refill u_lend_refill (
    .elapsed (p1_elapsed),
    .rate    (p1_word[127:112]),
    .refill  (lend_refill_next)
  );

  // P2 register
  logic [23:0] p2_committed;
  logic [23:0] p2_excess;
  logic [24:0] p2_committed_refill;
  logic [23:0] p2_lend_refill;
  logic [9:0]  p2_committed_burst;
  logic [9:0]  p2_excess_burst;
  logic [26:0] p2_committed_less_burst;
  logic [26:0] p2_overflow_base;
  logic [26:0] p2_committed_less_length;
  logic [23:0] p2_bank;
  logic [31:0] p2_bank_less_length;
  logic [23:0] p2_threshold_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_refresh <= 1'b0;
    end else if (slot_end) begin
      p2_valid <= p1_valid;
      p2_refresh <= p1_refresh;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      p2_enable <= p1_word[93];
      p2_aware <= p1_word[92];
      p2_time <= p1_time_out;
      p2_committed <= committed_in;
      p2_excess <= excess_in;
      p2_committed_refill <= committed_refill_next;
      p2_lend_refill <= lend_refill_next;
      p2_committed_burst <= p1_committed_burst;
      p2_excess_burst <= p1_excess_burst;
      p2_committed_less_burst <= committed_less_burst[26:0];
      p2_overflow_base <= overflow_base[26:0];
      p2_committed_less_length <= committed_less_length[26:0];
      p2_bank <= bank_value[31:8];
      p2_bank_less_length <= bank_less_limited;
      p2_threshold_value <= p2_threshold;
    end
  end

  assign bank_base = p2_bank_less_length;

  // P3: operands
  logic [39:0] committed_refill;
  logic [39:0] lend_refill;
  logic [39:0] length_units;
  logic [39:0] committed_limit;
  logic [39:0] excess_limit;

  assign committed_refill = {15'd0, p2_committed_refill};
  assign lend_refill = {16'd0, p2_lend_refill};
  assign length_units = {18'd0, p3_length, 8'd0};
  assign committed_limit = {16'd0, p2_committed_burst, 14'd0};
  assign excess_limit = {16'd0, p2_excess_burst, 14'd0};

  // P3: candidate sums
  // verilator lint_off UNUSEDSIGNAL
  logic [39:0] less_burst;
  logic [39:0] less_length;
  logic [39:0] base;
  logic [39:0] refilled;
  logic [39:0] refilled_less_length;
  logic [39:0] lent_over;
  logic [39:0] lent;
  logic [39:0] lent_less_length;
  logic [39:0] excess_over;
  logic [39:0] excess_over_limit;
  logic [39:0] excess_over_less_length;
  logic [39:0] excess_less_length;
  logic [39:0] limit_less_length;
  logic [39:0] excess_limit_less_length;
  logic [39:0] threshold_less_bank;
  logic [39:0] refilled_less_burst;
  // verilator lint_on UNUSEDSIGNAL

  assign less_burst = {{13{p2_committed_less_burst[26]}}, p2_committed_less_burst};
  assign less_length = {{13{p2_committed_less_length[26]}}, p2_committed_less_length};
  assign base = {{13{p2_overflow_base[26]}}, p2_overflow_base};

  assign refilled = fast_sum({16'd0, p2_committed}, committed_refill, 1'b0);
  assign refilled_less_length = fast_sum(less_length, committed_refill, 1'b0);
  assign lent_over = fast_sum(csa_sum(less_burst, committed_refill, lend_refill),
                              csa_carry(less_burst, committed_refill, lend_refill), 1'b0);
  assign lent = fast_sum(csa_sum({16'd0, p2_committed}, committed_refill, lend_refill),
                         csa_carry({16'd0, p2_committed}, committed_refill, lend_refill), 1'b0);
  assign lent_less_length = fast_sum(csa_sum(less_length, committed_refill, lend_refill),
                                     csa_carry(less_length, committed_refill, lend_refill), 1'b0);
  assign excess_over = fast_sum(base, committed_refill, 1'b0);
  assign excess_over_limit = fast_sum(csa_sum(base, committed_refill, ~excess_limit),
                                      csa_carry(base, committed_refill, ~excess_limit), 1'b1);
  assign excess_over_less_length = fast_sum(csa_sum(base, committed_refill, ~length_units),
                                            csa_carry(base, committed_refill, ~length_units), 1'b1);
  assign excess_less_length = fast_sum({16'd0, p2_excess}, ~length_units, 1'b1);
  assign limit_less_length = fast_sum(committed_limit, ~length_units, 1'b1);
  assign excess_limit_less_length = fast_sum(excess_limit, ~length_units, 1'b1);
  assign threshold_less_bank = fast_sum({{16{p2_threshold_value[23]}}, p2_threshold_value}, ~{{16{p2_bank[23]}}, p2_bank}, 1'b1);

  // P3: refill with overflow into the excess bucket
  logic        overflow;
  logic lend;
  logic lend_full;
  logic excess_full;

  assign refilled_less_burst = fast_sum(less_burst, committed_refill, 1'b0);
  assign overflow = !refilled_less_burst[39];
  assign lend = threshold_less_bank[39];
  assign lend_full = !lent_over[39];
  assign excess_full = !excess_over_limit[39];

  logic [23:0] committed_filled;
  logic [23:0] excess_filled;
  logic [23:0] committed_taken;
  logic [23:0] excess_taken;
  logic        green_fits;
  logic        yellow_fits;

  always_comb begin
    if (overflow) begin
      committed_filled = committed_limit[23:0];
      committed_taken = limit_less_length[23:0];
      green_fits = !limit_less_length[39];
    end else if (lend && lend_full) begin
      committed_filled = committed_limit[23:0];
      committed_taken = limit_less_length[23:0];
      green_fits = !limit_less_length[39];
    end else if (lend) begin
      committed_filled = lent[23:0];
      committed_taken = lent_less_length[23:0];
      green_fits = !lent_less_length[39];
    end else begin
      committed_filled = refilled[23:0];
      committed_taken = refilled_less_length[23:0];
      green_fits = !refilled_less_length[39];
    end
  end

  always_comb begin
    if (overflow && excess_full) begin
      excess_filled = excess_limit[23:0];
      excess_taken = excess_limit_less_length[23:0];
      yellow_fits = !excess_limit_less_length[39];
    end else if (overflow) begin
      excess_filled = excess_over[23:0];
      excess_taken = excess_over_less_length[23:0];
      yellow_fits = !excess_over_less_length[39];
    end else begin
      excess_filled = p2_excess;
      excess_taken = excess_less_length[23:0];
      yellow_fits = !excess_less_length[39];
    end
  end

  // P3: srTCM marking
  logic       marking;
  logic       green;
  logic       yellow;
  logic [1:0] color;

  assign marking = p2_valid && !p2_refresh && p2_enable;
  assign green = green_fits && (!p2_aware || p3_color == 2'd0);
  assign yellow = !green && yellow_fits && (!p2_aware || p3_color == 2'd0 || p3_color == 2'd1);

  always_comb begin
    if (!p2_enable) begin
      color = p3_color;
    end else if (green) begin
      color = 2'd0;
    end else if (yellow) begin
      color = 2'd1;
    end else begin
      color = 2'd2;
    end
  end

  // P2 holds for the whole slot, so the debit is limited to the P3 cycle
  assign bank_debit = marking && (green || yellow) && !slot_end;

  // result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_descriptor <= 1'b0;
    end else if (!slot_end) begin
      result_valid <= p2_valid;
      result_descriptor <= p2_valid && !p2_refresh;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_end) begin
      result_disabled <= !p2_enable;
      result_color <= color;
      result_flow <= p1_flow;
      result_time <= p2_time;
      if (!p2_enable) begin
        result_committed <= p2_committed;
        result_excess <= p2_excess;
      end else begin
        result_committed <= marking && green ? committed_taken : committed_filled;
        result_excess <= marking && yellow ? excess_taken : excess_filled;
      end
    end
  end

endmodule
