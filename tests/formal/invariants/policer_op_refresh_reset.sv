  // A refresh left in op_refresh by a core reset enters P1 at the first odd
  // edge after the release and leaves the write-back register five cycles
  // later. Its write-back meets the table clear, which owns port 0 then.
  logic [23:0] now;
  logic        clearing;
  logic        clear_early;

  assign now = gold_u_timebase_now;
  assign clearing = !gold_u_clear_clear_done;
  assign clear_early = clearing && now < 24'd512;

  // Each stage differs only by the stale refresh, only within its cycles
  function automatic logic stale(input logic gold_valid, input logic gold_refresh,
                                 input logic gate_valid, input logic gate_refresh,
                                 input logic [23:0] last);
    stale = (gold_valid == gate_valid && gold_refresh == gate_refresh)
            || (clearing && now <= last && !gold_valid && !gold_refresh && gate_valid && gate_refresh);
  endfunction

  always @* begin
    // time base and clear
    assert (!clearing || (gold_u_clear_count == now[9:0] && now <= 24'd519));
    assert (clearing || gold_u_clear_count == 10'd520);

    // no operation enters while the clear runs
    assert (!clearing || !gold_u_policer_op_descriptor);
    assert (!clear_early || now < 24'd2 || !gold_u_policer_op_refresh);

    // the stale refresh, stage by stage
    assert (gold_u_policer_op_refresh == gate_u_policer_op_refresh
            || (clearing && now <= 24'd1 && !gold_u_policer_op_descriptor && gate_u_policer_op_refresh));
    assert (stale(gold_u_policer_u_update_p1_valid, gold_u_policer_u_update_p1_refresh,
                  gate_u_policer_u_update_p1_valid, gate_u_policer_u_update_p1_refresh, 24'd2));
    assert (stale(gold_u_policer_u_update_p2_valid, gold_u_policer_u_update_p2_refresh,
                  gate_u_policer_u_update_p2_valid, gate_u_policer_u_update_p2_refresh, 24'd3));
    assert (gold_u_policer_u_update_result_valid == gate_u_policer_u_update_result_valid
            || (clearing && now <= 24'd4 && gate_u_policer_u_update_result_valid));
    assert (gold_u_policer_wb_valid == gate_u_policer_wb_valid
            || (clearing && now <= 24'd5 && gate_u_policer_wb_valid));
  end
