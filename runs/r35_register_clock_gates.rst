Run 35: clock gates on wide hold registers, judged at the global route
======================================================================

Release 1.0's flops drew 15.7 mW on the workload, most of it in their clock
pins, and only 30 clock gates served 5,393 of them
(``p01_power_breakdown.rst``). 3,163 flops had a synthesized enable, built
as a multiplexer in front of a plain scan flop, and were clocked in every
cycle. A trial change put wide registers that hold their value in most
cycles behind clock gates of their own (``tm_clock_gate``, test enable
from the unit), each enabled by a flop output or shallow logic:

=========================================  ==========  =====  ===========  ==============
registers                                  unit        gates  share that   saving (mW,
                                                              loads        estimate)
=========================================  ==========  =====  ===========  ==============
fine and far slot bitmaps, 16-slot groups  calendar    32     up to 0.03   2.86
event counters, one gate each              registers   8      0 to 0.20    1.38
join queue entries, 32 bits each           calendar    8      0.026        1.31
departure queue entries, 32 bits each      calendar    8      up to 0.07   1.25
table read data                            shaper      2      0.004        0.33
=========================================  ==========  =====  ===========  ==============

The savings are each flop's clock-pin power in release 1.0's power report,
plus its share of the leaf buffers, times the share of cycles in which it
holds, less the gates' own power. They rest on release 1.0's activity and
are estimates. A sixth group, the pipeline registers that load at one edge
of the two-cycle slot, was left out before the run: they hold in only half
of the cycles, and their gates would have driven 400 to 650 flops each
across 1 to 1.6 mm of the policer and shaper channels.

The bench, coverage and mutants passed on the change (30 of 30 and 17 of
20 in control logic, with the slot-phase group included), and synthesis
gave 38,290 cells against release 1.0's 42,445, since many enable
multiplexers went. The flow then ran from synthesis to the global route on
commit 9dc922c with the four groups above, at 4 threads.

==============================  ==================  ===================
figure                          ``clkbuf_8`` tree   with the register
                                (run 33)            gates
==============================  ==================  ===================
clock gates on ``clk``          30 (and 20 SRAM)    88 (and 20 SRAM)
delay cells after the tree      45                  123
first global route overflow     0                   14
setup after the flow's repair   -0.125 ns           +0.002 ns
hold after the flow's repair    +0.085 ns           +0.080 ns
clk skew at ss, global route    0.351 ns            0.451 ns
==============================  ==================  ===================

Timing held, but the clock tree did not. The tree's balance evens out the
mean arrival below each gate, and 58 more gates, 49 of them sharing one
gate tap in the shaper's south channel, left the clk sinks spread over
0.451 ns at ss on the global route's estimate, against the clocking
section's 0.40 ns. The clock balance after routing resizes delay cells
above the taps and gates and has never closed more than about 0.12 ns.

The change is therefore not in the next full run. The estimated saving of
about 7 mW is not needed for the power goal (run 34), and the gates would
first need the tree's balance to handle gated branches in such numbers.
The trial's commits are not on main.

Not checked: the trial's power on the workload, its detailed route and
sign-off.
