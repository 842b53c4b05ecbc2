Mutants 3: the survivors of run 18's draw
=========================================

Sign-off's mutant draw on the frozen RTL (the one in run 18's sign-off, and
again in ``signoff run signoff/orontes_tm.toml --only mutants -j 2``) left
eight survivors: the six of the second draw (see ``m01_mutants.rst``) and two
that the first record did not list, 3 and 27. We answered each one either
with a directed bench case written from the specification or with a proof on
the unit that holds it. Two of the eight are now caught by the bench, three
are proved equivalent, one is proved to differ from the design only through
undefined SRAM read data, and two are proved equivalent under stated rules
of their inputs.

=====  =======  =====  ==========================================  ====================================
no.    draw     m01    mutant                                      outcome
=====  =======  =====  ==========================================  ====================================
0      all      yes    ``g1r_record[30]`` stuck at 1 (queue        proved equivalent on its unit while
                       manager)                                    no flow is released twice within
                                                                   three slots, a rule checked but
                                                                   not proved
3      all      no     committed refill ``product[4]`` stuck at 0  caught by ``policer_state``
13     all      yes    ``u_release.req_valid`` never reset         proved equivalent on its unit
27     all      no     T0 difference carry into bit 18 stuck at 1  caught by ``time_wrap``
96     control  yes    ``u_calendar.far_inflight`` never reset     proved equivalent on its unit
99     control  yes    ``free_count + 1`` with bit 9 stuck at 0    proved equivalent on its unit while
                                                                   a release is requested only with
                                                                   more descriptors queued than
                                                                   releases in flight, a rule not
                                                                   proved
100    control  yes    ``p1_word`` also loaded at the even edge    proved equal to the design whenever
                                                                   bit 93 of the undefined read data
                                                                   is 0
108    control  yes    ``u_policer.op_refresh`` never reset        proved equivalent on its unit
=====  =======  =====  ==========================================  ====================================

Sign-off still counts 0, 13, 96, 99, 100 and 108 as survivors, since its own
proof of each one did not finish. The bars (26 of 30 and 14 of 20) are met.

New bench cases
---------------

The cases are in ``tb/mutant_cases.svh``, in two new runs, and each checks a
rule of the interface document against values that the bench computes itself.

``policer_state`` sends a backlog of one flow on one stream, so that every
arrival after the first refills exactly one slot at its committed rate, and
marks each descriptor green or red by the refill alone (no excess bucket).
At X = 15 and M = 8 a slot refills 1/8 byte, so a one-byte descriptor is
green once in eight slots. A second flow at X = 14 takes lengths that leave
less than a byte after every refill. Mutant 3 loses the 1/8 byte and marks
every one-byte descriptor red. The old ``policer`` run missed it because its
fractional flow had a margin of two units against a loss of two. The run
also sends eight back-to-back descriptors of a disabled flow and checks that
its policer word, T0 included, reads back as before.

``time_wrap`` empties a flow's committed bucket at 2^-12 bytes a cycle
3,000 cycles before core time 2^18 and asks for two bytes 3,000 cycles
after it. Mutant 27 adds 2^18 cycles to any elapsed time read from the
stored T0 whose low 18 bits lie above the arrival's, which refills the
bucket. No shorter run can reach it, because T0 is only ever a value of the
core's own time counter.

Every run now also checks that a flow leaves ``out_desc`` at most once in
seven slots (14 cycles), the interface's release rule. This is the premise
of the argument for mutant 0, which can only act when one flow is released
twice within three slots. It held in all ten runs.

Sign-off's run with the new cases, from its report:

::

   3,all,caught,test=policer_state,"rtl/tm_refill.sv:95: u_policer.u_update.u_committed_refill.product[4] stuck at 0 (Yosys's $xor, pin Y, bit 4 of 36)"
   27,all,caught,test=time_wrap,"rtl/tm_bucket_update.sv:152: 'read_propagate[level - 1][i] & read_generate[level - 1][i - (1 << (level - 1))]' stuck at 1, in the logic of u_policer.u_update.read_generate"
   100,control,survived,,"rtl/tm_bucket_update.sv:182: u_policer.u_update.slot_end stuck at 0 as the condition of 'if (!slot_end) begin', in the logic of u_policer.u_update.p1_word"

Why no bench case catches the rest
----------------------------------

We found no run that the interface allows in which one of the remaining six
changes a port value under sign-off's simulation. Four of them are settled
by proofs on their units (13, 96 and 108 equivalent, 100 different only on
undefined data), and 0 and 99 by proofs under rules of the release
requests that the arguments below give, so the bench stays at ten runs.

Mutants 96 and 108 act only while the core is in reset and during the
table clear that follows it, where the ports are quiet and the policer
macros belong to the clear.

Mutant 100 reloads ``p1_word`` at the even edge from the policer macros'
port-0 read data. Port 0 reads only at even edges, so in the second cycle
of every slot these data follow a write or an idle edge, and the kit's model
drives them unknown. A disabled flow then takes its forwarded T0 from the
arrival time when bit 93 of that unknown word is 1. The disabled-flow case
catches it under Verilator seeds 2, 5 and 6 of 1 to 6, where the random
value chosen for the unknown has that bit set, and not under seed 1, which
sign-off uses. Verilator picks that value once per run, so no sequence of
inputs changes it. The specification gives no value for these data, and no
table word can be read before it is written, because the clear writes every
word of all four macros through port 0 before ``in_ready`` rises and the
register core takes no request before then. Port 1 of the policer macros
is tied off.

Mutant 99 changes ``free_count + 1`` only when the count is 512 or more,
that is when a release frees an entry while all 512 are free. That needs a
release of a flow whose queue is empty, which the calendar never schedules.
A register write cannot make one either, since the queue table's writes
change only the limit code and tables 3 and 4 are read only. Every run ends
with a free count of 512, which the bench checks. The proof below covers
the queue manager's part of this argument, and the calendar's part stays
an argument.

Mutant 0 needs one flow released twice within three slots, and the
interface allows once in seven.

Proofs
------

``tests/formal/run.sh OUT_DIR`` runs the proofs listed in
``tests/formal/proofs.txt``. For each one it copies ``rtl/``, applies the
mutation in ``tests/formal/mutants/``, and builds the original and the
mutated unit with Yosys, each with its own reset synchronizer
(``test_mode`` 0), time base and table clear. ``tests/formal/miter.py``
then writes a proof top that drives both copies with the same inputs and
asserts, in every cycle, that every output, every register and every macro
write (enable, lanes, address, data) of the two is equal. The registers
left out of that list are named in ``proofs.txt``, and
``tests/formal/invariants/NAME.sv`` says when they may differ, together with
the invariants that make the induction go through. Those assertions are
proved in the same run. SymbiYosys proves everything either
by k-induction (Yices) or with ABC (``scorr``, then ``pdr``). Both copies
start from zeros and asynchronous resets are modelled with Yosys
``async2sync``.

The SRAM macros are cut out at their pins. Read data come back as inputs
shared by both copies as long as both drove the same read pins (enable and
address) at the edge before, and the mutant gets read data of its own after
an edge at which they differed. Read pins are therefore not compared, and a
read that only one copy makes cannot hide behind data that the other copy
never asked for. Modules listed in the last column are cut out in the same
way as pure functions, with a shared result while their inputs agree.
Anything other than PASS, a mutation that does not apply, a proof top that
cannot be written (a left-out name that matches nothing, for instance) or a
unit that does not build fails the script.

================================  =========================================  =============  =========================
proof                             unit and what its inputs may do            engine         result
================================  =========================================  =============  =========================
release_req_valid_reset (13)      ``tm_release``, ``tm_departure`` and       ABC pdr        PASS, 3 s
                                  ``rate_mem``, every input free
calendar_far_inflight_reset (96)  ``tm_calendar`` with ``time_mem`` and      k-induction,   PASS, 93 s
                                  ``calendar_mem``, every input free but     depth 2
                                  ``late_time_read``, 0 in reset
policer_op_refresh_reset (108)    ``tm_policer``, merge, table port and      ABC pdr        PASS, 72 s
                                  class thresholds idle until the clear
                                  is done
policer_p1_word_even_edge (100)   as 108, the merge register loading at      k-induction,   PASS, 47 s
                                  even edges only, and bit 93 of the read    depth 2,
                                  data 0 in the second cycle of a slot       ``tm_refill``
                                                                             cut out
queue_g1r_limit_bit (0)           ``tm_queue_manager`` and its three         ABC pdr        PASS, 86 s
                                  macros, release requests loaded at odd
                                  edges and never naming a flow released
                                  in the three slots before
queue_free_count_bit9 (99)        as 0, and a release requested only         k-induction,   PASS, 9 s
                                  while more descriptors are queued than     depth 2
                                  there are releases in flight
================================  =========================================  =============  =========================

The first five passed together (``FORMAL PASS``) in about seven minutes,
and the proof for 99 was added later and run alone. The times are each
proof's own, from ``sby``. As a check that the new proof
top can fail, a change of the clear's write data from 0 to 1 in
``tm_calendar`` and in ``tm_policer``, with the invariants of 96 and 108,
failed with a counterexample at step 3. The release unit with ``req_valid``
set without ``res_next`` failed at step 2. The assumptions of 96 and 100
restrict inputs only, never state, and an added assertion that ``now``
stays below 3 failed at step 5 in both proofs, so they do not hide every
trace.

Mutant 96. In reset the time counter holds ``slot_end`` at 0, so the
mutant's ``far_inflight`` loads at every edge. A far step in flight when
``rst_n`` falls can issue one more far read of ``time_mem`` and push one
join queue entry, while ``join_write`` is held at 0. The step loads
``far_flow`` with the link it follows, so at the next edge the link no
longer continues and ``far_inflight`` clears. The synchronizer holds the
core in reset for the two edges after ``rst_n`` rises, so the flag is 0 once
the core leaves reset. The invariants state this in five parts:

* ``far_inflight`` differs only in reset, and after the first synchronizer
  edge only with ``far_flow`` equal to the link.
* ``far_flow`` and ``far_held_flow`` differ only while their flags are 0.
* ``odd_raw`` differs only in reset and in the first cycle after it, whose
  read both copies make.
* Join queue entries differ only outside the live window.
* ``now`` and the clear counter stay in step during the clear.

The earlier attempt compared the read pins as well, which that read in
reset makes differ, and any trace to it is longer than the 520 cycles of
the clear. PDR ran out of its 900 s on it.

Mutant 108. A refresh left in ``op_refresh`` by a reset enters P1 at the
first odd edge after the release and leaves the write-back register five
cycles later. It marks nothing, so ``pol_valid``, ``bank_debit`` and the
events stay 0, and its write-back meets the clear, which owns port 0 for 512
cycles. The invariants let each stage's valid and refresh flags differ only
in that pattern (the original idle, the mutant a refresh) and only up to
``now`` = 1, 2, 3, 4 and 5 for the operation, P1, P2, result and write-back
stages, with no operation entering during the clear. With these the
comparison narrows to seven flags, against every P2 to write-back register
in the earlier attempt.

Mutant 100. The proof leaves ``p1_word`` out of the comparison and states
that it is equal in the second cycle of a slot, and that after the even
edge, while P1 holds a valid operation, the mutant's copy has ENABLE 0 and
the T0 that the design forwards. ``pol_tbl_rdata`` (which is ``p1_word``)
is compared when ``pol_tbl_done`` is 1, the only cycle in which the
register core takes it. The proof also asserts that port 0 of the policer
macros never reads in the first cycle of a slot, so the data that it
assumes are always data that the specification leaves undefined. The
design itself loads P1 only at odd edges and never uses those data, so the
result means that wherever the mutant's outputs do not depend on the
undefined bit, they equal the design's. From the RTL, a four-state
simulation of the mutant would put X into a disabled flow's T0 when a
second descriptor of the flow follows one slot behind, and from there into
whatever is later computed from that T0. We did not run one. The two refill multipliers (``tm_refill``) are cut out of
this proof as functions. Without the cut, ``scorr`` and ``pdr`` did not
finish in 900 s, and with it k-induction at depth 2 takes under a minute.

Mutant 99. The mutant gives 1 instead of 513 when a release frees an entry
while all 512 are free. On the unit with free inputs this is reached at
once: without the invariant file, a bounded run of 16 steps finds a release
requested straight after reset, and ``free_count`` reads 513 against 1 at
step 7. The proof therefore assumes the calendar's side of the argument in
a counting form. A release is requested only while the queues hold more
descriptors than there are releases in flight (the two requests in ``rel``
and ``rb`` that have not yet freed their entries). This follows from the
calendar releasing only flows with a queued descriptor, at most once in
seven slots, since the flows in flight are then distinct and each holds an
entry. The invariant file counts the descriptors held from the queue
manager's own accepts (``e2_accept``) and releases (``rb_valid``) and
asserts that this count plus ``free_count`` is 512 and is never below the
releases in flight. A release then always finds ``free_count`` at 511 or
less, so the stuck bit is never 1 where it is used.

We stated the rule as a count because a rule per flow needs each queue's
count, which lives in ``queue_mem``, and the sum of 512 of them. The rule
is assumed on the requests and not proved. As a check that the proof can
fail, the same invariants with bit 0 of the adder's input stuck at 0
instead ended with ``queue_free_count_bit0: UNKNOWN`` and ``FORMAL FAIL``
(induction failed), and a bounded run of 16 steps on it found a
counterexample at step 13, one accept and one release after reset, with
``free_count`` at 512 in the design and 511 in the mutant. The assumption
constrains ``release_valid`` only, so that trace passes it.

Mutant 0's proof is unchanged and passes under the new proof top. Its rule
comes from the shaper's release pipeline and calendar, which we did not
prove.

Figures
-------

Sign-off's run on the unchanged bench (``signoff run
signoff/orontes_tm.toml --only bench,mutants -j 2 --out
build/mutants2_dev/signoff``):

=======================================  ==================  ==================
figure                                   run 18's draw       this run
=======================================  ==================  ==================
all modules caught                       28 of 30            28 of 30
control logic caught                     16 of 20            16 of 20
bench runs                               10                  10
bench simulation time (sign-off)         26.8 s              24.2 s
mutant check time                        834 s               836 s
accept and release rate (M/s)            41.09, 41.07        41.09, 41.07
=======================================  ==================  ==================

The simulation time is sign-off's ``rtl_simulation_s`` over all runs,
against the bench's budget of 40 s. The bench did not change, so the
difference is the machine's.

Commands
--------

::

   signoff run signoff/orontes_tm.toml --only bench,mutants -j 2 --out build/mutants2_dev/signoff
   tests/formal/run.sh build/mutants2_dev/formal
   tests/formal/run.sh OUT_DIR tests/formal/proofs.txt NAME     (one proof)

Not settled
-----------

The proofs for 0 and 99 hold only under their rules of the release
requests, which come from the calendar. Both rules depend on the queue and
calendar contents held in SRAM, which a unit proof with free read data
cannot see, and we did not attempt a proof with the macros modelled as
memories. Mutant 100's proof holds only for read data with bit 93 at 0, so
it shows that the mutant differs only on undefined data, and not that it
is equivalent. The whole list was not run again after the proof for 99 was
added.

The bench's ten runs take 24.2 s to 26.8 s of the 40 s budget. The lending
revision's design file is derived from this one, and its three lending runs,
one of which takes the place of ``smoke``, bring it to twelve, the limit.
