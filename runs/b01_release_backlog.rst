Bench measurement B1: release slots while a full load builds a backlog
======================================================================

What it measures: how many slots go without a release at ``CAL_SHIFT`` 5,
6 and 7 when a full load starts on an empty calendar, and the release rate
before and after the backlog has built up. It is a measurement, not one of
the bench's tests: the task below was added to the bench of commit aa23d33
(the RTL and bench as on main since), built and run outside the repository's
test list, and is kept here so that the figures can be made again. The
specification's shaper section (Release rate) and the interface
(Throughput and latency) quote it.

Load
----

* ``CAL_SHIFT`` written while the calendar is empty, before the load.
* 96 flows, each opened with the bench's open profile (enabled,
  color-blind, green: CIR 0xFFFF, CBS 1023) and LIMIT 7: 32 flows with a
  rate word of one 64-byte frame in 16 cycles (Mc = Mm), 64 with one in 40.
* From the load's first cycle all four streams offer a 64-byte descriptor
  of these flows in every cycle. A fast flow is chosen twice as often as a
  slow one in all, four times as often each, so every flow is offered less
  than its shaped rate.
* A slot is two clk cycles, counted from the load's start. In each slot
  the task reads, at each negative edge, the release's ``due_pop``, and
  whether the release was held with a due flow by a join queue of five
  (``due_valid``, ``join_count`` of 5 or more, not ``slot_end``, not
  ``clear_active``), and counts the slots without a pop from slot 50 on,
  and of them those with such a hold. It also counts ``out_valid`` slots
  over 10,240 slots from 6,000 cycles and from 40,000 cycles, and the
  descriptors queued (accepted, not yet released) at the end of each.
* 24 runs at each ``SHIFT``, each with its own seed of the bench's load
  generator: seed = 0x1000 * i + 0x5A5 * SHIFT for i = 1 .. 24.

Results
-------

Slots from slot 50 to 26,480 cycles (about 13,200 slots, of which the
refresh takes about 50) and from there to 60,480 cycles (about 17,000
slots, the refresh's 66):

=====  ================================  =================================  ===================
SHIFT  held by a join queue of five,     held by a join queue of five,      queued at 26,480
       first 13,200 slots                next 17,000 slots                  cycles
=====  ================================  =================================  ===================
7      197 to 236                        39 to 106                          196 to 235
6      104 to 151                        52 to 81                           120 to 143
5      0 to 51                           0 to 58                            42 to 62
=====  ================================  =================================  ===================

Released over 10,240 slots:

=====  ===================================  ===================================
SHIFT  from 6,000 cycles                    from 40,000 cycles
=====  ===================================  ===================================
7      0.979 to 0.990 a slot (40.4 to 40.8  0.994 to 0.998 a slot (41.0 to 41.2
       M/s)                                 M/s)
6      0.987 to 0.993 (40.7 to 41.0 M/s)    0.994 to 0.998 (41.0 to 41.2 M/s)
5      0.994 to 0.997 (41.0 to 41.1 M/s)    0.995 to 0.997 (41.1 M/s)
=====  ===================================  ===================================

Every run ended with ``BENCH PASS``, after the drain that ends every bench
run.

At ``SHIFT`` 6 and 7 the waits come while the backlog builds; afterwards
their count is about the refresh's, and the rate is the full load's less
the refresh's slot. At ``SHIFT`` 5 the backlog stays near 50 and the
release keeps pace from the start. The count does not show whether a given
held slot is the refresh's; "about the refresh's" compares totals only.

How to make it again
--------------------

Apply the patch below to ``tb/``, build the bench with Verilator as
sign-off's bench check does (the same options, the SRAM models and probe
that sign-off writes into its ``bench`` and ``design`` folders), and run
``bench +test=backlog +period_ns=12.121 +cal_seed=SEED +cal_shift=SHIFT``
from the repository's root. The patch also sets ``CAL_SLOW_SPACING`` to 40
(the bench's own ``calendar_rate`` run uses 400).

::

   diff --git a/tb/orontes_tm_tb.sv b/tb/orontes_tm_tb.sv
   index 3b16195..59010f7 100644
   --- a/tb/orontes_tm_tb.sv
   +++ b/tb/orontes_tm_tb.sv
   @@ -637,6 +637,7 @@ module orontes_tm_tb;
          "time_wrap": watchdog_cycles = 280000;
          "calendar": watchdog_cycles = 40000;
          "calendar_rate": watchdog_cycles = 160000;
   +      "backlog": watchdog_cycles = 200000;
    `ifdef LENDING_RULE
          "eco_smoke", "eco_lending", "eco_reset": watchdog_cycles = 60000;
    `endif
   @@ -679,6 +680,7 @@ module orontes_tm_tb;
          "time_wrap": run_time_wrap();
          "calendar": run_calendar();
          "calendar_rate": run_calendar_rate();
   +      "backlog": run_backlog();
    `ifdef LENDING_RULE
          "eco_smoke", "eco_lending", "eco_reset": run_eco(test_name);
    `endif
   diff --git a/tb/tb_calendar.svh b/tb/tb_calendar.svh
   index 9e559a6..5a9753e 100644
   --- a/tb/tb_calendar.svh
   +++ b/tb/tb_calendar.svh
   @@ -171,7 +171,7 @@ localparam int CAL_LOAD_BASE = 128;
    localparam int CAL_FAST_FLOWS = 32;
    localparam int CAL_SLOW_FLOWS = 64;
    localparam int CAL_FAST_SPACING = 16;
   -localparam int CAL_SLOW_SPACING = 400;
   +localparam int CAL_SLOW_SPACING = 40;

    // A descriptor waits behind at most three others in its ingress FIFO, and
    // the merge serves each stream at least once in four slots
   @@ -308,3 +308,95 @@ task automatic run_calendar_rate();
      for (int shift = 7; shift >= 2; shift--)
        cal_release_slots(shift, 16);
    endtask
   +
   +// Scratch measurement (not a repository test): the release rate at a SHIFT
   +// while a full load builds a backlog, from the load's first cycle
   +task automatic cal_backlog(input int shift, input int warm, input int periods, input int late);
   +  int released;
   +  int empty;
   +  int queued;
   +  int total_empty;
   +  int total_lost;
   +  int no_pop;
   +  int join_blocked;
   +  int slots;
   +  int k;
   +  if ($value$plusargs("cal_seed=%h", cal_noise))
   +    $display("backlog: seed %h", cal_noise);
   +  set_cal_shift(shift);
   +  for (int f = 0; f < 512; f++) begin
   +    cal_departure[f] = 0;
   +    cal_last_out[f] = 0;
   +  end
   +  cal_load_on = 1'b1;
   +  total_empty = 0;
   +  total_lost = 0;
   +  no_pop = 0;
   +  join_blocked = 0;
   +  released = 0;
   +  empty = 0;
   +  slots = 256 * periods;
   +  k = 0;
   +  // from load start to late + slots of counting
   +  while (k < (late / 2) + slots) begin
   +    bit out;
   +    bit popped;
   +    bit blocked;
   +    out = 1'b0;
   +    popped = 1'b0;
   +    blocked = 1'b0;
   +    for (int c = 0; c < 2; c++) begin
   +      @(negedge clk);
   +      out |= out_valid;
   +      popped |= dut.u_shaper.u_release.due_pop;
   +      blocked |= !dut.u_shaper.u_release.slot_end && dut.u_shaper.u_release.due_valid
   +                 && dut.u_shaper.u_release.join_count >= 4'd5 && !dut.u_shaper.u_release.clear_active;
   +    end
   +    if (k >= 50 && !popped) begin
   +      no_pop++;
   +      if (blocked) join_blocked++;
   +    end
   +    if (k == warm / 2 + slots - 1 || k == late / 2 + slots - 1)
   +      $display("backlog: to %0d cycles, %0d slots without a pop since slot 50, %0d of them with a due flow held by a join queue of five", 2 * (k + 1), no_pop, join_blocked);
   +    if (k >= 50 && !out) begin
   +      bit waiting;
   +      waiting = 1'b0;
   +      for (int f = CAL_LOAD_BASE; f < CAL_LOAD_BASE + CAL_FAST_FLOWS + CAL_SLOW_FLOWS; f++)
   +        if (cal_queued[f].size() != 0 && int'(cycle) >= cal_departure[f] + 24 &&
   +            int'(cycle) - cal_last_out[f] >= 40)
   +          waiting = 1'b1;
   +      total_empty++;
   +      if (waiting) total_lost++;
   +    end
   +    if (k >= warm / 2 && k < warm / 2 + slots) begin
   +      if (out) released++; else empty++;
   +      if (k == warm / 2 + slots - 1) begin
   +        queued = 0;
   +        for (int f = 0; f < 512; f++) queued += cal_queued[f].size();
   +        $display("backlog: SHIFT %0d window from %0d cycles: %0d of %0d slots released (%0.4f a slot, %0.2f M/s), %0d without a release, %0d queued at its end, %0d without a release since slot 50, %0d of them while a flow was due",
   +                 shift, warm, released, slots, real'(released) / slots, real'(released) * 1000.0 / (real'(2 * slots) * clk_period_ns), empty, queued, total_empty, total_lost);
   +        released = 0;
   +        empty = 0;
   +      end
   +    end
   +    if (k >= late / 2 && k < late / 2 + slots) begin
   +      if (out) released++; else empty++;
   +      if (k == late / 2 + slots - 1) begin
   +        queued = 0;
   +        for (int f = 0; f < 512; f++) queued += cal_queued[f].size();
   +        $display("backlog: SHIFT %0d window from %0d cycles: %0d of %0d slots released (%0.4f a slot, %0.2f M/s), %0d without a release, %0d queued at its end, %0d without a release since slot 50, %0d of them while a flow was due",
   +                 shift, late, released, slots, real'(released) / slots, real'(released) * 1000.0 / (real'(2 * slots) * clk_period_ns), empty, queued, total_empty, total_lost);
   +      end
   +    end
   +    k++;
   +  end
   +  cal_load_on = 1'b0;
   +endtask
   +
   +task automatic run_backlog();
   +  int shift;
   +  if (!$value$plusargs("cal_shift=%d", shift)) shift = 7;
   +  open_cal_flows(CAL_LOAD_BASE, CAL_FAST_FLOWS, spacing_rate(CAL_FAST_SPACING));
   +  open_cal_flows(CAL_LOAD_BASE + CAL_FAST_FLOWS, CAL_SLOW_FLOWS, spacing_rate(CAL_SLOW_SPACING));
   +  cal_backlog(shift, 6000, 40, 40000);
   +endtask
