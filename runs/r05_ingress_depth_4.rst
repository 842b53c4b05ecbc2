Run 5: ingress depth 4
======================

Run 5 built the RTL of commit de89976, which sets ``INGRESS_DEPTH`` to 4,
the legal depth nearest the planned cell count. The flow is that of run 4.
``make ci`` ran from synthesis in 15.8 minutes (synthesis 1.3, floorplan
0.8, global placement 9.2, the project's checks under a minute, the early
sign-off run 2.6) and passed, with ``SIGNOFF PARTIAL`` from the early run.
Detailed placement took 5.6 minutes more. The figures of
doc/sections/floorplan.rst are this run's.

Figures
-------

=====================================  ==================  ==================
figure                                 run 4 (depth 8)     run 5 (depth 4)
=====================================  ==================  ==================
synthesized standard cells             44,781              42,445
synthesized cell area                  312,944 um2         289,346 um2
flip-flops, clock gates                6,173, 46           5,393, 30
die                                    3223.20 x 2148.80   3202.80 x 2135.20
core                                   3211.72 x 2137.92   3191.48 x 2124.32
cells after global placement           49,736              47,422
utilization after global placement     47.01%              47.16%
cells after detailed placement         50,496              48,155
area after detailed placement          420,237 um2         389,835 um2
utilization after detailed placement   47.17%              47.31%
setup WNS, ss_100C_1v60                -0.607 ns           -0.393 ns
setup TNS, ss_100C_1v60                -13.38 ns           -2.177 ns
failing setup endpoints                25                  14
hold WNS, ss_100C_1v60                 +0.396 ns           +0.346 ns
scan chain length (clk, cfg_clk)       761, 85             663, 85
=====================================  ==================  ==================

The depth of 4 takes 780 flip-flops and 16 clock gates out of the ingress
and shrinks the core by 20 um in width and 14 um in height.

Worst paths
-----------

All 14 failing endpoints are ``u_policer.u_update.p2_lend_refill``, from
-0.17 to -0.39 ns, on the same product and saturation as in run 4. The
worst starts at ``u_policer.u_update.p1_elapsed[5]`` (``sdfxtp_4``, three
buffers of its fanout tree to 2.1 ns) and ends at ``p2_lend_refill[9]``
(arrival 11.69 ns against 11.30 ns required).

Not run: clock tree, routing, hold at the fast corner, the shift mode's
slack.
