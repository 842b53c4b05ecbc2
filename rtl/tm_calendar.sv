// Fine and far calendars, their walks, the departure queue and the refresh.
// Joins wait in a join queue and are classified against the detach position
// in two stages. One calendar operation is issued per cycle (table read,
// refresh write, join, fine detach or skip, far detach or skip) and uses
// calendar_mem port 1, calendar_mem port 0 and time_mem port 0 one, two and
// three edges later. The fine walk reads time_mem at even edges into the
// departure queue, and the far walk at odd edges back into the join queue.
module tm_calendar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_end,
  input  logic [19:0] now,
  input  logic [2:0]  cal_shift,
  input  logic        clear_active,
  input  logic [8:0]  clear_index,

  // Join requests from the departure unit
  input  logic        join_valid,
  input  logic [8:0]  join_flow,
  input  logic [22:0] join_time,
  output logic [3:0]  join_count,

  // Scheduled flows
  input  logic        sched_inc,
  input  logic        sched_dec,
  output logic        cal_empty,

  // Enqueue's last departure or table 3 read at odd edges
  input  logic        late_time_read,
  input  logic [8:0]  late_flow,
  output logic [22:0] last_time,
  output logic [31:0] time_word,

  // Table 4
  input  logic        tbl_start,
  input  logic [7:0]  tbl_index,
  output logic        tbl_done,
  output logic [31:0] tbl_rdata,

  // Departure queue
  output logic        due_valid,
  output logic [8:0]  due_flow,
  output logic [22:0] due_time,
  input  logic        due_pop,

  // Macro pins
  output logic        time_p0_en,
  output logic [8:0]  time_p0_addr,
  output logic [31:0] time_p0_wdata,
  output logic        time_p1_en,
  output logic [8:0]  time_p1_addr,
  input  logic [31:0] time_p1_rdata,
  output logic        cal_p0_en,
  output logic [3:0]  cal_p0_wmask,
  output logic [7:0]  cal_p0_addr,
  output logic [31:0] cal_p0_wdata,
  output logic        cal_p1_en,
  output logic [7:0]  cal_p1_addr,
  input  logic [31:0] cal_p1_rdata
);

  localparam logic [1:0] CLASS_DUE = 2'd0;
  localparam logic [1:0] CLASS_FINE = 2'd1;
  localparam logic [1:0] CLASS_FAR = 2'd2;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_JOIN = 3'd1;
  localparam logic [2:0] OP_DETACH = 3'd2;
  localparam logic [2:0] OP_FAR_DETACH = 3'd3;
  localparam logic [2:0] OP_REFRESH = 3'd4;
  localparam logic [2:0] OP_TABLE = 3'd5;

  function automatic logic [19:0] shift_right(input logic [19:0] value, input logic [3:0] amount);
    shift_right = value >> amount;
  endfunction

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
  // Scheduled count, busy flag and slot width
  // -------------------------------------------------------------------------

  logic [9:0] sched_count;
  logic       busy;
  logic [2:0] shift;
  logic       far_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_count <= '0;
      busy <= 1'b0;
      shift <= 3'd2;
    end else begin
      if (sched_inc && !sched_dec) begin
        sched_count <= sched_count + 10'd1;
      end else if (sched_dec && !sched_inc) begin
        sched_count <= sched_count - 10'd1;
      end
      busy <= join_valid || far_push || (busy && sched_count != 10'd0);
      if (!busy) begin
        shift <= cal_shift;
      end
    end
  end

  assign cal_empty = sched_count == 10'd0;

  // -------------------------------------------------------------------------
  // Positions
  // -------------------------------------------------------------------------

  logic [19:0] pos;
  logic [7:0]  pos_index;
  logic [7:0]  pos_index_next;
  logic [7:0]  pos_rev_index;
  logic [19:0] far_pos;
  logic [7:0]  far_index;
  logic        pos_advance;
  logic        pos_double;
  logic        far_advance;
  logic [19:0] slot_cycles;
  logic [19:0] rev_cycles;
  logic [19:0] now_slot;
  logic [19:0] now_rev;

  // With SHIFT above 4 the 20-bit time holds fewer than 256 revolutions, so
  // far indexes count modulo 2^(12 - SHIFT) to match the index of a time.
  logic [7:0] rev_mask;
  logic [7:0] cal_rev_mask;

  assign rev_mask = shift > 3'd4 ? 8'hFF >> (shift - 3'd4) : 8'hFF;
  assign cal_rev_mask = cal_shift > 3'd4 ? 8'hFF >> (cal_shift - 3'd4) : 8'hFF;
  assign slot_cycles = 20'd1 << shift;
  assign rev_cycles = 20'd256 << shift;
  assign now_slot = shift_right(now, {1'b0, cal_shift});
  assign now_rev = shift_right(now, {1'b0, cal_shift} + 4'd8);

  // pos_index_next is pos_index + 1, kept in a register so that the bitmap
  // lookup of the next slot is as shallow as the one of pos
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos <= '0;
      pos_index <= '0;
      pos_index_next <= 8'd1;
      pos_rev_index <= '0;
      far_pos <= 20'd1024;
      far_index <= 8'd1;
    end else if (!busy) begin
      pos <= now_slot << cal_shift;
      pos_index <= now_slot[7:0];
      pos_index_next <= now_slot[7:0] + 8'd1;
      pos_rev_index <= now_rev[7:0];
      far_pos <= (now_rev + 20'd1) << ({1'b0, cal_shift} + 4'd8);
      far_index <= (now_rev[7:0] + 8'd1) & cal_rev_mask;
    end else begin
      if (pos_double) begin
        pos <= pos + (slot_cycles << 1);
        pos_index <= pos_index + 8'd2;
        pos_index_next <= pos_index + 8'd3;
        if (pos_index[7:1] == 7'h7F) begin
          pos_rev_index <= (pos_rev_index + 8'd1) & rev_mask;
        end
      end else if (pos_advance) begin
        pos <= pos + slot_cycles;
        pos_index <= pos_index_next;
        pos_index_next <= pos_index_next + 8'd1;
        if (pos_index == 8'hFF) begin
          pos_rev_index <= (pos_rev_index + 8'd1) & rev_mask;
        end
      end
      if (far_advance) begin
        far_pos <= far_pos + rev_cycles;
        far_index <= (far_index + 8'd1) & rev_mask;
      end
    end
  end

  // Due flags are a cycle old. pos moves by up to two slots, and both pos
  // and the slot after it are looked up, so we keep flags for pos to
  // pos + 3 slots. The far flag only grows as pos advances, so only a far
  // step makes it stale.
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] pos_age;
  logic [19:0] age_one;
  logic [19:0] age_two;
  logic [19:0] age_three;
  logic [19:0] far_age;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]  due_flags;
  logic        far_due;
  logic        flags_valid;
  logic        advanced;
  logic        advanced_two;
  logic        far_flag_valid;
  logic        pos_due;
  logic        next_due;
  logic        far_pos_due;

  assign pos_age = now - pos;
  assign age_one = pos_age - slot_cycles;
  assign age_two = pos_age - (slot_cycles << 1);
  assign age_three = age_one - (slot_cycles << 1);
  assign far_age = pos - far_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_flags <= '0;
      far_due <= 1'b0;
      flags_valid <= 1'b0;
      advanced <= 1'b0;
      advanced_two <= 1'b0;
      far_flag_valid <= 1'b0;
    end else begin
      due_flags <= {!age_three[19], !age_two[19], !age_one[19], !pos_age[19]};
      far_due <= !far_age[19];
      flags_valid <= busy;
      advanced <= pos_advance;
      advanced_two <= pos_double;
      far_flag_valid <= busy && !far_advance;
    end
  end

  always_comb begin
    if (advanced_two) begin
      pos_due = flags_valid && due_flags[2];
      next_due = flags_valid && due_flags[3];
    end else if (advanced) begin
      pos_due = flags_valid && due_flags[1];
      next_due = flags_valid && due_flags[2];
    end else begin
      pos_due = flags_valid && due_flags[0];
      next_due = flags_valid && due_flags[1];
    end
  end

  assign far_pos_due = far_flag_valid && far_due;

  // -------------------------------------------------------------------------
  // Join queue
  // -------------------------------------------------------------------------

  logic [31:0] join_entry [8];
  logic [2:0]  join_read;
  logic [2:0]  join_write;
  logic        join_pop;
  logic [8:0]  far_push_flow;
  logic [22:0] far_push_time;
  logic [3:0]  push_count;

  assign push_count = {3'd0, join_valid} + {3'd0, far_push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_read <= '0;
      join_write <= '0;
      join_count <= '0;
    end else begin
      join_write <= join_write + push_count[2:0];
      join_read <= join_read + {2'd0, join_pop};
      join_count <= join_count + push_count - {3'd0, join_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (join_valid) begin
      join_entry[join_write] <= {join_flow, join_time};
    end
    if (far_push) begin
      join_entry[join_write + {2'd0, join_valid}] <= {far_push_flow, far_push_time};
    end
  end

  // -------------------------------------------------------------------------
  // Classification in two stages
  // -------------------------------------------------------------------------

  logic        ja_valid;
  logic [8:0]  ja_flow;
  logic [22:0] ja_time;
  logic [19:0] ja_fine_dist;
  logic [19:0] ja_far_dist;
  logic        ja_advanced;
  logic        ja_two;

  logic        jb_valid;
  logic [8:0]  jb_flow;
  logic [22:0] jb_time;
  logic [1:0]  jb_class;
  logic [7:0]  jb_fine_index;
  logic [7:0]  jb_far_index;
  logic        jb_farthest;
  logic        jb_advanced;
  logic        jb_two;

  logic        join_issue;
  logic        jb_load;
  logic        ja_load;

  assign jb_load = ja_valid && (!jb_valid || join_issue);
  assign ja_load = join_count != 4'd0 && (!ja_valid || jb_load);
  assign join_pop = ja_load;

  logic [31:0] join_head;

  assign join_head = join_entry[join_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ja_valid <= 1'b0;
      jb_valid <= 1'b0;
    end else begin
      if (ja_load) begin
        ja_valid <= 1'b1;
      end else if (jb_load) begin
        ja_valid <= 1'b0;
      end
      if (jb_load) begin
        jb_valid <= 1'b1;
      end else if (join_issue) begin
        jb_valid <= 1'b0;
      end
    end
  end

  // Class of a time against pos and far_pos
  logic [19:0] fine_field;
  logic [19:0] far_field;
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] time_slot;
  logic [19:0] time_rev;
  // verilator lint_on UNUSEDSIGNAL
  logic        is_past;
  logic        is_fine;
  logic        is_farthest;

  assign fine_field = shift_right(ja_fine_dist, {1'b0, shift} + 4'd8);
  assign far_field = shift_right(ja_far_dist, {1'b0, shift} + 4'd8);
  assign time_slot = shift_right(ja_time[22:3], {1'b0, shift});
  assign time_rev = shift_right(ja_time[22:3], {1'b0, shift} + 4'd8);
  assign is_past = ja_fine_dist[19] && (ja_fine_dist[18] || ja_fine_dist[17]);
  assign is_fine = fine_field == 20'd0;
  assign is_farthest = far_field[19:8] != 12'd0 || far_field[7:0] == 8'hFF;

  // A join sees at most one advance between its classification and its
  // issue (see block), of one or two slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ja_advanced <= 1'b0;
      ja_two <= 1'b0;
      jb_advanced <= 1'b0;
      jb_two <= 1'b0;
    end else begin
      if (ja_load) begin
        ja_advanced <= pos_advance;
      end else begin
        ja_advanced <= ja_advanced || pos_advance;
      end
      if (ja_load || pos_advance) begin
        ja_two <= pos_double;
      end
      if (jb_load) begin
        jb_advanced <= ja_advanced || pos_advance;
        jb_two <= ja_advanced ? ja_two : pos_double;
      end else begin
        jb_advanced <= jb_advanced || pos_advance;
        if (pos_advance) begin
          jb_two <= pos_double;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ja_load) begin
      ja_flow <= join_head[31:23];
      ja_time <= join_head[22:0];
      ja_fine_dist <= join_head[22:3] - pos;
      ja_far_dist <= join_head[22:3] - far_pos;
    end
    if (jb_load) begin
      jb_flow <= ja_flow;
      jb_time <= ja_time;
      jb_fine_index <= time_slot[7:0];
      if (is_past) begin
        jb_class <= CLASS_DUE;
      end else if (is_fine) begin
        jb_class <= CLASS_FINE;
      end else begin
        jb_class <= CLASS_FAR;
      end
      jb_farthest <= is_farthest;
      if (is_farthest) begin
        jb_far_index <= (far_index - 8'd1) & rev_mask;
      end else begin
        jb_far_index <= time_rev[7:0];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Bitmaps and the departure queue
  // -------------------------------------------------------------------------

  logic [255:0] fine_map;
  logic [255:0] far_map;


  logic [31:0] due_entry [8];
  logic [2:0]  due_read;
  logic [2:0]  due_write;
  logic [3:0]  due_count;
  logic        walk_reserved;
  logic        walk_push;
  logic [8:0]  walk_push_flow;
  logic [22:0] walk_push_time;
  logic        engine_push;
  logic [8:0]  engine_push_flow;
  logic [22:0] engine_push_time;
  logic [2:0]  due_pushes;

  assign due_valid = due_count != 4'd0;
  assign due_flow = due_entry[due_read][31:23];
  assign due_time = due_entry[due_read][22:0];
  assign due_pushes = {2'd0, walk_push} + {2'd0, engine_push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_read <= '0;
      due_write <= '0;
      due_count <= '0;
    end else begin
      due_write <= due_write + due_pushes;
      due_read <= due_read + {2'd0, due_pop};
      due_count <= due_count + {1'b0, due_pushes} - {3'd0, due_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (walk_push) begin
      due_entry[due_write] <= {walk_push_flow, walk_push_time};
    end
    if (engine_push) begin
      due_entry[due_write + {2'd0, walk_push}] <= {engine_push_flow, engine_push_time};
    end
  end

  // -------------------------------------------------------------------------
  // Operation issue
  // -------------------------------------------------------------------------

  logic        table_pending;
  logic        refresh_pending;
  logic        refresh_dirty;
  logic [8:0]  refresh_flow;
  logic [8:0]  refresh_link;
  logic [22:0] refresh_time;
  logic        next_valid;
  logic        detach_busy;
  logic        far_busy;

  // Stage registers of the issued operation
  logic [2:0]  s1_op;
  logic        s1_far;
  logic [7:0]  s1_index;
  logic [8:0]  s1_flow;
  logic [22:0] s1_time;
  logic        s1_read;
  logic        s1_head_write;
  logic        s1_self;
  logic        s1_forward;
  logic [8:0]  s1_forward_flow;

  // The bitmaps take an operation's change one cycle after it is issued, from
  // the stage-1 registers, so the wide write decode is not behind the issue
  // logic. A lookup sees that change through the same registers.
  function automatic logic fine_slot_full(input logic [7:0] index);
    logic cleared;
    logic joined;
    cleared = s1_op == OP_DETACH && s1_index == index;
    joined = s1_head_write && !s1_far && s1_index == index;
    return (fine_map[index] && !cleared) || joined;
  endfunction

  function automatic logic far_slot_full(input logic [7:0] index);
    logic cleared;
    logic joined;
    cleared = s1_op == OP_FAR_DETACH && s1_index == index;
    joined = s1_head_write && s1_far && s1_index == index;
    return (far_map[index] && !cleared) || joined;
  endfunction

  logic [2:0]  s2_op;
  logic        s2_far;
  logic [7:0]  s2_index;
  logic [8:0]  s2_flow;
  logic [22:0] s2_time;
  logic        s2_head_write;
  logic        s2_self;
  logic        s2_forward;
  logic [8:0]  s2_forward_flow;

  logic [2:0]  s3_op;
  logic        s3_far;
  logic [8:0]  s3_flow;
  logic [22:0] s3_time;
  logic        s3_self;
  logic        s3_forward;
  logic [8:0]  s3_forward_flow;
  logic [31:0] s3_raw;

  logic        block;
  logic        fine_bit_here;
  logic        far_bit_here;
  logic        due_space;

  logic [2:0]  op;
  logic        op_far;
  logic [7:0]  op_index;
  logic [8:0]  op_flow;
  logic [22:0] op_time;
  logic        op_head_write;
  logic        op_bit;
  logic        op_due;

  logic [1:0]  join_class;
  logic        join_bit;
  logic        fine_step;

  assign fine_step = busy && pos_due && !block && !(fine_bit_here && detach_busy);

  assign block = (ja_valid && ja_advanced) || (jb_valid && jb_advanced);
  assign fine_bit_here = fine_slot_full(pos_index);
  assign far_bit_here = far_slot_full(far_index);
  assign due_space = ({1'b0, due_count} + {4'd0, walk_reserved}) < 5'd8;

  // A join issued after pos has moved on is corrected here: a fine slot
  // that has just been passed means due, and a far slot whose revolution
  // has just begun means the fine slot. The farthest slot is exempt, since
  // it is the current revolution's index on purpose.
  logic fine_passed;

  assign fine_passed = jb_fine_index == pos_index - 8'd1 || (jb_two && jb_fine_index == pos_index - 8'd2);

  always_comb begin
    join_class = jb_class;
    if (jb_advanced) begin
      if (jb_class == CLASS_FINE && fine_passed) begin
        join_class = CLASS_DUE;
      end else if (jb_class == CLASS_FAR && !jb_farthest && jb_far_index == pos_rev_index) begin
        join_class = CLASS_FINE;
      end
    end
  end

  // calendar_mem port 0 writes a head two edges after its operation is
  // issued, and port 1 reads one edge after, so an operation that reads the
  // word that the operation just before is writing would read it at the
  // write's own edge. It waits one cycle instead. A read of the same half is
  // not needed, because the head is forwarded, so only a table read and an
  // operation on the other half wait. The join's test covers every slot it
  // may read, whatever its class.
  logic table_hold;
  logic join_hold;
  logic detach_hold;
  logic far_detach_hold;

  assign table_hold = s1_head_write && s1_index == tbl_index;
  assign join_hold = s1_head_write && (s1_far ? (s1_index == jb_fine_index || s1_index == pos_index)
                                              : s1_index == jb_far_index);
  assign detach_hold = s1_head_write && s1_far && s1_index == pos_index;
  assign far_detach_hold = s1_head_write && !s1_far && s1_index == far_index;

  // A due join that finds the departure queue full waits for a place there,
  // since the fine slot at pos can start up to a slot after now, and the
  // walk leaves it the next place. The release frees one within a slot
  // unless it waits for the join queue, which holds five or more, and only
  // then does the join go to the slot at pos, so the two never wait for
  // each other.
  logic due_wait;
  logic due_waited;

  assign due_wait = join_class == CLASS_DUE && !due_space && join_count < 4'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_waited <= 1'b0;
    end else begin
      due_waited <= jb_valid && due_wait;
    end
  end

  always_comb begin
    op = OP_NONE;
    op_far = 1'b0;
    op_index = pos_index;
    op_flow = jb_flow;
    op_time = jb_time;
    op_head_write = 1'b0;
    op_bit = 1'b0;
    op_due = 1'b0;
    pos_advance = 1'b0;
    far_advance = 1'b0;
    join_issue = 1'b0;
    join_bit = 1'b0;
    if (clear_q) begin
      op = OP_NONE;
    end else if (table_pending) begin
      if (!table_hold) begin
        op = OP_TABLE;
        op_index = tbl_index;
      end
    end else if (refresh_pending && !refresh_dirty) begin
      op = OP_REFRESH;
      op_flow = refresh_flow;
      op_time = refresh_time;
    end else if (jb_valid && !join_hold && !due_wait) begin
      op = OP_JOIN;
      join_issue = 1'b1;
      if (join_class == CLASS_DUE && due_space) begin
        op_due = 1'b1;
      end else if (join_class == CLASS_FAR) begin
        op_far = 1'b1;
        op_index = jb_far_index;
        op_head_write = 1'b1;
        join_bit = far_slot_full(jb_far_index);
      end else begin
        op_head_write = 1'b1;
        if (join_class == CLASS_FINE) begin
          op_index = jb_fine_index;
          join_bit = fine_slot_full(jb_fine_index);
        end else begin
          join_bit = fine_bit_here;
        end
      end
      op_bit = join_bit;
    end else if (fine_step && fine_bit_here && !detach_hold) begin
      pos_advance = 1'b1;
      op = OP_DETACH;
      op_bit = 1'b1;
    end else if (far_pos_due && !(far_bit_here && far_busy) && !far_detach_hold) begin
      far_advance = 1'b1;
      op_far = 1'b1;
      op_index = far_index;
      if (far_bit_here) begin
        op = OP_FAR_DETACH;
        op_bit = 1'b1;
      end
    end

    // Passing an empty fine slot needs no macro, so it runs beside a table,
    // refresh or far operation, but never beside a join.
    if (!clear_q && !join_issue && fine_step && !fine_bit_here) begin
      pos_advance = 1'b1;
    end
  end

  // A step also passes the next slot when it is due and empty. With slots of
  // one cycle pos can then make up a cycle lost to a join, and otherwise it
  // would fall behind now for good.
  assign pos_double = pos_advance && next_due && !fine_slot_full(pos_index_next);

  assign engine_push = op_due;
  assign engine_push_flow = jb_flow;
  assign engine_push_time = jb_time;

  // A head written by the operation just before is not yet in the macro
  logic op_forward;

  assign op_forward = s1_head_write && s1_far == op_far && s1_index == op_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_map <= '0;
      far_map <= '0;
      s1_op <= OP_NONE;
      s2_op <= OP_NONE;
      s3_op <= OP_NONE;
      s1_read <= 1'b0;
      s1_head_write <= 1'b0;
      s2_head_write <= 1'b0;
    end else begin
      if (s1_head_write) begin
        if (s1_far) begin
          far_map[s1_index] <= 1'b1;
        end else begin
          fine_map[s1_index] <= 1'b1;
        end
      end
      if (s1_op == OP_DETACH) begin
        fine_map[s1_index] <= 1'b0;
      end
      if (s1_op == OP_FAR_DETACH) begin
        far_map[s1_index] <= 1'b0;
      end
      s1_op <= op;
      s1_read <= op == OP_TABLE || (op_bit && !op_forward);
      s1_head_write <= op_head_write;
      s2_op <= s1_op;
      s2_head_write <= s1_head_write;
      s3_op <= s2_op;
    end
  end

  always_ff @(posedge clk) begin
    s1_far <= op_far;
    s1_index <= op_index;
    s1_flow <= op_flow;
    s1_time <= op_time;
    s1_self <= !op_bit;
    s1_forward <= op_bit && op_forward;
    s1_forward_flow <= s1_flow;

    s2_far <= s1_far;
    s2_index <= s1_index;
    s2_flow <= s1_flow;
    s2_time <= s1_time;
    s2_self <= s1_self;
    s2_forward <= s1_forward;
    s2_forward_flow <= s1_forward_flow;

    s3_far <= s2_far;
    s3_flow <= s2_flow;
    s3_time <= s2_time;
    s3_self <= s2_self;
    s3_forward <= s2_forward;
    s3_forward_flow <= s2_forward_flow;
    s3_raw <= cal_p1_rdata;
  end

  // Head of the slot as read, or as forwarded
  logic [8:0] s3_head;

  always_comb begin
    if (s3_forward) begin
      s3_head = s3_forward_flow;
    end else if (s3_far) begin
      s3_head = s3_raw[24:16];
    end else begin
      s3_head = s3_raw[8:0];
    end
  end

  // -------------------------------------------------------------------------
  // Table 4
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      if (tbl_start) begin
        table_pending <= 1'b1;
      end else if (op == OP_TABLE) begin
        table_pending <= 1'b0;
      end
      tbl_done <= s3_op == OP_TABLE;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_op == OP_TABLE) begin
      tbl_rdata <= s3_raw;
    end
  end

  // -------------------------------------------------------------------------
  // Fine walk
  // -------------------------------------------------------------------------

  logic [8:0]  next_list [4];
  logic [1:0]  next_read;
  logic [1:0]  next_write;
  logic [2:0]  next_count;
  logic        next_push;
  logic        next_pop;
  logic [8:0]  next_head;
  logic        walk_inflight;
  logic [8:0]  walk_flow;
  logic        walk_held;
  logic [8:0]  walk_held_flow;
  logic [31:0] even_raw;
  logic [31:0] odd_raw;
  logic        refresh_slot;
  logic        refresh_inflight;
  logic [7:0]  refresh_timer;

  logic       walk_link_continues;
  logic       walk_candidate_valid;
  logic [8:0] walk_candidate;
  logic       walk_from_next;
  logic       walk_issue;

  assign refresh_slot = refresh_timer == 8'd0 && !refresh_pending && !clear_q;
  assign walk_link_continues = walk_inflight && odd_raw[31:23] != walk_flow;

  always_comb begin
    walk_from_next = 1'b0;
    walk_candidate_valid = 1'b1;
    walk_candidate = next_head;
    if (walk_link_continues) begin
      walk_candidate = odd_raw[31:23];
    end else if (walk_held) begin
      walk_candidate = walk_held_flow;
    end else if (next_valid) begin
      walk_from_next = 1'b1;
    end else begin
      walk_candidate_valid = 1'b0;
    end
  end

  assign next_valid = next_count != 3'd0;
  assign next_head = next_list[next_read];
  assign next_push = s3_op == OP_DETACH;
  assign next_pop = walk_issue && walk_from_next;

  assign walk_push = slot_end && walk_inflight;
  assign walk_push_flow = walk_flow;
  assign walk_push_time = odd_raw[22:0];
  assign walk_issue = slot_end && walk_candidate_valid && !refresh_slot && !clear_q && !due_waited
                      && ({1'b0, due_count} + {4'd0, walk_reserved} + {4'd0, engine_push}) < 5'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_inflight <= 1'b0;
      walk_reserved <= 1'b0;
      walk_held <= 1'b0;
      next_read <= '0;
      next_write <= '0;
      next_count <= '0;
    end else begin
      if (slot_end) begin
        walk_inflight <= walk_issue;
        walk_reserved <= walk_issue;
        if (walk_issue) begin
          walk_held <= 1'b0;
        end else if (walk_link_continues) begin
          walk_held <= 1'b1;
        end
      end
      next_write <= next_write + {1'b0, next_push};
      next_read <= next_read + {1'b0, next_pop};
      next_count <= next_count + {2'd0, next_push} - {2'd0, next_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (walk_issue) begin
      walk_flow <= walk_candidate;
    end
    if (slot_end && !walk_issue && walk_link_continues) begin
      walk_held_flow <= odd_raw[31:23];
    end
    if (next_push) begin
      next_list[next_write] <= s3_head;
    end
  end

  // Detached heads wait in a four-entry queue, so detaches run ahead of the walk
  logic [2:0] detach_flight;

  assign detach_flight = {2'd0, s1_op == OP_DETACH} + {2'd0, s2_op == OP_DETACH} + {2'd0, s3_op == OP_DETACH};
  assign detach_busy = ({1'b0, next_count} + {1'b0, detach_flight}) >= 4'd4;

  // -------------------------------------------------------------------------
  // Far walk
  // -------------------------------------------------------------------------

  logic       far_list_valid;
  logic [8:0] far_list_head;
  logic       far_inflight;
  logic [8:0] far_flow;
  logic       far_held;
  logic [8:0] far_held_flow;

  logic       far_link_continues;
  logic       far_candidate_valid;
  logic [8:0] far_candidate;
  logic       far_from_list;
  logic       far_issue;

  assign far_link_continues = far_inflight && even_raw[31:23] != far_flow;

  always_comb begin
    far_from_list = 1'b0;
    far_candidate_valid = 1'b1;
    far_candidate = far_list_head;
    if (far_link_continues) begin
      far_candidate = even_raw[31:23];
    end else if (far_held) begin
      far_candidate = far_held_flow;
    end else if (far_list_valid) begin
      far_from_list = 1'b1;
    end else begin
      far_candidate_valid = 1'b0;
    end
  end

  // Each far step becomes a join, and joins go before detaches, so a far
  // list walked at one flow a slot would hold the fine detach at pos off
  // until pos lags now and the fine walk runs dry. The far walk therefore
  // skips every other step while a fine detach waits. The wait flag is a
  // cycle old to keep the bitmap read off the time_mem pins.
  logic fine_waiting;
  logic far_yield;
  logic far_yielded;

  assign far_yield = fine_waiting && !far_yielded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_waiting <= 1'b0;
      far_yielded <= 1'b0;
    end else begin
      fine_waiting <= pos_due && fine_bit_here && !detach_busy && !pos_advance;
      if (!slot_end) begin
        far_yielded <= far_yield && far_candidate_valid;
      end
    end
  end

  assign far_push = !slot_end && far_inflight;
  assign far_push_flow = far_flow;
  assign far_push_time = even_raw[22:0];
  assign far_issue = !slot_end && far_candidate_valid && !late_time_read && !clear_q
                     && (join_count + {3'd0, far_inflight}) < 4'd4 && !far_yield;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_inflight <= 1'b0;
      far_held <= 1'b0;
      far_list_valid <= 1'b0;
    end else begin
      if (!slot_end) begin
        far_inflight <= far_issue;
        if (far_issue) begin
          far_held <= 1'b0;
        end else if (far_link_continues) begin
          far_held <= 1'b1;
        end
      end
      if (s3_op == OP_FAR_DETACH) begin
        far_list_valid <= 1'b1;
      end else if (far_issue && far_from_list) begin
        far_list_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (far_issue) begin
      far_flow <= far_candidate;
    end
    if (!slot_end && !far_issue && far_link_continues) begin
      far_held_flow <= even_raw[31:23];
    end
    if (s3_op == OP_FAR_DETACH) begin
      far_list_head <= s3_head;
    end
  end

  assign far_busy = far_list_valid || far_inflight || far_held
                    || s1_op == OP_FAR_DETACH || s2_op == OP_FAR_DETACH || s3_op == OP_FAR_DETACH;

  // -------------------------------------------------------------------------
  // Refresh
  // -------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] refresh_age;
  // verilator lint_on UNUSEDSIGNAL
  logic        refresh_old;
  logic        refresh_end;

  assign refresh_age = now - odd_raw[22:3];
  // Old means 2^17 to 7 * 2^16 - 1 cycles in the past. A rewritten time is
  // 3 * 2^17 old at the next visit, and a scheduled flow's time may lie up
  // to 2^19 cycles ahead, which looks like an age just below 2^19.
  assign refresh_old = !refresh_age[19] && refresh_age[18:17] != 2'b00 && refresh_age[18:16] != 3'b111;
  assign refresh_end = (slot_end && refresh_inflight && !refresh_old)
                       || (refresh_pending && (op == OP_REFRESH || refresh_dirty));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_timer <= '0;
      refresh_inflight <= 1'b0;
      refresh_pending <= 1'b0;
      refresh_dirty <= 1'b0;
      refresh_flow <= '0;
    end else begin
      if (slot_end && !clear_q) begin
        refresh_timer <= refresh_timer + 8'd1;
      end
      if (slot_end) begin
        refresh_inflight <= refresh_slot;
      end

      // Decide in the cycle after the data arrive; a visit ends on a write or a cancel
      if (slot_end && refresh_inflight && refresh_old) begin
        refresh_pending <= 1'b1;
      end else if (refresh_pending && (op == OP_REFRESH || refresh_dirty)) begin
        refresh_pending <= 1'b0;
      end

      if (refresh_end) begin
        refresh_flow <= refresh_flow + 9'd1;
        refresh_dirty <= 1'b0;
      end else if (join_issue && jb_flow == refresh_flow) begin
        refresh_dirty <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end && refresh_inflight) begin
      refresh_link <= odd_raw[31:23];
      refresh_time <= {now - 20'h20000, 3'd0};
    end
  end

  // -------------------------------------------------------------------------
  // time_mem read port and captures
  // -------------------------------------------------------------------------

  // Even edges: refresh or fine walk. Odd edges: enqueue or table 3, else far walk.
  logic       time_read;
  logic       time_collide;
  logic       read_collided;
  logic [31:0] collided_word;

  always_comb begin
    if (slot_end) begin
      time_read = refresh_slot || walk_issue;
      time_p1_addr = refresh_slot ? refresh_flow : walk_candidate;
    end else begin
      time_read = (late_time_read && !clear_q) || far_issue;
      time_p1_addr = late_time_read ? late_flow : far_candidate;
    end
  end

  // A read that meets a write of the same word takes the written word, and
  // the macro is not asked for it, because it does not define the result.
  assign time_collide = time_p0_en && time_p0_addr == time_p1_addr;
  assign time_p1_en = time_read && !time_collide;

  always_ff @(posedge clk) begin
    read_collided <= time_collide;
    collided_word <= time_p0_wdata;
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      even_raw <= read_collided ? collided_word : time_p1_rdata;
    end else begin
      odd_raw <= read_collided ? collided_word : time_p1_rdata;
    end
  end

  assign last_time = even_raw[22:0];
  assign time_word = even_raw;

  // -------------------------------------------------------------------------
  // Write ports
  // -------------------------------------------------------------------------

  always_comb begin
    cal_p1_en = s1_read && !clear_q;
    cal_p1_addr = s1_index;
  end

  always_comb begin
    if (clear_q) begin
      cal_p0_en = !clear_index_q[8];
      cal_p0_wmask = 4'b1111;
      cal_p0_addr = clear_index_q[7:0];
      cal_p0_wdata = 32'd0;
    end else begin
      cal_p0_en = s2_head_write;
      cal_p0_wmask = s2_far ? 4'b1100 : 4'b0011;
      cal_p0_addr = s2_index;
      cal_p0_wdata = {7'd0, s2_flow, 7'd0, s2_flow};
    end
  end

  logic [8:0] join_link;

  assign join_link = s3_self ? s3_flow : s3_head;

  always_comb begin
    if (clear_q) begin
      time_p0_en = 1'b1;
      time_p0_addr = clear_index_q;
      time_p0_wdata = 32'd0;
    end else if (s3_op == OP_REFRESH) begin
      time_p0_en = 1'b1;
      time_p0_addr = s3_flow;
      time_p0_wdata = {refresh_link, s3_time};
    end else begin
      time_p0_en = s3_op == OP_JOIN;
      time_p0_addr = s3_flow;
      time_p0_wdata = {join_link, s3_time};
    end
  end

endmodule
