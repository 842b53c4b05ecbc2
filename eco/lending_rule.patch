--- a/rtl/orontes_tm.sv
+++ b/rtl/orontes_tm.sv
@@ -56,6 +56,7 @@
   logic [15:0]  bank_rate;
   logic [23:0]  bank_cap;
   logic [95:0]  class_thr;
+  logic [3:0]   lend_strict;
   logic         pol_valid;
   logic [47:0]  pol_desc;
   logic         pol_disabled;
@@ -228,6 +229,7 @@
     .bank_debit       (bank_debit),
     .bank_base        (bank_base),
     .class_thr        (class_thr),
+    .lend_strict      (lend_strict),
     .pol_valid        (pol_valid),
     .pol_desc         (pol_desc),
     .pol_disabled     (pol_disabled),
@@ -310,6 +312,7 @@
   tm_reg_core u_reg_core (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .cfg_rst_n     (cfg_rst_n),
     .test_en       (test_en),
     .clear_done    (clear_done),
     .core_req      (core_req),
@@ -323,6 +326,7 @@
     .bank_rate     (bank_rate),
     .bank_cap      (bank_cap),
     .class_thr     (class_thr),
+    .lend_strict   (lend_strict),
     .cal_empty     (cal_empty),
     .free_count    (free_count),
     .bank_bytes    (bank_value[31:8]),
--- a/rtl/tm_bucket_update.sv
+++ b/rtl/tm_bucket_update.sv
@@ -25,6 +25,7 @@
   // P3 side inputs
   input  logic [13:0]  p3_length,
   input  logic [1:0]   p3_color,
+  input  logic         p3_strict,
 
   // write-back register
   input  logic [23:0]  wb_committed,
@@ -311,6 +312,14 @@
   assign committed_limit = {16'd0, p2_committed_burst, 14'd0};
   assign excess_limit = {16'd0, p2_excess_burst, 14'd0};
 
+  // P3: bank for the lending compare. A refresh carries no length, so it
+  // always compares the bank itself.
+  logic        strict;
+  logic [23:0] lend_bank;
+
+  assign strict = p3_strict && !p2_refresh;
+  assign lend_bank = strict ? p2_bank_less_length[31:8] : p2_bank;
+
   // P3: candidate sums
   // verilator lint_off UNUSEDSIGNAL
   logic [39:0] less_burst;
@@ -351,7 +360,7 @@
   assign excess_less_length = fast_sum({16'd0, p2_excess}, ~length_units, 1'b1);
   assign limit_less_length = fast_sum(committed_limit, ~length_units, 1'b1);
   assign excess_limit_less_length = fast_sum(excess_limit, ~length_units, 1'b1);
-  assign threshold_less_bank = fast_sum({{16{p2_threshold_value[23]}}, p2_threshold_value}, ~{{16{p2_bank[23]}}, p2_bank}, 1'b1);
+  assign threshold_less_bank = fast_sum({{16{p2_threshold_value[23]}}, p2_threshold_value}, ~{{16{lend_bank[23]}}, lend_bank}, 1'b1);
 
   // P3: refill with overflow into the excess bucket
   logic        overflow;
--- a/rtl/tm_policer.sv
+++ b/rtl/tm_policer.sv
@@ -22,6 +22,7 @@
   output logic [31:0]  bank_base,
 
   input  logic [95:0]  class_thr,
+  input  logic [3:0]   lend_strict,
 
   output logic         pol_valid,
   output logic [47:0]  pol_desc,
@@ -170,6 +171,7 @@
     .bank_value        (bank_value),
     .p3_length         (descriptor[22:9]),
     .p3_color          (descriptor[47:46]),
+    .p3_strict         (lend_strict[descriptor[45:44]]),
     .wb_committed      (wb_committed),
     .wb_excess         (wb_excess),
     .p1_word           (pol_tbl_rdata),
--- a/rtl/tm_reg_core.sv
+++ b/rtl/tm_reg_core.sv
@@ -7,6 +7,7 @@
 module tm_reg_core (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         cfg_rst_n,
   input  logic         test_en,
   input  logic         clear_done,
   input  logic         core_req,
@@ -20,6 +21,7 @@
   output logic [15:0]  bank_rate,
   output logic [23:0]  bank_cap,
   output logic [95:0]  class_thr,
+  output logic [3:0]   lend_strict,
   input  logic         cal_empty,
   input  logic [9:0]   free_count,
   input  logic [23:0]  bank_bytes,
@@ -47,6 +49,7 @@
   localparam logic [11:0] AddrBankRate  = 12'h009;
   localparam logic [11:0] AddrBankCap   = 12'h00A;
   localparam logic [11:0] AddrBank      = 12'h00B;
+  localparam logic [11:0] AddrLendCtrl  = 12'h00C;
   localparam logic [11:0] AddrClassThr  = 12'h010;
   localparam logic [11:0] AddrTableData = 12'h020;
   localparam logic [11:0] AddrTableCmd  = 12'h024;
@@ -157,6 +160,7 @@
       AddrBankRate:          read_value = {16'd0, bank_rate};
       AddrBankCap:           read_value = {8'd0, bank_cap};
       AddrBank:              read_value = {{8{bank_bytes[23]}}, bank_bytes};
+      AddrLendCtrl:          read_value = {28'd0, lend_strict};
       AddrClassThr:          read_value = {8'd0, class_thr_reg[0]};
       AddrClassThr + 12'd1:  read_value = {8'd0, class_thr_reg[1]};
       AddrClassThr + 12'd2:  read_value = {8'd0, class_thr_reg[2]};
@@ -228,6 +232,30 @@
     end
   end
 
+  // Strict lending, one bit per class. The register-side reset is
+  // asynchronous to clk, so it clears the bits only at a clk edge, after a
+  // synchronizer, and a descriptor in P3 never sees them change mid-cycle.
+  logic cfg_reset_seen_n;
+
+  tm_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_cfg_reset_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (cfg_rst_n),
+    .q     (cfg_reset_seen_n)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lend_strict <= 4'd0;
+    end else if (!cfg_reset_seen_n) begin
+      lend_strict <= 4'd0;
+    end else if (write && (request_addr == AddrLendCtrl)) begin
+      lend_strict <= request_wdata[3:0];
+    end
+  end
+
   // Class thresholds
   for (genvar class_id = 0; class_id < 4; class_id++) begin : gen_class
     logic        threshold_clk;
