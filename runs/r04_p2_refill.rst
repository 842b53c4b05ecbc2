Run 4: calendar fixed, policer P2 refill left
=============================================

Run 4 used the RTL of commit 3d25280 (``INGRESS_DEPTH`` = 8), in which the
calendar applies bitmap changes from its stage-1 registers and the P2 refill
product has a module of its own. The flow SDC frees ``test_mode`` as well as
``scan_en``, with a false path from ``test_mode`` in the flow alone, so that
its net is buffered while the floorplan's repair leaves it alone.

Synthesis took 1.4 minutes and the floorplan under one. ``make ci`` then
took 14.4 minutes from global placement (10.9) through the checks and the
early sign-off run (``SIGNOFF PARTIAL``, lock, exceptions, constrained, sdc
and the tap rule passing), and detailed placement 6.3 more.

Figures
-------

=====================================  ==================  ==================
figure                                 run 3               run 4
=====================================  ==================  ==================
synthesized standard cells             44,478              44,781
synthesized cell area                  309,150 um2         312,944 um2
die                                    3219.12 x 2146.08   3223.20 x 2148.80
cells after global placement           50,375              49,736
utilization after global placement     47.15%              47.01%
cells after detailed placement         51,171              50,496
area after detailed placement          422,314 um2         420,237 um2
utilization after detailed placement   47.31%              47.17%
setup WNS, ss_100C_1v60                -0.816 ns           -0.607 ns
setup TNS, ss_100C_1v60                -88.69 ns           -13.38 ns
failing setup endpoints                437                 25
hold WNS, ss_100C_1v60                 +0.396 ns           +0.396 ns
=====================================  ==================  ==================

The synthesized area crossed a row boundary, so the core grew by one row
and eight sites.

Worst paths
-----------

The calendar's bitmaps now meet timing but for one endpoint. The other 24
failing endpoints are ``u_policer.u_update.p2_lend_refill``, the product of
the elapsed time and the lending rate, down to -0.61 ns::

   u_policer.u_update.p1_word[114]$_DFFE_PN_/CLK (clk rise)   0.000
   Q (sdfxtp_4, fanout 14), two buf_2                         2.078
   about 35 levels of nand gates in the product              10.711
   nand2_4 (fanout 24, the saturation select)                11.325
   u_policer.u_update.p2_lend_refill[17]$_SDFFCE_PP1P_/D     11.907
   required (12.121 - 0.364 - 0.457 setup of sdfxtp_1)       11.300
   slack                                                     -0.607

The product and its saturation fit in one cycle with nothing to spare, so
the last 0.6 ns has to come from the RTL (saturation after the register, or
the product split over P1 and P2) or from sizing after the clock tree.

Findings and fixes
------------------

* ``test_mode`` now has a port buffer and repaired wiring: it is off the
  slew violators, which are down to nine pins within 0.01 ns of the limit.
  Two read-data pins of ``u_policer.pol_mem1`` sit exactly at their 0.03 pF
  output limit.
* The placement stages read the floorplan's SDC, which the database does
  not hold, but their content stamps left it out. A changed flow SDC that
  did not change the floorplan database would have left global placement
  stale. Both placement stamps now hash ``2_floorplan.sdc``.

Not run: clock tree, routing, hold at the fast corner, the shift mode's
slack.
