// Directed cases from tests/cases, one 192-bit word a step

localparam logic [7:0] OP_END = 8'h00;
localparam logic [7:0] OP_REGW = 8'h01;
localparam logic [7:0] OP_REGR = 8'h02;
localparam logic [7:0] OP_RANGE = 8'h03;
localparam logic [7:0] OP_SEND = 8'h04;
localparam logic [7:0] OP_WAIT = 8'h05;
localparam logic [7:0] OP_MARK = 8'h06;
localparam logic [7:0] OP_SYNC = 8'h07;
localparam logic [7:0] OP_DRAIN = 8'h08;
localparam logic [7:0] OP_SEQ = 8'h09;
localparam logic [7:0] OP_SEQCHK = 8'h0A;
localparam logic [7:0] OP_CNTCHK = 8'h0B;
localparam logic [7:0] OP_FREECHK = 8'h0C;
localparam logic [7:0] OP_WINDOW = 8'h0D;
localparam logic [7:0] OP_SHARECHK = 8'h0E;
localparam logic [7:0] OP_NOTE = 8'h0F;
localparam logic [7:0] OP_SAVE = 8'h10;
localparam logic [7:0] OP_SENDN = 8'h12;
localparam logic [7:0] OP_DELTA = 8'h14;
localparam logic [7:0] OP_SYNCNOW = 8'h15;
localparam logic [7:0] OP_FIELD = 8'h16;

logic [191:0] program_words [PROG_WORDS];
int unsigned mark_cycle = 0;
logic [31:0] saved_value = '0;

// One descriptor with its expectations, as the case word gives them
function automatic int send_from_word(input logic [191:0] word, input int at,
                                      input bit timing);
  int index;
  int group;
  logic [15:0] c;
  logic [31:0] d;
  logic [31:0] e;
  logic [31:0] f;
  c = word[111:96];
  d = word[95:64];
  e = word[63:32];
  f = word[31:0];
  index = new_desc(word[159:112], int'(c[15:14]), at);
  expect_fate(index, c[13:9], c[8], c[7:6]);
  if (!timing)
    return index;
  d_exact[index] = d[30];
  d_drop_latency[index] = d[29];
  d_offset[index] = int'(signed'(d[23:0]));
  d_tol_low[index] = int'(e[15:0]);
  d_tol_high[index] = int'(e[31:16]);
  d_min_latency[index] = int'(f[15:0]);
  d_max_latency[index] = int'(f[31:16]);
  group = int'(c[5:0]);
  if (group != 0) begin
    if (d[31]) begin
      group_ref[group] = index;
      group_size[group] = 0;
    end
    d_ref[index] = group_ref[group];
    d_group[index] = byte'(group);
    d_group_pos[index] = group_size[group];
    group_size[group]++;
  end
  return index;
endfunction

task automatic check_sequences(input int group);
  bit matched;
  string seen;
  matched = 1'b0;
  seen = "";
  if (group_size[group] > 40)
    fail($sformatf("group %0d has more than 40 descriptors", group));
  for (int i = 0; i < group_size[group]; i++)
    seen = {seen, $sformatf("%0d", group_colors[group][i])};
  for (int k = 0; k < cand_count; k++) begin
    bit same;
    if (cand_group[k] != group || cand_length[k] != group_size[group])
      continue;
    same = 1'b1;
    for (int i = 0; i < cand_length[k]; i++)
      if (cand_bits[k][2 * i +: 2] != group_colors[group][i])
        same = 1'b0;
    if (same)
      matched = 1'b1;
  end
  if (!matched)
    fail($sformatf("group %0d colors %s match no allowed sequence", group, seen));
endtask

task automatic run_program(input string path);
  int handle;
  int pc;
  logic [191:0] word;
  logic [7:0] op;
  logic [31:0] value;

  handle = $fopen(path, "r");
  if (handle == 0)
    fail($sformatf("cannot open %s", path));
  $fclose(handle);
  for (int i = 0; i < PROG_WORDS; i++)
    program_words[i] = '0;
  $readmemh(path, program_words);
  if (program_words[0][191:184] == OP_END)
    fail($sformatf("%s holds no steps", path));

  pc = 0;
  forever begin
    word = program_words[pc];
    op = word[191:184];
    pc++;
    case (op)
      OP_END: break;
      OP_REGW: reg_write(word[107:96], word[95:64]);
      OP_REGR: reg_check(word[107:96], word[95:64], word[63:32]);
      OP_RANGE: begin
        reg_read(word[107:96], value);
        $display("register %h reads %0d at clk cycle %0d", word[107:96], $signed(value), cycle);
        if ($signed(value) < $signed(word[95:64]) || $signed(value) > $signed(word[63:32]))
          fail($sformatf("register %h reads %0d, expected %0d to %0d", word[107:96],
                         $signed(value), $signed(word[95:64]), $signed(word[63:32])));
      end
      OP_SEND: void'(send_from_word(word, int'(mark_cycle) + int'(word[183:160]), 1'b1));
      OP_SENDN: begin
        for (int k = 0; k < int'(word[95:80]); k++)
          void'(send_from_word(word, int'(mark_cycle) + int'(word[183:160]) +
                               k * int'(word[79:64]), 1'b0));
      end
      OP_WAIT: wait_cycles(int'(word[95:64]));
      OP_MARK: mark_cycle = cycle;
      OP_SYNC: begin
        while (cycle < mark_cycle + word[95:64])
          @(negedge clk);
      end
      OP_DRAIN: drain(int'(word[95:64]));
      OP_SEQ: begin
        if (cand_count >= 512)
          fail("too many color sequences");
        cand_bits[cand_count] = {word[95:64], word[159:112]};
        cand_group[cand_count] = int'(word[101:96]);
        cand_length[cand_count] = int'(word[39:32]);
        cand_count++;
      end
      OP_SEQCHK: check_sequences(int'(word[101:96]));
      OP_CNTCHK: check_counters();
      OP_FREECHK: check_free();
      OP_WINDOW: begin
        window_low = mark_cycle + word[95:64];
        window_high = mark_cycle + word[63:32];
      end
      OP_SHARECHK: begin
        int flow;
        int difference;
        flow = int'(word[104:96]);
        difference = int'(green_bytes[flow]) - int'(word[95:64]);
        $display("flow %0d green bytes %0d, model %0d", flow, green_bytes[flow], word[95:64]);
        if (difference > int'(word[63:32]) || -difference > int'(word[63:32]))
          fail($sformatf("flow %0d passed %0d green bytes, model %0d +- %0d", flow,
                         green_bytes[flow], word[95:64], word[63:32]));
      end
      OP_NOTE: $display("%s step %0d at clk cycle %0d", test_name, word[95:64], cycle);
      OP_SAVE: reg_read(word[107:96], saved_value);
      OP_DELTA: begin
        int change;
        reg_read(word[107:96], value);
        change = int'(value) - int'(saved_value);
        $display("register %h moved by %0d", word[107:96], change);
        if (change < int'(word[95:64]) || change > int'(word[63:32]))
          fail($sformatf("register %h moved by %0d, expected %0d to %0d", word[107:96], change,
                         int'(word[95:64]), int'(word[63:32])));
      end
      OP_SYNCNOW: begin
        if (core_now() > int'(word[95:64]))
          fail($sformatf("core time %0d already past the planned %0d", core_now(),
                         word[95:64]));
        while (core_now() < int'(word[95:64]))
          @(negedge clk);
        mark_cycle = cycle;
      end
      OP_FIELD: begin
        logic [31:0] field;
        int high;
        int low;
        high = int'(word[15:8]);
        low = int'(word[7:0]);
        reg_read(word[107:96], value);
        field = (value >> low) & ((33'd1 << (high - low + 1)) - 33'd1);
        $display("register %h bits %0d:%0d read %0d at core time %0d", word[107:96], high, low,
                 field, core_now());
        if (field < word[95:64] || field > word[63:32])
          fail($sformatf("register %h bits %0d:%0d read %0d, expected %0d to %0d", word[107:96],
                         high, low, field, word[95:64], word[63:32]));
      end
      default: fail($sformatf("bad case word %h at %0d", word, pc - 1));
    endcase
  end
endtask
