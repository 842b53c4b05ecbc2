Run 34: the gated SRAM clocks through detailed routing
======================================================

Run 34 was ``NUM_CORES=8 SIGNOFF_JOBS=4 make signoff`` in a clean clone of
commit 9dc922c (the SRAM port clock gates of 99715cc and the ``clkbuf_8``
tree of run 33). Its build folder held run 33's placement, but every stamp
from synthesis on had changed with ``flow/config.mk``, so every stage ran
again. It was to be the first sign-off of the gated design. It was stopped
after 73 minutes, during the base's detailed route, because the design
review of the change (rows C1 and C2 of the design review) had found by
then that the RTL and the tree it was building were wrong: a stopped port
clock leaves a word line open, and the gates' edge at the SRAM pins was too
slow. Commits 9a70f0c, 3bcc486 and 006ea97 fix both, and run 36 builds
them.

What it showed before it was stopped:

=====================================  ============================================
stage                                  result
=====================================  ============================================
synthesis to placement                 as in run 33
tree stage                             45 delay cells, taps balanced to 3.623 ns
global route                           no overflow; after the flow's repair
                                       setup -0.010 ns
                                       (``u_shaper.u_departure.s2_product[22]``),
                                       hold +0.085 ns
detailed route, first pass             0 violations after 9 iterations
detailed route after the antenna       3,526 violations, then 36 at the 6th
diodes                                 iteration; stopped in the 7th
=====================================  ============================================

Release 1.0's route (run 31) also held 24 violations through its guide
iterations and cleared them in the stubborn-tiles iteration, so the 36
left here were not yet a failure. The global route's repair reached
-0.010 ns at 8 threads where run 33's reached -0.125 ns at 4 threads on the
same placement: the repair's choices depend on the thread count.

Not reached: the clock balance after routing, the lending revision and
every sign-off check, so run 34 gives no power figure.
