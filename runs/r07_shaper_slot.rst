Run 7: a wider slot in the shaper cluster
=========================================

Run 6 stopped in global routing with its overflow between x = 1400 and
2400 um around the shaper's middle row, and we first read it as a lack of
vertical tracks between the shaper's two channels. Run 7 widened the slot
between the shaper's macro columns by 60 um (22.1 to 82.3 um), which the
ingress band, the middle channel and the release band paid for in their
ratio (152.1, 121.7 and 81 um). Everything else was as in run 5 (RTL of
commit de89976, ``INGRESS_DEPTH`` = 4). It ran synthesis to global routing on
8 threads, with the slot change uncommitted.

=====================================  ==================  ==================
figure                                 run 6 (from r04)    run 7
=====================================  ==================  ==================
setup WNS after placement              -0.607 ns           -0.554 ns
setup TNS after placement              -13.38 ns           -15.57 ns
setup after the tree and repair        -0.011 ns           -0.002 ns
hold after the tree and repair         +0.050 ns           +0.051 ns
overflow after 5 extra iterations      9,212               14,653
overflow after 10 extra iterations     9,764               11,392
=====================================  ==================  ==================

The wider slot made global routing worse. After ten iterations 6,860 of the
11,392 units of overflow lay between x = 1400 and 1600 um and y = 1000 and
1400 um: the middle channel, now 121.7 um wide, at the height of the
policer's north macros and the shaper's middle row. That is where run 6's
largest share was too (1,085 of 3,845 units between x = 1400 and 1600 um).
Every wire between the policer and the shaper, the register logic and the
clock root cross that channel, so its width, not the shaper's slot, is what
limits the route. The slot change was dropped, and run 8 widens the middle
channel instead. The run was stopped after ten extra iterations.
