// Policer state runs and the release spacing check

localparam logic [15:0] RATE_FULL = 16'hFFFF;

function automatic logic [127:0] policer_word(input int committed_burst, input int excess_burst,
                                              input logic [15:0] committed_rate,
                                              input logic [15:0] excess_rate, input bit aware,
                                              input bit enable);
  logic [127:0] word;
  word = '0;
  word[31:24] = committed_burst[7:0];
  word[89:88] = committed_burst[9:8];
  word[63:56] = excess_burst[7:0];
  word[91:90] = excess_burst[9:8];
  word[92] = aware;
  word[93] = enable;
  word[111:96] = committed_rate;
  word[127:112] = excess_rate;
  return word;
endfunction

// A flow leaves out_desc at most once in seven slots
int last_release [512];

initial
  for (int f = 0; f < 512; f++)
    last_release[f] = -1000;

always @(negedge clk) begin
  if (checking && !core_quiet && out_valid) begin
    int flow;
    flow = int'(out_desc[8:0]);
    if (int'(cycle) - last_release[flow] < 14)
      fail($sformatf("flow %0d released %0d cycles after its previous release", flow,
                     int'(cycle) - last_release[flow]));
    last_release[flow] = int'(cycle);
  end
end

// Fills both buckets: a zero-length descriptor at full rate, then the test profile
task automatic prime_flow(input int flow, input int stream, input logic [127:0] profile);
  logic [127:0] priming;
  int index;
  priming = profile;
  priming[111:96] = RATE_FULL;
  priming[127:112] = 16'd0;
  priming[93] = 1'b1;
  table_write(0, flow, priming);
  index = new_desc(make_desc(flow, 0, 0, 0), stream, 0);
  expect_fate(index, FATE_RELEASE, 1'b1, 2'd0);
  drain(2000);
  table_write(0, flow, profile);
endtask

// A backlog on one stream reaches the merge once a slot, so every arrival
// after the first refills exactly two cycles at a committed rate of X >= 14.
// The first descriptor empties the full committed bucket, and the excess
// bucket holds nothing, so a descriptor is green or red by the refill alone.
task automatic refill_burst(input int flow, input int stream, input logic [15:0] rate,
                            input int burst_bytes, input int lengths[$]);
  int exponent;
  int slot_refill;
  int committed;
  int index;
  bit green;

  exponent = int'(rate[15:12]);
  slot_refill = (2 * int'(rate[11:0])) << (exponent - 14);
  committed = 0;
  index = new_desc(make_desc(flow, burst_bytes, 0, 0), stream, 0);
  expect_fate(index, FATE_RELEASE, 1'b1, 2'd0);
  foreach (lengths[i]) begin
    committed += slot_refill;
    green = committed >= 256 * lengths[i];
    if (green)
      committed -= 256 * lengths[i];
    index = new_desc(make_desc(flow, lengths[i], 0, 0), stream, 0);
    if (green)
      expect_fate(index, FATE_RELEASE, 1'b1, 2'd0);
    else
      expect_fate(index, 5'b00010, 1'b1, 2'd2);
  end
  drain(4000);
endtask

// Lengths that leave the committed bucket below one byte after every arrival
function automatic void tight_lengths(input logic [15:0] rate, input int count,
                                      ref int lengths[$]);
  int slot_refill;
  int committed;
  slot_refill = (2 * int'(rate[11:0])) << (int'(rate[15:12]) - 14);
  committed = 0;
  lengths = {};
  for (int i = 0; i < count; i++) begin
    committed += slot_refill;
    lengths.push_back(committed / 256);
    committed = committed % 256;
  end
endfunction

task automatic run_policer_state();
  logic [127:0] profile;
  logic [127:0] stored_word;
  logic [127:0] final_word;
  logic [15:0] rate;
  int lengths[$];
  int index;

  // Committed refill of 1/8 byte a slot (X = 15), eight slots to a byte
  $display("policer_state: refill of 1/8 byte a slot");
  rate = {4'd15, 12'd8};
  profile = policer_word(1, 0, rate, 16'd0, 1'b0, 1'b1);
  prime_flow(40, 0, profile);
  lengths = {};
  for (int i = 0; i < 20; i++)
    lengths.push_back(1);
  refill_burst(40, 0, rate, 64, lengths);

  // X = 14, a mantissa with many bits set, lengths at the edge of each refill
  $display("policer_state: lengths at the edge of each refill");
  rate = {4'd14, 12'h5AD};
  profile = policer_word(1, 0, rate, 16'd0, 1'b0, 1'b1);
  prime_flow(41, 1, profile);
  tight_lengths(rate, 24, lengths);
  refill_burst(41, 1, rate, 64, lengths);

  // A disabled flow's descriptors leave its state, T0 included, as it was
  $display("policer_state: disabled flow, back-to-back arrivals");
  profile = policer_word(2, 3, {4'd15, 12'd100}, {4'd15, 12'd50}, 1'b0, 1'b1);
  prime_flow(44, 2, profile);
  wait_cycles(300);
  profile[93] = 1'b0;
  table_write(0, 44, profile);
  wait_cycles(50);
  table_read(0, 44, stored_word);
  for (int i = 0; i < 8; i++) begin
    index = new_desc(make_desc(44, 100 + i, 2, i % 4), 2, 0);
    expect_fate(index, 5'b10000, 1'b1, 2'(i % 4));
  end
  drain(2000);
  wait_cycles(50);
  table_read(0, 44, final_word);
  if (final_word !== stored_word)
    fail($sformatf("disabled flow 44 reads %h after its descriptors, %h before", final_word,
                   stored_word));

  check_counters();
  check_free();
endtask

// Elapsed time across a multiple of 2^18 cycles, read from the stored T0.
// At 2^-12 bytes a cycle the 6000 cycles between the two descriptors refill
// less than two bytes, and 2^18 cycles would refill the whole bucket.
localparam int WRAP_FLOW = 45;

task automatic run_time_wrap();
  logic [127:0] profile;
  int index;

  profile = policer_word(1, 0, {4'd10, 12'd1}, 16'd0, 1'b0, 1'b1);
  prime_flow(WRAP_FLOW, 3, profile);

  while (core_now() < 32'h4_0000 - 3000)
    @(negedge clk);
  $display("time_wrap: bucket emptied at core time %0d", core_now());
  index = new_desc(make_desc(WRAP_FLOW, 64, 3, 0), 3, 0);
  expect_fate(index, FATE_RELEASE, 1'b1, 2'd0);

  while (core_now() < 32'h4_0000 + 3000)
    @(negedge clk);
  $display("time_wrap: two bytes asked at core time %0d", core_now());
  index = new_desc(make_desc(WRAP_FLOW, 2, 3, 0), 3, 0);
  expect_fate(index, 5'b00010, 1'b1, 2'd2);
  drain(2000);

  check_counters();
  check_free();
endtask
