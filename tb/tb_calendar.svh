// Calendar cases: port meetings on calendar_mem, one-cycle slots, release slots at wide slots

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

// Full load at wide slots: four streams at full rate with 64-byte
// descriptors, 32 fast flows each chosen four times as often as each of 64
// slow ones. The slow flows are over their rate and are held to a queue
// limit of four, so the store never fills.
localparam int CAL_LOAD_BASE = 128;
localparam int CAL_FAST_FLOWS = 32;
localparam int CAL_SLOW_FLOWS = 64;
localparam int CAL_FAST_SPACING = 16;
localparam int CAL_SLOW_SPACING = 400;

// A descriptor waits behind at most three others in its ingress FIFO, and
// the merge serves each stream at least once in four slots
localparam int CAL_MERGE_WAIT = 32;

bit cal_load_on = 1'b0;
logic [31:0] cal_noise = 32'h0BAD_CA1E;
int cal_unsent [4][$];
int cal_queued [512][$];
int cal_departure [512];
int cal_last_out [512];

function automatic int cal_spacing(input int flow);
  return flow < CAL_LOAD_BASE + CAL_FAST_FLOWS ? CAL_FAST_SPACING : CAL_SLOW_SPACING;
endfunction

// The bench keeps a late bound on each flow's head departure: the later of
// the last departure and the head's latest arrival at the departure unit,
// plus the spacing. It is at or after the departure of a head that found an
// empty queue, and of one that was queued behind the released head.
function automatic void cal_new_head(input int flow);
  int arrival;
  arrival = d_tx[cal_queued[flow][0]] + CAL_ENQUEUE_LATENCY + CAL_MERGE_WAIT;
  if (cal_departure[flow] < arrival)
    cal_departure[flow] = arrival;
  cal_departure[flow] += cal_spacing(flow);
endfunction

always @(negedge clk) begin
  if (checking && !core_quiet) begin
    // A transfer shows here at the negedge after it or the one after that
    for (int s = 0; s < 4; s++)
      while (cal_unsent[s].size() != 0 && d_state[cal_unsent[s][0]] >= 2) begin
        int index;
        int flow;
        index = cal_unsent[s].pop_front();
        flow = int'(d_desc[index][8:0]);
        cal_queued[flow].push_back(index);
        if (cal_queued[flow].size() == 1)
          cal_new_head(flow);
      end

    if (out_valid && cal_queued[out_desc[8:0]].size() != 0) begin
      int flow;
      flow = int'(out_desc[8:0]);
      cal_last_out[flow] = int'(cycle);
      void'(cal_queued[flow].pop_front());
      if (cal_queued[flow].size() != 0)
        cal_new_head(flow);
    end

    if (drop_valid) begin
      int flow;
      int index;
      flow = int'(drop_desc[8:0]);
      index = int'(drop_desc[38:23]);
      foreach (cal_queued[flow][i])
        if (cal_queued[flow][i] == index) begin
          cal_queued[flow].delete(i);
          if (i == 0 && cal_queued[flow].size() != 0)
            cal_new_head(flow);
          break;
        end
    end
  end

  if (cal_load_on && !core_quiet) begin
    for (int s = 0; s < 4; s++)
      while (tx_queue[s].size() < 2) begin
        int flow;
        int index;
        cal_noise = next_noise(cal_noise);
        if (cal_noise[23:16] % 3 != 0)
          flow = CAL_LOAD_BASE + int'(cal_noise[4:0]);
        else
          flow = CAL_LOAD_BASE + CAL_FAST_FLOWS + int'(cal_noise[10:5]);
        index = new_desc(make_desc(flow, 64, 0, 0), s, 0);
        expect_fate(index, FATE_RELEASE | 5'b01000, 1'b1, 2'd0);
        cal_unsent[s].push_back(index);
      end
  end
end

// Slots without a release while some flow's head has been due for 24 cycles
// and the flow has not left for 40, in `periods` of 256 slots after 4000
// cycles of load. The shaper's release rate allows one in 256.
task automatic cal_release_slots(input int shift, input int periods);
  int lost;
  int released;
  int slots;

  set_cal_shift(shift);
  for (int f = 0; f < 512; f++) begin
    cal_departure[f] = 0;
    cal_last_out[f] = 0;
  end
  cal_load_on = 1'b1;
  wait_cycles(4000);
  lost = 0;
  released = 0;
  slots = 256 * periods;
  for (int k = 0; k < slots; k++) begin
    bit out;
    bit waiting;
    out = 1'b0;
    waiting = 1'b0;
    for (int c = 0; c < 2; c++) begin
      @(negedge clk);
      out |= out_valid;
    end
    for (int f = CAL_LOAD_BASE; f < CAL_LOAD_BASE + CAL_FAST_FLOWS + CAL_SLOW_FLOWS; f++)
      if (cal_queued[f].size() != 0 && int'(cycle) >= cal_departure[f] + 24 &&
          int'(cycle) - cal_last_out[f] >= 40)
        waiting = 1'b1;
    if (out)
      released++;
    else if (waiting)
      lost++;
  end
  cal_load_on = 1'b0;
  $display("calendar_rate: SHIFT %0d, %0d of %0d slots without a release while a flow was due, %0.2f M/s released",
           shift, lost, slots, real'(released) * 1000.0 / (real'(2 * slots) * clk_period_ns));
  if (lost > periods)
    fail($sformatf("SHIFT %0d: %0d of %0d slots without a release while a flow was due",
                   shift, lost, slots));
  drain(4000);
endtask

task automatic run_calendar_rate();
  open_cal_flows(CAL_LOAD_BASE, CAL_FAST_FLOWS, spacing_rate(CAL_FAST_SPACING));
  open_cal_flows(CAL_LOAD_BASE + CAL_FAST_FLOWS, CAL_SLOW_FLOWS, spacing_rate(CAL_SLOW_SPACING));
  for (int f = 0; f < CAL_SLOW_FLOWS; f++)
    table_write(2, CAL_LOAD_BASE + CAL_FAST_FLOWS + f, 128'd0);
  for (int shift = 7; shift >= 2; shift--)
    cal_release_slots(shift, 16);
endtask
