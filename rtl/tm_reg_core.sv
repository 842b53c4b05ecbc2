// Core side of the register crossing and the register map, on clk. A request
// is captured from the register side's holding registers at the synchronized
// rising edge of core_req, once the table clear is done, and decoded in the
// next cycle. The acknowledge follows at once, or after the unit's done pulse
// for a table access. core_busy covers the whole exchange, from capture until
// request and acknowledge are both low again.
module tm_reg_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         clear_done,
  input  logic         core_req,
  input  logic         core_we,
  input  logic [11:0]  core_addr,
  input  logic [31:0]  core_wdata,
  output logic         core_ack,
  output logic         core_busy,
  output logic [31:0]  core_rdata,
  output logic [2:0]   cal_shift,
  output logic [15:0]  bank_rate,
  output logic [23:0]  bank_cap,
  output logic [95:0]  class_thr,
  input  logic         cal_empty,
  input  logic [9:0]   free_count,
  input  logic [23:0]  bank_bytes,
  output logic         tbl_req,
  output logic         tbl_write,
  output logic [2:0]   tbl_table,
  output logic [8:0]   tbl_index,
  output logic [127:0] tbl_wdata,
  input  logic         pol_tbl_done,
  input  logic [127:0] pol_tbl_rdata,
  input  logic         shp_tbl_done,
  input  logic [31:0]  shp_tbl_rdata,
  input  logic         ev_accepted,
  input  logic         ev_green,
  input  logic         ev_yellow,
  input  logic         ev_red,
  input  logic         ev_released,
  input  logic         ev_drop_full,
  input  logic         ev_drop_limit,
  input  logic         ev_drop_off
);

  localparam logic [11:0] AddrStatus    = 12'h004;
  localparam logic [11:0] AddrCalShift  = 12'h008;
  localparam logic [11:0] AddrBankRate  = 12'h009;
  localparam logic [11:0] AddrBankCap   = 12'h00A;
  localparam logic [11:0] AddrBank      = 12'h00B;
  localparam logic [11:0] AddrClassThr  = 12'h010;
  localparam logic [11:0] AddrTableData = 12'h020;
  localparam logic [11:0] AddrTableCmd  = 12'h024;
  localparam logic [11:0] AddrCounter   = 12'h030;

  logic        req_seen;
  logic        capture;
  logic        decode;
  logic        write;
  logic        command_write;
  logic        unit_table;
  logic        held_by_reset;
  logic        local_done;
  logic        table_wait;
  logic        table_done;
  logic        table_read_done;
  logic        capture_clk;
  logic        rdata_clk;

  logic        request_we;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] read_value;
  logic [127:0] table_rdata;

  logic [23:0] class_thr_reg [4];
  logic [31:0] table_data [4];
  logic [31:0] counters [8];
  logic [7:0]  events;

  // Request level from the register side
  tm_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_req),
    .q     (req_seen)
  );

  assign capture = req_seen && !core_busy && clear_done;

  // Capture registers, loaded straight from the holding registers
  tm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_we <= core_we;
    request_addr <= core_addr;
    request_wdata <= core_wdata;
  end

  // Handshake state
  assign write = decode && request_we;
  assign command_write = write && (request_addr == AddrTableCmd);
  assign unit_table = request_wdata[14:12] <= 3'd4;
  assign table_done = table_wait && (pol_tbl_done || shp_tbl_done || local_done);
  assign table_read_done = table_done && !tbl_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      held_by_reset <= 1'b1;
      decode <= 1'b0;
      table_wait <= 1'b0;
      tbl_req <= 1'b0;
      local_done <= 1'b0;
    end else begin
      decode <= capture;
      tbl_req <= command_write && unit_table;
      local_done <= command_write && !unit_table;

      // Marks a request captured in the first cycle after the clear, which
      // has waited through the reset
      if (clear_done && !capture) begin
        held_by_reset <= 1'b0;
      end

      if (command_write) begin
        table_wait <= 1'b1;
      end else if (table_done) begin
        table_wait <= 1'b0;
      end

      if ((decode && !command_write) || table_done) begin
        core_ack <= 1'b1;
      end else if (!req_seen) begin
        core_ack <= 1'b0;
      end

      if (capture) begin
        core_busy <= 1'b1;
      end else if (core_ack && !req_seen) begin
        core_busy <= 1'b0;
      end
    end
  end

  // Read mux
  always_comb begin
    read_value = '0;
    case (request_addr)
      AddrStatus:            read_value = {6'd0, free_count, 14'd0, cal_empty, clear_done};
      AddrCalShift:          read_value = {29'd0, cal_shift};
      AddrBankRate:          read_value = {16'd0, bank_rate};
      AddrBankCap:           read_value = {8'd0, bank_cap};
      AddrBank:              read_value = {{8{bank_bytes[23]}}, bank_bytes};
      AddrClassThr:          read_value = {8'd0, class_thr_reg[0]};
      AddrClassThr + 12'd1:  read_value = {8'd0, class_thr_reg[1]};
      AddrClassThr + 12'd2:  read_value = {8'd0, class_thr_reg[2]};
      AddrClassThr + 12'd3:  read_value = {8'd0, class_thr_reg[3]};
      AddrTableData:         read_value = table_data[0];
      AddrTableData + 12'd1: read_value = table_data[1];
      AddrTableData + 12'd2: read_value = table_data[2];
      AddrTableData + 12'd3: read_value = table_data[3];
      AddrTableCmd:          read_value = {16'd0, tbl_write, tbl_table, 3'd0, tbl_index};
      default: begin
        if (request_addr[11:3] == AddrCounter[11:3]) begin
          read_value = counters[request_addr[2:0]];
        end
      end
    endcase
  end

  tm_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (decode),
    .test_enable (test_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= request_we ? '0 : read_value;
  end

  // Calendar slot width, changed only while the calendars are empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_shift <= 3'd2;
    end else if (write && (request_addr == AddrCalShift) && cal_empty) begin
      cal_shift <= request_wdata[2:0];
    end
  end

  // Bank configuration
  logic bank_rate_clk;
  logic bank_cap_clk;

  tm_clock_gate u_bank_rate_gate (
    .clk         (clk),
    .enable      (write && (request_addr == AddrBankRate)),
    .test_enable (test_en),
    .gated_clk   (bank_rate_clk)
  );

  always_ff @(posedge bank_rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rate <= '0;
    end else begin
      bank_rate <= request_wdata[15:0];
    end
  end

  tm_clock_gate u_bank_cap_gate (
    .clk         (clk),
    .enable      (write && (request_addr == AddrBankCap)),
    .test_enable (test_en),
    .gated_clk   (bank_cap_clk)
  );

  always_ff @(posedge bank_cap_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_cap <= '0;
    end else begin
      bank_cap <= request_wdata[23:0];
    end
  end

  // Class thresholds
  for (genvar class_id = 0; class_id < 4; class_id++) begin : gen_class
    logic        threshold_clk;
    logic [23:0] threshold;

    tm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (request_addr == AddrClassThr + 12'(class_id))),
      .test_enable (test_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk or negedge rst_n) begin
      if (!rst_n) begin
        threshold <= '0;
      end else begin
        threshold <= request_wdata[23:0];
      end
    end

    assign class_thr_reg[class_id] = threshold;
    assign class_thr[24*class_id +: 24] = threshold;
  end

  // Table command. A table write held by a core reset runs as a read,
  // because the reset has cleared the TBL_DATA words that it would write.
  logic command_clk;

  tm_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_write),
    .test_enable (test_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_write <= 1'b0;
      tbl_table <= '0;
      tbl_index <= '0;
    end else begin
      tbl_write <= request_wdata[15] && !held_by_reset;
      tbl_table <= request_wdata[14:12];
      tbl_index <= request_wdata[8:0];
    end
  end

  // Table data, written by the register port or by a table read
  always_comb begin
    case (tbl_table)
      3'd0:                   table_rdata = pol_tbl_rdata;
      3'd1, 3'd2, 3'd3, 3'd4: table_rdata = {96'd0, shp_tbl_rdata};
      default:                table_rdata = '0;
    endcase
  end

  for (genvar word = 0; word < 4; word++) begin : gen_table_data
    logic        data_write;
    logic        data_clk;
    logic [31:0] data;

    assign data_write = write && (request_addr == AddrTableData + 12'(word));

    tm_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_write || table_read_done),
      .test_enable (test_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else if (table_read_done) begin
        data <= table_rdata[32*word +: 32];
      end else begin
        data <= request_wdata;
      end
    end

    assign table_data[word] = data;
    assign tbl_wdata[32*word +: 32] = data;
  end

  // Event counters
  assign events = {ev_drop_off, ev_drop_limit, ev_drop_full, ev_released,
                   ev_red, ev_yellow, ev_green, ev_accepted};

  for (genvar counter = 0; counter < 8; counter++) begin : gen_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counters[counter] <= '0;
      end else if (events[counter]) begin
        counters[counter] <= counters[counter] + 32'd1;
      end
    end
  end

endmodule
