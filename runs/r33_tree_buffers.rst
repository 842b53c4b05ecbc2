Run 33: the clock tree for gated SRAM ports, and its buffers
============================================================

Release 1.0 spent 44.2 mW of its 148.3 mW on the SRAMs' clock pins and
11.6 mW on the tree's ``clkbuf_16`` leaves (``p01_power_breakdown.rst``).
Commit 99715cc puts every SRAM port clock behind a clock gate in the SRAM
wrapper. The flow then stopped at the tree stage, since ``flow/pre_cts.tcl``
expected the macro clock pins on ``clk``::

   [ERROR FLW-0922] pre_cts: u_policer.pol_mem0.macro/clk0 is on u_policer.pol_mem0.clk0, not clk

Commit 9dc922c takes each SRAM port's gate off ``clk`` in place of the pin
and feeds it from the nearest register tap, with the gate as the last
stage of the feed beside the macro pin (the floorplan document's clock
tree section). These runs judged that change and the tree builder's
buffer at the tree stage and at the global route.

How it ran
----------

``make place`` of 99715cc at 6 threads, then the tree stage and the global
route at 4 threads for each tree, in clones of their own with the
placement copied in. The tree builder's arguments were given on the make
command line (``CTS_ARGS=...``) for the trials; the committed flow has the
chosen one. Clock figures are from ``scripts/clock_tree_report.tcl`` on
the tree stage's database (placement parasitics, ss), and clock power is
OpenSTA's clock group at tt with the flow's estimate of the wires and an
input activity of 0.1. That activity is not the workload's, so the power
column only compares the trees with each other.

=====================================  =========  ===========  ==============  ===========
tree builder                           skew (ns)  insertion    clock power     global route
                                       at ss      at ss (ns)   (mW, estimate)
=====================================  =========  ===========  ==============  ===========
``clkbuf_16`` (release 1.0's)          0.332      3.43-3.76    14.1            10 overflow, stopped
``clkbuf_8``                           0.346      3.42-3.76    10.9            0 overflow
``clkbuf_16`` branches, ``clkbuf_8``   0.385      3.42-3.80    10.9            not run
leaves
``clkbuf_8``, no dummy loads           0.408      3.38-3.79    8.4             not run
=====================================  =========  ===========  ==============  ===========

The ``clkbuf_8`` tree is in commit 9dc922c. It draws 3.2 mW less than
release 1.0's tree in this estimate and its skew stays inside the
clocking section's 0.40 ns. Keeping ``clkbuf_16`` for the branches gained
nothing. Without the tree builder's dummy loads the tree saves 2.5 mW
more, but its skew at the tree stage is already over the budget, and the
clock balance after routing resizes delay cells above the taps, not
inside one, so it was left.

On the ``clkbuf_8`` tree the register clock pins reach 0.136 ns of slew at
tt (``far_list_valid``), rising and falling edges counted, with the
constraints read as after the tree. The ``sdlclkp_1`` gates give the SRAM
clock pins up to 0.148 ns. Release 1.0's tree stage gave the registers at
most 0.101 ns and the SRAM pins, each behind a ``clkbuf_8``, at most
0.047 ns, and the macros' view is characterized only up to
0.04 ns. The gate is now followed by a ``clkbuf_8`` at the pin (below).

The first clock tree report failed with ``skew inf ns``. The four policer
macros' port 1 gates have their enable tied low, so ``clk`` has no
arrival at those pins in ``func``. ``flow/held_clock_pins.tcl`` now names
such a pin only when a clock gate whose enable comes from a tie cell
drives it, and the tree's balance, the clock balance after routing and the
report leave those pins out and print them.

The ``clkbuf_8`` tree's global route, after the flow's repair:

::

       final |       0 |     267 |      126 |      9 |    14 |    +0.1% |   -0.125 |       -0.7 |       -0.1 |      1 | u_policer.u_update.p2_committed_refill\[3\]$_SDFFCE_PP1P_/D
       final |       0 |       4 |            0 |    +0.0% |   0.085 |   0.000 | u_fifo0.gen_entry[2].entry_data[30]$_DFF_P_/SCD

Release 1.0's global route (run 31) ended at -0.031 ns and signed off at
+0.107 ns. The worst path now runs from ``p1_word[100]`` below the
policer_1 tap to ``p2_committed_refill[3]`` below the policer_0 tap, whose
leaf arrives 0.39 ns earlier. The clock balance after routing and
sign-off's extraction decide it (run 34).

Not checked here: the trees' power on the workload (sign-off's power
check needs the final database), and the ``clkbuf_16`` tree's global
route, which was stopped once the ``clkbuf_8`` tree's had no overflow.

After the review
----------------

The design review of the change (rows C1 to C3) then found that a port
clock stopped right after an access leaves the macro's word line open, and
that the gates' own edge was too slow for the SRAM pins. Commit 9a70f0c
clocks each port at the edge after every access and through the table
clear, so the policer's port 1 gates are no longer tied shut and no pin is
held still, and commit 3bcc486 puts a ``clkbuf_8`` after each gate and
drops the held-pin handling. Its tree stage, from a placement of its own at
3 threads:

::

   clock clk     registers   5342  insertion least 3.447 mean 3.621 greatest 3.838 ns  skew 0.392 ns
   clock clk     registers   5342  insertion least 1.369 mean 1.440 greatest 1.501 ns  skew 0.132 ns

The SRAM pins' slew at tt fell to at most 0.049 ns, and the register
pins' stayed at 0.139 ns. The skew at ss is 0.04 ns wider than the first
``clkbuf_8`` tree's: the latest sinks are a leaf of the policer_1 tap
(``u_policer.u_update.arrival[*]``, 3.838 ns) and the earliest a leaf of
the queue manager (3.447 ns), which the balance of taps does not reach.
The clock balance after routing and run 36 decide it.

