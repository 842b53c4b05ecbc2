Runs 43 and 44: the mended calendar, and a multiplier split by a macro row
==========================================================================

Run 43 built commit c928730 with the first two calendar mends merged (the
one-cycle wait at a head write, and the two-slot step) through the global
route on 6 threads, to see what the calendar's extra logic costs. Run 44 is
``NUM_CORES=14 SIGNOFF_JOBS=5 make signoff`` from an empty build of commit
26ea36f, which has all five RTL mends and the gate enable copies of run 42.

===============================  ===========  ===========  ===========
figure                           run 42       run 43       run 44
===============================  ===========  ===========  ===========
synthesized cells                42,548       43,605       43,515
worst setup after the repair at  -0.21 ns     -0.35 ns     -1.52 ns
the global route (flow report)
total negative slack there       -1.32 ns     -2.48 ns     -8.37 ns
worst endpoint                   bank value   s2_product   s2_product
===============================  ===========  ===========  ===========

The calendar's mends add about 1,000 cells (the second slot's bitmap
lookup above all), and the calendar bitmaps moved from x = 2,324 um in run
42 to x = 1,641 um in run 44, into the middle channel's south end.

Cause
-----

Run 44's worst path runs from ``u_shaper.u_departure.s1_length[12]`` through
the 14 x 11 bit multiplier to ``s2_product[24]``. The departure's operands
sit in the upper shaper channel (the rate read), and its later stages feed
the calendar in the lower one, so the datapath must cross the middle macro
row (desc_mem1 and desc_mem0, 417 um high). Placement's wire model does
not see the row, and it put the partial products above desc_mem1 and the
adder tree and the product registers below it. The global route took the
nets round the macro through the middle channel::

   0.12  0.01   7.749 ^ place15001/X (buf_12)      2033.7  1316.5
         ...    8.168 ^ wire20371/X (buf_16)       1639.0  1096.2
         ...    8.359 v _64577_/Y (nor2_1)         2036.4   696.3

The repair at the global route took the stage from -1.967 to -1.069 ns and
the repair ahead of the detailed route left it at -1.09 ns, so the run was
stopped at the start of the detailed route. Runs 42 and 43 put the same
registers below the row too, with smaller detours.

Fix
---

``flow/pre_global_place.tcl`` fixes the 25 product registers before global
placement in five rows of the upper channel, centred over desc_mem1 and ten
rows above its halo, so that placement keeps the multiplier with its
operands and the row is crossed by the delta shift after the registers (a
shift and a saturation, where the multiplier has its adder tree). The fixed
cells pass the CI's floorplan and scan checks and sign-off's early run.
