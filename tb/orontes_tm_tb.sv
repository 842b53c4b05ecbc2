// Self-checking top-level testbench of orontes_tm
//
// Review findings and the runs that cover them:
//   R1  back-to-back packets of one flow    policer
//   R2  macro port load in the worst slot   shaper, workload
//   R3  enqueue and release in one slot     shaper, free count in every run
//   R4  time inside the walked slot         shaper
//   R5  slow flows at the horizon           workload
//   R6  floorplan                           not a bench matter
//   R7  handshake across one-sided resets   reset_core, reset_cfg
//   R8  congested lending, bank floor       lending
//   R9  one flow at its queue limit         shaper
//   R10 one drop report at a time           every run
//   R11 slot width write while busy         shaper
//   R12 profile change in traffic           policer
//   R13 idle flow across a time wrap        idle_wrap
//   R14 rate curve thresholds               shaper
`timescale 1ns/1ps

module orontes_tm_tb;

  localparam int MAX_DESC = 65536;
  localparam int PROG_WORDS = 8192;
  localparam int NO_REF = -1;

  // Clocks and resets
  real clk_period_ns = 12.121;
  real cfg_period_ns = 40.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  logic [3:0] in_valid = '0;
  logic [191:0] in_desc = '0;
  logic [3:0] in_ready;
  logic out_valid;
  logic [47:0] out_desc;
  logic drop_valid;
  logic [47:0] drop_desc;
  logic [1:0] drop_reason;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0] scan_out;

  orontes_tm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .in_valid   (in_valid),
    .in_desc    (in_desc),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_desc   (out_desc),
    .drop_valid (drop_valid),
    .drop_desc  (drop_desc),
    .drop_reason(drop_reason),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CAL_SHIFT = 12'h008;
  localparam logic [11:0] REG_BANK_RATE = 12'h009;
  localparam logic [11:0] REG_BANK_CAP = 12'h00A;
  localparam logic [11:0] REG_CLASS_THR0 = 12'h010;
  localparam logic [11:0] REG_TBL_DATA0 = 12'h020;
  localparam logic [11:0] REG_TBL_CMD = 12'h024;
  localparam logic [11:0] REG_CNT_ACCEPTED = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4F54_4D01;

  // Run state
  string test_name = "";
  int unsigned cycle = 0;
  int unsigned watchdog_cycles = 200000;
  bit checking = 1'b0;
  bit core_quiet = 1'b0;
  bit core_released = 1'b0;
  int unsigned core_release_cycle = 0;
  int unsigned ready_rise_cycle = 0;
  bit traffic_on = 1'b0;
  int traffic_mode = 0;
  logic [31:0] noise = 32'h1234_5678;

  always @(posedge clk) cycle <= cycle + 1;

  // Core time: the counter starts two clk edges after the release, once the
  // reset synchronizer has let go
  function automatic int core_now();
    return int'(cycle) - int'(core_release_cycle) - 2;
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL %s (test %s, clk cycle %0d, time %0t)", message, test_name, cycle, $time);
    $fatal(1, "bench failure");
  endfunction

  function automatic logic [31:0] next_noise(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Scoreboard
  // States: 0 unused, 1 waiting in the bench, 2 transferred, 3 left the block, 4 lost in a core reset
  logic [47:0] d_desc [MAX_DESC];
  byte d_state [MAX_DESC];
  byte d_stream [MAX_DESC];
  int d_at [MAX_DESC];
  int d_tx [MAX_DESC];
  int d_seq [MAX_DESC];
  int d_done [MAX_DESC];
  int d_ref [MAX_DESC];
  int d_offset [MAX_DESC];
  int d_tol_low [MAX_DESC];
  int d_tol_high [MAX_DESC];
  int d_min_latency [MAX_DESC];
  int d_max_latency [MAX_DESC];
  logic [4:0] d_fate [MAX_DESC];
  logic d_color_check [MAX_DESC];
  logic [1:0] d_color [MAX_DESC];
  logic d_exact [MAX_DESC];
  logic d_drop_latency [MAX_DESC];
  byte d_group [MAX_DESC];
  int d_group_pos [MAX_DESC];
  bit d_released [MAX_DESC];

  int desc_count = 0;
  int outstanding = 0;
  int tx_queue [4][$];
  int next_seq [512][4];
  int last_out_seq [512][4];

  // Group state: timing references and observed color sequences
  int group_ref [64];
  int group_size [64];
  logic [1:0] group_colors [64][40];
  logic [79:0] cand_bits [512];
  int cand_group [512];
  int cand_length [512];
  int cand_count = 0;

  // Tallies since the last core reset, in counter order
  int unsigned tally [8];
  int unsigned window_low = 0;
  int unsigned window_high = 0;
  int unsigned green_bytes [512];
  int unsigned accepted_in_window = 0;
  int unsigned released_in_window = 0;
  int unsigned measure_low = 0;
  int unsigned measure_high = 0;

  // Fate bits: 0 released, 1 + reason for a drop
  localparam logic [4:0] FATE_RELEASE = 5'b00001;

  function automatic logic [20:0] handle_of(input int index);
    logic [15:0] low;
    low = index[15:0];
    return {low[4:0] ^ 5'h15, low};
  endfunction

  function automatic void clear_scoreboard_tallies();
    for (int i = 0; i < 8; i++)
      tally[i] = 0;
    for (int f = 0; f < 512; f++)
      green_bytes[f] = 0;
  endfunction

  function automatic int new_desc(input logic [47:0] desc, input int stream, input int at);
    int index;
    index = desc_count;
    if (index >= MAX_DESC)
      fail("too many descriptors for the scoreboard");
    desc_count++;
    d_desc[index] = {desc[47:44], handle_of(index), desc[22:0]};
    d_state[index] = 1;
    d_stream[index] = byte'(stream);
    d_at[index] = at;
    d_tx[index] = 0;
    d_seq[index] = 0;
    d_done[index] = 0;
    d_ref[index] = NO_REF;
    d_offset[index] = 0;
    d_tol_low[index] = 0;
    d_tol_high[index] = 'hFFFF;
    d_min_latency[index] = 0;
    d_max_latency[index] = 0;
    d_fate[index] = 5'b11111;
    d_color_check[index] = 1'b0;
    d_color[index] = 2'd0;
    d_exact[index] = 1'b0;
    d_drop_latency[index] = 1'b0;
    d_group[index] = 0;
    d_group_pos[index] = 0;
    d_released[index] = 1'b0;
    tx_queue[stream].push_back(index);
    outstanding++;
    return index;
  endfunction

  function automatic void expect_fate(input int index, input logic [4:0] fate, input bit check,
                                      input logic [1:0] color);
    d_fate[index] = fate;
    d_color_check[index] = check;
    d_color[index] = color;
  endfunction

  function automatic string describe(input int index);
    return $sformatf("desc %0d (flow %0d, length %0d, stream %0d, sent %0d)", index,
                     d_desc[index][8:0], d_desc[index][22:9], d_stream[index], d_tx[index]);
  endfunction

  // Outputs
  function automatic void take_output(input logic [47:0] desc, input bit dropped,
                                      input logic [1:0] reason);
    int index;
    int flow;
    int stream;
    int latency;
    int spacing;
    logic [1:0] color;
    logic [1:0] pre_color;

    index = int'(desc[38:23]);
    if (desc[43:39] != (desc[27:23] ^ 5'h15) || index >= desc_count)
      fail($sformatf("unknown descriptor %h on %s", desc, dropped ? "drop_desc" : "out_desc"));
    if (d_state[index] == 3)
      fail($sformatf("%s left a second time", describe(index)));
    if (d_state[index] == 4)
      fail($sformatf("%s, lost in a core reset, came out", describe(index)));
    if (d_state[index] != 2)
      fail($sformatf("%s came out before its transfer", describe(index)));
    if (desc[45:0] != d_desc[index][45:0])
      fail($sformatf("%s came out as %h, sent as %h", describe(index), desc, d_desc[index]));

    flow = int'(desc[8:0]);
    stream = d_stream[index];
    color = desc[47:46];
    pre_color = d_desc[index][47:46];
    latency = int'(cycle) - d_tx[index];

    if (!dropped) begin
      if (!d_fate[index][0])
        fail($sformatf("%s released, expected a drop (fate %b)", describe(index), d_fate[index]));
      if (color > 2'd1)
        fail($sformatf("%s released with color %0d", describe(index), color));
      if (d_seq[index] <= last_out_seq[flow][stream])
        fail($sformatf("%s released out of order", describe(index)));
      last_out_seq[flow][stream] = d_seq[index];
      if (latency < d_min_latency[index])
        fail($sformatf("%s released after %0d cycles, departure allows %0d at the earliest",
                       describe(index), latency, d_min_latency[index]));
      if (d_max_latency[index] != 0 && latency > d_max_latency[index])
        fail($sformatf("%s released after %0d cycles, at most %0d expected", describe(index),
                       latency, d_max_latency[index]));
      if (d_ref[index] != NO_REF && d_ref[index] != index) begin
        if (!d_released[d_ref[index]])
          fail($sformatf("%s released before its reference desc %0d", describe(index),
                         d_ref[index]));
        spacing = int'(cycle) - d_done[d_ref[index]];
        if (spacing < d_offset[index] - d_tol_low[index] ||
            (d_tol_high[index] != 'hFFFF && spacing > d_offset[index] + d_tol_high[index]))
          fail($sformatf("%s released %0d cycles after desc %0d, expected %0d (-%0d/+%0d)",
                         describe(index), spacing, d_ref[index], d_offset[index],
                         d_tol_low[index], d_tol_high[index]));
      end
      d_released[index] = 1'b1;
      tally[4]++;
      if (color == 2'd0)
        tally[1]++;
      else
        tally[2]++;
      if (cycle >= measure_low && cycle < measure_high)
        released_in_window++;
    end else begin
      if (!d_fate[index][reason + 1])
        fail($sformatf("%s dropped with reason %0d (fate %b)", describe(index), reason,
                       d_fate[index]));
      if (reason == 2'd0 && color != 2'd2)
        fail($sformatf("%s dropped red with color %0d", describe(index), color));
      if ((reason == 2'd1 || reason == 2'd2) && color > 2'd1)
        fail($sformatf("%s dropped with reason %0d and color %0d", describe(index), reason,
                       color));
      if (reason == 2'd3 && color != pre_color)
        fail($sformatf("%s of a disabled flow dropped with color %0d, came with %0d",
                       describe(index), color, pre_color));
      if (d_drop_latency[index] && latency > 9)
        fail($sformatf("%s reported %0d cycles after its transfer", describe(index), latency));
      case (reason)
        2'd0: tally[3]++;
        2'd3: tally[7]++;
        default: begin
          if (color == 2'd0)
            tally[1]++;
          else
            tally[2]++;
          tally[4 + int'(reason)]++;
        end
      endcase
    end

    if (d_color_check[index] && color != d_color[index])
      fail($sformatf("%s marked %0d, model says %0d", describe(index), color, d_color[index]));
    if (d_group[index] != 0 && d_group_pos[index] < 40)
      group_colors[d_group[index]][d_group_pos[index]] = color;
    if (color == 2'd0 && !(dropped && reason == 2'd3) && d_tx[index] >= int'(window_low) &&
        d_tx[index] < int'(window_high))
      green_bytes[flow] += d_desc[index][22:9];

    d_state[index] = 3;
    d_done[index] = int'(cycle);
    outstanding--;
  endfunction

  // Output checks and stream drivers, at the falling edge of clk
  bit [3:0] offered = '0;
  bit [3:0] ready_seen = '0;
  bit last_out_valid = 1'b0;
  bit last_drop_valid = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({in_ready, out_valid, drop_valid}))
        fail($sformatf("unknown control output: in_ready %b out_valid %b drop_valid %b",
                       in_ready, out_valid, drop_valid));
      if (core_quiet) begin
        if (out_valid || drop_valid)
          fail("descriptor output during core reset or table clear");
        if (in_ready != 4'd0) begin
          if (!core_released)
            fail("in_ready while rst_n is low");
          if (in_ready != 4'hF)
            fail($sformatf("in_ready %b after the clear", in_ready));
          if (cycle - core_release_cycle < 520 || cycle - core_release_cycle > 528)
            fail($sformatf("table clear took %0d cycles from the release",
                           cycle - core_release_cycle));
          core_quiet = 1'b0;
          ready_rise_cycle = cycle;
        end
      end else begin
        if (out_valid && last_out_valid)
          fail("out_valid in two cycles in a row");
        if (drop_valid && last_drop_valid)
          fail("drop_valid in two cycles in a row");
        if (out_valid)
          take_output(out_desc, 1'b0, 2'd0);
        if (drop_valid)
          take_output(drop_desc, 1'b1, drop_reason);
      end
    end
    last_out_valid = out_valid;
    last_drop_valid = drop_valid;

    // Transfers at the edge just passed
    for (int s = 0; s < 4; s++) begin
      if (offered[s] && ready_seen[s]) begin
        int index;
        int flow;
        index = tx_queue[s].pop_front();
        flow = int'(d_desc[index][8:0]);
        d_state[index] = 2;
        d_tx[index] = int'(cycle);
        d_seq[index] = next_seq[flow][s];
        next_seq[flow][s]++;
        tally[0]++;
        if (d_exact[index] && int'(cycle) != d_at[index])
          fail($sformatf("%s transferred at %0d, planned at %0d", describe(index), cycle,
                         d_at[index]));
        if (cycle >= measure_low && cycle < measure_high)
          accepted_in_window++;
      end else if (offered[s] && d_exact[tx_queue[s][0]]) begin
        fail($sformatf("stream %0d not ready for the timed transfer of %s", s,
                       describe(tx_queue[s][0])));
      end
    end

    // Offers for the next edge
    noise = next_noise(noise);
    for (int s = 0; s < 4; s++) begin
      offered[s] = 1'b0;
      in_desc[48 * s +: 48] = {noise[15:0], noise, 16'h0} ^ {16'h0, cycle, 16'h0};
      if (tx_queue[s].size() != 0) begin
        int index;
        index = tx_queue[s][0];
        if (d_at[index] <= int'(cycle) + 1) begin
          offered[s] = 1'b1;
          in_desc[48 * s +: 48] = d_desc[index];
        end
        if (d_exact[index] && d_at[index] < int'(cycle) + 1)
          fail($sformatf("timed transfer of %s missed", describe(index)));
      end
    end
    in_valid = offered;
    #1;
    ready_seen = in_ready;
  end

  // Register side checks
  always @(negedge cfg_clk) begin
    if (checking && !cfg_rst_n && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
      fail($sformatf("reg_ack %b reg_rdata %h while cfg_rst_n is low", reg_ack, reg_rdata));
    if (checking && cfg_rst_n && $isunknown(reg_ack))
      fail("reg_ack unknown");
  end

  // Register master
  bit master_aborted = 1'b0;
  logic [31:0] table_cache [4];
  bit [3:0] table_cache_valid = '0;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    bit sent_in_reset;
    rdata = 32'd0;
    master_aborted = 1'b0;
    @(negedge cfg_clk);
    while (!cfg_rst_n)
      @(negedge cfg_clk);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack high before the request to %h", address));
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    sent_in_reset = core_quiet;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        reg_req = 1'b0;
        master_aborted = 1'b1;
        table_cache_valid = '0;
        return;
      end
      waited++;
      if (waited > 6000)
        fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
    end
    if (address != REG_ID && sent_in_reset && core_quiet)
      fail($sformatf("core address %h answered during core reset or clear", address));
    rdata = reg_rdata;
    if (write && address >= REG_TBL_DATA0 && address < REG_TBL_CMD) begin
      table_cache[address[1:0]] = data;
      table_cache_valid[address[1:0]] = 1'b1;
    end
    if (write && address == REG_TBL_CMD && !data[15])
      table_cache_valid = '0;
    reg_req = 1'b0;
    reg_we = noise[0];
    reg_addr = noise[11:0];
    reg_wdata = ~noise;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        master_aborted = 1'b1;
        return;
      end
      waited++;
      if (waited > 200)
        fail($sformatf("reg_ack stuck after the request to %h", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expect_value,
                           input logic [31:0] mask);
    logic [31:0] value;
    reg_read(address, value);
    if (((value ^ expect_value) & mask) != 32'd0)
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value,
                     expect_value & mask, mask));
  endtask

  task automatic table_write(input int table_number, input int index, input logic [127:0] value);
    int words;
    words = (table_number == 0) ? 4 : 1;
    for (int w = 0; w < words; w++)
      if (!table_cache_valid[w] || table_cache[w] != value[32 * w +: 32])
        reg_write(REG_TBL_DATA0 + 12'(w), value[32 * w +: 32]);
    reg_write(REG_TBL_CMD, 32'h8000 | 32'(table_number) << 12 | 32'(index));
  endtask

  task automatic table_read(input int table_number, input int index, output logic [127:0] value);
    reg_write(REG_TBL_CMD, 32'(table_number) << 12 | 32'(index));
    for (int w = 0; w < 4; w++)
      reg_read(REG_TBL_DATA0 + 12'(w), value[32 * w +: 32]);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input int timeout);
    int waited;
    waited = 0;
    while (outstanding != 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        for (int i = 0, shown = 0; i < desc_count && shown < 8; i++)
          if (d_state[i] == 1 || d_state[i] == 2) begin
            $display("  outstanding %s state %0d", describe(i), d_state[i]);
            shown++;
          end
        fail($sformatf("%0d descriptors still inside after %0d cycles", outstanding, timeout));
      end
    end
    wait_cycles(20);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_CNT_ACCEPTED + 12'(i), value);
      if (value != tally[i])
        fail($sformatf("counter %h reads %0d, bench counted %0d", REG_CNT_ACCEPTED + 12'(i),
                       value, tally[i]));
    end
  endtask

  task automatic check_free();
    reg_check(REG_STATUS, 32'h0200_0003, 32'h03FF_0003);
  endtask

  // Resets
  task automatic assert_core_reset();
    @(negedge clk);
    #0.5;
    rst_n = 1'b0;
    core_quiet = 1'b1;
    core_released = 1'b0;
    for (int s = 0; s < 4; s++)
      tx_queue[s] = {};
    offered = '0;
    for (int i = 0; i < desc_count; i++)
      if (d_state[i] == 1 || d_state[i] == 2)
        d_state[i] = 4;
    outstanding = 0;
    table_cache_valid = '0;
    clear_scoreboard_tallies();
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    core_released = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic wait_clear_done();
    int waited;
    waited = 0;
    while (core_quiet) begin
      @(negedge clk);
      waited++;
      if (waited > 700)
        fail("in_ready did not rise after the table clear");
    end
  endtask

  `include "tb_program.svh"
  `include "tb_runs.svh"
  `include "tb_table_rerun.svh"
  `include "mutant_cases.svh"
  `include "tb_refill.svh"
  `include "tb_calendar.svh"
`ifdef LENDING_RULE
  `include "eco_runs.svh"
`endif

  // Clock generators
  initial begin
    #0.1;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge clk)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 12.121;
    for (int f = 0; f < 512; f++)
      for (int s = 0; s < 4; s++) begin
        next_seq[f][s] = 0;
        last_out_seq[f][s] = -1;
      end
    for (int g = 0; g < 64; g++) begin
      group_ref[g] = NO_REF;
      group_size[g] = 0;
    end
    clear_scoreboard_tallies();
    $display("test %s, clk period %0.3f ns", test_name, clk_period_ns);

    case (test_name)
      "smoke": watchdog_cycles = 60000;
      "policer": watchdog_cycles = 40000;
      "lending": watchdog_cycles = 60000;
      "shaper": watchdog_cycles = 240000;
      "workload": watchdog_cycles = 90000;
      "reset_core": watchdog_cycles = 40000;
      "reset_cfg": watchdog_cycles = 40000;
      "idle_wrap": watchdog_cycles = 160000;
      "policer_state": watchdog_cycles = 40000;
      "time_wrap": watchdog_cycles = 280000;
      "calendar": watchdog_cycles = 40000;
      "calendar_rate": watchdog_cycles = 160000;
`ifdef LENDING_RULE
      "eco_smoke", "eco_lending", "eco_reset": watchdog_cycles = 60000;
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Both resets, asserted with an edge so that every flop sees them
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_quiet = 1'b1;
    wait_cycles(4);
    checking = 1'b1;
    wait_cycles(6);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    release_core_reset();
    wait_clear_done();

    case (test_name)
      "smoke": run_program("tests/cases/smoke.hex");
      "policer": run_program("tests/cases/policer.hex");
      "lending": run_program("tests/cases/lending.hex");
      // The calendar cases run in the shaper run as well, because the
      // lending revision adds two runs to these and may have twelve
      "shaper": begin
        run_program("tests/cases/shaper.hex");
        drain(20000);
        run_calendar();
        run_calendar_rate();
      end
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "idle_wrap": run_program("tests/cases/idle_wrap.hex");
      "policer_state": begin
        run_policer_state();
        run_refill_gap();
      end
      "time_wrap": run_time_wrap();
      "calendar": run_calendar();
      "calendar_rate": run_calendar_rate();
`ifdef LENDING_RULE
      "eco_smoke", "eco_lending", "eco_reset": run_eco(test_name);
`endif
      default: ;
    endcase

    drain(20000);
    if (core_quiet)
      fail("run ended in reset");
    $display("%0d descriptors in %0d clk cycles", desc_count, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
