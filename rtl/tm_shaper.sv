// Shaper: per-flow queues in the descriptor store, departure times and the calendars
module tm_shaper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [23:0] now,
  input  logic        slot_end,

  input  logic        pol_valid,
  input  logic [47:0] pol_desc,
  input  logic        pol_disabled,

  output logic        out_valid,
  output logic [47:0] out_desc,
  output logic        drop_valid,
  output logic [47:0] drop_desc,
  output logic [1:0]  drop_reason,

  input  logic [2:0]  cal_shift,
  output logic        cal_empty,
  output logic [9:0]  free_count,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [2:0]  tbl_table,
  input  logic [8:0]  tbl_index,
  input  logic [31:0] tbl_wdata,
  output logic        shp_tbl_done,
  output logic [31:0] shp_tbl_rdata,

  input  logic        clear_active,
  input  logic [8:0]  clear_index,

  output logic        ev_released,
  output logic        ev_drop_full,
  output logic        ev_drop_limit,
  output logic        ev_drop_off
);

  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = now[23] ^ now[22] ^ now[21] ^ now[20];
  // verilator lint_on UNUSEDSIGNAL

  // Macro pins
  logic        queue_p0_en;
  logic [8:0]  queue_p0_addr;
  logic [31:0] queue_p0_wdata;
  logic        queue_p1_en;
  logic [8:0]  queue_p1_addr;
  logic [31:0] queue_p1_rdata;
  logic        desc0_p0_en;
  logic [8:0]  desc0_p0_addr;
  logic [31:0] desc0_p0_wdata;
  logic        desc0_p1_en;
  logic [8:0]  desc0_p1_addr;
  logic [31:0] desc0_p1_rdata;
  logic        desc1_p0_en;
  logic [3:0]  desc1_p0_wmask;
  logic [8:0]  desc1_p0_addr;
  logic [31:0] desc1_p0_wdata;
  logic        desc1_p1_en;
  logic [8:0]  desc1_p1_addr;
  logic [31:0] desc1_p1_rdata;
  logic        rate_p0_en;
  logic        rate_p0_we;
  logic [8:0]  rate_p0_addr;
  logic [31:0] rate_p0_wdata;
  logic        rate_p1_en;
  logic [8:0]  rate_p1_addr;
  logic [31:0] rate_p1_rdata;
  logic        time_p0_en;
  logic [8:0]  time_p0_addr;
  logic [31:0] time_p0_wdata;
  logic        time_p1_en;
  logic [8:0]  time_p1_addr;
  logic [31:0] time_p1_rdata;
  logic        cal_p0_en;
  logic [3:0]  cal_p0_wmask;
  logic [7:0]  cal_p0_addr;
  logic [31:0] cal_p0_wdata;
  logic        cal_p1_en;
  logic [7:0]  cal_p1_addr;
  logic [31:0] cal_p1_rdata;

  // Unit signals
  logic        rel_valid;
  logic [8:0]  rel_flow;
  logic        rate_read_valid;
  logic [8:0]  rate_read_flow;
  logic        res_valid;
  logic [8:0]  res_flow;
  logic [47:0] res_desc;
  logic        res_next;
  logic [13:0] res_length;
  logic [9:0]  res_count;
  logic        late_join;
  logic [8:0]  late_flow;
  logic [13:0] late_length;
  logic        late_rate_read;
  logic        late_rate_write;
  logic        late_time_read;
  logic        sched_inc;
  logic        sched_dec;
  logic        req_valid;
  logic [8:0]  req_flow;
  logic [13:0] req_length;
  logic [9:0]  req_count;
  logic [22:0] req_time;
  logic        join_valid;
  logic [8:0]  join_flow;
  logic [22:0] join_time;
  logic [3:0]  join_count;
  logic        due_valid;
  logic [8:0]  due_flow;
  logic [22:0] due_time;
  logic        due_pop;
  logic [22:0] last_time;
  logic [31:0] time_word;
  logic [31:0] rate_word;
  logic [31:0] tbl_record;
  logic        tbl_late;
  logic        cal_tbl_done;
  logic [31:0] cal_tbl_rdata;

  // Table requests: 1 to 3 take an enqueue slot, 4 is a calendar operation
  logic queue_tbl_start;
  logic cal_tbl_start;

  assign queue_tbl_start = tbl_req && (tbl_table == 3'd1 || tbl_table == 3'd2 || tbl_table == 3'd3);
  assign cal_tbl_start = tbl_req && tbl_table == 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shp_tbl_done <= 1'b0;
    end else begin
      shp_tbl_done <= (tbl_late && !slot_end) || cal_tbl_done;
    end
  end

  always_ff @(posedge clk) begin
    if (cal_tbl_done) begin
      shp_tbl_rdata <= cal_tbl_rdata;
    end else if (tbl_late && !slot_end) begin
      case (tbl_table)
        3'd1: shp_tbl_rdata <= rate_word;
        3'd2: shp_tbl_rdata <= tbl_record;
        default: shp_tbl_rdata <= time_word;
      endcase
    end
  end

  assign ev_released = out_valid;

  tm_queue_manager u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_end        (slot_end),
    .pol_valid       (pol_valid),
    .pol_desc        (pol_desc),
    .pol_disabled    (pol_disabled),
    .drop_valid      (drop_valid),
    .drop_desc       (drop_desc),
    .drop_reason     (drop_reason),
    .ev_drop_full    (ev_drop_full),
    .ev_drop_limit   (ev_drop_limit),
    .ev_drop_off     (ev_drop_off),
    .free_count      (free_count),
    .tbl_start       (queue_tbl_start),
    .tbl_write       (tbl_write),
    .tbl_table       (tbl_table),
    .tbl_index       (tbl_index),
    .tbl_limit       (tbl_wdata[31:29]),
    .tbl_late        (tbl_late),
    .tbl_record      (tbl_record),
    .rel_valid       (rel_valid),
    .rel_flow        (rel_flow),
    .rate_read_valid (rate_read_valid),
    .rate_read_flow  (rate_read_flow),
    .res_valid       (res_valid),
    .res_flow        (res_flow),
    .res_desc        (res_desc),
    .res_next        (res_next),
    .res_length      (res_length),
    .res_count       (res_count),
    .late_join       (late_join),
    .late_flow       (late_flow),
    .late_length     (late_length),
    .late_rate_read  (late_rate_read),
    .late_rate_write (late_rate_write),
    .late_time_read  (late_time_read),
    .sched_inc       (sched_inc),
    .sched_dec       (sched_dec),
    .clear_active    (clear_active),
    .clear_index     (clear_index),
    .queue_p0_en     (queue_p0_en),
    .queue_p0_addr   (queue_p0_addr),
    .queue_p0_wdata  (queue_p0_wdata),
    .queue_p1_en     (queue_p1_en),
    .queue_p1_addr   (queue_p1_addr),
    .queue_p1_rdata  (queue_p1_rdata),
    .desc0_p0_en     (desc0_p0_en),
    .desc0_p0_addr   (desc0_p0_addr),
    .desc0_p0_wdata  (desc0_p0_wdata),
    .desc0_p1_en     (desc0_p1_en),
    .desc0_p1_addr   (desc0_p1_addr),
    .desc0_p1_rdata  (desc0_p1_rdata),
    .desc1_p0_en     (desc1_p0_en),
    .desc1_p0_wmask  (desc1_p0_wmask),
    .desc1_p0_addr   (desc1_p0_addr),
    .desc1_p0_wdata  (desc1_p0_wdata),
    .desc1_p1_en     (desc1_p1_en),
    .desc1_p1_addr   (desc1_p1_addr),
    .desc1_p1_rdata  (desc1_p1_rdata)
  );

  tm_release u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_end     (slot_end),
    .clear_active (clear_active),
    .due_valid    (due_valid),
    .due_flow     (due_flow),
    .due_time     (due_time),
    .due_pop      (due_pop),
    .join_count   (join_count),
    .rel_valid    (rel_valid),
    .rel_flow     (rel_flow),
    .res_valid    (res_valid),
    .res_flow     (res_flow),
    .res_desc     (res_desc),
    .res_next     (res_next),
    .res_length   (res_length),
    .res_count    (res_count),
    .out_valid    (out_valid),
    .out_desc     (out_desc),
    .req_valid    (req_valid),
    .req_flow     (req_flow),
    .req_length   (req_length),
    .req_count    (req_count),
    .req_time     (req_time)
  );

  tm_departure u_departure (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_end          (slot_end),
    .now               (now[19:0]),
    .clear_active      (clear_active),
    .clear_index       (clear_index),
    .rate_release_read (rate_read_valid),
    .rate_release_flow (rate_read_flow),
    .req_valid         (req_valid),
    .req_flow          (req_flow),
    .req_length        (req_length),
    .req_count         (req_count),
    .req_time          (req_time),
    .late_join         (late_join),
    .late_flow         (late_flow),
    .late_length       (late_length),
    .late_rate_read    (late_rate_read),
    .late_rate_write   (late_rate_write),
    .tbl_wdata         (tbl_wdata),
    .last_time         (last_time),
    .rate_word         (rate_word),
    .join_valid        (join_valid),
    .join_flow         (join_flow),
    .join_time         (join_time),
    .rate_p0_en        (rate_p0_en),
    .rate_p0_we        (rate_p0_we),
    .rate_p0_addr      (rate_p0_addr),
    .rate_p0_wdata     (rate_p0_wdata),
    .rate_p1_en        (rate_p1_en),
    .rate_p1_addr      (rate_p1_addr),
    .rate_p1_rdata     (rate_p1_rdata)
  );

  tm_calendar u_calendar (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_end       (slot_end),
    .now            (now[19:0]),
    .cal_shift      (cal_shift),
    .clear_active   (clear_active),
    .clear_index    (clear_index),
    .join_valid     (join_valid),
    .join_flow      (join_flow),
    .join_time      (join_time),
    .join_count     (join_count),
    .sched_inc      (sched_inc),
    .sched_dec      (sched_dec),
    .cal_empty      (cal_empty),
    .late_time_read (late_time_read),
    .late_flow      (late_flow),
    .last_time      (last_time),
    .time_word      (time_word),
    .tbl_start      (cal_tbl_start),
    .tbl_index      (tbl_index[7:0]),
    .tbl_done       (cal_tbl_done),
    .tbl_rdata      (cal_tbl_rdata),
    .due_valid      (due_valid),
    .due_flow       (due_flow),
    .due_time       (due_time),
    .due_pop        (due_pop),
    .time_p0_en     (time_p0_en),
    .time_p0_addr   (time_p0_addr),
    .time_p0_wdata  (time_p0_wdata),
    .time_p1_en     (time_p1_en),
    .time_p1_addr   (time_p1_addr),
    .time_p1_rdata  (time_p1_rdata),
    .cal_p0_en      (cal_p0_en),
    .cal_p0_wmask   (cal_p0_wmask),
    .cal_p0_addr    (cal_p0_addr),
    .cal_p0_wdata   (cal_p0_wdata),
    .cal_p1_en      (cal_p1_en),
    .cal_p1_addr    (cal_p1_addr),
    .cal_p1_rdata   (cal_p1_rdata)
  );

  // Macros: port 1 reads, port 0 writes
  // verilator lint_off PINCONNECTEMPTY
  tm_sram_512x32 desc_mem0 (
    .clk      (clk),
    .test_en  (test_en),
    .clear_active (clear_active),
    .p0_en    (desc0_p0_en),
    .p0_we    (desc0_p0_en),
    .p0_wmask (4'hF),
    .p0_addr  (desc0_p0_addr),
    .p0_wdata (desc0_p0_wdata),
    .p0_rdata (),
    .p1_en    (desc0_p1_en),
    .p1_addr  (desc0_p1_addr),
    .p1_rdata (desc0_p1_rdata)
  );

  tm_sram_512x32 desc_mem1 (
    .clk      (clk),
    .test_en  (test_en),
    .clear_active (clear_active),
    .p0_en    (desc1_p0_en),
    .p0_we    (desc1_p0_en),
    .p0_wmask (desc1_p0_wmask),
    .p0_addr  (desc1_p0_addr),
    .p0_wdata (desc1_p0_wdata),
    .p0_rdata (),
    .p1_en    (desc1_p1_en),
    .p1_addr  (desc1_p1_addr),
    .p1_rdata (desc1_p1_rdata)
  );

  tm_sram_512x32 queue_mem (
    .clk      (clk),
    .test_en  (test_en),
    .clear_active (clear_active),
    .p0_en    (queue_p0_en),
    .p0_we    (queue_p0_en),
    .p0_wmask (4'hF),
    .p0_addr  (queue_p0_addr),
    .p0_wdata (queue_p0_wdata),
    .p0_rdata (),
    .p1_en    (queue_p1_en),
    .p1_addr  (queue_p1_addr),
    .p1_rdata (queue_p1_rdata)
  );

  tm_sram_512x32 rate_mem (
    .clk      (clk),
    .test_en  (test_en),
    .clear_active (clear_active),
    .p0_en    (rate_p0_en),
    .p0_we    (rate_p0_we),
    .p0_wmask (4'hF),
    .p0_addr  (rate_p0_addr),
    .p0_wdata (rate_p0_wdata),
    .p0_rdata (),
    .p1_en    (rate_p1_en),
    .p1_addr  (rate_p1_addr),
    .p1_rdata (rate_p1_rdata)
  );

  tm_sram_512x32 time_mem (
    .clk      (clk),
    .test_en  (test_en),
    .clear_active (clear_active),
    .p0_en    (time_p0_en),
    .p0_we    (time_p0_en),
    .p0_wmask (4'hF),
    .p0_addr  (time_p0_addr),
    .p0_wdata (time_p0_wdata),
    .p0_rdata (),
    .p1_en    (time_p1_en),
    .p1_addr  (time_p1_addr),
    .p1_rdata (time_p1_rdata)
  );

  tm_sram_256x32 calendar_mem (
    .clk      (clk),
    .test_en  (test_en),
    .clear_active (clear_active),
    .p0_en    (cal_p0_en),
    .p0_we    (cal_p0_en),
    .p0_wmask (cal_p0_wmask),
    .p0_addr  (cal_p0_addr),
    .p0_wdata (cal_p0_wdata),
    .p0_rdata (),
    .p1_en    (cal_p1_en),
    .p1_addr  (cal_p1_addr),
    .p1_rdata (cal_p1_rdata)
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
