Run 39: the pinch blockage through detailed routing, and the routed clock balance
=================================================================================

Run 39 is ``NUM_CORES=14 SIGNOFF_JOBS=5 make signoff`` from an empty build
of a clean clone of commit 6410f47 (run 38's 60 um soft blockage at the
middle channel's pinch on top of b03f7b4). It started at 03:56 and reached
the clock balance after the detailed route at 05:18.

=====================================  ============================================
stage                                  result
=====================================  ============================================
placement and tree stage               the same taps, sinks and arrivals as run 38's
                                       60 um trial at 4 threads
first global route                     418,442 of demand, no overflow, 102 s (run
                                       37: 451,868 and 95 overflow, 866 s)
detailed route, first pass             43,170 violations at the first iteration,
                                       then 26,390, 25,471, 6,627, 1,804, 750,
                                       516, 271, 205, 166, 47, 16 and 0 after the
                                       12th (1,376 s); release 1.0's pass ended
                                       clean after its 11th
antenna repair and its routes          two more routes, each clean after its 12th
                                       iteration; the route stage took 53.6 min
clock balance (delay cells only)       routed skew 0.649 ns at ss (3.200 to
                                       3.849 ns), 0.604 ns after one delay cell
=====================================  ============================================

The router's reports of its first pass put the last violations on met1
and met2 along desc_mem1's north edge (x 1720 to 2040 um, y 1260 to
1310 um), the shaper's queue logic above its port 0 pins, and no longer in
the pinch.

The clock tree after routing
----------------------------

Sinks by tap, at ss on the kit's maximum-RC extraction of the routed
database (``5_2_clock_balance_max.spef``), read with OpenSTA:

===========  ======  ==============  ==========================
tap          sinks   arrival (ns)    tree stage's estimate (ns)
===========  ======  ==============  ==========================
shaper_0_1   240     3.200 to 3.346  3.617
release      107     3.299 to 3.394  3.719
shaper_0_0   1,784   3.373 to 3.594  3.625
policer_1    455     3.417 to 3.626  3.632
policer_0    275     3.491 to 3.622  3.812
registers    441     3.548 to 3.699  3.714
shaper_1_1   62      3.599 to 3.644  3.857
shaper_1_0   695     3.761 to 3.849  3.885
===========  ======  ==============  ==========================

The taps with the longest ribs from the trunk (shaper_0_1 and release, at
x 2733 and 3145 um) arrived 0.3 to 0.4 ns before the tree stage's estimate,
and shaper_1_0, which the tap balance had already set 0.17 ns over the
other taps, stayed last. The flow's clock balance then had one useful
choice on the late side, shaper_1_0's delay cell from ``clkdlybuf4s50_1``
to ``clkdlybuf4s25_1``, and refused it: a shift path into
``u_shaper.u_departure.release_rate[22]`` would have kept 0.018 ns of hold
against the margin of 0.08 ns. It stopped at 0.604 ns, over the clocking
section's 0.40 ns.

The balance was reworked on a copy of this database (``scripts/clock_balance.tcl``
run alone, 4 threads, same parasitics):

==========================================  =========  ===================================
cells it may size                           result     where it stopped
==========================================  =========  ===================================
delay cells (as before)                     0.604 ns   shaper_1_0's delay cell refused
delay cells, tap buffers, tree roots,       0.417 ns   several SRAM pins within a few
leaf buffers, SRAM feed stages                         picoseconds of the earliest arrival
the same, with the crowd rule               0.365 ns   36 sinks within 10 ps of either end
delay cells, and tap buffers, tree roots    0.370 ns   23 sinks within 10 ps of either end
and SRAM feed stages whose loads are all
clock buffers or delay cells, with the
crowd rule (commit e43964b)
==========================================  =========  ===================================

The crowd rule keeps a choice that leaves the skew as it is and takes
sinks out of the group within 10 ps of either extreme, so that the next
round can narrow it. The leaf buffers and the cells that drive a register,
clock gate or macro pin were left out again in the last form, since a
smaller leaf buffer raises the clock-pin slew that sign-off checks (one
leaf had gone from ``clkbuf_8`` to ``clkbuf_2``). In the last form 11 cells
were resized in 14 rounds, about 2 minutes, with the flow's worst setup and
hold unchanged (-0.119 ns and +0.081 ns; the route stage's repair comes
after). The flow's figure of 0.370 ns is an estimate of the kit's
extraction at ss; sign-off's clock checks and ``scripts/clock_tree_report.tcl``
on the final database decide.

The run was stopped in the finish stage by a kill command aimed at run
38's trials. Its build was continued at commit e43964b (``make signoff``, 4
threads, at low priority beside run 40): the stamps up to the detailed
route matched, so it ran from the clock balance on.

The base's sign-off at e43964b
------------------------------

The clock balance resized 11 cells (0.370 ns in its own figures), and the
base went through the finish stage and sign-off. The lending revision's
ECO placed 166 cells and moved 11 (23 of the base's cells resized), but
its sign-off did not run, since make stopped when the base's failed.

``SIGNOFF FAIL orontes_tm-base (not signed off): 27 passed; failed: slack,
electrical``, with these figures:

==========================  ==============================================
figure                      value
==========================  ==============================================
``power_mw``                128.25 (release 1.0: 148.33); ``goals`` passed,
                            4 of 4 (``runs/p03_power_release_1_1.rst``)
setup                       -0.1205 ns at ss: ``u_clear.count[9]`` to the
                            enable (GATE) of pol_mem1's port 0 clock gate;
                            and -0.0246 ns, ``pos_index[1]`` to ``s1_read``
                            in the calendar; 2 of 11,354 endpoints
hold                        +0.079 ns at ff
electrical                  slew at ss over 0.75 ns on 25 pins, worst
                            ``clk_delay_57/A`` 1.047 ns and ``clk_delay_47/A``
                            1.045 ns
clock skew (sign-off)       0.373 ns; port skew 0.185 ns; clock-pin slew
                            145.9 ps (limit 150 ps)
project's clock report      clk skew 0.390 ns at ss (3.355 to 3.745 ns),
                            0.228 ns at ff (1.288 to 1.516 ns); passes
scan shift, utilization     pass; 9 chains, 5,407 flops; 48.38%
mutants                     26 of 30 and 16 of 20 (passes, at the bar)
==========================  ==============================================

The project's clock report is ``scripts/clock_tree_report.tcl`` on the
final database and the flow's extraction.

The slew misses are the clock balance's: the release tap's buffer, sized
down from ``clkbuf_16`` to ``clkbuf_8``, drives the long feeds to
desc_mem0's and calendar_mem's port 0 gates, and the delay cells at their
far ends saw over 1 ns. The balance now refuses a change that takes the
worst slew on the resized cell's loads over the greater of its value
before and 0.70 ns, or that adds a slew violation anywhere; on run 39's
routed database it still reaches 0.370 ns (19 rounds), with the release
tap left as it was and the release registers' root, delay cells at the
SRAM feeds and other taps resized instead.

The gate enable path is new in release 1.1: ``clear_active`` leaves the
table clear for all twenty port clock gates across the die, through 24
cells and 10.8 ns, and a gate's clock pin is clocked about 0.8 ns before
the registers (its own delay and the pin buffer's follow). The flow's
repair before the detailed route had passed it on the global routes' wires
(setup margin 0); the route cost it 0.12 ns. Run 41 tries a margin of 0.15
ns in that repair. Run 40 (``make signoff`` from an empty build of
e43964b, 14 threads) repeated run 39's violation counts through the
detailed route and its routed skew of 0.649 ns, and its clock balance
also reached 0.370 ns (13 cells resized, against 11 in the continued run
at 4 threads). It was stopped in the finish stage once the continued run
had failed, to free its cores.
