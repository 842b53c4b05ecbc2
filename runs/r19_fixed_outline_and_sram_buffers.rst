Run 19: the fixed outline, SRAM pin buffers and repair after the diodes
======================================================================

RTL of commit de89976 (frozen), 8 threads, flow of commits 783e3cd to
f6dc479 run stage by stage (floorplan and placement from 3c30785, global
routing twice, the second time from f6dc479). The stock clock tree. The run
stopped after global routing and served to judge the changes below; run 20
takes its placement.

Outline
-------

The die is now a fixed figure of the floorplan (``flow/outline.tcl``,
``CORE_ROWS`` and ``DIE_WIDTH`` in ``flow/config.mk``) inside the
specification's 6,817,800 um2:

::

   outline: core 3184.12 x 2121.60 um, die 3195.30 x 2132.48 um (6813913 um2)

The channels are derived again on it. The policer macros keep run 18's
places (their edges snap to the same tile lines), the middle channel is
232.8 um (was 237.0) and the shaper channels 409.6 um (411.0). The placed
design's utilization is 47.39% (``scripts/utilization.py`` on 3_place.odb,
384,406 um2 of standard cells).

SRAM pin buffers
----------------

Run 18's sign-off left 25 of its 100 antenna pins on SRAM inputs, with up
to 35 diodes on one net, and the slew misses sat on those same nets. The
SRAM inputs carry only the stand-in gate area of 0.06 um2, so no number of
diodes made a long net into one legal. ``flow/sram_buffers.tcl`` now puts a
``buf_2`` in front of every live SRAM input and a ``buf_4`` behind every
live read output, just outside the halo, after global placement:

::

   sram_buffers: 490 input and 318 output buffers at the SRAM pins

The first attempt marked them dont_touch, and repair_design then stopped
on the nets that drive them:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'sram_buffer_u_shaper_rate_mem_macro_din0_29_/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net15828

They are now plain buffers, and timing repair removes none
(``SKIP_BUFFER_REMOVAL``, and ``-skip_buffer_removal`` in the tree's own
repair). This run's global placement was not repeated for that: its
database had the mark taken off the 808 buffers by a short OpenROAD
run and was written again. Placed timing with ideal clocks: WNS -1.50 ns, TNS -364 ns (run 18
at the same point: -3.38 ns, -1,522 ns).

Repair after the diodes
-----------------------

Run 18's 654 slew misses were on nets that its repair at global routing had
passed. On run 18's global routes the estimates of the worst nets came
within 10% of sign-off's extraction (net18147: 0.454 pF estimated, 0.482 pF
extracted; net20465: 0.277 against 0.304), so the estimate was not the
cause; the antenna repair ran after the repair and lengthened them. The
repair margins are now 20% on slew and capacitance, and a second
repair_design was put after the antenna repair in ``flow/post_grt.tcl``.
It stopped the run:

::

   [INFO GRT-0015] Inserted 234 diodes.
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 121 EST-0104

The same estimate after one round of repair_antennas on run 18's database,
in an OpenROAD run of its own, passed, so the repair moved into the
detailed routing stage's run (``flow/pre_drt.tcl``). Tried on this run's global
routes, it found 83 slew and one capacitance violation and inserted 25
buffers; what was left over the limit was on the stock tree's clock nets
and the clk port's net (0.94 ns), which repair_design leaves alone, and a
second antenna round left no violation.

Figures
-------

=========================  ==================  ==================
figure                     run 18              run 19
=========================  ==================  ==================
die (um)                   3202.8 x 2135.2     3195.3 x 2132.5
placed WNS / TNS (ns)      -3.38 / -1,522      -1.50 / -364
global route overflow      0                   0
wire (um)                  3,504,144           3,505,234
GRT WNS / TNS, ss (ns)     -0.109 / -1.228     -0.24 / -1.25
diodes at global routing   4,432               5,640
=========================  ==================  ==================

Not run: the tree of run 20, detailed routing and sign-off.
