// Calendar runs

localparam int CAL_NEAR_BASE = 64;
localparam int CAL_FAR_BASE = 96;
localparam int CAL_TRIALS = 16;

// Core time from a transfer to the departure unit's first stage, with
// nothing ahead in the merge
localparam int CAL_ENQUEUE_LATENCY = 14;

// A descriptor that must be transferred at clk cycle `at`
function automatic int send_at(input int flow, input int length, input int stream, input int at);
  int index;
  index = new_desc(make_desc(flow, length, 0, 0), stream, at);
  expect_fate(index, FATE_RELEASE, 1'b1, 2'd0);
  d_exact[index] = 1'b1;
  return index;
endfunction

// Core time at a clk cycle of the bench
function automatic int core_at(input int at);
  return at - int'(core_release_cycle) - 2;
endfunction

// Length that puts a flow of one cycle a byte, sent at `at`, in the middle
// of the slot of 16 cycles that starts at core time `slot`
function automatic int near_length(input int slot, input int at);
  return slot + 8 - core_at(at) - CAL_ENQUEUE_LATENCY;
endfunction

task automatic set_cal_shift(input int shift);
  reg_write(REG_CAL_SHIFT, 32'(shift));
  reg_check(REG_CAL_SHIFT, 32'(shift), 32'hFFFF_FFFF);
endtask

task automatic open_cal_flows(input int base, input int count, input logic [31:0] rate);
  for (int f = 0; f < count; f++)
    table_write(0, base + f, OPEN_PROFILE);
  for (int f = 0; f < count; f++)
    table_write(1, base + f, {96'd0, rate});
endtask

// Table 4 reads of a word while joins write its fine head. In each round of
// 128 cycles sixteen flows join one fine slot, one in every slot, and the
// reads of that slot's word run at the register clock's own phase, so some
// come in the cycle after a join.
int cal_round_word = 0;
bit cal_reading = 1'b0;

task automatic cal_table_reads();
  while (cal_reading)
    reg_write(REG_TBL_CMD, 32'h4000 | 32'(cal_round_word));
endtask

task automatic cal_head_write_then_table();
  cal_reading = 1'b1;
  fork
    cal_table_reads();
    begin
      for (int round = 0; round < 8; round++) begin
        int start;
        int slot;
        start = int'(cycle) + 8;
        slot = (core_at(start) + 96) & ~15;
        cal_round_word = (slot >> 4) & 255;
        for (int k = 0; k < 16; k++)
          void'(send_at(CAL_NEAR_BASE + k, near_length(slot, start + 2 * k), k % 4,
                        start + 2 * k));
        wait_cycles(128);
      end
      cal_reading = 1'b0;
    end
  join
  drain(2000);
endtask

// A join into far slot i, then the fine detach of slot i in the next cycle.
// Trial j puts a near flow in fine slot i and sends a far flow whose join
// comes j - 8 cycles from the slot's start, so one trial meets the detach,
// which is issued in the first cycle after the start.
task automatic cal_far_join_then_detach();
  int now_core;
  int first;
  int near [CAL_TRIALS];

  // far slot i lies 4 to 64 revolutions ahead
  now_core = core_now();
  first = ((now_core + 1200) & ~4095) + 16 * (((now_core >> 12) + 4) & 255);
  if (first < now_core + 1200)
    first += 4096;
  for (int j = 0; j < CAL_TRIALS; j++) begin
    int slot;
    int word;
    int at;
    int far_delta;
    slot = first + 64 * j;
    word = (slot >> 4) & 255;
    at = int'(cycle) + slot - now_core - 968;
    near[j] = send_at(CAL_NEAR_BASE + j % 16, near_length(slot, at), j % 2, at);
    at = int'(cycle) + slot - now_core - 28 + j;
    far_delta = ((word << 12) + 2048 - core_at(at) - CAL_ENQUEUE_LATENCY) & 20'hFFFFF;
    void'(send_at(CAL_FAR_BASE + j, (far_delta + 1024) / 2048, 2 + j % 2, at));
  end

  // The far flows are due revolutions later, so a core reset ends the case
  // once every near flow has left
  for (int j = 0; j < CAL_TRIALS; j++)
    while (d_state[near[j]] != 3)
      @(negedge clk);
  assert_core_reset();
  wait_cycles(10);
  release_core_reset();
  wait_clear_done();
endtask

// Rate word of `spacing` cycles for 64 bytes: M * 2^X = 256 * spacing
function automatic logic [31:0] spacing_rate(input int spacing);
  int exponent;
  exponent = 0;
  while ((256 * spacing >> exponent) > 2047)
    exponent++;
  return rate_word(256 * spacing >> exponent, 256 * spacing >> exponent, exponent);
endfunction

// A flow alone at SHIFT 0 with a backlog, so that its departures are
// `spacing` cycles apart. The specification's shaper section (Calendar) has
// each head leave 15 to 18 cycles after its departure at this slot width, so
// each release lies within 3 cycles of a whole number of spacings after the
// first. The first departure is one spacing and 13 or 14 cycles, by the
// phase of the transfer, after the first transfer.
task automatic cal_flow_alone(input int flow, input int spacing, input int count);
  int first;
  int index;
  open_cal_flows(flow, 1, spacing_rate(spacing));
  for (int n = 0; n < count; n++) begin
    index = new_desc(make_desc(flow, 64, 0, 0), 0, 0);
    expect_fate(index, FATE_RELEASE, 1'b1, 2'd0);
    if (n == 0)
      first = index;
    d_ref[index] = first;
    d_offset[index] = spacing * n;
    d_tol_low[index] = 3;
    d_tol_high[index] = 3;
  end
  d_min_latency[first] = spacing + 13;
  d_max_latency[first] = spacing + 14 + 18;
  drain(spacing * count + 2000);
endtask

// SHIFT = 4: a near flow takes one cycle a byte, a far flow 2048
task automatic run_calendar();
  set_cal_shift(4);
  open_cal_flows(CAL_NEAR_BASE, 16, rate_word(1024, 1024, 4));
  open_cal_flows(CAL_FAR_BASE, CAL_TRIALS, rate_word(1024, 1024, 15));
  $display("calendar: table 4 reads after head writes");
  cal_head_write_then_table();
  $display("calendar: far joins before fine detaches of one word");
  cal_far_join_then_detach();
  $display("calendar: flows alone at SHIFT 0");
  set_cal_shift(0);
  cal_flow_alone(CAL_NEAR_BASE, 200, 24);
  cal_flow_alone(CAL_NEAR_BASE + 1, 1000, 8);
  cal_flow_alone(CAL_NEAR_BASE + 2, 3000, 4);
endtask
