// Units under proof, each with the reset synchronizer, time base and table
// clear that drive it in orontes_tm, in the functional mode (test_mode 0)

module formal_shaper (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pol_valid,
  input  logic [47:0] pol_desc,
  input  logic        pol_disabled,
  input  logic [2:0]  cal_shift,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [2:0]  tbl_table,
  input  logic [8:0]  tbl_index,
  input  logic [31:0] tbl_wdata,

  output logic        out_valid,
  output logic [47:0] out_desc,
  output logic        drop_valid,
  output logic [47:0] drop_desc,
  output logic [1:0]  drop_reason,
  output logic        cal_empty,
  output logic [9:0]  free_count,
  output logic        shp_tbl_done,
  output logic [31:0] shp_tbl_rdata,
  output logic        ev_released,
  output logic        ev_drop_full,
  output logic        ev_drop_limit,
  output logic        ev_drop_off
);

  logic        core_rst_n;
  logic [23:0] now;
  logic        slot_end;
  logic        clear_active;
  logic [8:0]  clear_index;
  logic        clear_done;

  tm_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  tm_timebase u_timebase (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .now      (now),
    .slot_end (slot_end)
  );

  tm_table_clear u_clear (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear_active (clear_active),
    .clear_index  (clear_index),
    .clear_done   (clear_done)
  );

  tm_shaper u_shaper (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (1'b0),
    .now           (now),
    .slot_end      (slot_end),
    .pol_valid     (pol_valid),
    .pol_desc      (pol_desc),
    .pol_disabled  (pol_disabled),
    .out_valid     (out_valid),
    .out_desc      (out_desc),
    .drop_valid    (drop_valid),
    .drop_desc     (drop_desc),
    .drop_reason   (drop_reason),
    .cal_shift     (cal_shift),
    .cal_empty     (cal_empty),
    .free_count    (free_count),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_table     (tbl_table),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .shp_tbl_done  (shp_tbl_done),
    .shp_tbl_rdata (shp_tbl_rdata),
    .clear_active  (clear_active),
    .clear_index   (clear_index),
    .ev_released   (ev_released),
    .ev_drop_full  (ev_drop_full),
    .ev_drop_limit (ev_drop_limit),
    .ev_drop_off   (ev_drop_off)
  );

endmodule

module formal_policer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         merge_next_valid,
  input  logic [8:0]   merge_next_flow,
  input  logic         merge_valid,
  input  logic [47:0]  merge_desc,
  input  logic [31:0]  bank_value,
  input  logic [95:0]  class_thr,
  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [2:0]   tbl_table,
  input  logic [8:0]   tbl_index,
  input  logic [127:0] tbl_wdata,

  output logic         merge_hold,
  output logic         bank_debit,
  output logic [31:0]  bank_base,
  output logic         pol_valid,
  output logic [47:0]  pol_desc,
  output logic         pol_disabled,
  output logic         pol_tbl_done,
  output logic [127:0] pol_tbl_rdata,
  output logic         ev_green,
  output logic         ev_yellow,
  output logic         ev_red
);

  logic        core_rst_n;
  logic [23:0] now;
  logic        slot_end;
  logic        clear_active;
  logic [8:0]  clear_index;
  logic        clear_done;

  tm_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  tm_timebase u_timebase (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .now      (now),
    .slot_end (slot_end)
  );

  tm_table_clear u_clear (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear_active (clear_active),
    .clear_index  (clear_index),
    .clear_done   (clear_done)
  );

  // The ingress FIFOs are empty until in_ready rises with clear_done, and the
  // register core captures no request before it, so the merge and the table
  // port are idle and the class thresholds keep their reset value until then.
  logic        next_offered;
  logic        merge_loaded;
  logic        table_request;
  logic [95:0] thresholds;

  assign next_offered = merge_next_valid && clear_done;
  assign merge_loaded = merge_valid && clear_done;
  assign table_request = tbl_req && clear_done;
  assign thresholds = clear_done ? class_thr : 96'd0;

  tm_policer u_policer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (1'b0),
    .now              (now),
    .slot_end         (slot_end),
    .merge_next_valid (next_offered),
    .merge_next_flow  (merge_next_flow),
    .merge_hold       (merge_hold),
    .merge_valid      (merge_loaded),
    .merge_desc       (merge_desc),
    .bank_value       (bank_value),
    .bank_debit       (bank_debit),
    .bank_base        (bank_base),
    .class_thr        (thresholds),
    .pol_valid        (pol_valid),
    .pol_desc         (pol_desc),
    .pol_disabled     (pol_disabled),
    .tbl_req          (table_request),
    .tbl_write        (tbl_write),
    .tbl_table        (tbl_table),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .pol_tbl_done     (pol_tbl_done),
    .pol_tbl_rdata    (pol_tbl_rdata),
    .clear_active     (clear_active),
    .clear_index      (clear_index),
    .ev_green         (ev_green),
    .ev_yellow        (ev_yellow),
    .ev_red           (ev_red)
  );

endmodule

module formal_release (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        due_valid,
  input  logic [8:0]  due_flow,
  input  logic [22:0] due_time,
  input  logic [3:0]  join_count,
  input  logic        res_valid,
  input  logic [8:0]  res_flow,
  input  logic [47:0] res_desc,
  input  logic        res_next,
  input  logic [13:0] res_length,
  input  logic [9:0]  res_count,
  input  logic        rate_read_valid,
  input  logic [8:0]  rate_read_flow,
  input  logic        late_join,
  input  logic [8:0]  late_flow,
  input  logic [13:0] late_length,
  input  logic        late_rate_read,
  input  logic        late_rate_write,
  input  logic [31:0] tbl_wdata,
  input  logic [22:0] last_time,

  output logic        due_pop,
  output logic        rel_valid,
  output logic [8:0]  rel_flow,
  output logic        out_valid,
  output logic [47:0] out_desc,
  output logic [31:0] rate_word,
  output logic        join_valid,
  output logic [8:0]  join_flow,
  output logic [22:0] join_time
);

  logic        core_rst_n;
  logic [23:0] now;
  logic        slot_end;
  logic        clear_active;
  logic [8:0]  clear_index;
  logic        clear_done;

  tm_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  tm_timebase u_timebase (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .now      (now),
    .slot_end (slot_end)
  );

  tm_table_clear u_clear (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear_active (clear_active),
    .clear_index  (clear_index),
    .clear_done   (clear_done)
  );

  logic        req_valid;
  logic [8:0]  req_flow;
  logic [13:0] req_length;
  logic [9:0]  req_count;
  logic [22:0] req_time;

  tm_release u_release (
    .clk          (clk),
    .rst_n        (core_rst_n),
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

  logic        rate_p0_en;
  logic        rate_p0_we;
  logic [8:0]  rate_p0_addr;
  logic [31:0] rate_p0_wdata;
  logic        rate_p1_en;
  logic [8:0]  rate_p1_addr;
  logic [31:0] rate_p1_rdata;

  tm_departure u_departure (
    .clk               (clk),
    .rst_n             (core_rst_n),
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

  // verilator lint_off PINCONNECTEMPTY
  tm_sram_512x32 rate_mem (
    .clk      (clk),
    .test_en  (1'b0),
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
  // verilator lint_on PINCONNECTEMPTY

endmodule

module formal_calendar (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  cal_shift,
  input  logic        join_valid,
  input  logic [8:0]  join_flow,
  input  logic [22:0] join_time,
  input  logic        sched_inc,
  input  logic        sched_dec,
  input  logic        late_time_read,
  input  logic [8:0]  late_flow,
  input  logic        tbl_start,
  input  logic [7:0]  tbl_index,
  input  logic        due_pop,

  output logic [3:0]  join_count,
  output logic        cal_empty,
  output logic [22:0] last_time,
  output logic [31:0] time_word,
  output logic        tbl_done,
  output logic [31:0] tbl_rdata,
  output logic        due_valid,
  output logic [8:0]  due_flow,
  output logic [22:0] due_time
);

  logic        core_rst_n;
  logic [23:0] now;
  logic        slot_end;
  logic        clear_active;
  logic [8:0]  clear_index;
  logic        clear_done;

  tm_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  tm_timebase u_timebase (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .now      (now),
    .slot_end (slot_end)
  );

  tm_table_clear u_clear (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear_active (clear_active),
    .clear_index  (clear_index),
    .clear_done   (clear_done)
  );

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

  tm_calendar u_calendar (
    .clk            (clk),
    .rst_n          (core_rst_n),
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
    .tbl_start      (tbl_start),
    .tbl_index      (tbl_index),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata),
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

  // verilator lint_off PINCONNECTEMPTY
  tm_sram_512x32 time_mem (
    .clk      (clk),
    .test_en  (1'b0),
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
    .test_en  (1'b0),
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

module formal_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pol_valid,
  input  logic [47:0] pol_desc,
  input  logic        pol_disabled,
  input  logic        tbl_start,
  input  logic        tbl_write,
  input  logic [2:0]  tbl_table,
  input  logic [8:0]  tbl_index,
  input  logic [2:0]  tbl_limit,
  input  logic        release_valid,
  input  logic [8:0]  release_flow,

  output logic        drop_valid,
  output logic [47:0] drop_desc,
  output logic [1:0]  drop_reason,
  output logic        ev_drop_full,
  output logic        ev_drop_limit,
  output logic        ev_drop_off,
  output logic [9:0]  free_count,
  output logic        tbl_late,
  output logic [31:0] tbl_record,
  output logic        rate_read_valid,
  output logic [8:0]  rate_read_flow,
  output logic        res_valid,
  output logic [8:0]  res_flow,
  output logic [47:0] res_desc,
  output logic        res_next,
  output logic [13:0] res_length,
  output logic [9:0]  res_count,
  output logic        late_join,
  output logic [8:0]  late_flow,
  output logic [13:0] late_length,
  output logic        late_rate_read,
  output logic        late_rate_write,
  output logic        late_time_read,
  output logic        sched_inc,
  output logic        sched_dec
);

  logic        core_rst_n;
  logic [23:0] now;
  logic        slot_end;
  logic        clear_active;
  logic [8:0]  clear_index;
  logic        clear_done;

  tm_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  tm_timebase u_timebase (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .now      (now),
    .slot_end (slot_end)
  );

  tm_table_clear u_clear (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear_active (clear_active),
    .clear_index  (clear_index),
    .clear_done   (clear_done)
  );

  // Release requests load at odd edges, as in tm_release. A flow released
  // in one of the last three slots is not released again, which is the
  // interface's rule of one release per seven slots, weakened.
  logic       rel_valid;
  logic [8:0] rel_flow;
  logic [2:0] recent_valid;
  logic [8:0] recent_flow [3];
  logic       repeated;

  assign repeated = (recent_valid[0] && recent_flow[0] == release_flow)
                    || (recent_valid[1] && recent_flow[1] == release_flow)
                    || (recent_valid[2] && recent_flow[2] == release_flow);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rel_valid <= 1'b0;
      recent_valid <= '0;
    end else if (!slot_end) begin
      rel_valid <= release_valid && !repeated;
      recent_valid <= {recent_valid[1:0], release_valid && !repeated};
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_end) begin
      rel_flow <= release_flow;
      recent_flow[2] <= recent_flow[1];
      recent_flow[1] <= recent_flow[0];
      recent_flow[0] <= release_flow;
    end
  end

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

  tm_queue_manager u_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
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
    .tbl_start       (tbl_start),
    .tbl_write       (tbl_write),
    .tbl_table       (tbl_table),
    .tbl_index       (tbl_index),
    .tbl_limit       (tbl_limit),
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

  // verilator lint_off PINCONNECTEMPTY
  tm_sram_512x32 desc_mem0 (
    .clk      (clk),
    .test_en  (1'b0),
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
    .test_en  (1'b0),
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
    .test_en  (1'b0),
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
  // verilator lint_on PINCONNECTEMPTY

endmodule
