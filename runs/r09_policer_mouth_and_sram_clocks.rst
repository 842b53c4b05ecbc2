Run 9: the policer channel's east mouth, SRAM clocks on the register tree
=======================================================================

Run 8 stopped in global routing with 513 units of overflow, nearly all at
the east mouth of the policer channel. On run 8's placed database 524 nets
crossed that mouth (a count of nets with pins on both sides of x = 1500 um,
524 of them from the channel), and the channel of 163 um offers them met1
and met3 only. Run 9 makes the channel at least as tall as those nets need
(40% of met1's tracks and 80% of met3's, 2.35 tracks per micrometre, so
230.7 um; 232.1 um after snapping), puts a soft placement blockage 40 um to
either side of the mouth, and sets the global router's layer adjustments
in ``flow/pre_grt.tcl`` (met1 0.45, met2 0.35, met3 and met4 0.1, against the
platform's 0.2 on every layer).

The SRAM clock pins now leave ``clk`` before the tree (``flow/pre_cts.tcl``)
and each gets a ``clkbuf_8`` after it, fed from the net that feeds the
nearest flip-flop leaf buffer of the register tree (``flow/post_cts.tcl``).
Two mistakes were made and mended on the way, in the same run: the first
selection took only leaf buffers named after ``clk`` itself and joined pins
to leaves up to 2.6 mm away (setup at -3.4 ns before repair), and the second
took leaves of the tree that the builder makes for the clock gates, whose
input net is near the root (two SRAM pins 1.3 ns early). Both were stopped
at the tree stage.

The run used the RTL of commit de89976 (synthesis reused from run 8) on 8
threads, from the floorplan through global routing.

=======================================  ==========  ==========
figure                                   run 8       run 9
=======================================  ==========  ==========
setup WNS after placement (ns)           -0.228      -0.126
setup TNS after placement (ns)           -1.044      -0.829
setup after the tree and repair (ns)     +0.002      +0.002
hold after the tree and repair (ns)      +0.050      +0.050
clk insertion, least / mean / greatest   --          4.01 / 4.49 / 5.33
clk skew at ss (late arrivals, ns)       --          1.33
overflow after 10 extra iterations       2,406       659
overflow after 20 extra iterations       513         530
=======================================  ==========  ==========

Timing is at ss_100C_1v60 in the functional mode (``scripts/report_timing.tcl``
after placement, the flow's repair report after the tree). The tree's
figures are from ``scripts/clock_tree_report.tcl`` on the tree's database
with placement parasitics.

The mouth no longer overflows. After 25 iterations the global router still
had one tile with 190 units at the south slot of the policer cluster,
(793.5, 779.7) um, used by the tree's root net with its non-default rule
(double spacing); the router then took the rule off that net
(``GRT-0273``) and started again, which removed it. What remained after 20
more iterations (530 units) was vertical, in the middle channel just north
of the mouth (x 1500 to 1800 um, y 1200 to 1300 um), where the mouth's nets
turn north and the policer's and shaper's port-0 address pins face each
other, at the top edge of the south-east policer macro's pins, and in the
shaper slot at the height of its port-1 read controls.

The clock tree: gated branches (ingress FIFO entries, register core) arrive
earliest, at 4.0 to 4.25 ns, and the shaper's north-east registers latest,
at up to 5.33 ns. Pins on the top edges of the shaper's north macros and of
the policer's south macros lie 400 to 960 um from any register leaf, and
their buffers' feed nets cross that distance.
