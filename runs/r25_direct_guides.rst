Run 25: the lending ECO with direct guides for a detoured net
============================================================

Run 24's clone moved to commit 117d57d with its build kept, and
``NUM_CORES=10 SIGNOFF_JOBS=5 make signoff`` started there. RTL of commit
de89976 (frozen). Only the ECO's stamp had changed (``scripts/eco_lending.tcl``),
so no stage of the base ran again; the base's sign-off, its scripts, the
ECO, the revision's finish and the revision's sign-off ran.

Base
----

``SIGNOFF PASS orontes_tm-base: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`` and ``scripts/signoff.sh: 5 passed, 0
failed``, with the figures of runs 22 to 24. Beside it, on the same build
and commit, ``signoff run signoff/orontes_tm.toml --release -j 5 --out
build/signoff_release/base``:

::

   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.1067 hold_slack_ns=0.081851 ...
   SIGNOFF PASS orontes_tm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lending ECO
-----------

The ECO placed and sized its 153 cells as in run 24 (none moved; +0.13 ns
on placement parasitics) and its incremental global route again sent one
net of a new cell round a macro. The check (commit 117d57d) gave that net
direct guides and found none left:

::

   eco: guides of 267 nets of new cells read, 1 detours
   eco:   detour: u_policer.u_update.p2_threshold_value\[20\] 2677 um of guides for 85 um of span, 696 um beyond its pins
   eco: direct guides for u_policer.u_update.p2_threshold_value\[20\] on 4 layers, (1697.4 1242.0) to (1738.8 1331.7), 4 pin guides kept
   eco: guides of 267 nets of new cells read, 0 detours

The detailed routes then ran cleaner and shorter than run 24's:

::

   route 1: 2,439, 783, 721, 179, 124, 12, 3, 3, 0
   antenna: 23 violations, 25 diodes (one GRT-0243 warning: a net that already has diodes)
   route 2: 1,361, 566, 440, 269, 220, 112, 106, 93, 33, 31, 16, 16, 0
   antenna: 1 violation, 1 diode
   route 3: 108, 47, 61, 12, 12, 0
   5_eco: no routing violations left
   eco: 439378 of 439824 fill cells of the base again in their places

The stage took 59 minutes at 10 threads (run 24: 2 h 05 min), beside the
base's sign-off. The direct guides were first tried on the small gcd
design of the flow: five nets with guides replaced so, routed to 0
violations.

What the finish report showed
-----------------------------

The flow's finish report (its own SDC and extraction) on the revision:
worst setup slack -3.05 ns (TNS -170.25 ns) and 248 pins over the 0.75 ns
slew limit. The worst path runs from the new flop ``lend_strict[1]``
(sdfrbp_1, 150 fF, 1.98 ns slew) through six new gates of the lending
select, placed across 260 by 270 um at the policer channel's east mouth,
into the bucket update's path to ``u_bank.bank_value[14]``; the select's
share is 8.8 ns. The worst slews (up to 3.75 ns) are on nets that new
nor3_1 and a221oi_1 gates drive over 200 to 400 um. The ECO's sizing step
sizes for setup only, on placement parasitics, and did not see either.

The revision's sign-off started on this GDS and did not finish: the
kernel's out-of-memory killer stopped it (``Out of memory: Killed process
... python3``, 8.9 GB resident) while a second clone's run (below), this
clone's ECO and the base's release run shared the 47 GB of the machine.
So run 25 has no verdict for the revision; its database is replaced by run
26's.

Repair on the global routes, stopped
------------------------------------

Commit 18f7311 tried the repair before the detailed route, in a second
clone: the new nets routed globally, timed on those routes, repaired with
every base cell and every net without a new cell held. On the global
routes the worst setup slack read +1.21 ns, where the extraction of run
25's routed database gives -3.57 ns (the global routes give no parasitics
to the base's nets), and ``repair_design`` stopped on ``RSZ-3006 Failed to
insert buffer before loads for net _30099_``. The run was stopped and the
ECO script went back to 117d57d; the repair moved after the detailed route
(run 26).
