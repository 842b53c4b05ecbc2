// Release side of the shaper: takes due flows, drives the output and the next head's departure request
module tm_release (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_end,
  input  logic        clear_active,

  // Departure queue
  input  logic        due_valid,
  input  logic [8:0]  due_flow,
  input  logic [22:0] due_time,
  output logic        due_pop,
  input  logic [3:0]  join_count,

  // Release request to the queue manager
  output logic        rel_valid,
  output logic [8:0]  rel_flow,

  // Release result from the queue manager
  input  logic        res_valid,
  input  logic [8:0]  res_flow,
  input  logic [47:0] res_desc,
  input  logic        res_next,
  input  logic [13:0] res_length,
  input  logic [9:0]  res_count,

  // Output
  output logic        out_valid,
  output logic [47:0] out_desc,

  // Departure request for the next head
  output logic        req_valid,
  output logic [8:0]  req_flow,
  output logic [13:0] req_length,
  output logic [9:0]  req_count,
  output logic [22:0] req_time
);

  // A release waits while the join queue is filling, so that the joins
  // already on their way always find room.
  assign due_pop = !slot_end && due_valid && join_count < 4'd5 && !clear_active;

  logic [22:0] rel_time;
  logic [22:0] time_read;
  logic [22:0] time_merged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else if (!slot_end) begin
      rel_valid <= due_pop;
    end
  end

  // Departure time follows its release two slots down the pipeline
  always_ff @(posedge clk) begin
    if (!slot_end) begin
      rel_flow <= due_flow;
      rel_time <= due_time;
      time_read <= rel_time;
      time_merged <= time_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      out_valid <= slot_end && res_valid;
      req_valid <= slot_end && res_valid && res_next;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      out_desc <= res_desc;
      req_flow <= res_flow;
      req_length <= res_length;
      req_count <= res_count;
      req_time <= time_merged;
    end
  end

endmodule
