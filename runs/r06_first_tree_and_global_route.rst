Run 6: first clock tree and global route
========================================

Run 6 took the placed database of run 4 (RTL of commit 3d25280,
``INGRESS_DEPTH`` = 8, -0.607 ns at placement) through the flow's stock
clock tree step with the project's ``flow/post_cts.tcl`` and then global
routing, to see what the next stages meet before the floorplan is frozen.
It ran the ORFS steps ``do-4_1_cts do-4_cts do-5_1_grt`` on 8 threads, with the
flow scripts as they stood before their first commit. Global
routing did not converge and was stopped.

Clock tree
----------

The tree step took 3.4 minutes. The tree builder made a separate tree for
the macros' clock pins (``Clock net "clk" for macros has 66 sinks``) beside
the register tree (4,150 sinks after the gates, 379 clusters), so the SRAM
clock pins are not yet on the register tree as the plan asks. Timing repair
after the tree, with the SDC read again and the clocks propagated, ended
at::

   final | ... | -0.011 | 0.0 | -0.0 | 1 | u_policer.u_update.p1_elapsed\[9\]$_DFFE_PN_/D

so setup after the tree is 11 ps short at ss_100C_1v60, on the policer's
elapsed-time register behind the macros' falling-edge read. Hold repair ended
at +0.050 ns, the flow's margin. Skew and insertion delay were not measured
by the project's own script yet.

Global route
------------

The router needed extra iterations from the start and overflow fell slowly:

==================  ==========  ========
report              violations  overflow
==================  ==========  ========
after 5 passes      7,316       9,212
after 10            8,155       9,764
after 15            4,758       5,358
after 20            4,011       4,463
after 25            3,439       3,845
==================  ==========  ========

It then disabled the clock root's non-default rule and began a second round
of 30, and was stopped there. Of the 3,845 units of overflow, 3,070 lie in
tiles with no capacity (the routing blockage over a macro) and three
quarters are vertical. On a 200 um grid the overflow gathers between
x = 1400 and 2400 um and y = 800 and 1400 um: the middle channel east of
the policer cluster and the west column of the shaper's middle row
(``desc_mem1``, x 1729 to 2412 um, y 868 to 1284 um).

The shaper's logic sits in its two channels, above and below the middle
row, and much of it connects to pins on both sides of that row. The only
vertical passages between the two channels are the middle channel (149 um,
which the policer's east macros and the register logic share), the 22 um
slot between the shaper's macro columns, and the 106 um east band. The
slot is sized only for the port-1 side pins. We take the slot's width and
the split of the shaper's logic between its channels as the cause, to be
settled in the floorplan before detailed routing is tried.

Not run: detailed routing, antenna repair, fill, GDS, any sign-off check
after placement, the shift mode's slack and hold at the fast corner.
