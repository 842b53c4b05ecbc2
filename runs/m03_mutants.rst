Mutants 4: the gated SRAM port clocks
=====================================

The RTL at commit 006ea97 puts every SRAM port clock behind a clock gate.
Both SRAM wrappers instantiate ``tm_sram_clocks``, whose two gates open at
an access, at the edge after it (``p0_en_last``, ``p1_en_last``) and while
``clear_active`` is 1, and which also holds the word line check (flops on
the gated clocks and assertions at the falling edge of ``clk0``). The
wrappers gained the inputs ``test_en`` and ``clear_active``. We ran
sign-off's function checks on this RTL, and repaired the formal proofs of
the surviving mutants, which had stopped building at 99715cc.

Sign-off's draw leaves eight survivors. Six are release 1.0's survivors
under new numbers, and each has a proof in ``tests/formal`` that makes the
same change at the same place. All six proofs pass after the repair (commit
22b6c26). The other two sit in the clock gating and no proof covers them.

=====  ============  ==========================================  ================================  ===========================
no.    release 1.0   mutant                                      proof                             outcome
=====  ============  ==========================================  ================================  ===========================
0      0             ``g1r_record[30]`` stuck at 1 (queue        ``queue_g1r_limit_bit``           equivalent while no flow is
                     manager)                                                                      released twice within three
                                                                                                   slots
11     --            ``p1_en || p1_en_last`` stuck at 1 at       none                              port clock runs in every
                     ``desc_mem1``'s port 1 gate                                                   cycle, see below
14     13            ``u_release.req_valid`` never reset         ``release_req_valid_reset``       equivalent
19     --            ``scan_en`` stuck at 0 in                   none                              differs only with
                     ``scan_en | test_mode``                                                       ``scan_en`` 1 and
                                                                                                   ``test_mode`` 0, see below
94     96            ``u_calendar.far_inflight`` never reset     ``calendar_far_inflight_reset``   equivalent
97     99            ``free_count + 1`` with bit 9 of its        ``queue_free_count_bit9``         equivalent while a release
                     input stuck at 0                                                              is requested only with more
                                                                                                   descriptors queued than
                                                                                                   releases in flight
98     100           ``p1_word`` also loaded at the even edge    ``policer_p1_word_even_edge``     equal to the design whenever
                                                                                                   bit 93 of the undefined
                                                                                                   read data is 0
109    108           ``u_policer.op_refresh`` never reset        ``policer_op_refresh_reset``      equivalent
=====  ============  ==========================================  ================================  ===========================

Sign-off names the lines that the patches change (``tm_release.sv`` 65,
``tm_calendar.sv`` 845, ``tm_queue_manager.sv`` 630, ``tm_bucket_update.sv``
182, ``tm_policer.sv`` 111), except for mutant 0. There sign-off holds the
output of the register loaded in the block at line 592 at 1, and the patch
changes the register's only reader, the release forward at line 278.

Why the proofs stopped building
-------------------------------

With ``tests/formal`` as it stood at 006ea97, the release proof's unit did
not elaborate, and the other units read the same wrappers and gate cell.
From its log:

::

   orontes/rtl/tm_clock_gate.sv:9:3: error: unknown module 'sky130_fd_sc_hd__sdlclkp_1'
   orontes/tests/formal/units.sv:341:18: warning: input port 'test_en' has no connection [-Wunconnected-input-port]
   orontes/tests/formal/units.sv:341:18: warning: input port 'clear_active' has no connection [-Wunconnected-input-port]
   Build failed: 1 error, 2 warnings

The kit's model of the gate cell builds its latch from a user-defined
primitive, which ``read_slang`` does not read. The proofs now read their
own model (``tests/formal/clock_gate.v``), a latch open while the clock is
low and an AND gate. After flattening, ``run.sh`` drops the undefined arm
of the latch's input and runs ``formalff -declockgate``, which moves any
flop on a gated clock onto ``clk`` with the gate's enable. The build then
fails if any flop is left on another clock or any latch remains. In the
four units under proof no functional flop sits on a gated clock, so on this
RTL the step changes nothing, and it is there for gated flops to come.

``units.sv`` ties ``test_en`` to 0 at the six SRAM wrappers that it
instantiates, as in functional mode. Each of its units has its own table
clear, driven by the unit's own reset synchronizer as in ``orontes_tm``, so
the wrappers take ``clear_active`` from it. The policer's and the shaper's
wrappers sit inside those modules and were already connected. The patch for
``op_refresh`` applied 2 lines off and was regenerated with the same lines.

The word line check
-------------------

Yosys reads the word line check as two ``$check`` cells triggered at the
falling edge of ``clk0``, on flops clocked by ``clk0`` and ``clk1``. Left
in, they would become assertions of the proof on free inputs, with their
edges taken as ``clk``. ``run.sh`` now deletes the ``$check`` cells whose
source is ``tm_sram_clocks.sv`` and stops if any other assertion, assumption
or cover is left. ``opt_clean`` then removes the check's flops, and the
build stops if any flop of ``tm_sram_clocks.sv`` is left. The delayed port
enables go too, because the macro models ignore their clock pins, so the
gates drive nothing that a proof sees.

Read data on gated ports
------------------------

The proofs' macro model (``tests/formal/macros.v``) ignores the clock pins
and gives free read data in every cycle, shared by both copies while they
drove the same read pins at the last edge. The kit's model of the macro
makes ``dout0`` unknown at every rising edge of ``clk0``, selected or not,
and loads the word at the falling edge after a selected read. While the
gate is shut the outputs hold. With the gates of 006ea97, an edge that
follows an access always reaches the macro, so a word that was read is
unknown after the next edge, and a held word is always one of these unknown
values. Read data are therefore defined only in the cycle after a read, as
on release 1.0, and free data after an edge without a read model them
exactly as before.

The policer reads port 0 only at even edges, and the p1_word proof asserts
that. The data in the second cycle of a slot therefore always follow an odd
edge without a read, and they are undefined. The proof keeps release 1.0's
assumption that bit 93 (ENABLE) of these data is 0, which again restricts
undefined data only. We checked this with the kit's model in Icarus, on one
512x32 wrapper outside the repository, with reads and table writes at
random even edges and write-backs at random odd edges after a 520-cycle
clear. Over 9,735 slots the data in the second cycle were unknown in every
one, and the first cycle held a read word 6,842 times. With the gate opened
by the port's select alone, 3,812 of the second cycles held a word that had
been read. Such a hold would have needed an assumption that the data keep
their value, but that gate is not what 006ea97 has, and on it an assumption
of held data would restrict undefined words to a value read earlier.

Checks that failed on purpose
-----------------------------

Each of these ran on a copy of the repository outside it:

* The release unit with its ``rel_flow`` and ``rel_time`` registers behind a
  ``tm_clock_gate`` opened by ``!slot_end``, against a mutant with that gate
  held open: ``FORMAL FAIL``, ABC ``pdr`` finds ``rel_flow`` different at
  step 4. The same gated unit against a mutant whose enable is
  ``!slot_end || 1'b0`` passes. With the gate cell modelled as a wire, the
  held-open mutant passes, and with an AND gate alone the build stops on
  the flops left on the gated clock.
* An immediate assertion added to ``tm_release`` stops the build
  (``selection is not empty: t:$check ...``).
* The word line flop ``p1_word_line_open`` read by a wrapper's ``csb1``
  stops the build, which lists it and ``p1_en_last`` as flops of
  ``tm_sram_clocks.sv`` left over.
* The p1_word proof without the ENABLE assumption, with the table clear cut
  to 16 cycles in the copy and the depth set to 30, fails in its base case
  at step 14 on the assertion about ``p1_word`` after the even edge.

Proofs
------

``sh tests/formal/run.sh build/formal`` on commit 22b6c26, from its log:

::

   release_req_valid_reset: PASS 0 2
   calendar_far_inflight_reset: PASS 0 43
   policer_op_refresh_reset: PASS 0 32
   policer_p1_word_even_edge: PASS 0 19
   queue_g1r_limit_bit: PASS 0 36
   queue_free_count_bit9: PASS 0 3
   FORMAL PASS

================================  ====================  =============  ===========
proof                             engine                release 1.0    006ea97
================================  ====================  =============  ===========
release_req_valid_reset           ABC pdr               PASS, 3 s      PASS, 2 s
calendar_far_inflight_reset       k-induction, depth 2  PASS, 93 s     PASS, 43 s
policer_op_refresh_reset          ABC pdr               PASS, 72 s     PASS, 32 s
policer_p1_word_even_edge         k-induction, depth 2  PASS, 47 s     PASS, 19 s
queue_g1r_limit_bit               ABC pdr               PASS, 86 s     PASS, 36 s
queue_free_count_bit9             k-induction, depth 2  PASS, 9 s      PASS, 3 s
================================  ====================  =============  ===========

The times are each proof's own, from ``sby``, and the whole list took
2 min 21 s. The release 1.0 column is from the record Mutants 3.

Figures
-------

Sign-off's function checks (``--out build/signoff_fn``, RTL and bench at
006ea97) against release 1.0's sign-off report of the base, from its full
build at c0f8a1b:

=======================================  ==================  ==================
figure                                   release 1.0         006ea97
=======================================  ==================  ==================
all modules caught                       28 of 30            26 of 30
control logic caught                     16 of 20            16 of 20
proved equivalent by sign-off            4                   2
set aside by rule                        1                   3
survivors                                6                   8
lines covered                            1364 of 1370        1376 of 1382
branches covered                         528 of 535          528 of 535
bench runs                               10                  10
bench simulation time (sign-off)         11.4 s              11.7 s
accept and release rate (M/s)            41.09, 41.07        41.09, 41.07
=======================================  ==================  ==================

The uncovered lines and branches are the same seven places as on release
1.0. Three mutants on the port clocks were set aside by sign-off's rule for
a RAM's idle pins: ``~p1_en`` stuck at 0 at ``calendar_mem`` (17), as on
release 1.0, ``queue_mem``'s ``p0_en_last`` inverted (95) and
``queue_mem``'s port 0 gate enable stuck at 1 (104). The mutant check took
508 s at two cores.

::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  mutants      2 of 2 items passed, 508 s
           note: survivor 11 (all): rtl/tm_sram_clocks.sv:41: 'p1_en || p1_en_last' stuck at 1, in the logic of u_shaper.desc_mem1.u_clocks.u_clk1_gate.enable
           note: survivor 19 (all): rtl/orontes_tm.sv:109: scan_en stuck at 0 in 'scan_en | test_mode', in the logic of u_policer.pol_mem0.u_clocks.test_en
   SIGNOFF PARTIAL orontes_tm-base (not signed off): 4 passed; ...

The two new survivors
---------------------

Mutant 11 holds ``desc_mem1``'s port 1 gate open after the clear, so that
port clock runs in every cycle as in release 1.0. The added edges are
deselected edges, at which the kit's model makes the read data unknown, and
those data are already unknown there, since the edge before was not a read.
The word line check does not change either, because its record of port
1's word line is already closed at every edge that the gate withholds. We
found no port value that it changes, only
the port clock's power, which the bench does not measure. The proofs'
macro model ignores clock pins, so a proof of 11 in ``tests/formal`` would
pass without looking at the mutated gate at all, and we did not write one.

Mutant 19 changes ``test_en`` only while ``scan_en`` is 1 and ``test_mode``
is 0. The interface document (Clocks and resets) requires both at 0 in
functional mode and both at 1 in shift mode, and the bench ties both to 0,
so no run that the interface allows reaches it. It lies in ``orontes_tm``,
which no unit proof contains.

Commands
--------

::

   signoff run signoff/orontes_tm.toml --only design,bench,coverage,mutants -j 2 --out build/signoff_fn
   sh tests/formal/run.sh build/formal

Not settled
-----------

Mutant 98 is not equivalent. It loads the undefined read data of a slot's
second cycle into ``p1_word``, so a disabled flow can take its forwarded T0
from the arrival time when bit 93 of those data is 1, as on release 1.0.
The proofs for 0 and 97 hold only under their rules of the release
requests, which come from the calendar and are assumed, not proved.

Mutants 11 and 19 stay survivors, with arguments and no proof. The all
modules draw is at its bar of 26 of 30, two below release 1.0, with no
margin left.

The proofs' macro model ignores the port clocks, so it cannot tell a gate
that opens too often from one that opens too rarely. The argument that read
data after an edge without a read are undefined rests on the gates opening
at the edge after each access, which no proof checks. A mutant that held a
port gate shut would pass every unit proof. The Icarus check of the kit's
model ran outside the repository on one wrapper with a random schedule, on
a copy of the kit's model with its memory declared before use, which
Icarus needs. The lending revision was not run.
