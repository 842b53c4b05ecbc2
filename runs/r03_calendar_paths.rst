Run 3: policer subtract fixed, calendar bitmaps fail
====================================================

Run 3 used the RTL of commit 9ee3b51, whose policer keeps the levels of the
elapsed-time subtract down, and a flow SDC that frees only ``scan_en``.
``make ci`` passed in 23.0 minutes (synthesis 2.1, floorplan 1.4, global
placement 13.0, the project's checks 0.5, the early sign-off run about 4)
and detailed placement took 7.7 more. The floorplan is back to 50 seconds
now that ``test_mode`` is held in the flow.

Figures
-------

=====================================  ==================  ==================
figure                                 run 2               run 3
=====================================  ==================  ==================
synthesized standard cells             45,197              44,478
synthesized cell area                  311,839 um2         309,150 um2
cells after global placement           50,393              50,375
utilization after global placement     47.13%              47.15%
cells after detailed placement         51,133              51,171
area after detailed placement          420,175 um2         422,314 um2
utilization after detailed placement   47.28%              47.31%
setup WNS, ss_100C_1v60                -1.965 ns           -0.816 ns
setup TNS, ss_100C_1v60                -9.135 ns           -88.69 ns
failing setup endpoints                --                  437
hold WNS, ss_100C_1v60                 +0.390 ns           +0.396 ns
=====================================  ==================  ==================

The outline did not move: 309,150 um2 gives the same 785 rows as run 2.

Worst paths
-----------

The P1 subtract now meets timing. Of the 437 failing endpoints, 412 are the
calendar's slot bitmaps (``u_shaper.u_calendar.fine_map`` and ``far_map``,
down to -0.82 ns) and 25 are the policer's P2 refill products
(``u_policer.u_update.p2_committed_refill``, down to -0.74 ns). The worst::

   u_shaper.u_calendar.far_index[1]$_DFFE_PN0P_/CLK (clk rise)   0.000
   Q (sdfrbp_1)                                                  0.913
   inverter, nand2_8 and two buf_4 into the 256-bit select       2.784
   30 levels of select, compare and update                      11.839
   u_shaper.u_calendar.far_map[180]$_DFF_PN0_/D                 11.913
   required (12.121 - 0.364 - 0.660 setup of sdfrbp_1)          11.097
   slack                                                        -0.816

The bitmap update reads a slot's bit through a 256-way select, decides, and
writes the bitmap back in the same cycle, about 30 gate levels. That is the
shaper's RTL to restructure. The placement cannot shorten it: its cells
already sit together in the lower shaper channel.

Findings and fixes
------------------

* Held by case analysis in the flow, ``test_mode`` got no port buffer and
  no repair: its net reached 2.87 ns of slew against the 0.75 ns limit at the
  two reset bypass muxes. Run 4 frees it again, with its paths cut by a false
  path in the flow's SDC alone, so that repair buffers the net but the
  floorplan's timing repair does not chase the reset fanout behind it.

Not run: clock tree, routing, hold at the fast corner, the shift mode's
slack.
