// Orontes-TM top level: per-flow three-color policer and traffic shaper
module orontes_tm #(
  parameter int INGRESS_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [3:0]   in_valid,
  input  logic [191:0] in_desc,
  output logic [3:0]   in_ready,
  output logic         out_valid,
  output logic [47:0]  out_desc,
  output logic         drop_valid,
  output logic [47:0]  drop_desc,
  output logic [1:0]   drop_reason,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are stitched by the scan stage, so the RTL leaves these open
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  logic         core_rst_n;
  logic         cfg_core_rst_n;
  logic         test_en;

  logic [23:0]  now;
  logic         slot_end;
  logic         clear_active;
  logic [8:0]   clear_index;
  logic         clear_done;

  logic [3:0]   push;
  logic [35:0]  in_flow;
  logic [3:0]   head_valid;
  logic [191:0] head_desc;
  logic [3:0]   pop;
  logic         merge_next_valid;
  logic [8:0]   merge_next_flow;
  logic         merge_hold;
  logic         merge_valid;
  logic [47:0]  merge_desc;

  logic [31:0]  bank_value;
  logic         bank_debit;
  logic [31:0]  bank_base;
  logic [15:0]  bank_rate;
  logic [23:0]  bank_cap;
  logic [95:0]  class_thr;
  logic         pol_valid;
  logic [47:0]  pol_desc;
  logic         pol_disabled;

  logic [2:0]   cal_shift;
  logic         cal_empty;
  logic [9:0]   free_count;

  logic         tbl_req;
  logic         tbl_write;
  logic [2:0]   tbl_table;
  logic [8:0]   tbl_index;
  logic [127:0] tbl_wdata;
  logic         pol_tbl_done;
  logic [127:0] pol_tbl_rdata;
  logic         shp_tbl_done;
  logic [31:0]  shp_tbl_rdata;

  logic         ev_accepted;
  logic         ev_green;
  logic         ev_yellow;
  logic         ev_red;
  logic         ev_released;
  logic         ev_drop_full;
  logic         ev_drop_limit;
  logic         ev_drop_off;

  logic         core_req;
  logic         core_we;
  logic [11:0]  core_addr;
  logic [31:0]  core_wdata;
  logic         core_ack;
  logic         core_busy;
  logic [31:0]  core_rdata;

  // Resets and test
  tm_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  tm_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_core_rst_n)
  );

  assign test_en = scan_en | test_mode;
  assign scan_out = '0;

  // Time and table clear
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

  // Ingress
  tm_ingress_fifo #(
    .DEPTH (INGRESS_DEPTH)
  ) u_fifo0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (test_en),
    .core_open  (clear_done),
    .in_valid   (in_valid[0]),
    .in_desc    (in_desc[47:0]),
    .in_ready   (in_ready[0]),
    .push       (push[0]),
    .head_valid (head_valid[0]),
    .head_desc  (head_desc[47:0]),
    .pop        (pop[0])
  );

  tm_ingress_fifo #(
    .DEPTH (INGRESS_DEPTH)
  ) u_fifo1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (test_en),
    .core_open  (clear_done),
    .in_valid   (in_valid[1]),
    .in_desc    (in_desc[95:48]),
    .in_ready   (in_ready[1]),
    .push       (push[1]),
    .head_valid (head_valid[1]),
    .head_desc  (head_desc[95:48]),
    .pop        (pop[1])
  );

  tm_ingress_fifo #(
    .DEPTH (INGRESS_DEPTH)
  ) u_fifo2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (test_en),
    .core_open  (clear_done),
    .in_valid   (in_valid[2]),
    .in_desc    (in_desc[143:96]),
    .in_ready   (in_ready[2]),
    .push       (push[2]),
    .head_valid (head_valid[2]),
    .head_desc  (head_desc[143:96]),
    .pop        (pop[2])
  );

  tm_ingress_fifo #(
    .DEPTH (INGRESS_DEPTH)
  ) u_fifo3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (test_en),
    .core_open  (clear_done),
    .in_valid   (in_valid[3]),
    .in_desc    (in_desc[191:144]),
    .in_ready   (in_ready[3]),
    .push       (push[3]),
    .head_valid (head_valid[3]),
    .head_desc  (head_desc[191:144]),
    .pop        (pop[3])
  );

  for (genvar stream = 0; stream < 4; stream++) begin : gen_in_flow
    assign in_flow[9*stream +: 9] = in_desc[48*stream +: 9];
  end

  tm_ingress_merge u_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (test_en),
    .slot_end         (slot_end),
    .push             (push),
    .in_flow          (in_flow),
    .head_valid       (head_valid),
    .head_desc        (head_desc),
    .pop              (pop),
    .merge_next_valid (merge_next_valid),
    .merge_next_flow  (merge_next_flow),
    .merge_hold       (merge_hold),
    .merge_valid      (merge_valid),
    .merge_desc       (merge_desc),
    .ev_accepted      (ev_accepted)
  );

  // Policer and token bank
  tm_policer u_policer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (test_en),
    .now              (now),
    .slot_end         (slot_end),
    .merge_next_valid (merge_next_valid),
    .merge_next_flow  (merge_next_flow),
    .merge_hold       (merge_hold),
    .merge_valid      (merge_valid),
    .merge_desc       (merge_desc),
    .bank_value       (bank_value),
    .bank_debit       (bank_debit),
    .bank_base        (bank_base),
    .class_thr        (class_thr),
    .pol_valid        (pol_valid),
    .pol_desc         (pol_desc),
    .pol_disabled     (pol_disabled),
    .tbl_req          (tbl_req),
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

  tm_token_bank u_bank (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bank_rate  (bank_rate),
    .bank_cap   (bank_cap),
    .bank_debit (bank_debit),
    .bank_base  (bank_base),
    .bank_value (bank_value)
  );

  // Shaper
  tm_shaper u_shaper (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (test_en),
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
    .tbl_wdata     (tbl_wdata[31:0]),
    .shp_tbl_done  (shp_tbl_done),
    .shp_tbl_rdata (shp_tbl_rdata),
    .clear_active  (clear_active),
    .clear_index   (clear_index),
    .ev_released   (ev_released),
    .ev_drop_full  (ev_drop_full),
    .ev_drop_limit (ev_drop_limit),
    .ev_drop_off   (ev_drop_off)
  );

  // Registers and the clock crossing
  tm_reg_port u_reg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_core_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_rdata (core_rdata)
  );

  tm_reg_core u_reg_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (test_en),
    .clear_done    (clear_done),
    .core_req      (core_req),
    .core_we       (core_we),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_busy     (core_busy),
    .core_rdata    (core_rdata),
    .cal_shift     (cal_shift),
    .bank_rate     (bank_rate),
    .bank_cap      (bank_cap),
    .class_thr     (class_thr),
    .cal_empty     (cal_empty),
    .free_count    (free_count),
    .bank_bytes    (bank_value[31:8]),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_table     (tbl_table),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .pol_tbl_done  (pol_tbl_done),
    .pol_tbl_rdata (pol_tbl_rdata),
    .shp_tbl_done  (shp_tbl_done),
    .shp_tbl_rdata (shp_tbl_rdata),
    .ev_accepted   (ev_accepted),
    .ev_green      (ev_green),
    .ev_yellow     (ev_yellow),
    .ev_red        (ev_red),
    .ev_released   (ev_released),
    .ev_drop_full  (ev_drop_full),
    .ev_drop_limit (ev_drop_limit),
    .ev_drop_off   (ev_drop_off)
  );

endmodule
