Mutants 3: the survivors of run 18's draw
=========================================

Sign-off's mutant draw on the frozen RTL (the one in run 18's sign-off, and
again in ``signoff run signoff/orontes_tm.toml --only mutants -j 2``) left
eight survivors: the six of the second draw (see ``m01_mutants.rst``) and two
that the first record did not list, 3 and 27. We answered each one either
with a directed bench case written from the specification or with a proof on
the unit that holds it. Two of the eight are now caught, one is proved
equivalent, one is proved equivalent under a stated rule of its inputs, and
four stay open.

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
96     control  yes    ``u_calendar.far_inflight`` never reset     open: proof undecided in 900 s
99     control  yes    ``free_count + 1`` with bit 9 stuck at 0    open: argument only
100    control  yes    ``p1_word`` also loaded at the even edge    open: caught only when the SRAM
                                                                   model's undefined read data set
                                                                   bit 93
108    control  yes    ``u_policer.op_refresh`` never reset        open: proof undecided in 900 s
=====  =======  =====  ==========================================  ====================================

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

Mutant 100 reloads ``p1_word`` at the even edge from the policer macros'
read data, which the kit's model leaves undefined after a write or idle
cycle. A disabled flow then takes its forwarded T0 from the arrival time
when bit 93 of that undefined word is 1. The disabled-flow case catches it
under Verilator seeds 2, 5 and 6 of 1 to 6, where the undefined value has
that bit set, and not under seed 1, which sign-off uses. No input reaches it
otherwise, and it is not equivalent either, since the design's outputs then
depend on undefined read data.

Proofs
------

``tests/formal/run.sh OUT_DIR`` runs the proofs listed in
``tests/formal/proofs.txt``. For each one it copies ``rtl/``, applies the
mutation in ``tests/formal/mutants/``, builds the original and the mutated
unit with Yosys, and proves with SymbiYosys (ABC ``scorr`` and ``pdr``) that
every output and every register but the listed ones stay equal in every
cycle. Both copies start from zeros and share all inputs. The SRAM macros
are cut out: a read's address and a write's address, lanes and data leave as
outputs that must agree, and the read data come back as inputs common to
both copies, so the copies see the same memory as long as their pins agree.
Asynchronous resets are modelled with Yosys ``async2sync``, and each unit
carries its own reset synchronizer (``test_mode`` 0), time base and table
clear. Anything other than PASS, a mutation that does not apply or a unit
that does not build fails the script. We saw it fail on an observable
mutation (``req_valid`` without ``res_next``), with a counterexample at
step 5.

=============================  =========================================  ======================================
proof                          unit and what its inputs may do            result
=============================  =========================================  ======================================
release_req_valid_reset        ``tm_release``, ``tm_departure`` and       PASS (PDR, unbounded)
                               ``rate_mem``, every input free
queue_g1r_limit_bit            ``tm_queue_manager`` and its three         PASS (PDR, unbounded)
                               macros, release requests loaded at odd
                               edges and never naming a flow released
                               in the three slots before
calendar_far_inflight_reset    ``tm_calendar`` with ``time_mem`` and      undecided, stopped at the script's
                               ``calendar_mem``, every input free         limit of 900 s
policer_op_refresh_reset       ``tm_policer``, merge, table port and      undecided, stopped at the script's
                               class thresholds idle until the clear      limit of 900 s
                               is done
=============================  =========================================  ======================================

Each proof also leaves a few registers out of the comparison: the mutated
one, and those that may legitimately differ for a while, namely the queue
manager's forwarded release record while no release is valid, the
calendar's join queue entries written by a stale far step during a reset,
and the policer's P2 to write-back registers behind a stale refresh. They
are listed in ``tests/formal/proofs.txt``. The outputs are always compared.

Mutant 13 is therefore equivalent for any inputs of its unit, and so at the
block's ports. Mutant 0 is equivalent as long as the release side keeps the
rule that the bench now checks at ``out_desc``. That rule comes from the
shaper's release pipeline and calendar, which we did not prove. As a check
that the queue proof can see the forwarding path at all, the same unit and
rule with bit 30 of ``g1e_record`` stuck at 1 (enqueue three slots back,
which the rule allows) fails with a counterexample at step 17.

For mutant 96 the induction that the proof must find runs through the
reset: a far step in flight when ``rst_n`` falls keeps ``far_inflight`` set
for the first edge of the reset and writes a join queue entry, and the
second edge clears it, since the synchronizer holds the core in reset for at
least two edges. For mutant 108 a stale ``op_refresh`` sends one refresh
down the policer after the reset, which writes back while the table clear
owns the macro port. Both arguments are from reading the RTL, and neither
proof finished.

Figures
-------

=======================================  ==================  ==================
figure                                   before              after
=======================================  ==================  ==================
all modules caught                       26 of 30            28 of 30
control logic caught                     16 of 20            16 of 20
bench runs                               8                   10
bench simulation time (sign-off)         11.3 s              26.8 s
``time_wrap`` alone (our build)          --                  15.7 s
mutant check time                        834 s               834 s
=======================================  ==================  ==================

The simulation time is sign-off's ``rtl_simulation_s`` over all runs,
against the bench's budget of 40 s. ``time_wrap`` takes most of the rise,
since it simulates 265,000 cycles.

Not settled
-----------

Mutant 99 rests on an invariant of the whole shaper, that no entry is freed
while all 512 are free, and mutant 0 on the release rule above. Both involve
the queue and calendar contents held in SRAM, which a unit proof with free
read data cannot see, and we did not attempt a proof with memory models.
The proofs for mutants 96 and 108 are undecided. Mutant 100 depends on
undefined read data as described above. The full ``tests/formal/run.sh``
list therefore fails today, on the two undecided proofs.

The bench's ten runs now take 26.8 s of the 40 s budget. The lending
revision's design file is derived from this one and adds two runs, which
brings it to the limit of twelve runs.
