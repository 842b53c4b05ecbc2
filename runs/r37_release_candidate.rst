Run 37: release 1.1's candidate from an empty build, to detailed routing
========================================================================

Run 37 is ``NUM_CORES=14 SIGNOFF_JOBS=5 make signoff`` from an empty build
of a clean clone of commit b03f7b4: the gated SRAM port clocks with the
edge after each access, the ``clkbuf_8`` tree with a ``clkbuf_8`` after each
SRAM gate and copies of wide clock gates, and the lending ECO's folded
scripts. It started at 00:24 and was still in the base's first detailed
route when the work had to land, 2 h 45 min later, so it gives no
sign-off figure. A make stage that is cut off leaves no database, and the
run stops with the rest.

=====================================  ============================================
stage                                  result
=====================================  ============================================
tree stage                             ``u_merge.u_merge_gate.gate`` copied for 11 of
                                       its 48 registers; 57 delay cells, taps
                                       balanced to 3.647 ns (as in run 36's trial)
first global route                     95 overflow (run 33: 0); 149 of the 159
                                       congested tiles within x 1400-1800 um,
                                       y 1200-1400 um
global route after the flow's repair   setup -0.119 ns
                                       (``u_shaper.u_departure.s2_product[23]``),
                                       hold +0.081 ns
detailed route, first pass             41,176 violations at the first iteration,
                                       then 1,720, 709, 600, 533, 511, 491, 420,
                                       178, 171, 171, 167, 139, then 481 at
                                       the 17th
=====================================  ============================================

Release 1.0's first pass (run 31) was at 80 violations by its 8th
iteration and clean after its 11th. Here 139 were left at the 16th and
the 17th rose to 481. The
router's report of its 5th iteration put 444 of its 709 violations,
shorts and spacing on met1 and met2, just west of desc_mem1's north-west
corner (x 1600 to 1740 um, y 1250 to 1280 um), where desc_mem1's
port 0 pins, its ``clk0`` gate and pin buffer, the register core and the
policer channel's east mouth meet. The standard-cell density there is
about as in release 1.0 (61% against 60% in the 131 x 120 um box at that
corner), so the added demand is in the wires through it: the first
global route already overflowed there.

The worst setup path at the global route runs from ``s1_length`` below the
shaper_1_0 tap to ``s2_product`` below the shaper_0_0 tap, whose leaf
arrives 0.37 ns earlier (an estimate from the global route's wires). Run
33's global route ended at -0.125 ns on a policer path of the same kind,
and release 1.0's at -0.031 ns, which signed off at +0.107 ns.

What it leaves for the next run: whether the route at desc_mem1's corner
closes, and then timing, power and the lending revision on this base.
Sign-off has not run on release 1.1's design, so nothing is listed in
``signoff/pending`` yet.
