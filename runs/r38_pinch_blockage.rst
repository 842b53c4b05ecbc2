Run 38: a soft blockage at the middle channel's pinch, judged at the global route
=================================================================================

Run 38 is three trials on run 37's synthesized netlist (commit b03f7b4),
each from the floorplan to the end of the global route stage
(``make grt``, 4 threads each), with one change in ``flow/macros.tcl``: a
soft placement blockage over the gap between pol_mem1's south-east corner
and desc_mem1's north-west corner, from pol_mem1's east edge
(x 1498.7 um) to desc_mem1's west edge (x 1731.4 um), and from a keep-out
below pol_mem1's south edge (y 1248.9 um) to the same keep-out above
desc_mem1's north edge (y 1270.4 um).

Why there
---------

Run 37's first global route ended with 95 units of overflow, 149 of its
159 congested tiles within x 1400 to 1800 um and y 1200 to 1400 um, and
its detailed route did not converge just west of desc_mem1's north-west
corner. The gap is where the middle channel narrows between the two
macros' corners; both corners carry their macro's port 0 address and
control pins (pol_mem1 is mirrored, so its port 0 side edge faces east),
and release 1.1 adds a port clock gate, its enable logic and a pin buffer
beside each ``clk0``. The congestion reports of earlier runs put their
last congested tiles in the same place: release 1.0's build (11 entries),
run 33's (4) and run 36's (1) all lie at x 1500 to 1700 um, y 1200 to
1300 um. The standard-cell density in the gap was about as in release
1.0 (30 x 30 um bins of 40 to 74% in both), so the trials take the cells'
pins and rails out of the gap rather than lower the wire demand through it.

A blockage with a maximum density of 30% in place of the soft one was
tried first (the first trial B): the placement legalization's check then
failed (DPL-0033) on the tap cells inside it, and the trial was run again
as a soft blockage of 25 um.

Results
-------

First global route of each trial (30 iterations allowed), against run 37
on the same netlist:

==============  ==============  ========  ==========  =============================
keep-out        wire length     demand    overflow    notes
==============  ==============  ========  ==========  =============================
none (run 37)   3,997,073 um    451,868   95          NDR taken off three trunk
                                                      nets, 866 s
25 um           3,806,288 um    429,277   7           169 s
40 um           3,884,706 um    437,449   0           NDR taken off two trunk nets,
                                                      521 s
60 um           3,726,531 um    418,442   0           99 s, no NDR taken off
==============  ==============  ========  ==========  =============================

The 60 um trial ran the whole global route stage: after the flow's repair
its estimate was setup -0.107 ns and hold +0.082 ns, where run 37 had
-0.381 ns and +0.083 ns in the same metrics (release 1.0's build had
-3.717 ns there and signed off at +0.107 ns after the route's repair). Its
incremental route left one congested tile, one unit over at the registers
tap (x 1704 um, y 1373 um). The 25 and 40 um trials were stopped during the
repair, once the full run had started, to free their cores.

The tree stage of the 60 um trial, read by ``scripts/clock_tree_report.tcl``
on the placement's estimated wires: clk insertion 3.522 to 3.923 ns at ss,
skew 0.401 ns, one picosecond over the clocking section's 0.40 ns, with
pol_mem3's ``clk0`` the latest sink (+0.210 ns from the registers' mean);
1.379 to 1.582 ns at ff (0.204 ns). Run 37's tree on its own placement had
0.272 and 0.146 ns. The tree is the same code on a different placement,
and the routed clock balance (``scripts/clock_balance.tcl``) sets the delay
cells again on the routed wires, so the skew that counts is the one after
it; this one is a risk for the full run, not a result.

Decision
--------

The 60 um keep-out went to main (commit 6410f47), and run 39 is
``make signoff`` from an empty build of that commit. The trials ran at 4
threads and run 39 at 14, so its placement need not equal the trial's.
