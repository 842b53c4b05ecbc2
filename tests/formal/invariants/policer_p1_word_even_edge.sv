  // Port 0 of the policer macros reads only at even edges, and its clock
  // gate opens at the edge after each access, so in the second cycle of a
  // slot their read data follow a clocked edge without a read, or are held
  // from one, and are undefined. The mutant loads p1_word from them at the
  // even edge as well. We prove that it then matches the design whenever
  // bit 93 of that word (ENABLE, pol_mem2 bit 29) is 0.
  logic slot_end;
  logic merge_loaded;
  logic op_valid;
  logic [23:0] time_out;

  assign slot_end = gold_u_timebase_now[0];
  assign merge_loaded = merge_valid && gold_u_clear_clear_done;
  assign op_valid = (gold_u_policer_op_descriptor && merge_loaded) || gold_u_policer_op_refresh;
  assign time_out = gold_u_policer_u_update_p1_word[93] ? gold_u_policer_u_update_p1_arrival
                                                         : gold_u_policer_u_update_p1_word[87:64];

  // the merge register loads at even edges only
  logic previous_merge_valid = 1'b0;
  always @(posedge clk)
    previous_merge_valid <= merge_valid;
  always @* assume (!slot_end || merge_valid == previous_merge_valid);

  // undefined read data with ENABLE at 0
  always @* assume (!slot_end || !gate_u_policer_pol_mem2_macro_port_dout0[29]);

  always @* begin
    // no read in the first cycle of a slot, so those data always follow a write or an idle edge
    assert (slot_end || !gold_u_policer_pol_mem2_macro_port_read0);

    // the register core takes table data only with pol_tbl_done
    assert (!gold_pol_tbl_done || gold_pol_tbl_rdata == gate_pol_tbl_rdata);

    // P1 holds the operation read at the last even edge
    assert (!slot_end || gold_u_policer_op_flow == gold_u_policer_u_update_p1_flow);
    assert (!slot_end || !gold_u_policer_u_update_p1_valid || op_valid);

    // p1_word equal until the even edge, after it T0 as forwarded
    assert (!slot_end || gold_u_policer_u_update_p1_word == gate_u_policer_u_update_p1_word);
    assert (slot_end || !gold_u_policer_u_update_p1_valid
            || (!gate_u_policer_u_update_p1_word[93] && gate_u_policer_u_update_p1_word[87:64] == time_out));
  end
