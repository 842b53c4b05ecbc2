// Table writes that meet a core reset

localparam logic [127:0] RERUN_PROFILE = {16'h1234, 16'h0FFF, 2'b00, 1'b0, 1'b1, 2'b10, 2'b01,
                                          24'h0, 8'h5A, 24'h0, 8'hA0, 24'h0};
localparam logic [127:0] PROFILE_FIELDS = 128'hFFFF_FFFF_3F00_0000_FF00_0000_FF00_0000;
localparam int RERUN_FLOW = 200;

function automatic logic [127:0] rerun_word(input int table_number);
  case (table_number)
    0: return RERUN_PROFILE;
    1: return {96'd0, 32'hA5C3_1234};
    default: return {96'd0, 32'hA000_0000};
  endcase
endfunction

// A TBL_CMD write, with rst_n falling fall_cycles clk cycles after reg_req
// rises and held low for low_cycles
task automatic command_across_reset(input logic [31:0] command, input int fall_cycles,
                                    input int low_cycles);
  fork
    reg_write(REG_TBL_CMD, command);
    begin
      @(posedge reg_req);
      repeat (fall_cycles) @(posedge clk);
      assert_core_reset();
      wait_cycles(low_cycles - 1);
      release_core_reset();
    end
  join
  wait_clear_done();
endtask

task automatic run_table_rerun();
  logic [127:0] value;
  logic [127:0] written;
  int fall_cycles;
  int low_cycles;
  int flow;

  for (int i = 0; i < 18; i++) begin
    int table_number;
    table_number = i % 3;
    fall_cycles = 4 * (i / 3);
    low_cycles = 1 + i % 4;
    flow = RERUN_FLOW + i;
    $display("reset_core: table %0d write, rst_n low %0d cycles from %0d after reg_req",
             table_number, low_cycles, fall_cycles);
    written = rerun_word(table_number);
    for (int w = 0; w < ((table_number == 0) ? 4 : 1); w++)
      reg_write(REG_TBL_DATA0 + 12'(w), written[32 * w +: 32]);
    command_across_reset(32'h8000 | 32'(table_number) << 12 | 32'(flow), fall_cycles,
                         low_cycles);

    reg_write(REG_TBL_CMD, 32'(table_number) << 12 | 32'(flow));
    for (int w = 0; w < 4; w++)
      reg_read(REG_TBL_DATA0 + 12'(w), value[32 * w +: 32]);
    case (table_number)
      0: begin
        if ((value & PROFILE_FIELDS) != 128'd0 && (value & PROFILE_FIELDS) != written)
          fail($sformatf("policer profile %h of flow %0d after a write met a core reset",
                         value & PROFILE_FIELDS, flow));
      end
      1: begin
        if (value != 128'd0 && value != written)
          fail($sformatf("rate word %h of flow %0d after a write met a core reset",
                         value[31:0], flow));
      end
      default: begin
        if (value[31:18] != 14'h3800 && value[31:18] != 14'h2800)
          fail($sformatf("queue record %h of flow %0d (LIMIT %0d) after a write met a core reset",
                         value[31:0], flow, value[31:29]));
      end
    endcase
  end

  // A held read still loads the cleared record
  $display("reset_core: table 2 read across a core reset");
  reg_write(REG_TBL_DATA0, 32'hA000_0000);
  command_across_reset(32'h2000 | 32'(RERUN_FLOW), 8, 2);
  reg_check(REG_TBL_DATA0, 32'hE000_0000, 32'hFFFC_0000);

  // Writes after the clear still take the staged data
  for (int table_number = 0; table_number < 3; table_number++) begin
    written = rerun_word(table_number);
    table_write(table_number, RERUN_FLOW, written);
    table_read(table_number, RERUN_FLOW, value);
    if (table_number == 2)
      value = value & {96'd0, 32'hE000_0000};
    else if (table_number == 0)
      value = value & PROFILE_FIELDS;
    if (value != written)
      fail($sformatf("table %0d word %h of flow %0d, written %h", table_number, value,
                     RERUN_FLOW, written));
  end
endtask
