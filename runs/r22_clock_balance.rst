Run 22: the clock balance on run 21's detailed route
====================================================

The third attempt at the clock tree report's skew budget (run 20: the
designed tree, 0.412 ns; run 21: more leaf splits, 0.441 ns). Run 21 had
shown where the spread comes from: the tree's delay cells
(``flow/post_cts.tcl``) are chosen from arrivals estimated on the
placement, and routing then moved some branches by up to 0.4 ns.
Commit 3c9dbd4 adds ``scripts/clock_balance.tcl`` as a make stage between
detailed routing and fill: it sizes the delay cells again against the
kit's extraction of the routed database (maximum RC at ss, minimum at ff,
each extracted in an OpenROAD run of its own), keeps every cell at its
origin, and routes the nets of the resized cells again
(``scripts/incremental_route.tcl``). The clocking section of the floorplan
document describes the rule.

How it ran
----------

A clean clone of commit 3c9dbd4 with ``build/`` linked to a folder under
/var/cache, into which run 21's build was copied up to its detailed route
(``5_2_route.odb``, kept as ``5_2_route_drt.odb``), with the files' times
shifted so that make took those stages as done; their stamps hash the
same inputs as run 21's, so no earlier stage ran again. Then ``make
signoff`` with 6 threads (``NUM_CORES=6``, ``SIGNOFF_JOBS=8``). The
lending revision's half of that target was stopped once the base's half
had started, so that it would not compete with the ECO's own trials
(``e01_lending_eco.rst``); the base's half, ``make signoff-base``, ran to
its end.

=====================  ==========  ==============================================
stage                  time        result
=====================  ==========  ==============================================
two extractions        1 min       maximum and minimum RC of the detailed route
clock balance          13 min      2 delay cells resized, 4 nets routed again
fill                   1 min
finish and GDS         8 min       flow's own extraction: WNS -0.03 ns, TNS -0.16 ns
sign-off               56 min      ``scripts/signoff.sh`` (the command 53 min)
=====================  ==========  ==============================================

The stage's report (``5_2_clock_balance.txt``), at ss with the kit's
maximum RC; the slacks are the flow's own, with its SDC, and stayed as
they were:

::

   routed: skew 0.430 ns (3.262 to 3.692, earliest u_shaper.desc_mem1.macro/clk1, latest u_reg_core.bank_rate[0]$_DFF_PN0_/CLK), worst setup -0.217 ns, worst hold 0.062 ns
   round 1: clk_delay_15 sky130_fd_sc_hd__clkdlybuf4s15_1 -> sky130_fd_sc_hd__clkbuf_1: skew 0.387 ns
   round 2: clk_delay_5 sky130_fd_sc_hd__clkdlybuf4s15_1 -> sky130_fd_sc_hd__clkdlybuf4s18_1: skew 0.366 ns
   round 3: clk_delay_5 sky130_fd_sc_hd__clkdlybuf4s18_1 -> sky130_fd_sc_hd__clkdlybuf4s25_2: skew 0.316 ns (3.332 to 3.649)
   2 delay cells resized: skew 0.316 ns, worst setup -0.217 ns, worst hold 0.062 ns

``clk_delay_15`` feeds the bank-rate clock gate, whose 16 registers were
the latest sinks; ``clk_delay_5`` feeds the calendar's tap
(``clk_tap_shaper_0_1``), whose 218 registers and four SRAM feeds,
desc_mem1's clk1 among them, were the earliest. The four nets of the two
cells lost their wires, and the incremental detailed route was clean after
its second iteration (18 violations, then 0), with no antenna round.

Clock tree
----------

``scripts/clock_tree_report.tcl`` on the final database with the flow's
extraction:

=====================  ======================  ======================
corner                 run 21                  run 22
=====================  ======================  ======================
ss insertion (ns)      3.155 to 3.596          3.214 to 3.560
ss skew (ns)           0.441                   0.346
ff insertion (ns)      1.216 to 1.409          1.248 to 1.409
ff skew (ns)           0.193                   0.161
=====================  ======================  ======================

Both corners are within the budget of 0.40 ns (``clock_tree_report: every
clock within 0.40 ns of skew and 4.00 ns of insertion delay``). Sign-off's
own figures moved the same way: clock skew 0.393 to 0.301 ns, port skew
0.181 to 0.149 ns, clock-pin slew 100.3 ps in both.

Sign-off
--------

::

   SIGNOFF PASS orontes_tm-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   scan shift: PASS (9 chains, 5393 flops, 87 s)
   signoff.sh: 5 passed, 0 failed

The lock check was not applicable in that clone, whose parent folder had
no copy of the lock; it passed when run alone there afterwards
(``signoff run --only lock``: 2 of 2 items). DRC took 3,175 s and LVS
1,830 s.

=============================  ==========================  ==========================
figure                         run 21                      run 22
=============================  ==========================  ==========================
setup, ss                      +0.107 ns (``s1_read``)     +0.107 ns
hold, ff                       +0.081 ns                   +0.082 ns
slew, capacitance, fanout      clean                       clean
antenna nets                   0                           0
router violations              0                           0
IR drop, VDD                   0.047%                      0.047%
power, tt                      148.3 mW                    148.3 mW
standard cells                 55,623                      55,623
utilization                    48.34%                      48.33%
wire length                    2,774,921 um                2,774,917 um
=============================  ==========================  ==========================

Timing, power and IR drop rest on the SRAMs' typical view and are
estimates. ``runs/signoff.csv`` holds this run's figures. The pending
list's clock tree row is removed, since nothing under it fails.

Release bars
------------

After the pending list's last row was removed (commit 4d1ca30), ``signoff
run signoff/orontes_tm.toml --release -j 6`` ran in the same clone, then at
commit ed91701, on the same build (no stage rebuilt; the later commits
change the sign-off target's order, the lending revision's scripts and
docs only), in 56 minutes:

::

   SIGNOFF PASS orontes_tm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock and record checks took part this time.

What this run is not
--------------------

It is not a run of ``make signoff`` from an empty build: the stages up to
detailed routing are run 21's, reused by their stamps, and the lending
revision's half did not run here. A run from an empty build of a commit
that has the clock balance stage is still to be made.
