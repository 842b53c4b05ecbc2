// Register side of the handshake crossing, on cfg_clk. A core request is
// started only when the core is seen idle, loads the holding registers and
// raises core_req at one edge, and ends when the synchronized acknowledge
// arrives: core_req falls and reg_ack rises together, and reg_ack then waits
// for the master to drop reg_req. The ID register is answered here.
module tm_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        core_req,
  output logic        core_we,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] IdValue = 32'h4F54_4D01;

  logic ack_seen;
  logic busy_seen;
  logic new_request;
  logic start_id;
  logic start_core;
  logic finish;

  // Crossing levels from the core
  tm_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // Resets to busy, so that after a reset nothing starts before the core
  // has been seen idle
  tm_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_busy),
    .q     (busy_seen)
  );

  // Request decode
  assign new_request = reg_req && !reg_ack && !core_req;
  assign start_id = new_request && (reg_addr == 12'h000);
  assign start_core = new_request && (reg_addr != 12'h000) && !busy_seen && !ack_seen;
  assign finish = core_req && ack_seen;

  // Holding registers, read by the core after it has seen core_req
  always_ff @(posedge cfg_clk) begin
    if (start_core) begin
      core_we <= reg_we;
      core_addr <= reg_addr;
      core_wdata <= reg_wdata;
    end
  end

  // Handshake state
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      core_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start_core) begin
        core_req <= 1'b1;
      end else if (finish) begin
        core_req <= 1'b0;
      end

      if (start_id || finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end

      if (start_id) begin
        reg_rdata <= IdValue;
      end else if (finish) begin
        reg_rdata <= core_rdata;
      end
    end
  end

endmodule
