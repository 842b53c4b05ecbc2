Run 23: make signoff from an empty build, both revisions
========================================================

A clean clone of commit 39a3812 with ``build/`` linked to an empty folder
under /var/cache, and ``NUM_CORES=10 SIGNOFF_JOBS=5 make signoff`` started on
it: the base from synthesis to GDS and its sign-off, and beside it the
lending revision's synthesis, physical ECO, GDS and sign-off. RTL of commit
de89976 (frozen). No stage was run by hand.

The first attempt on commit f031012 stopped at once under make -j2: the
clock tree stage's stamp reads ``3_place.sdc``, which had no rule, and make
looked for it before placement had written it. Commit 39a3812 gives the
placement and route stages' SDCs rules of their own.

While the base's global route ran, commit fec8205 added the ECO's rip-up
pass (``scripts/eco_ripup.tcl``), since the ECO's last route on run 22's
database had stood at one violation when its machine was shut down. The
make was stopped as the detailed route started, the clone moved to
fec8205, and ``make signoff`` started again there with the same settings.
Every earlier stage's stamp matched (fec8205 changes only the ECO's
scripts, its stamp and the Makefile), so the second make went straight to
detailed routing. Every stamp of the build is therefore that of commit
fec8205, and no stage ran twice.

Flow
----

=====================  ==========  ==============================================
stage                  time        result
=====================  ==========  ==============================================
synthesis              2 min       42,445 cells
floorplan              1 min       die 3195.30 x 2132.48 um
global placement       12 min
detailed placement     6 min
clock tree             4 min       designed trunk and taps, 53 delay cells
global routing         24 min      no overflow, 3,510,423 um
detailed routing       147 min     clean after three passes
clock balance          10 min      2 delay cells resized, 4 nets routed again
=====================  ==========  ==============================================

At 10 threads every figure up to the clock balance came out as in runs 21
and 22 at 8: the same wire length at global routing, the same 161 and 37
diodes before detailed routing, and the same violation counts in each
detailed routing pass:

::

   pass 1: 39,814, 24,603, 23,145, 5,277, 1,167, 433, 294, 172, 162, 139, 45, 19, 19, 0
   antenna: 97 nets, 115 diodes
   pass 2: 3,852, 1,087, 877, 318, 200, 180, 163, 139, 80, 73, 73, 0
   antenna: 9 nets, 13 diodes
   pass 3: 414, 135, 128, 57, 25, 24, 24, 0
   clock_balance: 2 delay cells resized: skew 0.316 ns (3.332 to 3.649, ...)

The detailed route took 2 h 27 min, against 2 h 47 min at 8 threads.

Base sign-off
-------------

``scripts/signoff.sh`` on the base's final database, with the sign-off run
at 5 cores beside the lending revision's ECO:

::

   SIGNOFF PASS orontes_tm-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   scan shift: PASS (9 chains, 5393 flops, 68 s)
   clock_tree_report: every clock within 0.40 ns of skew and 4.00 ns of insertion delay
   utilization: 48.33% (cells, taps and macros over the core)
   signoff.sh: 5 passed, 0 failed

The lock check is not applicable in a clone whose parent folder holds no
copy of the lock, and the record check does not compare a run that writes
the record. ``runs/signoff.csv`` came out unchanged: every figure equals
run 22's. DRC ended 3,019 s into the run and LVS 1,666 s.

=============================  ==========================  ==========================
figure                         run 22                      run 23
=============================  ==========================  ==========================
setup, ss                      +0.107 ns                   +0.107 ns
hold, ff                       +0.082 ns                   +0.082 ns
clk skew, ss (project report)  0.346 ns                    0.346 ns
clk skew, ff (project report)  0.161 ns                    0.161 ns
clock skew, port skew (ss)     0.301, 0.149 ns             0.301, 0.149 ns
clock-pin slew                 100.3 ps                    100.3 ps
IR drop, VDD and VSS           0.047%, 0.046%              0.047%, 0.046%
slew, capacitance, fanout      clean                       clean
antenna nets                   0                           0
router violations              0                           0
power, tt                      148.3 mW                    148.3 mW
standard cells                 55,623                      55,623
utilization                    48.33%                      48.33%
wire length                    2,774,917 um                2,774,917 um
=============================  ==========================  ==========================

Once the record was written, ``signoff run signoff/orontes_tm.toml
--release -j 5`` ran on the same build, with the lock in reach:

::

   SIGNOFF PASS orontes_tm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Timing, power and IR drop rest on the SRAMs' typical view and are
estimates. This is the run that the base's sign-off now rests on: one
``make signoff`` from an empty build, with no stage run by hand and no
stage reused from an earlier run.

Lending revision
----------------

The revision's synthesis ran beside the base's (42,531 cells), and its ECO
started on the base's routed database once the clock balance had written
it. Up to its second route every figure came out as in the run on run 22's
database at commit ed91701 (6 threads there, 10 here):

::

   eco: 153 cells added, 0 moved, 0 removed
   eco: wires of 267 changed nets removed
   route 1: 3,159, 953, 868, 256, 83, 69, 60, 60, 0
   antenna: 22 nets, 64 diodes
   route 2: 1,706, 550, 496, 202, 79, 64, 64, 1, 1, 1, 1, 0
   antenna: 5 nets, 5 diodes
   route 3: 299, 52, 53, 32, 24, 19, 19, 0
   [INFO ANT-0002] Found 0 net violations.
   5_eco: detailed route done, 2 antenna rounds
   5_eco: no routing violations left

The router's stubborn-tile iterations took 5 to 12 minutes each while one
violation stood, and the routes took 1 h 46 min in all beside the base's
sign-off. Then the stage failed:

::

   eco: 439601 fill cells back in their base places, 223 left out where new cells stand
   [INFO DPL-0001] Placed 439823 filler instances.
   [WARNING DPL-0005] Overlap check failed (439601).
   [WARNING DPL-0011] Padding check failed (27).
   [ERROR DPL-0033] detailed placement checks failed.

The filler does not count fill that is already placed, so it filled every
gap a second time over the base's fill put back before it, and the base's
fill stood in the one-site padding that 27 new cells (``eco_lend_cell_*``,
``eco_copy_*``, ``eco_fix_cell_*``) keep for their neighbours' pins. This
part of the script had never run before, since no earlier ECO route had
ended. With the stage failed, make stopped, and no ECO database was
written.

The ECO now takes the new cells' padding off once routing is done and runs
the filler alone. On the base's routed database, with all fill taken out
and the tie cells' padding kept, the filler gives back all 439,824 fill
cells of the base by name, master and place, and the placement check
passes. The ECO itself has not run with that change.

What this run is not
--------------------

It is not a sign-off of both revisions: the lending revision has no GDS,
no sign-off verdict and no views from it. The base's half is complete.
