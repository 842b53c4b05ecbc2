Run 21: make signoff from a clean checkout
==========================================

A clean clone of commit 1bcad6c with ``build/`` linked to an empty folder
under /var/cache, and ``make signoff`` started on it: every stage from
synthesis to GDS, then ``scripts/signoff.sh``. RTL of commit de89976
(frozen), 8 threads. No stage was run by hand. The run tests the two fixes
that run 20 left untried: nets longer than 800 um split before detailed
routing (``MAX_WIRE_LENGTH``, for the slew misses), and the tree scripts of
commit b518732, which split more long leaves (for the clock tree report's
skew).

Flow
----

=====================  ==========  ==============================================
stage                  time        result
=====================  ==========  ==============================================
synthesis              1 min       42,445 cells
floorplan              1 min       die 3195.30 x 2132.48 um
global placement       11 min
detailed placement     3 min
clock tree             4 min       designed trunk and taps, 53 delay cells
global routing         24 min      no overflow, 3,510,423 um (as run 20)
detailed routing       167 min     clean, see below
finish and GDS         6 min       flow's own extraction: WNS -0.03 ns, TNS -0.15 ns
=====================  ==========  ==============================================

The repair before detailed routing buffered 400 nets with 481 buffers
(run 20: 53 in 42 nets), and its antenna rounds ended at zero:

::

   [INFO RSZ-0034] Found 97 slew violations.
   [INFO RSZ-0038] Inserted 481 buffers in 400 nets.
   worst slack max -0.05
   worst slack min 0.09
   [INFO GRT-0015] Inserted 161 diodes.
   [INFO GRT-0015] Inserted 37 diodes.
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took three passes. The first ended clean after its 14th
iteration (39,814 ... 19 19 0). The antenna check then found 97 nets and
the repair put in 115 diodes. The second pass stalled at 80, 73 and 73
for three iterations, at about ten minutes each, and ended clean after its
12th. A second antenna round put in 13 diodes, and the third pass ended
clean after its 8th iteration with no antenna violation. Run 20 had needed
9 iterations and two short rounds. The stage took 2 h 47 min, against about
1 h 40 min for run 20.

Clock tree
----------

``scripts/clock_tree_report.tcl`` on the final database with the flow's
extraction:

=====================  ======================  ======================
corner                 run 20                  run 21
=====================  ======================  ======================
ss insertion (ns)      3.140 to 3.552          3.155 to 3.596
ss skew (ns)           0.412                   0.441
ff insertion (ns)      1.211 to 1.403          1.216 to 1.409
ff skew (ns)           0.192                   0.193
=====================  ======================  ======================

The report fails at ss (``FAIL: clk skew 0.441 ns over its budget of 0.40
ns``). The earliest sink is an SRAM clock pin, desc_mem1's clk1, at 3.155
ns, 0.234 ns ahead of the registers' mean, and the latest a register at
3.596 ns. The extra leaf splits did not narrow the spread. The SRAM pins
are balanced with delay cells at the tree stage, where desc_mem1's clk1 read
3.560 ns, and routing moved it by 0.4 ns. Balancing them again on the
routed database, against the extraction, is the next step. The clock row
stays in ``signoff/pending`` with run 20's 0.412 ns as its best figure.

Sign-off
--------

``scripts/signoff.sh`` ran ``signoff run --record`` in both modes on the
final database, then the project's scripts. 28 checks passed, DRC (3,303
s) and LVS (1,862 s) among them. Electrical failed only on the pending
list: the slew misses of run 20 are gone, so its row had nothing left
under it.

::

   FAIL  electrical   19 of 20 items passed, 439 s
           fail pending/slew/*: nothing fails under the pending row orontes_tm:electrical:slew/*: remove the row
   SIGNOFF FAIL orontes_tm-base (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   scan shift: PASS (9 chains, 5393 flops, 89 s)
   clock_tree_report: FAIL: clk skew 0.441 ns over its budget of 0.40 ns
   signoff.sh: 3 passed, 2 failed

=============================  ==========================  ==========================
figure                         run 20                      run 21
=============================  ==========================  ==========================
setup, ss                      +0.145 ns                   +0.107 ns (``s1_read``)
hold, ff                       +0.075 ns                   +0.081 ns
pins over 0.75 ns slew, ss     448 (worst 1.235 ns)        0
capacitance, fanout            clean                       clean
antenna nets                   0                           0
IR drop, VDD and VSS           0.05%, 0.05%                0.047%, 0.046%
power, tt                      147.5 mW                    148.3 mW
standard cells                 55,096                      55,623
utilization                    48.18%                      48.34%
=============================  ==========================  ==========================

Timing, power and IR drop rest on the SRAMs' typical view and are
estimates. The slew row was then taken off ``signoff/pending`` (commit
d9aa51f), and ``make signoff-base`` ran again in a clean clone of that
commit with run 21's build copied in, so that no stage was rebuilt:

::

   SIGNOFF PASS orontes_tm-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff.sh: 4 passed, 1 failed

The one failure is the clock tree report at ss, so the base is not signed
off. ``runs/signoff.csv`` holds this second run's figures, which equal the
first's.

What failed or was not checked
------------------------------

* The clock tree report fails at ss (above).
* Metal density fill is not inserted, and sign-off's DRC did not check
  density.
* The timing repair round on the routed database (``make timing_repair``)
  was not run.
