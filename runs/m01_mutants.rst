Mutants 1 and 2: the bench against sign-off's mutant draw
=========================================================

Sign-off's mutant check draws 30 mutants over all modules (26 must be caught)
and 20 more in control logic (14 must be caught), and runs every bench run on
each. Both runs used ``signoff run signoff/orontes_tm.toml --only mutants -j 4``.

=====================  ===================  ===================
figure                 first bench          bench with new cases
=====================  ===================  ===================
all modules            22 of 30 (73%)       28 of 30 (93%)
control logic          12 of 20 (60%)       16 of 20 (80%)
check time             626 s                490 s
=====================  ===================  ===================

The first run's survivors each got a directed case: the excess-only compare
down to E = L (``policer``), a committed refill across 2048 bytes
(``policer``), lending over the whole time since reset, the far calendar at
slot widths of 1 and 32 cycles and the shaper's refresh of idle time words
(``idle_wrap``, which now fits the bench's time budget), the merge's exact one
slot in 256 for the refresh under saturation (``workload``), and T0 read back
just after a core reset (``reset_core``). Each new check was seen to fail on
its mutant.

Six mutants of the second draw survive, and we found no input that lets them
change an output:

* ``g1r_record[30]`` stuck at 1 in the queue manager. That record is only
  forwarded to a release of the same flow three slots later, and one flow is
  never released twice within seven slots.
* ``u_release.req_valid``, ``u_calendar.far_inflight`` and
  ``u_policer.op_refresh`` without reset. A core reset spans at least two clock
  edges because of the synchronizer, and the time counter holds ``slot_end``
  at 0 meanwhile, so the first two settle to 0 during the reset. A refresh
  write-back left by the third lands while the table clear owns the macro
  port, and it raises no output.
* ``free_count + 1`` with bit 9 of its input stuck at 0. The increment is used
  only when a release frees an entry, when the count is at most 511.
* ``p1_word`` also loaded at the even edge. Only the distance-one forward of
  T0 reads the register in that cycle, and the extra load writes the same
  value.

These arguments come from reading the RTL and from running each mutant with
its repeat command; none of them is a proof.
