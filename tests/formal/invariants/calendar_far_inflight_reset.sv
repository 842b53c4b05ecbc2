  // A far step left in far_inflight by a core reset can issue one more far
  // read and push one join queue entry during the reset. The synchronizer
  // holds the core in reset for two more edges after rst_n rises, and the
  // step ends at the second of them, since far_flow then equals the link.
  logic        core_reset;
  logic        clearing;
  logic [23:0] now;

  assign core_reset = !gold_u_rst_sync_stage2;
  assign clearing = !gold_u_clear_clear_done;
  assign now = gold_u_timebase_now;

  // late_time_read comes from a queue manager register under the same reset
  always @* assume (!core_reset || !late_time_read);

  always @* begin
    // the stale step, only in reset
    assert (gold_u_calendar_far_inflight == gate_u_calendar_far_inflight
            || (core_reset && !gold_u_calendar_far_inflight
                && (!gold_u_rst_sync_stage1 || gate_u_calendar_far_flow == gold_u_calendar_even_raw[31:23])));

    // registers that the step loads, used only under a flag
    assert (gold_u_calendar_far_flow == gate_u_calendar_far_flow || !gold_u_calendar_far_inflight);
    assert (gold_u_calendar_far_held_flow == gate_u_calendar_far_held_flow || !gold_u_calendar_far_held);

    // time base and clear
    assert (!core_reset || now == 24'd0);
    assert (!clearing || (gold_u_clear_count == now[9:0] && now <= 24'd519));
    assert (clearing || gold_u_clear_count == 10'd520);

    // The far read in reset reaches odd_raw, which the first edge after the
    // release loads again from a read that both copies make.
    assert (gold_u_calendar_odd_raw == gate_u_calendar_odd_raw || core_reset || (clearing && now == 24'd0));
    assert (core_reset || !clearing || now != 24'd0 || agree_time_mem_macro_port_dout1);
  end

  // join queue entries outside the live window
  function automatic logic entry_live(input logic [2:0] index);
    logic [2:0] offset;
    offset = index - gold_u_calendar_join_read;
    entry_live = {1'b0, offset} < gold_u_calendar_join_count;
  endfunction

  always @* begin
    assert (gold_u_calendar_join_write == gold_u_calendar_join_read + gold_u_calendar_join_count[2:0]);
    assert (!entry_live(3'd0) || gold_u_calendar_join_entry_0_ == gate_u_calendar_join_entry_0_);
    assert (!entry_live(3'd1) || gold_u_calendar_join_entry_1_ == gate_u_calendar_join_entry_1_);
    assert (!entry_live(3'd2) || gold_u_calendar_join_entry_2_ == gate_u_calendar_join_entry_2_);
    assert (!entry_live(3'd3) || gold_u_calendar_join_entry_3_ == gate_u_calendar_join_entry_3_);
    assert (!entry_live(3'd4) || gold_u_calendar_join_entry_4_ == gate_u_calendar_join_entry_4_);
    assert (!entry_live(3'd5) || gold_u_calendar_join_entry_5_ == gate_u_calendar_join_entry_5_);
    assert (!entry_live(3'd6) || gold_u_calendar_join_entry_6_ == gate_u_calendar_join_entry_6_);
    assert (!entry_live(3'd7) || gold_u_calendar_join_entry_7_ == gate_u_calendar_join_entry_7_);
  end
