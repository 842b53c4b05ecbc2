Run 2: the flow's own constraints and a larger outline
======================================================

Run 2 carries the fixes of run 1: port buffers of ``buf_4``, a cell growth
of 1.5 in the outline, drivers and budgets on every port, and a flow SDC
(``constraints/flow.sdc``) in which ``scan_en`` and ``test_mode`` switch. It
ran ``make ci`` from synthesis and then detailed placement. The RTL had
moved on since run 1, so the synthesized area differs.

``make ci`` passed in 35.6 minutes: synthesis 2.1, floorplan 8.1, global
placement 17.6, the project's checks under a minute, and the early sign-off
run 4.5 (``SIGNOFF PARTIAL``, with lock, exceptions, constrained, sdc and
the tap rule passing).

Figures
-------

=====================================  ==================  ==================
figure                                 run 1               run 2
=====================================  ==================  ==================
synthesized standard cells             43,229              45,197
synthesized cell area                  301,608 um2         311,839 um2
flip-flops                             6,040               6,173
die                                    3174.24 x 2116.16   3219.12 x 2146.08
core                                   3162.96 x 2105.28   3208.04 x 2135.20
cells after global placement           49,363              50,393
utilization after global placement     48.35%              47.13%
cells after detailed placement         49,961              51,133
area after detailed placement          410,788 um2         420,175 um2
utilization after detailed placement   48.45%              47.28%
setup WNS, ss_100C_1v60                -1.649 ns           -1.965 ns
setup TNS, ss_100C_1v60                -18.18 ns           -9.135 ns
hold WNS, ss_100C_1v60                 +0.538 ns           +0.390 ns
worst slew on a scan enable pin        257 ns              within 0.75 ns
=====================================  ==================  ==================

The synthesized area grew by 1.35 up to detailed placement, so the 1.5 of
the outline leaves 0.7 points of utilization for the clock tree and hold
repair.

Worst paths
-----------

The failing endpoints are again the elapsed-time register of stage P1,
``u_policer.u_update.p1_elapsed[15]`` to ``[23]`` (-0.17 to -1.97 ns), and
now also ``p2_committed_refill[2]`` (-0.26 ns)::

   u_policer.pol_mem2.macro/dout0[1]  (clk fall, 6.060)   6.548
   place20747 (buf_12), xnor2, then 24 gates             12.989
   place14329 (buf_4)                                    13.257
   u_policer.u_update.p1_elapsed[22]$_DFFE_PN_/D
   required (12.121 - 0.364 - 0.464 setup of sdfxtp_4)   11.293
   slack                                                 -1.965

After the falling-edge read, the subtract of the last arrival time has about
4.7 ns and needs 6.7. The placer's repair cannot close a path of 25 gate
levels, so this stays with the policer's RTL.

Findings and fixes
------------------

* With ``test_mode`` free, the floorplan's timing repair spent 8 minutes on
  the reset fanout behind the synchronizer bypass (1,431 reset pins, stuck
  at -2.953 ns before any buffering) against under a minute in run 1.
  ``test_mode`` has a small fanout of its own and needs no repair, so the
  flow SDC now frees only ``scan_en`` (run 3).
* The scan enable is buffered: no ``SCE`` pin remains among the slew
  violations. Fifteen other pins reach up to 0.79 ns against the 0.75 ns
  limit, and ``u_shaper.calendar_mem.macro/dout1[19]`` meets its 0.03 pF
  output limit exactly. Both are left to the repair after the clock tree.
* Global placement still takes 17 to 20 minutes, most of it in the two
  timing-driven repair rounds. With the early sign-off run, ``make ci`` is
  about 36 minutes, above the 20 that CI aims at.

Not run: clock tree, routing, hold at the fast corner, the shift mode's
slack.
