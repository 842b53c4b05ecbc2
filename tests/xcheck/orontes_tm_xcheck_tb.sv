// Four-state check: no control output is unknown once reset has acted
`timescale 1ns/1ps

module orontes_tm_xcheck_tb;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [3:0] in_valid = 4'd0;
  logic [191:0] in_desc = 192'd0;
  logic [3:0] in_ready;
  logic out_valid;
  logic [47:0] out_desc;
  logic drop_valid;
  logic [47:0] drop_desc;
  logic [1:0] drop_reason;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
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

  always #6.0605 clk = ~clk;

  initial begin
    #3.7;
    forever #20 cfg_clk = ~cfg_clk;
  end

  bit checking = 1'b0;
  int released = 0;
  int dropped = 0;

  always @(negedge clk)
    if (checking) begin
      // A reduction XOR is unknown exactly when some bit is X or Z
      if ((^{in_ready, out_valid, drop_valid}) === 1'bx)
        fail_run($sformatf("in_ready %b out_valid %b drop_valid %b", in_ready, out_valid,
                           drop_valid));
      if (out_valid)
        released++;
      if (drop_valid)
        dropped++;
    end

  always @(negedge cfg_clk)
    if (checking && (reg_ack === 1'bx || reg_ack === 1'bz))
      fail_run($sformatf("reg_ack %b", reg_ack));

  task automatic fail_run(input string message);
    $display("XCHECK FAIL %s at %0t", message, $time);
    $finish;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 2000)
        fail_run($sformatf("no reg_ack for %h", address));
    end
    if ((^reg_rdata) === 1'bx)
      fail_run($sformatf("reg_rdata %h for %h", reg_rdata, address));
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge cfg_clk);
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (6) @(negedge clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (540) @(negedge clk);
    if (in_ready !== 4'hF)
      fail_run($sformatf("in_ready %b after the table clear", in_ready));

    // Flow 1 enabled at full committed rate, flow 2 left disabled
    reg_access(1'b0, 12'h000, 32'd0);
    reg_access(1'b0, 12'h004, 32'd0);
    reg_access(1'b1, 12'h020, 32'hFF00_0000);
    reg_access(1'b1, 12'h021, 32'hFF00_0000);
    reg_access(1'b1, 12'h022, 32'h2F00_0000);
    reg_access(1'b1, 12'h023, 32'h0000_FFFF);
    reg_access(1'b1, 12'h024, 32'h0000_8001);
    repeat (300) @(negedge clk);

    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      in_valid = 4'b0011;
      in_desc[47:0] = {2'd0, 2'd1, 21'(i), 14'd64, 9'd1};
      in_desc[95:48] = {2'd1, 2'd2, 21'(i + 100), 14'd100, 9'd2};
      @(negedge clk);
      in_valid = 4'b0000;
      repeat (4) @(negedge clk);
    end
    repeat (400) @(negedge clk);
    reg_access(1'b0, 12'h034, 32'd0);

    // Register-side reset alone, then core reset alone
    cfg_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    cfg_rst_n = 1'b1;
    reg_access(1'b0, 12'h000, 32'd0);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (560) @(negedge clk);
    reg_access(1'b0, 12'h004, 32'd0);

    if (released != 16 || dropped != 16)
      fail_run($sformatf("%0d released and %0d dropped, expected 16 each", released, dropped));
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #2_000_000;
    fail_run("watchdog");
  end

endmodule
