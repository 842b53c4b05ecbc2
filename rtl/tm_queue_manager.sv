// Per-flow queues, free list and descriptor store of the shaper.
// Each slot runs one release and one enqueue through a fixed pipeline: the
// release reads its queue record at the even edge and the enqueue at the odd
// edge, and both write back two to three edges later. Final records are kept
// for two slots and forwarded to later reads of the same flow, the old tail's
// link is forwarded to the next release, and the free list lives in two
// registers so that a push and a pop need no read in their own slot.
module tm_queue_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_end,

  // Policer
  input  logic        pol_valid,
  input  logic [47:0] pol_desc,
  input  logic        pol_disabled,

  // Drop report
  output logic        drop_valid,
  output logic [47:0] drop_desc,
  output logic [1:0]  drop_reason,
  output logic        ev_drop_full,
  output logic        ev_drop_limit,
  output logic        ev_drop_off,
  output logic [9:0]  free_count,

  // Table access to tables 1 to 3
  input  logic        tbl_start,
  input  logic        tbl_write,
  input  logic [2:0]  tbl_table,
  input  logic [8:0]  tbl_index,
  input  logic [2:0]  tbl_limit,
  output logic        tbl_late,
  output logic [31:0] tbl_record,

  // Release request, loaded at odd edges
  input  logic        rel_valid,
  input  logic [8:0]  rel_flow,

  // Release's rate read, at the even edge after its record arrives
  output logic        rate_read_valid,
  output logic [8:0]  rate_read_flow,

  // Release result, in the second cycle of the slot after the request
  output logic        res_valid,
  output logic [8:0]  res_flow,
  output logic [47:0] res_desc,
  output logic        res_next,
  output logic [13:0] res_length,
  output logic [9:0]  res_count,

  // Enqueue side accesses at the odd edge two slots on
  output logic        late_join,
  output logic [8:0]  late_flow,
  output logic [13:0] late_length,
  output logic        late_rate_read,
  output logic        late_rate_write,
  output logic        late_time_read,

  // Scheduled flow count
  output logic        sched_inc,
  output logic        sched_dec,

  // Clear
  input  logic        clear_active,
  input  logic [8:0]  clear_index,

  // Macros
  output logic        queue_p0_en,
  output logic [8:0]  queue_p0_addr,
  output logic [31:0] queue_p0_wdata,
  output logic        queue_p1_en,
  output logic [8:0]  queue_p1_addr,
  input  logic [31:0] queue_p1_rdata,
  output logic        desc0_p0_en,
  output logic [8:0]  desc0_p0_addr,
  output logic [31:0] desc0_p0_wdata,
  output logic        desc0_p1_en,
  output logic [8:0]  desc0_p1_addr,
  input  logic [31:0] desc0_p1_rdata,
  output logic        desc1_p0_en,
  output logic [3:0]  desc1_p0_wmask,
  output logic [8:0]  desc1_p0_addr,
  output logic [31:0] desc1_p0_wdata,
  output logic        desc1_p1_en,
  output logic [8:0]  desc1_p1_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] desc1_p1_rdata
  // verilator lint_on UNUSEDSIGNAL
);

  // Queue record fields
  typedef struct packed {
    logic [2:0] limit;
    logic       sched;
    logic [9:0] count;
    logic [8:0] tail;
    logic [8:0] head;
  } record_t;

  localparam record_t CLEAR_RECORD = 32'hE000_0000;

  // Clear registered ahead of the macro pins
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

  // -------------------------------------------------------------------------
  // Input, hold register and table requests
  // -------------------------------------------------------------------------

  logic        tbl_pending;
  logic        hold_valid;
  logic [47:0] hold_desc;
  logic        hold_disabled;

  logic        enq_desc_valid;
  logic        enq_tbl;
  logic [47:0] enq_desc;
  logic        enq_disabled;
  logic        take_tbl;

  assign take_tbl = tbl_pending && !hold_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_pending <= 1'b0;
      hold_valid <= 1'b0;
      enq_desc_valid <= 1'b0;
      enq_tbl <= 1'b0;
    end else begin
      if (tbl_start) begin
        tbl_pending <= 1'b1;
      end else if (slot_end && take_tbl) begin
        tbl_pending <= 1'b0;
      end

      if (slot_end) begin
        if (hold_valid) begin
          enq_desc_valid <= 1'b1;
          enq_tbl <= 1'b0;
          hold_valid <= pol_valid;
        end else if (take_tbl) begin
          enq_desc_valid <= 1'b0;
          enq_tbl <= 1'b1;
          hold_valid <= pol_valid;
        end else begin
          enq_desc_valid <= pol_valid;
          enq_tbl <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      if (hold_valid) begin
        enq_desc <= hold_desc;
        enq_disabled <= hold_disabled;
      end else begin
        enq_desc <= pol_desc;
        enq_disabled <= pol_disabled;
      end
      if (pol_valid) begin
        hold_desc <= pol_desc;
        hold_disabled <= pol_disabled;
      end
    end
  end

  logic [8:0] enq_flow;

  assign enq_flow = enq_tbl ? tbl_index : enq_desc[8:0];

  // -------------------------------------------------------------------------
  // Pipeline registers
  // -------------------------------------------------------------------------

  // Release: A loads at the odd edge of the read, B at the next even edge
  logic       ra_valid;
  logic [8:0] ra_flow;
  record_t    ra_raw;
  logic       ra_sel_early;
  logic       ra_fwd_hit;
  record_t    ra_fwd;

  logic       rb_valid;
  logic [8:0] rb_flow;
  record_t    rb_record;
  logic [9:0] rb_count_less;
  logic       rb_link_fwd;
  logic [8:0] rb_link_entry;
  logic [13:0] rb_link_length;

  logic [31:0] rc_data0;
  logic [6:0]  rc_top;
  logic [8:0]  rc_link;
  logic [13:0] rc_length;

  // Enqueue: 1 loads at the even edge after the read, 2 at the decision
  logic        e1_desc_valid;
  logic        e1_tbl;
  logic        e1_tbl_write;
  logic        e1_tbl_queue;
  logic [47:0] e1_desc;
  logic        e1_disabled;
  logic [8:0]  e1_flow;
  record_t     e1_raw;
  logic        e1_sel_release;
  logic        e1_sel_enq;
  logic        e1_sel_rel;
  logic        e1_fwd_hit;
  record_t     e1_fwd;

  logic        e2_accept;
  logic        e2_writes;
  logic        e2_join;
  logic        e2_refill;
  logic        e2_fix_head;
  logic        e2_linked;
  logic        e2_tbl;
  logic        e2_tbl_read_rate;
  logic        e2_tbl_write_rate;
  logic        e2_tbl_time;
  logic [8:0]  e2_flow;
  record_t     e2_record;
  logic [8:0]  e2_entry;
  logic [8:0]  e2_old_tail;
  logic [13:0] e2_length;
  logic [6:0]  e2_desc_top;

  // Final records of the last two slots
  logic        g0r_valid;
  logic [8:0]  g0r_flow;
  record_t     g0r_record;
  logic        g0e_valid;
  logic [8:0]  g0e_flow;
  record_t     g0e_record;
  logic        g1r_valid;
  logic [8:0]  g1r_flow;
  record_t     g1r_record;
  logic        g1e_valid;
  logic [8:0]  g1e_flow;
  record_t     g1e_record;

  // Free list
  logic [8:0] free_head;
  logic [8:0] free_next;
  logic       free_next_pending;

  // -------------------------------------------------------------------------
  // Release record read and merge
  // -------------------------------------------------------------------------

  // Older forwarded records for the release, newest first
  logic    rfwd_hit;
  record_t rfwd_record;

  always_comb begin
    rfwd_hit = 1'b1;
    rfwd_record = g0e_record;
    if (g0e_valid && g0e_flow == rel_flow) begin
      rfwd_record = g0e_record;
    end else if (g0r_valid && g0r_flow == rel_flow) begin
      rfwd_record = g0r_record;
    end else if (g1e_valid && g1e_flow == rel_flow) begin
      rfwd_record = g1e_record;
    end else if (g1r_valid && g1r_flow == rel_flow) begin
      rfwd_record = g1r_record;
    end else begin
      rfwd_hit = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ra_valid <= 1'b0;
    end else if (!slot_end) begin
      ra_valid <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_end) begin
      ra_flow <= rel_flow;
      ra_raw <= queue_p1_rdata;
      ra_fwd_hit <= rfwd_hit;
      ra_fwd <= rfwd_record;
      ra_sel_early <= e1_flow == rel_flow;
    end
  end

  // The enqueue one slot ahead is never a release of the same slot's flow's
  // predecessor, so its early record is exact whenever it is selected here.
  record_t r_merged;

  always_comb begin
    if (ra_sel_early && e2_writes) begin
      r_merged = e2_record;
    end else if (ra_fwd_hit) begin
      r_merged = ra_fwd;
    end else begin
      r_merged = ra_raw;
    end
  end

  assign rate_read_valid = ra_valid;
  assign rate_read_flow = ra_flow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
    end else if (slot_end) begin
      rb_valid <= ra_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      rb_flow <= ra_flow;
      rb_record <= r_merged;
      rb_count_less <= r_merged.count - 10'd1;
      rb_link_fwd <= e2_linked && e2_old_tail == r_merged.head;
      rb_link_entry <= e2_entry;
      rb_link_length <= e2_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_end) begin
      rc_data0 <= desc0_p1_rdata;
      rc_top <= desc1_p1_rdata[6:0];
      rc_link <= desc1_p1_rdata[16:8];
      rc_length <= desc1_p1_rdata[30:17];
    end
  end

  // -------------------------------------------------------------------------
  // Enqueue record read and merge
  // -------------------------------------------------------------------------

  logic    efwd_hit;
  record_t efwd_record;

  always_comb begin
    efwd_hit = 1'b1;
    efwd_record = g0e_record;
    if (g0e_valid && g0e_flow == enq_flow) begin
      efwd_record = g0e_record;
    end else if (g0r_valid && g0r_flow == enq_flow) begin
      efwd_record = g0r_record;
    end else begin
      efwd_hit = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_desc_valid <= 1'b0;
      e1_tbl <= 1'b0;
    end else if (slot_end) begin
      e1_desc_valid <= enq_desc_valid;
      e1_tbl <= enq_tbl;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      e1_desc <= enq_desc;
      e1_disabled <= enq_disabled;
      e1_flow <= enq_flow;
      e1_tbl_write <= tbl_write;
      e1_tbl_queue <= tbl_table == 3'd2;
      e1_raw <= queue_p1_rdata;
      e1_sel_release <= ra_valid && ra_flow == enq_flow;
      e1_sel_enq <= e2_writes && e2_flow == enq_flow;
      e1_sel_rel <= rb_valid && rb_flow == enq_flow;
      e1_fwd_hit <= efwd_hit;
      e1_fwd <= efwd_record;
    end
  end

  // Merged record as the enqueue sees it, after the release of its slot
  record_t    e_merged;
  logic [9:0] e_count;

  always_comb begin
    if (e1_sel_release) begin
      e_merged = rb_record;
      e_merged.count = rb_count_less;
      e_merged.sched = rb_count_less != 10'd0;
    end else if (e1_sel_enq) begin
      e_merged = g0e_record;
    end else if (e1_sel_rel) begin
      e_merged = g0r_record;
    end else if (e1_fwd_hit) begin
      e_merged = e1_fwd;
    end else begin
      e_merged = e1_raw;
    end
    e_count = e_merged.count;
  end

  // Limit 4 << LIMIT descriptors
  logic at_limit;

  always_comb begin
    case (e_merged.limit)
      3'd0: at_limit = e_count[9:2] != 8'd0;
      3'd1: at_limit = e_count[9:3] != 7'd0;
      3'd2: at_limit = e_count[9:4] != 6'd0;
      3'd3: at_limit = e_count[9:5] != 5'd0;
      3'd4: at_limit = e_count[9:6] != 4'd0;
      3'd5: at_limit = e_count[9:7] != 3'd0;
      3'd6: at_limit = e_count[9:8] != 2'd0;
      default: at_limit = e_count[9];
    endcase
  end

  // Decision
  logic       is_red;
  logic       free_avail;
  logic       accept;
  logic       drop;
  logic [1:0] reason;
  logic [8:0] entry;
  logic       empty_before;
  logic       tbl_queue_write;
  record_t    e_record;

  assign is_red = e1_desc[47];
  assign free_avail = free_count != 10'd0 || rb_valid;
  assign entry = rb_valid ? rb_record.head : free_head;
  assign empty_before = e_count == 10'd0;
  assign tbl_queue_write = e1_tbl && e1_tbl_queue && e1_tbl_write;

  always_comb begin
    accept = 1'b0;
    drop = 1'b0;
    reason = 2'd0;
    if (e1_desc_valid) begin
      drop = 1'b1;
      if (e1_disabled) begin
        reason = 2'd3;
      end else if (is_red) begin
        reason = 2'd0;
      end else if (at_limit) begin
        reason = 2'd2;
      end else if (!free_avail) begin
        reason = 2'd1;
      end else begin
        drop = 1'b0;
        accept = 1'b1;
      end
    end
  end

  always_comb begin
    e_record = e_merged;
    if (accept) begin
      e_record.tail = entry;
      e_record.count = e_count + 10'd1;
      if (empty_before) begin
        e_record.head = entry;
        e_record.sched = 1'b1;
      end
    end
    if (tbl_queue_write) begin
      e_record.limit = tbl_limit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_accept <= 1'b0;
      e2_writes <= 1'b0;
      e2_join <= 1'b0;
      e2_refill <= 1'b0;
      e2_linked <= 1'b0;
      e2_tbl <= 1'b0;
      drop_valid <= 1'b0;
      ev_drop_full <= 1'b0;
      ev_drop_limit <= 1'b0;
      ev_drop_off <= 1'b0;
      sched_inc <= 1'b0;
      sched_dec <= 1'b0;
    end else begin
      if (!slot_end) begin
        e2_accept <= accept;
        e2_writes <= accept || tbl_queue_write;
        e2_join <= accept && empty_before && !e1_sel_release;
        e2_refill <= accept && empty_before && e1_sel_release;
        e2_linked <= accept && !empty_before;
        e2_tbl <= e1_tbl;
        drop_valid <= drop;
        ev_drop_full <= drop && reason == 2'd1;
        ev_drop_limit <= drop && reason == 2'd2;
        ev_drop_off <= drop && reason == 2'd3;
        sched_inc <= accept && empty_before && !e1_sel_release;
        sched_dec <= rb_valid && rb_count_less == 10'd0 && !(accept && e1_sel_release);
      end else begin
        drop_valid <= 1'b0;
        ev_drop_full <= 1'b0;
        ev_drop_limit <= 1'b0;
        ev_drop_off <= 1'b0;
        sched_inc <= 1'b0;
        sched_dec <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_end) begin
      e2_fix_head <= e1_sel_release && !empty_before;
      e2_tbl_read_rate <= e1_tbl && tbl_table == 3'd1 && !e1_tbl_write;
      e2_tbl_write_rate <= e1_tbl && tbl_table == 3'd1 && e1_tbl_write;
      e2_tbl_time <= e1_tbl && tbl_table == 3'd3;
      e2_flow <= e1_flow;
      e2_record <= e_record;
      e2_entry <= entry;
      e2_old_tail <= e_merged.tail;
      e2_length <= e1_desc[22:9];
      e2_desc_top <= e1_desc[47:41];
      drop_desc <= e1_desc;
      drop_reason <= reason;
    end
  end

  // -------------------------------------------------------------------------
  // Release result and final records
  // -------------------------------------------------------------------------

  logic [8:0]  next_entry;
  logic [13:0] next_length;
  record_t     r_final;
  record_t     e_final;

  always_comb begin
    if (e2_refill) begin
      next_entry = e2_entry;
      next_length = e2_length;
    end else if (rb_link_fwd) begin
      next_entry = rb_link_entry;
      next_length = rb_link_length;
    end else begin
      next_entry = rc_link;
      next_length = rc_length;
    end
  end

  always_comb begin
    r_final = rb_record;
    r_final.head = next_entry;
    r_final.count = rb_count_less;
    r_final.sched = rb_count_less != 10'd0;
    e_final = e2_record;
    if (e2_fix_head) begin
      e_final.head = next_entry;
    end
  end

  assign res_valid = rb_valid;
  assign res_flow = rb_flow;
  assign res_desc = {rc_top, rc_data0, rb_flow};
  assign res_next = rb_count_less != 10'd0 || e2_refill;
  assign res_length = next_length;
  assign res_count = e2_refill ? 10'd1 : rb_count_less;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g0r_valid <= 1'b0;
      g0e_valid <= 1'b0;
      g1r_valid <= 1'b0;
      g1e_valid <= 1'b0;
    end else if (slot_end) begin
      g0r_valid <= rb_valid;
      g0e_valid <= e2_writes;
      g1r_valid <= g0r_valid;
      g1e_valid <= g0e_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      g0r_flow <= rb_flow;
      g0r_record <= r_final;
      g0e_flow <= e2_flow;
      g0e_record <= e_final;
      g1r_flow <= g0r_flow;
      g1r_record <= g0r_record;
      g1e_flow <= g0e_flow;
      g1e_record <= g0e_record;
    end
  end

  // -------------------------------------------------------------------------
  // Free list
  // -------------------------------------------------------------------------

  logic       push;
  logic       pop;
  logic       store_write;
  logic [8:0] store_addr;
  logic [31:0] store_data;

  assign push = rb_valid && !accept;
  assign pop = accept && !rb_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head <= 9'd0;
      free_next <= 9'd1;
      free_next_pending <= 1'b0;
      free_count <= 10'd512;
      store_write <= 1'b0;
    end else if (!slot_end) begin
      store_write <= push || accept;
      if (push) begin
        free_head <= rb_record.head;
        free_next <= free_head;
        free_count <= free_count + 10'd1;
      end else if (pop) begin
        free_head <= free_next;
        free_next_pending <= 1'b1;
        free_count <= free_count - 10'd1;
      end
    end else if (free_next_pending) begin
      free_next <= desc0_p1_rdata[8:0];
      free_next_pending <= 1'b0;
    end
  end

  // A push writes the old free head as the link; an enqueue writes its data
  always_ff @(posedge clk) begin
    if (!slot_end) begin
      store_addr <= entry;
      if (accept) begin
        store_data <= e1_desc[40:9];
      end else begin
        store_data <= {23'd0, free_head};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Late enqueue stage and table results
  // -------------------------------------------------------------------------

  logic late_tbl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_join <= 1'b0;
      late_rate_read <= 1'b0;
      late_rate_write <= 1'b0;
      late_time_read <= 1'b0;
      late_tbl <= 1'b0;
      tbl_late <= 1'b0;
    end else if (slot_end) begin
      late_join <= e2_join;
      late_rate_read <= e2_join || e2_tbl_read_rate;
      late_rate_write <= e2_tbl_write_rate;
      late_time_read <= e2_join || e2_tbl_time;
      late_tbl <= e2_tbl;
      tbl_late <= late_tbl;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      late_flow <= e2_flow;
      late_length <= e2_length;
      if (late_tbl) begin
        tbl_record <= g0e_record;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Macro pins
  // -------------------------------------------------------------------------

  // Release reads in the second cycle of a slot, enqueue in the first. A read
  // that meets the write of the same record is left out, since forwarding
  // replaces its data and the macro does not define them.
  always_comb begin
    if (slot_end) begin
      queue_p1_en = rel_valid && !clear_q && !(g0e_valid && g0e_flow == rel_flow);
      queue_p1_addr = rel_flow;
    end else begin
      queue_p1_en = (enq_desc_valid || enq_tbl) && !clear_q && !(g0r_valid && g0r_flow == enq_flow);
      queue_p1_addr = enq_flow;
    end
  end

  always_comb begin
    if (clear_q) begin
      queue_p0_en = 1'b1;
      queue_p0_addr = clear_index_q;
      queue_p0_wdata = CLEAR_RECORD;
    end else if (slot_end) begin
      queue_p0_en = g0e_valid;
      queue_p0_addr = g0e_flow;
      queue_p0_wdata = g0e_record;
    end else begin
      queue_p0_en = g0r_valid;
      queue_p0_addr = g0r_flow;
      queue_p0_wdata = g0r_record;
    end
  end

  // The release's head goes straight from the merge to the store address
  always_comb begin
    if (slot_end) begin
      desc0_p1_en = ra_valid && !clear_q;
      desc0_p1_addr = r_merged.head;
    end else begin
      desc0_p1_en = !clear_q;
      desc0_p1_addr = free_next;
    end
    desc1_p1_en = slot_end && ra_valid && !clear_q;
    desc1_p1_addr = r_merged.head;
  end

  always_comb begin
    if (clear_q) begin
      desc0_p0_en = 1'b1;
      desc0_p0_addr = clear_index_q;
      desc0_p0_wdata = {23'd0, clear_index_q + 9'd1};
    end else begin
      desc0_p0_en = slot_end && store_write;
      desc0_p0_addr = store_addr;
      desc0_p0_wdata = store_data;
    end
  end

  // Entry byte at the even edge, old tail's link at the odd edge
  always_comb begin
    desc1_p0_en = 1'b0;
    desc1_p0_wmask = 4'b0001;
    desc1_p0_addr = e2_entry;
    desc1_p0_wdata = {1'b0, e2_length, e2_entry, 1'b0, e2_desc_top};
    if (!clear_q) begin
      if (slot_end) begin
        desc1_p0_en = e2_accept;
      end else begin
        desc1_p0_en = e2_linked;
        desc1_p0_wmask = 4'b1110;
        desc1_p0_addr = e2_old_tail;
      end
    end
  end

endmodule
