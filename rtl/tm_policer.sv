// Policer: per-flow committed and excess buckets with srTCM marking.
// Each slot one operation reads its flow's word at the even edge: a
// descriptor from the merge, a background refresh or a table access.
// tm_bucket_update refills and marks it, and the state is written back
// at the odd edge two slots later. Clear, table writes and write-back use
// separate byte lanes or edges of port 0, so they never collide.
module tm_policer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic [23:0]  now,
  input  logic         slot_end,

  input  logic         merge_next_valid,
  input  logic [8:0]   merge_next_flow,
  output logic         merge_hold,
  input  logic         merge_valid,
  input  logic [47:0]  merge_desc,

  input  logic [31:0]  bank_value,
  output logic         bank_debit,
  output logic [31:0]  bank_base,

  input  logic [95:0]  class_thr,

  output logic         pol_valid,
  output logic [47:0]  pol_desc,
  output logic         pol_disabled,

  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [2:0]   tbl_table,
  input  logic [8:0]   tbl_index,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] tbl_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         pol_tbl_done,
  output logic [127:0] pol_tbl_rdata,

  input  logic         clear_active,
  input  logic [8:0]   clear_index,

  output logic         ev_green,
  output logic         ev_yellow,
  output logic         ev_red
);

  // table requests and the refresh slot counter
  logic       table_pending;
  logic       table_request;
  logic [7:0] slots_since_refresh;
  logic [8:0] refresh_index;
  logic       refresh_due;

  assign table_request = tbl_req && (tbl_table == 3'd0);
  assign refresh_due = (slots_since_refresh == 8'hff);

  // what enters at the coming even edge
  logic table_now;
  logic refresh_now;
  logic descriptor_now;

  assign table_now = slot_end && merge_hold && table_pending;
  assign refresh_now = slot_end && !clear_active && !table_now && (merge_hold || !merge_next_valid);
  assign descriptor_now = slot_end && !merge_hold && merge_next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      merge_hold <= 1'b0;
      slots_since_refresh <= 8'd0;
      refresh_index <= 9'd0;
    end else begin
      if (table_request) begin
        table_pending <= 1'b1;
      end else if (table_now) begin
        table_pending <= 1'b0;
      end

      merge_hold <= !slot_end && !clear_active && (table_pending || table_request || refresh_due);

      if (clear_active) begin
        slots_since_refresh <= 8'd0;
        refresh_index <= 9'd0;
      end else if (refresh_now) begin
        slots_since_refresh <= 8'd0;
        refresh_index <= refresh_index + 9'd1;
      end else if (slot_end && !refresh_due) begin
        slots_since_refresh <= slots_since_refresh + 8'd1;
      end
    end
  end

  // operation in P1
  logic       op_descriptor;
  logic       op_refresh;
  logic       op_table;
  logic [8:0] op_flow;
  logic [8:0] read_address;

  always_comb begin
    if (table_now) begin
      read_address = tbl_index;
    end else if (refresh_now) begin
      read_address = refresh_index;
    end else begin
      read_address = merge_next_flow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_descriptor <= 1'b0;
      op_refresh <= 1'b0;
      op_table <= 1'b0;
    end else if (slot_end) begin
      op_descriptor <= descriptor_now;
      op_refresh <= refresh_now;
      op_table <= table_now;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      op_flow <= read_address;
    end
  end

  // descriptor for P3 and the shaper
  logic [47:0] descriptor;

  always_ff @(posedge clk) begin
    if (slot_end) begin
      descriptor <= merge_desc;
    end
  end

  // Refreshes carry no class and lend by class 3's threshold.
  logic [23:0] threshold;

  assign threshold = op_refresh ? class_thr[95:72] : class_thr[24 * merge_desc[45:44] +: 24];

  // bucket update, P1 to result register
  logic [127:0] read_word;
  logic         result_valid;
  logic         result_descriptor;
  logic         result_disabled;
  logic [1:0]   result_color;
  logic [8:0]   result_flow;
  logic [23:0]  result_committed;
  logic [23:0]  result_excess;
  logic [23:0]  result_time;
  logic [23:0]  wb_committed;
  logic [23:0]  wb_excess;
  logic [23:0]  wb_time;
  logic [8:0]   wb_flow;
  logic         wb_valid;

  tm_bucket_update u_update (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_end          (slot_end),
    .now               (now),
    .op_valid          ((op_descriptor && merge_valid) || op_refresh),
    .op_refresh        (op_refresh),
    .op_flow           (op_flow),
    .read_word         (read_word),
    .p2_length         (merge_desc[22:9]),
    .p2_threshold      (threshold),
    .bank_value        (bank_value),
    .p3_length         (descriptor[22:9]),
    .p3_color          (descriptor[47:46]),
    .wb_committed      (wb_committed),
    .wb_excess         (wb_excess),
    .p1_word           (pol_tbl_rdata),
    .bank_debit        (bank_debit),
    .bank_base         (bank_base),
    .result_valid      (result_valid),
    .result_descriptor (result_descriptor),
    .result_disabled   (result_disabled),
    .result_color      (result_color),
    .result_flow       (result_flow),
    .result_committed  (result_committed),
    .result_excess     (result_excess),
    .result_time       (result_time)
  );

  // write-back register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (slot_end) begin
      wb_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      wb_flow <= result_flow;
      wb_committed <= result_committed;
      wb_excess <= result_excess;
      wb_time <= result_time;
    end
  end

  // outputs to the shaper and counters
  assign pol_valid = slot_end && result_descriptor;
  assign pol_disabled = result_disabled;
  assign pol_desc = {result_color, descriptor[45:0]};
  assign pol_tbl_done = slot_end && op_table;

  assign ev_green = pol_valid && !result_disabled && (result_color == 2'd0);
  assign ev_yellow = pol_valid && !result_disabled && (result_color == 2'd1);
  assign ev_red = pol_valid && !result_disabled && (result_color == 2'd2);

  // Port 0 reads at even edges and writes state at odd edges. Write data
  // always carry the write-back state in lanes 0-2 and the table word in
  // lane 3, and the byte mask picks which one lands.
  logic        mem_enable;
  logic        profile_enable;
  logic        mem_write;
  logic [8:0]  mem_address;
  logic [3:0]  state_mask;
  logic [31:0] mem_data [4];

  always_comb begin
    if (clear_active) begin
      mem_enable = 1'b1;
      profile_enable = 1'b1;
      mem_write = 1'b1;
      mem_address = clear_index;
      state_mask = 4'b1111;
    end else if (slot_end) begin
      mem_enable = table_now || refresh_now || descriptor_now;
      profile_enable = mem_enable;
      mem_write = table_now && tbl_write;
      mem_address = read_address;
      state_mask = 4'b1000;
    end else begin
      mem_enable = wb_valid;
      profile_enable = 1'b0;
      mem_write = 1'b1;
      mem_address = wb_flow;
      state_mask = 4'b0111;
    end
  end

  always_comb begin
    mem_data[0] = {tbl_wdata[31:24], wb_committed};
    mem_data[1] = {tbl_wdata[63:56], wb_excess};
    mem_data[2] = {2'b00, tbl_wdata[93:88], wb_time};
    mem_data[3] = tbl_wdata[127:96];
    if (clear_active) begin
      for (int i = 0; i < 4; i++) begin
        mem_data[i] = 32'd0;
      end
    end
  end

  // Port 1 is tied off and its read data are left open.
  // verilator lint_off PINCONNECTEMPTY
  tm_sram_512x32 pol_mem0 (
    .clk      (clk),
    .test_en  (test_en),
    .clear_active (clear_active),
    .p0_en    (mem_enable),
    .p0_we    (mem_write),
    .p0_wmask (state_mask),
    .p0_addr  (mem_address),
    .p0_wdata (mem_data[0]),
    .p0_rdata (read_word[31:0]),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  tm_sram_512x32 pol_mem1 (
    .clk      (clk),
    .test_en  (test_en),
    .clear_active (clear_active),
    .p0_en    (mem_enable),
    .p0_we    (mem_write),
    .p0_wmask (state_mask),
    .p0_addr  (mem_address),
    .p0_wdata (mem_data[1]),
    .p0_rdata (read_word[63:32]),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  tm_sram_512x32 pol_mem2 (
    .clk      (clk),
    .test_en  (test_en),
    .clear_active (clear_active),
    .p0_en    (mem_enable),
    .p0_we    (mem_write),
    .p0_wmask (state_mask),
    .p0_addr  (mem_address),
    .p0_wdata (mem_data[2]),
    .p0_rdata (read_word[95:64]),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  tm_sram_512x32 pol_mem3 (
    .clk      (clk),
    .test_en  (test_en),
    .clear_active (clear_active),
    .p0_en    (profile_enable),
    .p0_we    (mem_write),
    .p0_wmask (4'b1111),
    .p0_addr  (mem_address),
    .p0_wdata (mem_data[3]),
    .p0_rdata (read_word[127:96]),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
