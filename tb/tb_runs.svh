// Workload and reset runs

localparam logic [127:0] OPEN_PROFILE = {16'h0000, 16'hFFFF, 2'b00, 1'b1, 1'b0, 2'b11, 2'b11,
                                         24'h0, 8'hFF, 24'h0, 8'hFF, 24'h0};
localparam int FAST_BASE = 256;
localparam int FAST_FLOWS = 32;
localparam int SLOW_BASE = 320;
localparam int SLOW_FLOWS = 64;
localparam int RESET_FLOW = 16;
localparam int OFF_FLOW = 32;

int generated [4] = '{0, 0, 0, 0};
int slow_next = 0;
bit flows_open = 1'b0;

function automatic logic [31:0] rate_word(input int committed, input int maximum,
                                          input int exponent);
  return 32'(committed) | 32'(maximum) << 11 | 32'(exponent) << 22 | 32'h7 << 26 | 32'h7 << 29;
endfunction

function automatic logic [47:0] make_desc(input int flow, input int length, input int lend_class,
                                          input int color);
  return {2'(color), 2'(lend_class), 21'd0, 14'(length), 9'(flow)};
endfunction

function automatic int fast_length(input int flow_offset);
  return 64 + (flow_offset * 37) % 64;
endfunction

// Keeps every stream offered while traffic is on
always @(negedge clk) begin
  if (traffic_on && !core_quiet) begin
    for (int s = 0; s < 4; s++) begin
      while (tx_queue[s].size() < 2) begin
        int k;
        int flow;
        int length;
        int index;
        k = generated[s];
        generated[s]++;
        if (traffic_mode == 1) begin
          if (k % 16 == 15) begin
            flow = SLOW_BASE + slow_next % SLOW_FLOWS;
            slow_next++;
            length = 1024;
          end else begin
            flow = FAST_BASE + (k + 8 * s) % FAST_FLOWS;
            length = fast_length(flow - FAST_BASE);
          end
          index = new_desc(make_desc(flow, length, flow % 4, k % 3), s, 0);
          // A release side slower than the slot rate shows as store-full drops
          expect_fate(index, FATE_RELEASE | 5'b00100, 1'b1, 2'd0);
        end else begin
          noise = next_noise(noise);
          // Sixteen flows, so that no flow is due more often than it can rejoin
          flow = (k % 5 == 4) ? OFF_FLOW : RESET_FLOW + s + 4 * ((k / 5) % 4);
          length = 1 + int'(noise[6:0]);
          index = new_desc(make_desc(flow, length, s, int'(noise[9:8])), s, 0);
          if (flows_open && flow != OFF_FLOW)
            expect_fate(index, FATE_RELEASE, 1'b1, 2'd0);
          else
            expect_fate(index, 5'b10000, 1'b1, noise[9:8]);
        end
      end
    end
  end
end

task automatic open_reset_flows();
  for (int f = 0; f < 16; f++)
    table_write(0, RESET_FLOW + f, OPEN_PROFILE);
  table_write(2, RESET_FLOW, 32'h6000_0000);
  wait_cycles(2200);
  flows_open = 1'b1;
endtask

task automatic check_reset_tables();
  logic [127:0] value;
  table_read(0, RESET_FLOW, value);
  if ((value & ~(128'hFF_FFFF << 64)) != 128'd0)
    fail($sformatf("policer word %h after the core reset", value));
  table_read(1, RESET_FLOW, value);
  if (value != 128'd0)
    fail($sformatf("rate word %h after the core reset", value));
  table_read(2, RESET_FLOW, value);
  if (value[31:18] != 14'h3800 || value[127:32] != 96'd0)
    fail($sformatf("queue record %h after the core reset", value[31:0]));
  table_read(4, 3, value);
  if (value != 128'd0)
    fail($sformatf("calendar word %h after the core reset", value[31:0]));
  reg_check(REG_CAL_SHIFT, 32'd2, 32'hFFFF_FFFF);
  reg_check(REG_BANK_CAP, 32'd0, 32'hFFFF_FFFF);
  reg_check(REG_BANK_RATE, 32'd0, 32'hFFFF_FFFF);
  reg_check(REG_CLASS_THR0 + 12'd1, 32'd0, 32'hFFFF_FFFF);
  reg_check(REG_STATUS, 32'h0200_0003, 32'h03FF_0003);
endtask

task automatic run_workload();
  logic [31:0] fast_rate;
  logic [31:0] slow_rate;
  real accept_mdps;
  real release_mdps;
  int slots;

  fast_rate = rate_word(1536, 1536, 2);
  slow_rate = rate_word(1536, 1536, 4);
  for (int f = 0; f < FAST_FLOWS; f++)
    table_write(0, FAST_BASE + f, OPEN_PROFILE);
  for (int f = 0; f < SLOW_FLOWS; f++)
    table_write(0, SLOW_BASE + f, OPEN_PROFILE);
  for (int f = 0; f < FAST_FLOWS; f++)
    table_write(1, FAST_BASE + f, {96'd0, fast_rate});
  for (int f = 0; f < SLOW_FLOWS; f++)
    table_write(1, SLOW_BASE + f, {96'd0, slow_rate});
  wait_cycles(2200);

  traffic_mode = 1;
  traffic_on = 1'b1;
  measure_low = cycle + 4000;
  measure_high = measure_low + 40000;
  while (cycle < measure_high)
    @(negedge clk);
  traffic_on = 1'b0;
  drain(20000);

  accept_mdps = real'(accepted_in_window) * 1000.0 /
                (real'(measure_high - measure_low) * clk_period_ns);
  release_mdps = real'(released_in_window) * 1000.0 /
                 (real'(measure_high - measure_low) * clk_period_ns);
  $display("window of %0d cycles: %0d accepted, %0d released, %0d dropped for a full store",
           measure_high - measure_low, accepted_in_window, released_in_window, tally[5]);
  $display("FIGURE accept_mdps %0.2f", accept_mdps);
  $display("FIGURE release_mdps %0.2f", release_mdps);
  // The sign-off goal holds the figures to 41; this only catches a broken setup
  if (accept_mdps < 36.0 || release_mdps < 36.0)
    fail("throughput far below one descriptor a slot");

  // Every stream stays backlogged, so the refresh takes exactly one slot in 256.
  // Each FIFO holds 7 or 8 entries at either end of the window, which moves
  // the count at the inputs by up to one a stream.
  slots = int'(measure_high - measure_low) / 2;
  if (int'(accepted_in_window) < slots - (slots + 255) / 256 - 4 ||
      int'(accepted_in_window) > slots - slots / 256 + 4)
    fail($sformatf("%0d accepted in %0d slots under full load, expected %0d less one in 256",
                   accepted_in_window, slots, slots));
  check_counters();
  check_free();
endtask

// Descriptor offered through a reset, to be taken in the first ready cycle
function automatic int first_after_reset(input int stream);
  int index;
  index = new_desc(make_desc(OFF_FLOW + 1, 77, 1, 3), stream, 0);
  expect_fate(index, 5'b10000, 1'b1, 2'd3);
  return index;
endfunction

task automatic check_first_transfer(input int index);
  if (d_state[index] < 2 || d_tx[index] != int'(ready_rise_cycle) + 1)
    fail($sformatf("%s not taken in the first ready cycle %0d", describe(index),
                   ready_rise_cycle + 1));
endtask

task automatic run_reset_core();
  logic [31:0] value;
  int index;

  open_reset_flows();
  reg_write(REG_BANK_CAP, 32'h1234);
  reg_write(REG_BANK_RATE, 32'h100);
  reg_write(REG_CLASS_THR0 + 12'd1, 32'h777);
  reg_write(REG_CAL_SHIFT, 32'd4);
  traffic_mode = 2;
  traffic_on = 1'b1;
  wait_cycles(1500);

  // Reset in mid-traffic while a read is in flight
  $display("reset_core: reset during traffic and a read");
  fork
    reg_read(REG_CNT_ACCEPTED, value);
    begin
      @(posedge reg_req);
      repeat (3) @(negedge cfg_clk);
      traffic_on = 1'b0;
      assert_core_reset();
      flows_open = 1'b0;
      wait_cycles(40);
      release_core_reset();
    end
  join
  wait_clear_done();
  check_reset_tables();
  check_counters();

  // Reset with an ID read and a write held through the clear
  $display("reset_core: held write and the first transfer");
  traffic_on = 1'b1;
  wait_cycles(300);
  traffic_on = 1'b0;
  assert_core_reset();
  index = first_after_reset(2);
  reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
  if (rst_n)
    fail("ID read outlasted the core reset");
  fork
    reg_write(REG_BANK_CAP, 32'h005A_5A5A);
    begin
      wait_cycles(60);
      release_core_reset();
    end
  join
  wait_clear_done();
  reg_check(REG_BANK_CAP, 32'h005A_5A5A, 32'hFFFF_FFFF);
  drain(200);
  check_first_transfer(index);

  // An access in the first cfg_clk cycle after the release
  $display("reset_core: access at the release");
  assert_core_reset();
  wait_cycles(30);
  release_core_reset();
  reg_check(REG_STATUS, 32'h0200_0003, 32'h03FF_0003);
  if (core_quiet)
    fail("STATUS answered before the clear finished");

  // An access and a transfer in the first cycles after the clear
  $display("reset_core: access after the clear");
  assert_core_reset();
  index = first_after_reset(1);
  wait_cycles(30);
  release_core_reset();
  wait_clear_done();
  // The count may or may not include the first descriptor yet
  reg_read(REG_CNT_ACCEPTED, value);
  if (value > 32'd1)
    fail($sformatf("CNT_ACCEPTED reads %0d just after the clear", value));
  check_first_transfer(index);
  drain(200);
  check_counters();

  run_table_rerun();

  // Traffic after the resets
  open_reset_flows();
  traffic_on = 1'b1;
  wait_cycles(3000);
  traffic_on = 1'b0;
  drain(2000);
  check_counters();
  check_free();
  check_recent_arrival(RESET_FLOW);
endtask

// An idle policer refreshes one flow a slot, so after 512 idle slots every
// enabled flow's T0 is a time of the last 1024 cycles, counted from the release
task automatic check_recent_arrival(input int flow);
  logic [127:0] value;
  int earliest;
  int latest;
  wait_cycles(1100);
  earliest = core_now() - 1200;
  table_read(0, flow, value);
  latest = core_now();
  if (int'(value[87:64]) < earliest || int'(value[87:64]) > latest)
    fail($sformatf("flow %0d has T0 %0d, expected %0d to %0d in core time", flow, value[87:64],
                   earliest, latest));
endtask

task automatic pulse_cfg_reset(input int low_cycles);
  @(negedge cfg_clk);
  #1;
  cfg_rst_n = 1'b0;
  repeat (low_cycles) @(negedge cfg_clk);
  cfg_rst_n = 1'b1;
endtask

task automatic run_reset_cfg();
  logic [31:0] value;

  open_reset_flows();
  reg_write(REG_CLASS_THR0 + 12'd2, 32'h0000_0444);
  traffic_mode = 2;
  traffic_on = 1'b1;
  wait_cycles(1000);

  // Register-side reset in mid-traffic, then a write in its first cycle
  $display("reset_cfg: reset during traffic");
  pulse_cfg_reset(8);
  reg_write(REG_CLASS_THR0 + 12'd1, 32'h0000_0222);
  reg_check(REG_CLASS_THR0 + 12'd1, 32'h0000_0222, 32'hFFFF_FFFF);

  // Reset during a table read and during a write, at several points of the access
  for (int delay = 0; delay < 5; delay++) begin
    $display("reset_cfg: reset %0d cycles into an access", delay);
    reg_write(REG_TBL_DATA0, 32'h1111_1111);
    fork
      reg_write(REG_TBL_CMD, 32'(RESET_FLOW + delay % 4));
      begin
        @(posedge reg_req);
        repeat (delay) @(negedge cfg_clk);
        pulse_cfg_reset(3);
      end
    join
    reg_write(REG_TBL_DATA0, 32'hC0FF_EE00 | 32'(delay));
    reg_check(REG_TBL_DATA0, 32'hC0FF_EE00 | 32'(delay), 32'hFFFF_FFFF);

    fork
      reg_write(REG_CLASS_THR0 + 12'd2, 32'h0000_0300 | 32'(delay));
      begin
        @(posedge reg_req);
        repeat (delay) @(negedge cfg_clk);
        pulse_cfg_reset(3);
      end
    join
    reg_read(REG_CLASS_THR0 + 12'd2, value);
    if (value != (32'h0000_0300 | 32'(delay)) && value != 32'h0000_0444)
      fail($sformatf("CLASS_THR2 reads %h after a reset during its write", value));
    reg_write(REG_CLASS_THR0 + 12'd2, 32'h0000_0444);
  end
  wait_cycles(500);
  traffic_on = 1'b0;
  drain(2000);
  check_counters();

  // A read held through the clear, a register-side reset, and a write at once
  $display("reset_cfg: held read, reset and a new write");
  assert_core_reset();
  flows_open = 1'b0;
  wait_cycles(20);
  release_core_reset();
  fork
    reg_read(REG_CNT_ACCEPTED + 12'd4, value);
    begin
      @(posedge reg_req);
      repeat (5) @(negedge cfg_clk);
      pulse_cfg_reset(3);
    end
  join
  if (!master_aborted)
    fail("read during the clear was answered before the register-side reset");
  reg_write(REG_BANK_CAP, 32'h0000_ABCD);
  reg_check(REG_BANK_CAP, 32'h0000_ABCD, 32'hFFFF_FFFF);
  wait_clear_done();

  open_reset_flows();
  traffic_on = 1'b1;
  wait_cycles(2000);
  traffic_on = 1'b0;
  drain(2000);
  check_counters();
  check_free();
endtask
