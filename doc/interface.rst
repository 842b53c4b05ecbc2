Orontes-TM interface
====================

Orontes-TM takes descriptors from four classifier streams, marks each one with
its flow's three-color policer, drops red descriptors and reports them, and
releases the rest at each flow's shaped rate. This page gives what is seen at
the ports and registers, and is complete enough to write a testbench from. The
internal design is in the specification.

Clocks and resets
-----------------

===========  ===========  ==================================================
port         period       use
===========  ===========  ==================================================
clk          12.121 ns    descriptor ports and the whole core
cfg_clk      40 ns        register port; asynchronous to clk
rst_n        --           active low, asynchronous assert, resets the core
cfg_rst_n    --           active low, asynchronous assert, resets the register side
===========  ===========  ==================================================

Both resets are released through a two-flop synchronizer of their own clock.
A reset of one domain alone leaves the other running. A ``cfg_rst_n`` pulse
during a register request needs a clk period below two thirds of the cfg_clk
period (clk faster than 37.5 MHz at a 25 MHz cfg_clk), because with a slower
clk an acknowledge may answer the wrong request.

While ``rst_n`` is low, and until the table clear that follows it has
finished, ``in_ready``, ``out_valid`` and ``drop_valid`` are 0 and a register
request to a core address is held without ``reg_ack``. The clear takes 520
cycles of clk after the synchronized release. It sets every table to the
values given under `Tables after reset`_. Descriptors that were inside the
block when ``rst_n`` fell are lost without a report.

While ``cfg_rst_n`` is low, ``reg_ack`` is 0 and ``reg_rdata`` is 0. The core
keeps its configuration and its traffic. A request that the core had already
captured still completes inside the core. After the reset the register side
takes a new request only once the core has finished any request that it still
holds, so an old acknowledge is never taken for a new request.

In the lending revision only, ``cfg_rst_n`` also clears LEND_CTRL. The
core samples ``cfg_rst_n`` through a two-flop synchronizer on clk and clears
the bits at a clk edge 2 to 4 cycles after the fall, so every descriptor
is marked with either the old bits or the cleared ones. The bits stay 0 up
to the second or third clk edge after the release. The clear is certain
only if ``cfg_rst_n`` stays low for at least 30 ns, and a shorter pulse may
leave LEND_CTRL unchanged. The rest of the configuration is kept as above.

In the shift mode (``test_mode`` = 1, ``scan_en`` = 1) both clock ports carry
the 20 MHz shift clock and the scan chains shift from ``scan_in`` to
``scan_out``. In functional mode ``scan_en`` and ``test_mode`` must be 0.

Ports
-----

=============  =====  =====  ========  =============================================
port           dir    width  clock     meaning
=============  =====  =====  ========  =============================================
in_valid       in     4      clk       stream i offers ``in_desc[48*i+47:48*i]``
in_desc        in     192    clk       four descriptors, stream i in bits 48*i+47:48*i
in_ready       out    4      clk       stream i can take a descriptor this cycle
out_valid      out    1      clk       a released descriptor is on ``out_desc``
out_desc       out    48     clk       released descriptor, with its marked color
drop_valid     out    1      clk       a dropped descriptor is on ``drop_desc``
drop_desc      out    48     clk       dropped descriptor, with its marked color
drop_reason    out    2      clk       why it was dropped (table below)
reg_req        in     1      cfg_clk   register request, four-phase
reg_we         in     1      cfg_clk   1 for a write
reg_addr       in     12     cfg_clk   word address
reg_wdata      in     32     cfg_clk   write data
reg_ack        out    1      cfg_clk   acknowledge, read data valid with it
reg_rdata      out    32     cfg_clk   read data
scan_en        in     1      --        scan shift enable, 0 in functional mode
test_mode      in     1      --        bypasses the reset synchronizers, 0 in functional mode
scan_in        in     9      --        chain inputs (chains 0 to 7 on clk, 8 on cfg_clk)
scan_out       out    9      --        chain outputs
=============  =====  =====  ========  =============================================

A transfer on stream i happens at a rising edge of clk where ``in_valid[i]``
and ``in_ready[i]`` are both 1. ``in_ready[i]`` does not depend on
``in_valid[i]``. The output ports have no back-pressure: the buffer manager
takes every cycle in which ``out_valid`` or ``drop_valid`` is 1. Both can be 1
in the same cycle. Each of them is 1 for at most one cycle in any two.

Descriptor
----------

=========  ======  =====================================================
bits       field   meaning
=========  ======  =====================================================
8:0        flow    flow number, 0 to 511
22:9       length  frame length in bytes, 1 to 16383
43:23      handle  buffer handle, carried through unchanged
45:44      class   lending class, 0 has the highest priority
47:46      color   pre-color on input, marked color on output
=========  ======  =====================================================

Colors are 0 green, 1 yellow and 2 red. An input pre-color of 3 is taken as
red. The classifiers give every descriptor of one flow the same class.
A length of 0 is handled as a frame of no bytes.

Every accepted descriptor leaves exactly once, on ``out_desc`` or on
``drop_desc``. Only the color field differs from the input. Descriptors of one
flow leave ``out_desc`` in the order in which they were accepted. The order
between flows, and between the four streams, is free within the rules below.

=============  ==========================================================
drop_reason    meaning
=============  ==========================================================
0              marked red by the policer
1              no free entry in the descriptor store
2              the flow's queue is at its limit
3              the flow is disabled (profile enable bit 0)
=============  ==========================================================

A disabled flow's descriptor is reported with reason 3 and the color that it
came with, and its buckets are not touched. The other drops carry the marked
color (red for reason 0, green or yellow for reasons 1 and 2). Tokens taken
by a descriptor that is then dropped with reason 1 or 2 stay taken, and the
token bank keeps its debit.

Throughput and latency
----------------------

The core works in slots of two clk cycles. In each slot it can accept one
descriptor from the four streams together and release one descriptor. The
merge serves the streams round-robin, so each stream with a waiting
descriptor is served at least once in four slots. At 82.5 MHz that is
41.25 M descriptors per second in each direction, less one slot in 256 that the
background refresh may take under full load. While every stream has a
descriptor waiting, the refresh takes exactly one slot in every 256, so the
merge accepts 255 descriptors in every 256 slots. At ``CAL_SHIFT`` 6 and 7
the release falls short of this while a full load builds a backlog, by up
to about 2% in its first 13,000 slots, and then keeps pace (specification,
shaper section, Release rate).

One flow can be released at most once in seven slots (14 cycles, 5.89 M
descriptors per second), because a released flow passes through the queue
manager, the departure arithmetic and the calendar's join stages before it
can be due again. Many flows share the release rate.

A descriptor transferred at the start of a slot reaches the shaper 7 cycles
later when nothing waits ahead of it in the merge, and a drop is reported on
``drop_desc`` 9 cycles after the transfer. A register access to a shaper
table delays that report by one slot, and a descriptor that waits in the
merge, behind other streams or the refresh slot, is later by its wait. A
released descriptor appears on ``out_desc`` no earlier than the start of the
calendar slot that holds its departure time (see `Shaping`_).

Policing
--------

Each flow has a committed bucket ``C`` and an excess bucket ``E``, in bytes.
On each arrival of a descriptor of the flow, at time ``t`` in clk cycles,
the buckets are first refilled for the time since the flow's last arrival or
refresh ``t0``:

#. ``rc = (t - t0) * CIR``, ``rl = (t - t0) * EIR`` (rates below).
#. ``Ca = C + rc``. If ``Ca >= CBS``, then ``E = min(E + Ca - CBS, EBS)`` and
   ``C = CBS``. Otherwise ``E`` is unchanged, and if the flow may lend,
   ``C = min(Ca + rl, CBS)``, else ``C = Ca``.
#. The flow may lend when its class's threshold lies below the token bank:
   ``BANK > THR[class]``. The bank value used is the one of the cycle three
   cycles after the descriptor's arrival time (the P2 stage).

Then the descriptor of length ``L`` is marked (srTCM, single rate three color
marker):

=============  ============================================  ===============
mode           condition                                     color, debit
=============  ============================================  ===============
color-blind    ``C >= L``                                    green, C -= L
color-blind    else ``E >= L``                               yellow, E -= L
color-blind    else                                          red, none
color-aware    pre-color green: as color-blind               as color-blind
color-aware    pre-color yellow and ``E >= L``               yellow, E -= L
color-aware    pre-color yellow, else; or pre-color red      red, none
=============  ============================================  ===============

Buckets hold 16 integer and 8 fractional bits; the refill is truncated to
1/256 byte. A refresh (below) refills the buckets exactly as an arrival does,
marks nothing and leaves the bank alone. ``t`` is the value of the block's
24-bit time counter ``now``, which is 0 in the cycle after the second clk
edge that follows the rise of ``rst_n`` and adds one in every cycle. ``t - t0``
is taken modulo 2^24.

Rates are 16-bit floating values, ``rate = M * 2^X / 2^22`` bytes per clk cycle
with the mantissa ``M`` in bits 11:0 and the exponent ``X`` in bits 15:12. For
example 1 Gb/s at 82.5 MHz is 1.51515 bytes per cycle, or X = 11, M = 3103.
The refill is the exact product truncated to 1/256 byte. ``rc`` saturates at
2^25 - 1 units (131,072 bytes), above the largest ``CBS + EBS`` of 130,944
bytes, so a gap long enough fills both buckets. ``rl`` saturates at
2^24 - 1 units.

Token bank
----------

The bank is a signed value in bytes with 8 fractional bits. Every clk cycle it
gains ``BANK_RATE`` and is then limited to ``BANK_CAP``. Every descriptor that
the policer marks green or yellow takes its length from the bank: in the cycle
in which its marking completes, the bank becomes the bank value of two cycles
earlier, less the length, plus two refills, limited to ``BANK_CAP`` and to a
floor of ``-BANK_CAP``. The bank starts at 0 after reset.

Shaping
-------

Descriptors that pass the policer join their flow's queue. A queue has a
limit of ``4 << LIMIT`` descriptors (4 to 512), and a descriptor that would
exceed it is dropped with reason 2. The descriptor store holds 512 entries
shared by all flows. When it is full, the descriptor is dropped with reason 1.
Queue limit is checked before the store.

Each queue head gets a departure time, in clk cycles with 3 fractional bits:

* When a descriptor joins an empty queue, the head departs at
  ``max(now, last) + L * inv``, where ``now`` is taken in the cycle before
  the 14th clk edge after a transfer at the start of a slot (the 13th after
  one in its middle), later by any wait, and ``last`` is the departure time
  of the flow's previous head.
* When a head is released and another descriptor follows it, the new head
  departs at ``D + L * inv``, where ``D`` is the departure time that the released
  head had. A flow that was kept waiting by other flows therefore catches up.

``L`` is the new head's length. The inverse rate ``inv`` (clk cycles per byte)
depends on the number of descriptors in the queue, the head included:

==========================  ===============================
queue count ``n``           inverse rate
==========================  ===============================
``n < TH1``                 committed, ``Mc``
``TH1 <= n < TH2``          ``(Mc + Mm) / 2``, truncated
``n >= TH2``                maximum, ``Mm``
==========================  ===============================

``inv = M * 2^X / 2^14`` clk cycles per byte, with the two mantissas sharing the
exponent ``X``. ``TH1 = 1 << T1`` and ``TH2 = 1 << T2`` descriptors. The
rows are taken in order, so with ``T1`` above ``T2`` the rate is committed
below ``TH1`` and maximum from ``TH1`` on. The
delta ``L * inv`` is rounded down to 1/8 cycle and limited to 2^19 - 1/8
cycles. A released head leaves no earlier than the start of the calendar slot
that holds its departure time, and so at most ``2^SHIFT - 1`` cycles before
its departure time. When more flows are due than the output can take, each
waits, and the release order among due flows is free.

Departure times are compared modulo 2^20 cycles. A flow whose queue stays
empty for longer than about 2^19 cycles (6.4 ms) behaves as one whose last
departure is at least 2^19 cycles in the past.

Registers
---------

Addresses are word addresses on ``reg_addr``. A read of an address that is not
listed returns 0, and a write to it does nothing. Bits outside a register's
listed fields read 0, and writes to them are ignored. Only the ID register is
answered by the register side itself. All others are core addresses: they are
answered from the clk domain, and a request to them is held while the core is
in reset or clearing its tables.

=======  ==============  ====  ======  ================================================
addr     name            type  reset   fields
=======  ==============  ====  ======  ================================================
0x000    ID              RO    --      0x4F54_4D01
0x004    STATUS          RO    --      [0] tables clear done, [1] calendars empty,
                                       [25:16] free descriptor entries (0 to 512)
0x008    CAL_SHIFT       RW    2       [2:0] SHIFT, fine calendar slot of 2^SHIFT cycles
0x009    BANK_RATE       RW    0       [15:0] bank refill, bytes per cycle with 8 fractional bits
0x00A    BANK_CAP        RW    0       [23:0] bank capacity in bytes
0x00B    BANK            RO    0       [31:0] bank value, signed, whole bytes
0x00C    LEND_CTRL       RW    0       lending revision only, reserved and reads 0 in the
                                       base: [3:0] strict bit of classes 3 to 0. While bit c
                                       is 1, a class-c descriptor of length L lends only if
                                       BANK - L > THR[c]. Cleared by rst_n, and by cfg_rst_n
                                       2 to 4 clk cycles after its fall
0x010    CLASS_THR0      RW    0       [23:0] class 0 threshold, signed bytes
0x011    CLASS_THR1      RW    0       class 1 threshold
0x012    CLASS_THR2      RW    0       class 2 threshold
0x013    CLASS_THR3      RW    0       class 3 threshold
0x020    TBL_DATA0       RW    0       table word, bits 31:0
0x021    TBL_DATA1       RW    0       table word, bits 63:32
0x022    TBL_DATA2       RW    0       table word, bits 95:64
0x023    TBL_DATA3       RW    0       table word, bits 127:96
0x024    TBL_CMD         RW    0       [8:0] index, [14:12] table, [15] 1 write, 0 read
0x030    CNT_ACCEPTED    RO    0       descriptors taken by the merge
0x031    CNT_GREEN       RO    0       marked green (disabled flows not counted)
0x032    CNT_YELLOW      RO    0       marked yellow
0x033    CNT_RED         RO    0       marked red
0x034    CNT_RELEASED    RO    0       descriptors released on out_desc
0x035    CNT_DROP_FULL   RO    0       drops with reason 1
0x036    CNT_DROP_LIMIT  RO    0       drops with reason 2
0x037    CNT_DROP_OFF    RO    0       drops with reason 3
=======  ==============  ====  ======  ================================================

The counters are 32 bits, wrap, and are cleared only by ``rst_n``.

A write to CAL_SHIFT is taken only while both calendars are empty (STATUS bit
1). Otherwise it is ignored, and a read shows the value in use.

Table access
~~~~~~~~~~~~

A write to TBL_CMD starts a table access, and its ``reg_ack`` comes only once
the access is done, so a read command has its result in TBL_DATA0 to
TBL_DATA3 when the write is acknowledged. A table write takes its data from
TBL_DATA0 to TBL_DATA3. An access to the policer tables takes one slot from
the descriptor merge.

=====  ===========  =====  ================================================
table  name         index  word
=====  ===========  =====  ================================================
0      policer      flow   128 bits, layout below. A write changes only the
                           profile fields, in one slot for all of them.
1      rate         flow   32 bits in TBL_DATA0, shaper rate word
2      queue        flow   32 bits in TBL_DATA0, queue record. A write changes
                           only the limit code (bits 31:29).
3      time         flow   32 bits in TBL_DATA0, departure time and calendar
                           link. Read only.
4      calendar     slot   32 bits in TBL_DATA0, calendar heads. Read only.
=====  ===========  =====  ================================================

Other table numbers read 0 and ignore writes. A write to the policer profile
of a flow whose descriptors are inside the pipeline applies to descriptors
that arrive after it.

Policer word (table 0):

=========  ==========  ============================================================
bits       field       meaning
=========  ==========  ============================================================
23:0       C           committed tokens, bytes with 8 fractional bits (state)
31:24      CBS[7:0]    committed burst size, units of 64 bytes (profile)
55:32      E           excess tokens, bytes with 8 fractional bits (state)
63:56      EBS[7:0]    excess burst size, units of 64 bytes (profile)
87:64      T0          last arrival or refresh time, clk cycles (state)
89:88      CBS[9:8]    (profile)
91:90      EBS[9:8]    (profile)
92         AWARE       1 color-aware, 0 color-blind (profile)
93         ENABLE      1 enabled (profile)
95:94      --          0
111:96     CIR         committed rate, 16-bit floating (profile)
127:112    EIR         excess rate: maximum less committed, 16-bit floating (profile)
=========  ==========  ============================================================

Rate word (table 1):

=======  =====  ==============================================
bits     field  meaning
=======  =====  ==============================================
10:0     Mc     committed inverse rate mantissa
21:11    Mm     maximum inverse rate mantissa
25:22    X      shared exponent
28:26    T1     first threshold, ``TH1 = 1 << T1`` descriptors
31:29    T2     second threshold, ``TH2 = 1 << T2`` descriptors
=======  =====  ==============================================

Queue record (table 2):

=======  =========  ==============================================
bits     field      meaning
=======  =========  ==============================================
8:0      head       store entry of the head descriptor
17:9     tail       store entry of the tail descriptor
27:18    count      descriptors queued, 0 to 512
28       scheduled  the flow is in a calendar or the departure queue
31:29    LIMIT      queue limit code, limit ``4 << LIMIT``
=======  =========  ==============================================

Time word (table 3): departure time in bits 22:0 (cycles with 3 fractional
bits, modulo 2^20 cycles), next flow in the same calendar list in bits 31:23.

Calendar word (table 4): head flow of the fine slot in bits 8:0 and of the
far slot in bits 24:16. A slot's head is meaningful only while its bit in the
slot bitmap is set; the bitmaps are not readable.

Tables after reset
~~~~~~~~~~~~~~~~~~

The clear writes every policer word to 0 (every flow disabled, buckets empty,
rates 0), every rate word to 0, every queue record to empty with LIMIT = 7
(512 descriptors), every time word to 0, and every calendar word to 0. The
descriptor store's free list then holds all 512 entries. Registers take the
reset values of the table above.

Requests that meet
------------------

Where two requests can reach one flow, table or register in the same window,
the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - Descriptors of one flow on two streams in the same slot
     - The merge takes them in round-robin order. Their order on
       ``out_desc`` follows the merge, and which stream goes first is free.
   * - A release and an arrival of one flow in one slot
     - The release goes first. A queue that empties and refills in the slot
       stays scheduled, and the new head departs one length time after the
       released head's departure.
   * - A policer profile write and descriptors of that flow in the pipeline
     - Descriptors that read the tables before the write's slot use the old
       profile, later ones the new. Bucket state is never lost, because the
       pipeline writes state fields only and the table write profile fields
       only.
   * - A policer table read of a flow with descriptors in the pipeline
     - The read returns the stored word, which can lag the pipeline by up to
       two slots.
   * - A queue limit write and arrivals of that flow
     - The write takes the place of one arrival slot and lands between two
       arrivals. Descriptors already queued above a lower new limit stay;
       later ones are dropped with reason 2.
   * - A CAL_SHIFT write while a calendar holds a flow
     - The write is ignored; a read shows the value in use.
   * - A register request to a core address and a core reset
     - The request is held and runs once the table clear has finished. A
       held TBL_CMD write runs as a read, because the reset has cleared
       TBL_DATA. The table keeps its reset word, which the read loads into
       TBL_DATA.
   * - A register request and a register-side reset
     - A request that the core has captured completes there. The register
       side takes no new request until the core reports that it holds none.
   * - A LEND_CTRL write and a register-side reset (lending revision only)
     - LEND_CTRL reads 0 after the reset, whether the write came before it or
       was captured during it, provided ``cfg_rst_n`` is low for at least
       30 ns. The master writes LEND_CTRL again after the reset. After a
       shorter pulse LEND_CTRL may hold its old value, 0 or the value
       written.

Register handshake
------------------

The master raises ``reg_req`` with ``reg_addr``, ``reg_we`` and ``reg_wdata``
stable and holds them until it sees ``reg_ack``. The block raises ``reg_ack``,
with ``reg_rdata`` valid for a read, and holds both until ``reg_req`` falls.
The master drops ``reg_req``, and the block then drops ``reg_ack``. The master
raises ``reg_req`` again only after ``reg_ack`` has fallen. A core access
raises ``reg_ack`` three or four cfg_clk cycles after the first cfg_clk edge
that sees ``reg_req``, and a table access takes a few clk cycles more. Under
full load an access to tables 1 to 3 can also wait up to 256 slots (512 clk
cycles) for a slot without an arrival, which the refresh slot gives.
