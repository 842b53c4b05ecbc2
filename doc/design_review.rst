Orontes-TM design review
========================

Before design work the plan was read against the requirements by readers
who had no part in writing it and were given only the requirements and the
plan. Each finding below was shown with a concrete failing case. A second
reading of the plan against the requirements added R18 to R23. The table
gives the case, its severity, the fix that the design carries and the test or
run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Two 1500-byte packets of one flow, back to back, with 1500 tokens and a
       CBS of 1500. With the forward one cycle late both read the same state,
       both pass green and the second write-back hides the first.
     - The result register and the write-back register forward into the P2
       register of the descriptors one and two slots behind. The RAM is
       trusted from distance three.
     - ``policer`` (distances one, two and three slots against the model)
   * - R2
     - serious
     - A release rejoining a busy slot, an idle flow waking into another busy
       slot and a due slot being detached asked time_mem and calendar_mem for
       more accesses than two ports give in a slot.
     - Flows join a slot at its head, due slots are detached before their
       walk, and the next due head is kept in a register. The specification
       tabulates every access of the worst slot.
     - port table in the specification, ``shaper``, ``workload``
   * - R3
     - serious
     - Flow f holds only X. One slot releases X and enqueues Y. Both read the
       same queue record, and Y leaks or the head points at a freed entry.
     - Release before enqueue in a slot, the enqueue sees the merged record,
       and records, links and the free-list head are forwarded across two
       slots.
     - ``shaper`` (empty and refill in one slot and in adjacent slots), free
       count checked at the end of every run
   * - R4
     - serious
     - A flow released from slot s gets a new time inside s while s is being
       walked, joins behind a flow whose link was already read, and is never
       released.
     - A slot is detached when its walk starts, and a time that is already due
       goes to the departure queue.
     - ``shaper`` (fast flow with a small slot width)
   * - R5
     - serious
     - Slow flows parked at the end of a short calendar were checked once a
       revolution and used up release slots.
     - A far calendar of 256 slots, each one fine revolution wide, moves a slow
       flow once per descriptor.
     - ``workload`` (slow and fast flows mixed, release rate)
   * - R6
     - serious
     - Utilization taken as cells over the free area gave a core that could
       not hold ten macros with channels.
     - Core utilization counts cells and macros over the core (48%). Macros
       stay in the R0 family and channels are sized from their live pins.
     - floorplan check, global route overflow
   * - R7
     - serious
     - A read held through the table clear, then a register-side reset and a
       write: the old read's acknowledge completed the write. A core reset
       after the acknowledge made a request run twice.
     - Holding registers without reset, capture at the synchronized request
       edge, a captured request always completes, and no new request until
       the synchronized acknowledge is low.
     - ``reset_core``, ``reset_cfg``
   * - R8
     - serious
     - A bank floored at 0 sat just above a threshold of 0 under load, so
       every class-0 flow lent at its full excess rate.
     - The bank is signed with a floor of minus its capacity.
     - ``lending``
   * - R9
     - serious
     - One flow with a large burst filled the whole descriptor store and every
       other flow was dropped for want of an entry.
     - A per-flow queue limit with its own drop reason.
     - ``shaper`` (one flow at its limit, another keeps its share)
   * - R10
     - minor
     - A red drop and a store-full drop could be due in one cycle.
     - Every drop is reported from the shaper's input stage.
     - every run checks that each descriptor leaves once
   * - R11
     - minor
     - A slot-width change during traffic moved every waiting flow.
     - CAL_SHIFT is taken only while the calendars are empty.
     - ``shaper`` (write refused)
   * - R12
     - minor
     - A profile written one register at a time was inconsistent between
       writes.
     - Profiles are staged and written to all four macros in one slot.
     - ``policer`` (profile change mid-traffic)
   * - R13
     - minor
     - An idle flow's last departure time wrapped, so a later packet waited
       for a time in the far past taken as the future.
     - The shaper's refresh ages time_mem.
     - ``idle_wrap`` (time words read back after the refresh has aged them)
   * - R14
     - minor
     - The rate curve was left undefined between inverse rates and counts.
     - The specification gives the curve, its units and formats.
     - ``shaper`` (both thresholds)
   * - R15
     - minor
     - The clock pin in the middle of the south edge would sit over a macro.
     - Clock and scan pins at the south mouth of the middle channel.
     - floorplan check
   * - R16
     - minor
     - The late lending change could exceed 250 cells if its compare had to
       be built on the P3 path.
     - The base registers the bank and the bank less the length in P2, beside
       the compare.
     - ECO run's cell count
   * - R17
     - minor
     - The late change's enable flops are new clock sinks.
     - The ECO's frozen table lists them as the only new sinks.
     - ECO sign-off run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R18
     - serious
     - A backlogged flow at 1 Gb/s with 64-byte frames should leave every 42
       cycles. Each time it waits behind other due flows, the next departure
       was computed from the late release, so the lost cycles were never
       made up and the flow ran below its rate.
     - When a release exposes the next head, its departure is the released
       head's scheduled departure plus length times inverse rate. Only a flow
       waking from an empty queue uses the later of now and its last
       departure.
     - ``shaper`` (backlogged flow behind other due flows)
   * - R19
     - serious
     - While a detached slot of 64 flows is walked, a fast flow can enter the
       departure queue once a slot. The queue had no rule for being full, and
       a lost join left a flow scheduled but in no list.
     - A join that finds the departure queue full goes to the next fine slot
       that is not detached, with its true time kept in time_mem.
     - ``shaper`` (many flows due at once)
   * - R20
     - serious
     - The base used only the bank for lending, so synthesis removed the
       register of the bank less the length, and the late change would have
       had to add a subtractor and its flops beside the policer macros.
     - The base debits the bank from the registered bank less the length, so
       the register has a function and survives synthesis.
     - ``make ci`` checks that its 32 flops are in the synthesized netlist
   * - R21
     - serious
     - A register-side reset while the core still held a request left the
       acknowledge low, so the register side took a new write, and the old
       request's acknowledge then completed it without the write being done.
     - The core returns a busy level from capture until request and
       acknowledge are both low. The register side starts nothing while it
       is high, and its synchronizer resets to 1.
     - ``reset_cfg``
   * - R22
     - serious
     - A register write of a queue limit read and rewrote the queue record,
       so an enqueue in between lost a count and a descriptor, or the
       pipeline's write-back undid the limit.
     - The limit write is a queue-manager operation with the same merged
       record and forwarding as an enqueue.
     - ``shaper`` (limit written during traffic to that flow)
   * - R23
     - minor
     - The rate curve needed a byte count for each queue, and queue_mem has no
       room for one.
     - The thresholds are counted in descriptors, from the count already in
       the queue record.
     - ``shaper`` (both thresholds)

Release 1.1 clocking
--------------------

Release 1.1 gates every SRAM port clock and builds the clock tree from
``clkbuf_8`` for power. Before it was built into a release, the change
(the SRAM wrappers, the specification's port clocks, and the clock tree
scripts) was read against the requirements and the plan by a reader with
no part in it, who worked cases through the macros' netlists, the RTL and
the tree stage's database.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - A macro port takes its chip select at a rising edge and keeps its
       word line open while its clock is low after a selected edge. With the
       clock gated to the accessed cycles only, a calendar join reads slot s
       on calendar_mem's port 1 and writes row s on port 0 at the next edge,
       while port 1's word line is still open on row s, and the write fails
       in a transistor-level simulation of one column at ss, tt and ff. The
       policer's unused port 1 was never clocked, so a select left from
       power-up could hold one row open for good.
     - Each port's clock also runs in the cycle after every access, with the
       port deselected, and every port clock runs through reset and the
       table clear.
     - an assertion in both SRAM wrappers, checked in every bench run
   * - C2
     - minor
     - The clock gates drove the SRAM clock pins with up to 0.148 ns of slew
       at tt, where release 1.0's pin buffers gave 0.047 ns and the macros'
       view is characterized up to 0.04 ns.
     - A ``clkbuf_8`` after each gate drives the pin, as in release 1.0.
     - SRAM pin slew at the tree stage of run 35
   * - C3
     - minor
     - The four gates of the policer's unused port 1 get full clock feeds
       from their tap, which switch in every cycle though the gates open
       only during reset and the table clear (about 0.3 mW).
     - None. The feeds are balanced like the others, so the pins' arrival
       stays inside the tree's budget in test.
     - the power breakdown of run 34

The reader also found these to hold: the gate enable's setup and hold at
the gate (setup at least +1.03 ns at ss before repair, hold at least
+0.61 ns at ff at the tree stage), the half-cycle read path (the gate's
falling edge is no slower), scan (``test_en`` opens every gate), and the
lending patch, which still applies and puts its new flops on register
leaves.
