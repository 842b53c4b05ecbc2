Orontes-TM specification
========================

Orontes-TM polices and shapes every descriptor bound for the chip's two 10GbE
uplinks. Four classifier streams are merged into one, each descriptor is
marked green, yellow or red by its flow's single-rate three-color policer,
which may lend tokens from a shared token bank, red descriptors are dropped
and reported, and the rest wait in per-flow linked queues until a calendar
releases them at the flow's shaped rate. The block is one flat level in
sky130hd, ``orontes_tm``, with ten SRAM macros, and runs at 82.5 MHz
(12.121 ns). What is seen at the ports and registers is in the interface
document, which this one does not repeat.

.. contents::
   :local:
   :depth: 1

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - instances
   * - ingress
     - ``tm_ingress_fifo`` (four), ``tm_ingress_merge``
     - ``u_fifo0`` to ``u_fifo3``, ``u_merge``
   * - policer
     - ``tm_policer``, ``tm_bucket_update``
     - ``u_policer``, ``u_policer/u_update``
   * - token bank
     - ``tm_token_bank``
     - ``u_bank``
   * - shaper
     - ``tm_shaper``, ``tm_queue_manager``, ``tm_departure``, ``tm_calendar``,
       ``tm_release``
     - ``u_shaper``
   * - registers
     - ``tm_reg_port`` (cfg_clk), ``tm_reg_core``
     - ``u_reg_port``, ``u_reg_core``
   * - support
     - ``tm_timebase``, ``tm_table_clear``, ``tm_sync``, ``tm_reset_sync``,
       ``tm_clock_gate``, ``tm_sram_512x32``, ``tm_sram_256x32``,
       ``tm_sram_clocks``
     - ``u_timebase``, ``u_clear``, ``u_rst_sync``, ``u_cfg_rst_sync``

Slots and time
--------------

The core works in slots of two clk cycles. ``tm_timebase`` keeps the 24-bit
time counter ``now``, which counts clk cycles from the synchronized release
of the core reset, and the slot phase. ``slot_end`` is 1 in the second cycle
of each slot, so a register that moves once a slot loads when ``slot_end``
is 1. We call the edge that ends a slot an even edge and the one in the
middle an odd edge.
Edges are numbered from the even edge at which a descriptor is accepted from
its FIFO, so that a descriptor transferred at edge 0 reaches the merge register
at edge 2 when nothing waits ahead of it.

Memories
--------

=========================  ====================================  ======================================
instance                   macro                                 word
=========================  ====================================  ======================================
``u_policer/pol_mem0..3``  sky130_sram_2kbyte_1rw1r_32x512_8     policer word of one flow, 32 bits each
``u_shaper/desc_mem0``     sky130_sram_2kbyte_1rw1r_32x512_8     descriptor bits 40:9, or the free link
``u_shaper/desc_mem1``     sky130_sram_2kbyte_1rw1r_32x512_8     descriptor rest, queue link, length
``u_shaper/queue_mem``     sky130_sram_2kbyte_1rw1r_32x512_8     queue record of one flow
``u_shaper/rate_mem``      sky130_sram_2kbyte_1rw1r_32x512_8     shaper rate word of one flow
``u_shaper/time_mem``      sky130_sram_2kbyte_1rw1r_32x512_8     departure time and calendar link
``u_shaper/calendar_mem``  sky130_sram_1kbyte_1rw1r_32x256_8     fine and far calendar heads of a slot
=========================  ====================================  ======================================

The macros register address, data and control at the rising edge and
launch read data after the falling edge, about 0.5 ns after it in the
typical view, so read data are captured at the next rising edge. A write
takes effect at the falling edge, so a read at the next rising edge sees it.
Each has four byte lanes. The word layouts of the policer, rate, queue, time
and calendar words are given in the interface document. The descriptor
store's layout is:

===========  ========  ========================================================
macro        bits      field
===========  ========  ========================================================
desc_mem0    31:0      descriptor bits 40:9 (length and most of the handle)
                       while the entry is in a queue; free-list link while free
desc_mem1    7:0       descriptor bits 47:41 in 6:0 (handle top, class, color)
desc_mem1    16:8      queue link: the next entry of the same queue
desc_mem1    30:17     length of the entry that the link points to
===========  ========  ========================================================

The flow number is not stored, because a release knows its flow. Byte lane 0
of desc_mem1 belongs to the entry itself and lanes 1 to 3 to its link, so
writing the old tail's link never disturbs the tail's own data.

Port clocks
~~~~~~~~~~~

Each macro has a clock pin per port (``clk0``, ``clk1``). The SRAM wrappers
(``tm_sram_512x32``, ``tm_sram_256x32``) drive each one from ``clk`` through
a clock gate of its own (``tm_clock_gate``, instances ``u_clk0_gate`` and
``u_clk1_gate`` of ``tm_sram_clocks``, which both wrappers share). A gate opens at an edge at which its port is accessed, at
the edge after each access, and at every edge while ``clear_active`` is 1,
which is from the assertion of ``rst_n`` until the table clear ends. A port
is accessed when its enable, the inverse of its chip select, is 1, and the
edge after an access comes from ``p0_en_last`` or ``p1_en_last``, the
port's enable one cycle later in a flop without reset. After the clear a
port's clock therefore rises at the edges listed in the policer's
`Memory ports`_ and the shaper's `Port table`_, and at the edge after each
of them, at which the port is deselected unless it is accessed again. Port 1 of the
policer macros has its enable tied to 0, so its clock runs only through
reset and the table clear. The test enable ``test_en`` holds every gate
open, so every port clock runs in every cycle, whatever the enables, while
``scan_en`` or ``test_mode`` is 1, and so in scan shift.

The deselected edge after each access closes the port's word line. In the
kit's netlist of the macro, the control logic of each port
(``control_logic_rw`` for port 0, ``control_logic_r`` for port 1)
registers the chip select only at a rising edge of the port's clock and
enables the word line with the inverted clock and that select. After a
selected edge the addressed row's word line therefore stays open for as
long as the clock stays low, and a clock gated off right after a port 1
read would leave that row open. A port 0 write to the row then fails in a
transistor-level simulation of one column at ss, tt and ff. The chip
select flop powers up in an unknown state, so every port is clocked through
reset and the clear, and a word line left open at power-up closes at the
first edge, before any write lands.

We gate these clocks for power. The macros' Liberty view, which exists only
for the typical corner, charges the same energy to every edge of a port
clock whether its chip select is active or not. That is 13.8 pJ per edge
for the 512x32 macro and 9.6 pJ for the 256x32 macro, or 2.28 mW and
1.58 mW for a port clock that runs in every cycle at 82.5 MHz (estimates).
In release 1.0 all twenty port clocks ran in every cycle, and on the
bench's workload they drew 44.2 mW of the 94.5 mW that sign-off's power
check gave the macros (run 31, estimate). Of the rest, 50 mW is the 5 mW
that the IR-drop target takes for each SRAM, which the power check adds to
each macro instance. With the edge after each access, fewer edges are
saved than by a gate on the enable alone. A port used at every other edge,
such as the policer's port 0, now runs in every cycle while traffic lasts,
and a clock stops only after two edges without an access.

Gating changes nothing that the ports or the registers show. The macro
samples its chip select, address and data at the rising edge of its port
clock. A gate stays shut only at an edge at which the port's enable is 0
and was 0 at the edge before, so the port's last clocked edge deselected
it, its word line is closed, and the gated edge would only have taken
another deselect. Read data are used only at the rising edge after their
read. The gate's latch closes at the rising edge of ``clk``, so a port's
enable must now settle at the gate, where before it had to settle at the
macro's chip select.

The SRAM wrappers check this in every simulation of the RTL. An assertion
fails the run when a port 0 write lands before port 1's first clock edge,
or on the row of port 1's last clocked edge while that edge selected it,
which includes a port 1 read of the row at the write's own edge.

Arithmetic formats
------------------

=================  ======  ===================================================  =================
quantity           width   format                                               range
=================  ======  ===================================================  =================
time ``now``       24      clk cycles, wraps                                    167 ms
bucket C, E        24      bytes, 16.8 fixed point                              0 to 65535.996
CBS, EBS           10      units of 64 bytes                                    0 to 65472 bytes
CIR, EIR           16      ``M[11:0] * 2^X[15:12] / 2^22`` bytes per cycle      0 to 32 B/cycle
elapsed time       24      ``now - T0`` modulo 2^24                             up to 2^23 kept by refresh
committed refill   25      ``elapsed * M * 2^X / 2^14``, saturated              1/256 byte, to 131,072 bytes
lending refill     24      ``elapsed * M * 2^X / 2^14``, saturated              1/256 byte, to 65,536 bytes
bank               32      signed bytes, 24.8 fixed point                       +-BANK_CAP [#]_
BANK_RATE          16      bytes per cycle, 8.8 fixed point                     up to 256 B/cycle
BANK_CAP           24      bytes                                                up to 16 MB
class threshold    24      signed bytes, compared with the bank's whole bytes
length             14      bytes                                                0 to 16383
inverse rate       11+4    ``M * 2^X / 2^14`` cycles per byte                   up to 4094 cycles/B
departure delta    22      cycles, 19.3 fixed point, ``L * M * 2^X >> 11``      up to 2^19 cycles
departure time     23      cycles, 20.3 fixed point, modulo 2^20 cycles
queue count        10      descriptors                                          0 to 512
=================  ======  ===================================================  =================

.. [#] A bank left below ``-BANK_CAP`` when ``BANK_CAP`` is lowered stays
   there until refills or a debit bring it back (see `Token bank`_).

For example a flow shaped at 1 Gb/s (0.66 cycles per byte) with 64-byte
frames has ``X = 3``, ``M = 1352`` and a delta of 42.25 cycles, or 338 units of
1/8 cycle.

The elapsed time is exact up to 2^23 cycles because the refresh visits every
flow at least once in 512 x 256 slots (262,144 cycles). Each refill product is
formed as the 36-bit product of the elapsed time and the mantissa, shifted by
``X - 14`` and saturated. The committed refill fills C and then E, so it is
saturated to 25 bits, above the largest CBS plus EBS (130,944 bytes). The
lending refill fills C alone and is saturated to 24 bits. A refill that fills
both buckets is therefore never lost. For example, a flow at 32 bytes a cycle
with CBS = EBS = 1023 fills both buckets from empty in 4,093 cycles. The
truncation loses less than 1/256 byte per arrival.

Policer pipeline
----------------

.. include:: sections/policer.rst

Token bank
----------

.. include:: sections/token_bank.rst

Shaper
------

.. include:: sections/shaper.rst

Ingress
-------

.. include:: sections/ingress.rst

Registers and the clock crossing
--------------------------------

.. include:: sections/registers.rst

Resets and the table clear
--------------------------

.. include:: sections/resets.rst

Unit boundaries
---------------

The units talk through these signals. All are in the clk domain and
registered at their source.

=======================  ============  ===========  ================================================
signal                   from          to           meaning
=======================  ============  ===========  ================================================
now[23:0]                timebase      all          time counter
slot_end                 timebase      all          second cycle of a slot
merge_next_valid         merge         policer      in the last cycle of a slot: a descriptor loads at the next even edge
merge_next_flow[8:0]     merge         policer      its flow, the policer macros' address
merge_hold               policer       merge        in the last cycle of a slot: load nothing at this edge
merge_valid              merge         policer      the merge register holds a descriptor
merge_desc[47:0]         merge         policer      the merge register
pol_valid                policer       shaper       one-cycle pulse, a marked descriptor
pol_desc[47:0]           policer       shaper       with its marked color
pol_disabled             policer       shaper       the flow is disabled, drop with reason 3
bank_value[31:0]         token bank    policer      the bank, signed 24.8
bank_debit               policer       token bank   P3 passes a green or yellow descriptor
bank_base[31:0]          policer       token bank   the bank less the length, as registered in P2
class_thr[95:0]          reg core      policer      four class thresholds, 24 bits each
bank_rate, bank_cap      reg core      token bank   configuration
cal_shift[2:0]           reg core      shaper       fine slot width code
cal_empty                shaper        reg core     both calendars and the departure queue are empty
free_count[9:0]          shaper        reg core     free store entries
tbl_req                  reg core      policer,     one-cycle pulse: start a table access
                                       shaper
tbl_write, tbl_table,    reg core      policer,     held until done
tbl_index, tbl_wdata                   shaper
pol_tbl_done             policer       reg core     one-cycle pulse, access to table 0 done
pol_tbl_rdata[127:0]     policer       reg core     valid with done
shp_tbl_done             shaper        reg core     one-cycle pulse, access to tables 1 to 4 done
shp_tbl_rdata[31:0]      shaper        reg core     valid with done
clear_active             table clear   all          tables are being cleared
clear_index[8:0]         table clear   all          entry to clear in this cycle
clear_done               table clear   ingress,     the clear has finished: ready may rise and the
                                       reg core     core may take register requests
ev_green, ev_yellow,     policer       reg core     one-cycle event pulses for the counters
ev_red
ev_accepted              merge         reg core     a descriptor entered the merge register
ev_released, ev_drop*    shaper        reg core     one-cycle event pulses
test_en                  top           all          ``scan_en | test_mode``, test enable of every clock gate, SRAM port clocks' included
=======================  ============  ===========  ================================================

Floorplan and clocking
----------------------

.. include:: sections/floorplan.rst

RTL freeze
----------

The RTL was frozen at commit de89976 (``rtl/``, ``design.json`` and the
SRAM, clock gate and synchronizer wrappers), from which every layout run of
release 1.0 from run 5 on was synthesized. From then on an RTL change
needs a reason from a report, a review or a failing test, and the change
and its reason are recorded in ``runs/``. Coverage (90% of lines and
branches, as the sign-off command counts them) is part of CI from the
freeze on.

Two changes followed the freeze. First, the SRAM wrappers gate
each port's clock (see `Port clocks`_), and ``tm_policer`` and
``tm_shaper`` pass ``test_en`` and ``clear_active`` to them, because
release 1.0's sign-off gave the macros' clock pins 44.2 mW on the bench's
workload (run 31, estimate). A gate on the port's enable alone left word
lines open after an access, so each gate also opens at the edge after an
access and through reset and the clear.

Second, five defects found against this specification, the interface and
RFC 2697 were mended, each with a bench test that fails before its mend: a
calendar operation that read calendar_mem at the edge of a head write to
the same word (see `Port clocks`_), the calendar position falling behind at
``SHIFT`` 0, release slots lost at ``SHIFT`` 5 to 7, a table write re-run
with cleared data after a core reset, and a committed refill that could
not fill both buckets. Their runs are recorded from run 43 on.

Lending revision
----------------

.. include:: sections/lending_revision.rst
