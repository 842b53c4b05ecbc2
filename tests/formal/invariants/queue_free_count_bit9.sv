  // The calendar releases a flow only while its queue holds a descriptor,
  // and one flow at most once in seven slots. A release is therefore
  // requested only while the queues hold more descriptors than there are
  // releases in flight, which we assume. The count of descriptors held is
  // taken from the queue manager's own accepts and releases.
  logic        core_reset;
  logic        slot_end;
  logic [11:0] held_count = 12'd0;
  logic [11:0] held;
  logic [11:0] current;
  logic [11:0] free;
  logic [11:0] in_flight;

  assign core_reset = !gold_u_rst_sync_stage2;
  assign slot_end = gold_u_timebase_now[0];
  assign held = core_reset ? 12'd0 : held_count;
  assign free = {2'd0, gold_u_queue_free_count};

  // held at the end of each slot, from the decisions of its first cycle
  always @(posedge clk)
    if (core_reset)
      held_count <= 12'd0;
    else if (slot_end)
      held_count <= held + gold_u_queue_e2_accept - gold_u_queue_rb_valid;

  // A release frees its entry at the end of the first cycle of its slot. In
  // that cycle rb and rel hold the releases still to free one, in the second
  // cycle ra and rel.
  assign current = slot_end ? held + gold_u_queue_e2_accept - gold_u_queue_rb_valid : held;
  assign in_flight = slot_end ? gold_u_queue_ra_valid + gold_rel_valid : gold_u_queue_rb_valid + gold_rel_valid;

  // release requests
  always @* assume (slot_end || !release_valid || current >= in_flight + 12'd1);

  // free entries and releases in flight
  always @* begin
    assert (current + free == 12'd512);
    assert (current <= 12'd512);
    assert (current >= in_flight);
  end
