The shaper keeps one linked queue per flow in the 512-entry descriptor store,
gives each queue head a departure time, and keeps every flow with a head in
a calendar until its time comes. In each slot it can enqueue one descriptor
from the policer and release one head. ``tm_shaper`` holds the six macros
and four sub-units:

=====================  ==================================================================
module                 job
=====================  ==================================================================
``tm_queue_manager``   input and hold registers, drops, queue records, free list,
                       descriptor store, record and link forwarding, table 2 access
``tm_release``         takes due flows from the departure queue, output register
``tm_departure``       rate words, inverse rate curve, delta, departure time
``tm_calendar``        join queue, fine and far calendars, bitmaps, walks, departure
                       queue, refresh, table 3 and 4 reads
=====================  ==================================================================

Slots are numbered k. The even edge that starts slot k is written E(k) and
the odd edge in its middle O(k). ``pol_valid`` comes in the second cycle of a
slot, so the descriptor reaches the input register at the even edge that
follows. An enqueue whose descriptor (or table access) is in the input
register from E(k) is called enqueue k, and a release whose flow leaves the
departure queue at O(k-1) is called release k. Within one slot, release k is
ordered before enqueue k.

Queues and the free list
~~~~~~~~~~~~~~~~~~~~~~~~

A queue record (table 2 word) gives the head and tail entries, the count, the
scheduled flag and the limit code. Entries of a queue are linked through
desc_mem1 (link in bits 16:8, the linked entry's length in bits 30:17), so a
release learns the next head and its length from the one word it reads for
the released head. Free entries are linked through desc_mem0.

The free list is held as two registers, the free head ``H`` and the entry
after it ``N``, with the free count. A release pushes its head ``h``: the
store writes ``H`` into desc_mem0[h], ``N`` becomes ``H`` and ``H`` becomes
``h``. An enqueue pops ``H``: ``H`` becomes ``N``, and ``N`` is loaded from
desc_mem0[N], which is read at every odd edge so that it is ready before the
next slot. When a release and an enqueue meet in one slot, the enqueue takes
the released entry and the free list does not change. After the clear,
desc_mem0[i] holds i + 1, ``H`` = 0, ``N`` = 1 and the count is 512.

An enqueue of flow g with merged record ``q`` (see forwarding) does this:

#. A disabled flow is dropped with reason 3, a red descriptor with reason 0.
#. If ``q.count >= 4 << q.LIMIT`` the descriptor is dropped with reason 2.
#. If no entry is free and no release frees one in the same slot, it is
   dropped with reason 1.
#. Otherwise it takes entry ``e``. Its desc_mem0 word and desc_mem1 byte 0
   are written. If the queue is not empty, bytes 1 to 3 of the old tail's
   desc_mem1 word get ``e`` and the length. The record becomes tail ``e``,
   count + 1, and for an empty queue head ``e`` and scheduled 1.
#. An empty queue that was not scheduled joins the calendar (below).

A release of flow f reads f's record, reads the head ``h`` from both store
macros, sends the descriptor to the output with flow f and its marked color,
and frees ``h``. The record becomes head = link of ``h``, count - 1. If the
count is still above 0, f's next departure is computed and f rejoins the
calendar. If the count reaches 0, the scheduled flag is cleared, unless
enqueue k of the same flow refills the queue. That queue keeps its scheduled
flag, and the release computes the departure of the new head with the
length of the enqueued descriptor, as if it had been queued behind ``h``.

A flow is scheduled from the enqueue that fills its empty queue until the
release that empties it. While it is scheduled its head does not change, and
it sits in exactly one of these places: the join queue, a calendar list, a
walk, the departure queue or the release pipeline.

Slot schedule
~~~~~~~~~~~~~

Release k and enqueue k run through the queue manager as follows. Every
access is registered at the edge given, and read data are captured at the
next edge.

========  ================================================  =============================================
edge      release k (flow f)                                enqueue k (flow g)
========  ================================================  =============================================
O(k-1)    f and its departure time D leave the
          departure queue
E(k)      queue_mem read f                                  descriptor (or table access) in the input
                                                            register
O(k)      record captured                                   queue_mem read g
E(k+1)    desc_mem0, desc_mem1 and rate_mem read, record    record captured
          merged with forwarding in the cycle before
O(k+1)    store words and rate word captured                record merged, drop or accept, entry e,
                                                            free list updated, drop report, desc_mem0
                                                            read N
E(k+2)    final record, output register, departure          final record, desc_mem0 [e] data and
          request                                           desc_mem1 [e] byte 0 written
O(k+2)    queue_mem write f, departure stage 1              desc_mem1 [old tail] link written; rate_mem
                                                            and time_mem (last departure) read, if
                                                            joining
E(k+3)                                                      queue_mem write g, rate word and last
                                                            departure captured
E(k+4)                                                      departure stage 1, if joining
========  ================================================  =============================================

A descriptor that reaches the input register at edge 6 is therefore reported
on ``drop_desc`` at edge 9, unless a table access has taken its slot (below).
A release leaves on ``out_desc`` five cycles after its flow leaves the
departure queue.

Port table
~~~~~~~~~~

Each macro port is given one owner for even edges and one for odd edges.
The table lists the worst slot, with a release and an enqueue in every slot
of the pipeline, a table access, a refresh, a due fine slot and a far slot
being moved. Entries name the slot whose operation uses the port at that edge
of slot k.

============  ====  =====================================  =====================================
macro         port  even edge E(k)                         odd edge O(k)
============  ====  =====================================  =====================================
queue_mem     1     release k record                       enqueue k record, or table 2 access
queue_mem     0     enqueue k-3 record                     release k-2 record
desc_mem0     1     release k-1 head data                  free-list successor ``N``
desc_mem0     0     enqueue k-2 data, or free link of      --
                    release k-2 head
desc_mem1     1     release k-1 head link word             --
desc_mem1     0     enqueue k-2 byte 0                     enqueue k-2 link into old tail
rate_mem      1     release k-1 rate word                  enqueue k-2 rate word, or table 1 read
rate_mem      0     --                                     table 1 write, in place of enqueue k-2
time_mem      1     fine walk step, or refresh read        enqueue k-2 last departure, or table 3
                                                           read, else far walk step
time_mem      0     calendar operation 3 edges earlier     calendar operation 3 edges earlier
calendar_mem  1     calendar operation 1 edge earlier      calendar operation 1 edge earlier
calendar_mem  0     calendar operation 2 edges earlier     calendar operation 2 edges earlier
============  ====  =====================================  =====================================

The free link of release k-2 and the data of enqueue k-2 share the even edge
of desc_mem0 port 0 because they never both occur: when the enqueue is taken,
it reuses the released entry, and only its data are written.

The calendar issues one calendar operation per cycle (a join, a fine detach,
a far detach, a refresh write or a table 4 read), and each operation uses
calendar_mem port 1 one edge after it is issued, port 0 two edges after and
time_mem port 0 three edges after. No port is asked twice in a cycle.

A port's clock rises at the edges at which the port is used and at the
edge after each of them (see `Port clocks`_). It stays low at an edge marked
with a dash or whose owner has nothing to do, when the edge before had no
access either. Port 1 of desc_mem0 reads ``N`` at every odd edge, so its
clock runs in every cycle whatever the traffic.

Two ports of one macro may still meet on one address. A queue record read
that meets the write of the same record is left out, because forwarding
(below) supplies the record. A time_mem read that meets a write of the same
word is left out, and the written word is captured in place of the read
data. The macro's result for such a read is not defined. A calendar
operation that reads the calendar word into which the operation issued in
the cycle before writes a head would read it at the write's own edge, where
the write can fail (see `Port clocks`_). A join or detach of the same half
of the word skips the read and takes the written head, so only a table 4
read and an operation on the other half of the word meet the write, and
these wait one cycle. A fine detach of slot i, for example, waits one cycle
after a join into far slot i.

The other macros need no such guard. desc_mem0 and desc_mem1 are read at an
even edge only for the head of release k-1 and written then only for the
entry of slot k-2, which is free or belongs to another flow, because a flow
is never released in two adjacent slots. rate_mem's port 0 writes only for a
table 1 write, which takes the place of the enqueue's rate read, and the
policer macros are used through port 0 alone.

What waits in the worst slot is work that is queued rather than lost:

* The worst slot asks for six calendar operations (two joins, a fine detach,
  a far detach, a refresh write and a table 4 read) against two cycles.
  Joins go first, then the fine detach, then the far detach. Passing an
  empty fine slot needs no operation. A waiting detach delays the flows of
  that slot, and the release rate is kept as long as the departure queue has
  a flow. Under the sustained workload with ``SHIFT`` = 2 the calendar needs
  about 1.5 operations per slot on average, but two per slot while a far list
  is walked (below).
* The far walk step waits while enqueue k-2 reads a last departure time, and
  every other step waits while a fine detach is held off. A far move never
  takes a release slot.
* The refresh read takes the fine walk step of one slot in 256, which is
  the only release slot that the shaper takes for itself.
* A table access takes the enqueue slot. A descriptor that arrives in that
  slot waits one slot in the hold register, and a table access waits while
  the hold register is full.

Forwarding
~~~~~~~~~~

A record read at an edge sees every write made at an earlier edge. Queue
records are written five edges after their read, so a read can miss the
writes of the two slots before it. Every operation's
final record is kept for two slots after it is formed, and a read takes the
newest record of its flow among them.

================  ==============================================================
operation         records forwarded, newest first
================  ==============================================================
release k         enqueue k-1 (its record as decided at O(k)), enqueue k-2,
                  release k-2, enqueue k-3, release k-3
enqueue k         release k (its merged record, count less one), enqueue k-1,
                  release k-1, enqueue k-2, release k-2
================  ==============================================================

A flow released in slot k-1 or k-2 is not released again in slot k, because
its next departure must first pass the departure unit and the join queue
(see `Release rate`_). Release k can therefore take enqueue k-1's record
before the head that enqueue k-1 would take from release k-1 is known.

The link of an old tail is written at O(k+2), after release k+1 reads it at
E(k+2). If enqueue k linked behind the entry that release k+1 takes as its
head, release k+1 takes enqueue k's entry and length as its next head. The
free list needs no further forwarding, because ``N`` is always a register
and desc_mem0[N] was written at least one edge before it is read.

Departure time
~~~~~~~~~~~~~~

The rate word of the flow is read with its record. The inverse rate mantissa
``M`` is chosen by the curve in the interface document, with ``n`` taken as
follows:

* an enqueue into an empty queue: ``n`` = 1;
* a release with a next head: ``n`` = the count left after the release,
  without an enqueue of the same slot, and 1 for a queue that empties and
  refills in one slot.

``tm_departure`` takes one request per cycle, a release in the first cycle
of a slot and an enqueue in the second, in four register stages:

========  ==================================================================
stage     work
========  ==================================================================
1         ``M`` from the curve, the average ``(Mc + Mm) >> 1``; base time
2         product ``P = L * M`` (14 x 11 bits)
3         ``delta = (P << X) >> 11``, limited to 2^22 - 1 units of 1/8 cycle
4         ``t = base + delta``, modulo 2^23; join request
========  ==================================================================

For an enqueue the base is ``max(now, last)``, with ``last`` the time word
of the flow, taken as later than ``now`` when ``last - now`` modulo 2^20
cycles is below 2^18. For a release the base is the released head's ``D``,
but never earlier than ``now - 2^18`` cycles (``D - now`` modulo 2^20 in
2^19 to 3 * 2^18 - 1 gives ``now - 2^18``). The floor keeps a flow that
waited behind others from building up a credit that could wrap the time
compare.

Calendar
~~~~~~~~

Times are 23 bits, 20.3 fixed point, and the calendar works on the 20
integer bits in modulo 2^20 arithmetic. ``pos`` is the start cycle of the next
fine slot to be detached. The fine calendar holds slots ``pos`` to
``pos + 255`` (slots of 2^SHIFT cycles), index ``(t >> SHIFT) mod 256``. The
far calendar holds revolutions of 256 fine slots, index
``(t >> (SHIFT + 8)) mod 256``. calendar_mem word i holds the fine head of
slot i in bits 8:0 and the far head in bits 24:16. Two 256-bit registers,
the fine and far bitmaps, mark the slots whose list is not empty.

A flow joins a slot at its head: its time_mem word becomes {old head, t}, or
{f, t} if the slot was empty, so a list ends at a flow that links to itself.
The slot's head becomes f and its bitmap bit is set. A join classifies
``d = t - pos`` (cycles, modulo 2^20):

==============================================  ==========================================
``d``                                           the flow goes to
==============================================  ==========================================
2^19 + 2^17 or more (already due)               the departure queue (see below for a
                                                full one)
below ``256 << SHIFT``                          fine slot ``(t >> SHIFT) mod 256``
below ``255 << (SHIFT + 8)``                    far slot ``(t >> (SHIFT + 8)) mod 256``
otherwise (beyond the far horizon)              far slot of the revolution before ``pos``'s,
                                                the farthest one
==============================================  ==========================================

Every join writes the flow's time word, the departure queue case included,
so time_mem always holds the time of the flow's latest head. That is the
``last`` of a later enqueue.

Joins wait in an eight-entry join queue. The class is computed in two
register stages from the queue's head. If ``pos`` advances while a join is
in those stages, the join is corrected when it is issued: a fine slot that
``pos`` has just passed becomes the departure queue, and a far slot whose
revolution has just begun becomes the fine slot. ``pos`` does not advance a
second time until such a join has been issued.

Fine slot ``pos`` is due once ``now`` has reached ``pos``. If its bitmap bit
is clear, ``pos`` simply advances by one slot, in any cycle in which no join
is issued. If it is set and the queue of detached heads has room, a fine
detach clears the bit, puts the head into that four-entry queue, and
advances ``pos``. Either step also passes the next slot when that slot is
due too and its bit is clear, so ``pos`` can advance by two slots in a
cycle. With slots of one cycle this is how ``pos`` makes up the cycles in
which a join is issued, and ``pos`` keeps up with ``now`` under a light load
at any ``SHIFT``. The fine walk reads the time word of one flow of the
current list at each even edge, puts the flow and its time into the
departure queue, and follows the link. At the end of the list it continues
with the next detached head, so detaching and walking overlap. The departure
queue holds eight flows in registers. The walk reserves its place before it
reads.

A due join that finds the departure queue full waits at the issue, and the
walk leaves it the next place. The fine slot at ``pos`` is no place for it,
because once ``pos`` has caught up that slot starts up to ``2^SHIFT`` cycles
after ``now``, and with wide slots the departure queue would run dry while
the flow waits there. A release frees a place within a slot, unless it waits
for the join queue (five or more joins, below). The waiting join therefore
goes to the fine slot at ``pos`` only while the join queue holds five or
more, with its time word keeping its true time, so the release and the join
never wait for each other. Other operations are issued while the join waits.

The far pointer is the start of the next revolution whose far slot is to be
detached. Once ``pos`` has reached it, that far slot is detached (or passed,
if its bit is clear) and the pointer steps by one revolution. A far detach
needs the far walk to be idle. The far class and the farthest slot are taken
against the far pointer, so a join never lands in a far slot that is
waiting to be detached. With ``SHIFT`` above 4 the 20-bit time holds only
2^(12 - SHIFT) revolutions, and far indexes count modulo that number. The far walk reads one flow's time word per
slot at odd edges and puts it back in the join queue with its own time, so
each flow is classified again. A flow of the revolution that has just begun
lands in the fine calendar, or in the departure queue if its slot has
already been detached, and a flow beyond the far horizon goes to the
farthest far slot again. The far walk pauses while the join queue holds four
or more joins, and a release waits while it holds five or more.

Every far step becomes a join, and a far slot holds every slow flow due in
one revolution (about 32 in the sustained workload at ``SHIFT`` = 2). Walked
at one flow a slot, on top of about one ordinary join a slot, the far list
takes every calendar operation for that long. The fine detach at ``pos``
then waits, ``pos`` falls behind ``now``, the fine walk runs out of detached
heads and the departure queue runs dry while flows are due. So while a fine
detach has waited for a cycle (``fine_waiting``), the far walk skips every
other step, which leaves one operation in two slots for the detach and still
moves at least one far flow in two slots. The departure queue is eight deep
so that flows that are already due at their join, and the fine walk, can
fill it ahead of the short gaps that remain (a list that ends while the next
detach is in flight, a refresh read).

A released descriptor leaves no earlier than the start of the fine slot that
holds its time, because a slot is detached only after ``now`` has reached
its start and a join only puts into the departure queue a flow whose slot
has already been detached. When no other flow is due, a head leaves on
``out_desc`` 15 to 18 cycles after the start of that slot: the detach is
issued a cycle after the start, since the due flag is a cycle old, the head
takes three stages to the queue of detached heads, the walk reads its time
word at the next even edge and puts it into the departure queue at the one
after, the release takes it at the next odd edge, and ``out_valid`` follows
six cycles later. The phase of the slot can add a cycle, and the refresh's
walk step a slot. ``pos`` runs behind ``now`` while detaches wait. With
``SHIFT`` = 0 or 1 a full load needs more calendar operations than one per
cycle, so releases run late and fall below one per slot (about 0.6 and 0.9
per slot in the unit testbench). The sustained release rate needs ``SHIFT``
of 2 or more. Flows are never lost, as long as ``pos`` stays within 2^17
cycles of ``now``.

Before the first join after an empty calendar, ``pos`` follows the start of
the slot that holds ``now``, the far pointer follows the start of the next
revolution, and the slot width follows ``cal_shift``. ``cal_empty`` is 1
while no flow is scheduled. A new slot width written while ``cal_empty`` is
1 is used from the next join.

Release rate
~~~~~~~~~~~~

While flows are due, the shaper releases one in every slot but the slot in
256 whose fine walk step the refresh takes, and, at ``SHIFT`` 6 and 7, slots
in which the release waits for a join queue of five while a full load builds
a backlog: a due join that found the departure queue full has waited at the
issue until the join queue reached five, and then goes to the fine slot at
``pos`` (see the calendar above). In the testbench's measurement of this
(bench measurement B1 in the run records: 32 flows at 16 cycles a frame and
64 at 40, all four streams offering 64-byte descriptors in every cycle from
an empty calendar, 24 runs at each ``SHIFT``), the release waited so in 197
to 236 of the first 13,200 slots at ``SHIFT`` 7 and in 104 to 151 at
``SHIFT`` 6, against 0 to 51 at ``SHIFT`` 5, where the refresh takes about
50 of those slots. Over 10,240 slots from 6,000 cycles on it released 0.979
to 0.990 a slot at ``SHIFT`` 7 (40.4 to 40.8 M/s) and 0.987 to 0.993 at
``SHIFT`` 6. Once the backlog has built up (about 200 descriptors queued at
``SHIFT`` 7) the release keeps pace: in the next 17,000 slots such waits
numbered 39 to 106 and 52 to 81, where the refresh takes 66, and from 40,000
cycles on it released 0.994 to 0.998 a slot (41.0 to 41.2 M/s) at both. The
departure queue is fed by the fine walk (one flow a slot) and by joins that
are already due, so while a backlog lasts it holds enough flows to cover the
few slots in which the walk waits for a detach in flight. In the testbench's
workload run (32 fast and 64 slow flows, all four streams at full rate,
``SHIFT`` = 2) the shaper releases 41.10 M descriptors a second against
41.09 M accepted.

One flow is released at most once in seven slots (14 cycles), or 5.89 M
times a second. Its next departure leaves the queue manager at E(k+2) and
the departure unit at E(k+4), and then passes the join queue and the two
classification stages, so a flow popped at O(k-1) is back in the departure
queue at E(k+6) at the earliest, and popped again at O(k+6). A flow whose
departure times are closer together than that falls behind them, and the
output is filled from other flows meanwhile.

Refresh
~~~~~~~

Every 256 slots the refresh reads the time word of flow ``r`` at an even
edge, in place of the fine walk step, and then steps ``r``. The first visit,
of flow 0, comes in the first slot after the table clear, so flow ``r`` is
first visited about 512 * ``r`` cycles after the clear. If the time lies
2^17 to 7 * 2^16 - 1 cycles before ``now``, a refresh write through the
calendar stores ``now - 2^17`` with the link unchanged. The write is
dropped if a join of flow ``r`` was issued since ``r`` took its value. Each
flow is visited once in 2^18 cycles, so a rewritten time is 3 * 2^17 cycles
old at the next visit and no stored time lies more than 3 * 2^17 cycles in
the past. The window stops short of 2^19 because the time of a scheduled
flow may lie up to 2^19 cycles ahead, which reads as an age just below 2^19.

Table access
~~~~~~~~~~~~

A table request waits for a slot whose enqueue it can take (the hold register
must be empty). Table 1 reads or writes rate_mem in the enqueue's rate_mem
cycle. Table 2 goes through the queue pipeline as an enqueue would, with the
same forwarding. A write replaces the limit code of the merged record, and a
read returns the final record. Table 3 reads time_mem in the enqueue's
last-departure cycle. All three give ``shp_tbl_done`` in the cycle after
O(k+3). Table 4 is a calendar operation and gives ``shp_tbl_done`` four
cycles after it is issued. A write to table 3 or 4 changes nothing and
finishes like a read. No request comes for tables 0 and 5 to 7, which the
shaper leaves to the policer and the register core.

Reset and clear
~~~~~~~~~~~~~~~

``rst_n`` clears every control register of the shaper: the input, hold and
pipeline valid flags, the free list (``H`` = 0, ``N`` = 1, 512 free), the
bitmaps, the walks, the join, detached-head and departure queues, ``pos``,
the refresh index and the scheduled count. The slot width register resets
to 2 and follows ``cal_shift`` while no flow is in the calendar. While ``clear_active`` is 1, each macro is
written at ``clear_index`` through port 0 every cycle: queue records 0xE000_0000
(empty, LIMIT = 7), rate words 0, time words 0, calendar words 0 (for
``clear_index`` below 256) and desc_mem0[i] = i + 1. No other access is made
to the macros during the clear.
