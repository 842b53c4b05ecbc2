// Departure time of a new queue head: rate curve, delta and base time.
// Release requests enter in the first cycle of a slot and enqueue requests
// in the second, so one four-stage datapath serves both. The 14 x 11 bit
// multiply has a stage of its own, and the delta shift and the final add
// each get one more.
module tm_departure (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_end,
  input  logic [19:0] now,
  input  logic        clear_active,
  input  logic [8:0]  clear_index,

  // Release side: rate read with the release's store read, request a slot later
  input  logic        rate_release_read,
  input  logic [8:0]  rate_release_flow,
  input  logic        req_valid,
  input  logic [8:0]  req_flow,
  input  logic [13:0] req_length,
  input  logic [9:0]  req_count,
  input  logic [22:0] req_time,

  // Enqueue side: rate and last departure read at the odd edge of the late stage
  input  logic        late_join,
  input  logic [8:0]  late_flow,
  input  logic [13:0] late_length,
  input  logic        late_rate_read,
  input  logic        late_rate_write,
  input  logic [31:0] tbl_wdata,
  input  logic [22:0] last_time,
  output logic [31:0] rate_word,

  // Join request
  output logic        join_valid,
  output logic [8:0]  join_flow,
  output logic [22:0] join_time,

  // rate_mem pins
  output logic        rate_p0_en,
  output logic        rate_p0_we,
  output logic [8:0]  rate_p0_addr,
  output logic [31:0] rate_p0_wdata,
  output logic        rate_p1_en,
  output logic [8:0]  rate_p1_addr,
  input  logic [31:0] rate_p1_rdata
);

  logic       clear_q;
  logic [8:0] clear_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      clear_index_q <= '0;
    end else begin
      clear_q <= clear_active;
      clear_index_q <= clear_index;
    end
  end

  // Release reads at even edges, enqueue and table 1 at odd edges
  always_comb begin
    if (slot_end) begin
      rate_p1_en = rate_release_read && !clear_q;
      rate_p1_addr = rate_release_flow;
    end else begin
      rate_p1_en = late_rate_read && !clear_q;
      rate_p1_addr = late_flow;
    end
    rate_p0_en = clear_q || (!slot_end && late_rate_write);
    rate_p0_we = rate_p0_en;
    rate_p0_addr = clear_q ? clear_index_q : late_flow;
    rate_p0_wdata = clear_q ? 32'd0 : tbl_wdata;
  end

  // Rate words: the release's is caught at the odd edge, the enqueue's at the even edge
  logic [31:0] release_rate;
  logic        enq_valid;
  logic [8:0]  enq_flow;
  logic [13:0] enq_length;

  always_ff @(posedge clk) begin
    if (slot_end) begin
      rate_word <= rate_p1_rdata;
      enq_flow <= late_flow;
      enq_length <= late_length;
    end else begin
      release_rate <= rate_p1_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_valid <= 1'b0;
    end else if (slot_end) begin
      enq_valid <= late_join;
    end
  end

  // Stage 1 input: release in the first cycle of a slot, enqueue in the second
  logic        in_valid;
  logic        in_release;
  logic [8:0]  in_flow;
  logic [13:0] in_length;
  logic [9:0]  in_count;
  logic [22:0] in_time;
  logic [31:0] in_rate;

  always_comb begin
    if (slot_end) begin
      in_valid = enq_valid;
      in_release = 1'b0;
      in_flow = enq_flow;
      in_length = enq_length;
      in_count = 10'd1;
      in_time = last_time;
      in_rate = rate_word;
    end else begin
      in_valid = req_valid;
      in_release = 1'b1;
      in_flow = req_flow;
      in_length = req_length;
      in_count = req_count;
      in_time = req_time;
      in_rate = release_rate;
    end
  end

  // Rate curve on the queue count
  logic [10:0] mant_committed;
  logic [10:0] mant_max;
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] mant_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic        below_first;
  logic        below_second;
  logic [10:0] mant;

  assign mant_committed = in_rate[10:0];
  assign mant_max = in_rate[21:11];
  assign mant_sum = {1'b0, mant_committed} + {1'b0, mant_max};
  assign below_first = (in_count >> in_rate[28:26]) == 10'd0;
  assign below_second = (in_count >> in_rate[31:29]) == 10'd0;

  always_comb begin
    if (below_first) begin
      mant = mant_committed;
    end else if (below_second) begin
      mant = mant_sum[11:1];
    end else begin
      mant = mant_max;
    end
  end

  // Base time: later of now and last for an enqueue, D floored at now - 2^18 for a release
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] ahead;
  // verilator lint_on UNUSEDSIGNAL
  logic [19:0] floor_cycles;
  logic [22:0] base;

  assign ahead = in_time[22:3] - now;
  assign floor_cycles = now - 20'h40000;

  always_comb begin
    if (in_release) begin
      if (ahead[19:18] == 2'b10) begin
        base = {floor_cycles, 3'd0};
      end else begin
        base = in_time;
      end
    end else begin
      if (ahead[19:18] == 2'b00) begin
        base = in_time;
      end else begin
        base = {now, 3'd0};
      end
    end
  end

  logic        s1_valid;
  logic [8:0]  s1_flow;
  logic [13:0] s1_length;
  logic [10:0] s1_mant;
  logic [3:0]  s1_exp;
  logic [22:0] s1_base;

  logic        s2_valid;
  logic [8:0]  s2_flow;
  logic [24:0] s2_product;
  logic [3:0]  s2_exp;
  logic [22:0] s2_base;

  logic        s3_valid;
  logic [8:0]  s3_flow;
  logic [21:0] s3_delta;
  logic [22:0] s3_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      join_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      join_valid <= s3_valid;
    end
  end

  // Delta = L * M << X >> 11, limited to 22 bits
  // verilator lint_off UNUSEDSIGNAL
  logic [39:0] scaled;
  // verilator lint_on UNUSEDSIGNAL
  logic [28:0] delta_full;

  assign scaled = {15'd0, s2_product} << s2_exp;
  assign delta_full = scaled[39:11];

  always_ff @(posedge clk) begin
    s1_flow <= in_flow;
    s1_length <= in_length;
    s1_mant <= mant;
    s1_exp <= in_rate[25:22];
    s1_base <= base;

    s2_flow <= s1_flow;
    s2_product <= s1_length * s1_mant;
    s2_exp <= s1_exp;
    s2_base <= s1_base;

    s3_flow <= s2_flow;
    s3_base <= s2_base;
    if (delta_full[28:22] != 7'd0) begin
      s3_delta <= 22'h3FFFFF;
    end else begin
      s3_delta <= delta_full[21:0];
    end

    join_flow <= s3_flow;
    join_time <= s3_base + {1'b0, s3_delta};
  end

endmodule
