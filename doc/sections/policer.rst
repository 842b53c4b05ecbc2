The policer reads a flow's 128-bit word from the four policer macros,
refills and marks in three stages, and writes the new state back one slot
later. ``tm_policer`` holds the macros, the slot control, the refresh and
table access, and the write-back register. ``tm_bucket_update`` holds the
stage registers P1, P2 and the result register with the arithmetic between
them. One operation enters per slot: a descriptor, a refresh, a table access
or nothing.

Cycle by edge
~~~~~~~~~~~~~

Edges are numbered as in `Slots and time`_, with the descriptor loading
into the merge register at edge 2.

======  ============  ============================================================
edge    stage         what happens
======  ============  ============================================================
1       --            ``now`` is registered as the arrival time ``t``
2       read          merge register loads, ``merge_next_flow`` is the macros' address
2-3     P1            read data arrive after the falling edge, ``T0`` is chosen,
                      elapsed time ``t - T0``
3       P1 register   elapsed time, buckets, profile, ``t`` and ``T0``
3-4     P2            two refill products, buckets forwarded, bank registered
4       P2 register   refills, buckets, compare operands, bank and bank less length
4-5     P3            refill and overflow, lending, marking, debit
5       result        new buckets and ``T0``, color; bank updated by ``bank_debit``
5-6     --            ``pol_valid`` with ``pol_desc``
6       write-back    result copied to the write-back register
7       write         state lanes written at the flow's address
======  ============  ============================================================

The arrival time ``t`` of a descriptor is the value of ``now`` in the cycle
after edge 0, so the bank value registered in P2 is the one three cycles
after ``t``. A refresh uses the same definition. ``t`` is stored as the new
``T0``.

The policer reads at even edges and writes at odd edges, both through port 0.
Port 1 of the policer macros is not used, and its clock runs only through
reset and the table clear, and in test (see `Port clocks`_).

Forwarding
~~~~~~~~~~

A descriptor of the same flow one slot behind reads the macros at edge 4 and
one two slots behind at edge 6, both before the write at edge 7. Their state
is forwarded instead:

=============  ==========================  ==========================
distance       ``T0`` in P1 from           buckets into P2 from
=============  ==========================  ==========================
1 slot         P1 register                 result register
2 slots        result register             write-back register
3 or more      macros                      macros (P1 register)
=============  ==========================  ==========================

When both match, distance 1 wins. The macros are trusted only from distance
three. A match needs the flow numbers to be equal and the older operation to
be a descriptor or a refresh. Buckets, ``T0`` and the flow travel with every
operation, so forwarding needs no other case. The profile is never forwarded,
and a profile written by the table port applies to operations that read after
the write.

A disabled flow's descriptor (ENABLE = 0) goes down the pipeline with its
state unchanged and writes that state back. It gives ``pol_valid`` with
``pol_disabled`` = 1 and its input color, and no bank debit or event.

Marking and debit
~~~~~~~~~~~~~~~~~

P3 applies the refill and marking rules of the interface document. A green
or yellow descriptor asserts ``bank_debit`` in the P3 cycle with
``bank_base``, the P2 register's bank less the length. The P3 cycle computes
every candidate bucket value in parallel and selects at the end, so the
lending decision and the color arrive late in the cycle.

The lending decision is ``bank_value >>> 8 > class_thr[class]``, taken on
the P2 register's copy of the bank. The bank less the length is registered
beside it, so a second compare against it can be added without a new stage.

``pol_valid`` is a one-cycle pulse in the cycle after the result register
loads. ``pol_desc`` is the input descriptor with bits 47:46 replaced by the
color. ``ev_green``, ``ev_yellow`` and ``ev_red`` pulse with ``pol_valid``
for enabled flows.

Refresh
~~~~~~~

A refresh sends flow ``refresh_index`` down the pipeline like a descriptor of
length 0. It refills (lending included) and writes the state back with ``T0``
= its arrival time, but marks nothing, gives no ``pol_valid``, no bank debit
and no event. A refresh of a disabled flow changes nothing. A refresh has no
class, so its lending decision uses class 3's threshold, which lends least
when thresholds rise with the class number. ``refresh_index`` steps by one
after each refresh and is 0 after reset.

A refresh enters in a slot in which the merge offers nothing and no table
access is due. A slot counter counts slots since the last refresh. When it
reaches 255 the policer asserts ``merge_hold`` for the next slot and
refreshes in it, so a refresh runs at least once in every 256 slots and
every flow is visited within 131,072 slots (262,144 cycles).

Table access
~~~~~~~~~~~~

A ``tbl_req`` with ``tbl_table`` = 0 is noted, and ``merge_hold`` is asserted
in the next slot whose last cycle starts after it. At that slot's even edge
the access uses port 0:

=======  ========================================================================
access   action
=======  ========================================================================
read     The whole word is read and registered at the next odd edge. It is
         given on ``pol_tbl_rdata`` with a ``pol_tbl_done`` pulse one cycle
         later, and bits 95:94 read 0.
write    ``tbl_wdata`` is written to all four macros with byte masks on the
         profile lanes (lane 3 of pol_mem0 to pol_mem2, all of pol_mem3), and
         bits 95:94 are written as 0. ``pol_tbl_done`` pulses at the same
         time as for a read.
=======  ========================================================================

A read gives the state as stored, which lags the pipeline by up to two slots
for a flow with descriptors in flight. A table access takes precedence over a
forced refresh, which then waits for the next slot.

Clear
~~~~~

While ``clear_active`` is 1, all four macros are written with 0 at
``clear_index`` in every cycle, all lanes, through port 0. No descriptor,
refresh or table access runs during the clear, and the slot counter and
``refresh_index`` stay at 0.

Memory ports
~~~~~~~~~~~~

=========  =====================  ====================  ========================
edge       address                enable, write         data, byte mask
=========  =====================  ====================  ========================
even       operation entering     read                  --
even       ``tbl_index``          write (table write)   profile lanes
odd        write-back flow        write                 state lanes, lanes 0-2 of
                                                        pol_mem0 to pol_mem2
any        ``clear_index``        write (clear)         0, all lanes
=========  =====================  ====================  ========================

Port 0's clock rises for these accesses and at the edge after each of them
(see `Port clocks`_), so under traffic it runs in every cycle. It stays low
at an edge with no access whose edge before had none either. pol_mem3
holds profile lanes alone, so it is not enabled at the write-back edge, and
its clock runs for reads, table writes, the edge after each, and the
clear.
