// Refill across a gap long enough to fill both buckets

localparam int GAP_FLOW = 47;
localparam int GAP_OFF_FLOW = 300;
localparam int GAP_LENGTH = 16383;
localparam int GAP_CYCLES = 4400;

bit gap_background = 1'b0;

// Streams 1 to 3 stay offered with a disabled flow, so no slot is idle and
// the refresh takes only one slot in 256
always @(negedge clk) begin
  if (gap_background && !core_quiet) begin
    for (int s = 1; s < 4; s++) begin
      while (tx_queue[s].size() < 2) begin
        int index;
        index = new_desc(make_desc(GAP_OFF_FLOW, 64, 0, s - 1), s, 0);
        expect_fate(index, 5'b10000, 1'b1, 2'(s - 1));
      end
    end
  end
end

task automatic wait_gone(input int first, input int count);
  for (int i = first; i < first + count; i++)
    while (d_state[i] != 3)
      @(negedge clk);
endtask

// CBS = EBS = 1023 (65,472 bytes each) and 32 bytes a cycle, color-blind.
// The first burst leaves each bucket below one descriptor. A gap of 4400
// cycles refills over 140,000 bytes, which fill C and then E, so the second
// burst is green four times (the arrivals between them refill the 60 bytes
// that four descriptors take beyond CBS), yellow three times and then red.
task automatic run_refill_gap();
  logic [127:0] profile;
  logic [127:0] stored_word;
  int first;
  int gap_end;
  int index;
  logic [23:0] emptied_time;
  logic [1:0] colors [8];

  $display("policer_state: both buckets refilled after a gap");
  profile = policer_word(1023, 1023, RATE_FULL, 16'd0, 1'b0, 1'b1);
  table_write(0, GAP_FLOW, profile);
  gap_background = 1'b1;

  // First burst, to empty both buckets
  first = desc_count;
  for (int i = 0; i < 8; i++) begin
    index = new_desc(make_desc(GAP_FLOW, GAP_LENGTH, 0, 0), 0, 0);
    expect_fate(index, FATE_RELEASE | 5'b00010, 1'b0, 2'd0);
  end
  wait_gone(first, 8);
  gap_end = d_tx[first + 7] + GAP_CYCLES;

  // T0 must stay as the last arrival left it, or a refresh has split the gap
  table_read(0, GAP_FLOW, stored_word);
  emptied_time = stored_word[87:64];
  while (int'(cycle) < gap_end - 300)
    @(negedge clk);
  table_read(0, GAP_FLOW, stored_word);
  if (stored_word[87:64] != emptied_time)
    fail($sformatf("flow %0d refreshed during the gap (T0 %0d, then %0d)", GAP_FLOW,
                   emptied_time, stored_word[87:64]));

  // Second burst
  colors = '{2'd0, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd1, 2'd2};
  while (int'(cycle) < gap_end)
    @(negedge clk);
  first = desc_count;
  $display("policer_state: second burst, desc %0d to %0d", first, first + 7);
  foreach (colors[i]) begin
    index = new_desc(make_desc(GAP_FLOW, GAP_LENGTH, 0, 0), 0, 0);
    expect_fate(index, colors[i] == 2'd2 ? 5'b00010 : FATE_RELEASE, 1'b1, colors[i]);
  end
  wait_gone(first, 8);
  gap_background = 1'b0;
  drain(2000);

  check_counters();
  check_free();
endtask
