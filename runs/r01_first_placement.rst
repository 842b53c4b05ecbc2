Run 1: first placement of the full RTL
======================================

The first synthesis of the full RTL (``INGRESS_DEPTH`` = 8) went through the
floorplan, global placement with scan stitching, and detailed placement. It
set the outline, showed where timing is lost, and led to the changes listed
under Fixes, which run 2 carries.

Before the RTL was complete, the floorplan, grid, pins and constraints were
tried on a development top with the real port list, the ten macros at their
real instance paths and a few hundred registers. That top is not kept. Two
settings come from those trials:

* The placer's routability mode never converged. It counted every tile over
  the macros as overflowed (``Number of overflowed tiles: 57519 (45.60%)``,
  which is the macros' share of the core) and kept inflating cells.
  ``GPL_ROUTABILITY_DRIVEN`` is 0 since then.
* Tapcell alternates its taps between rows, so the 15.6 um rows in the slots
  between macro columns were left without a tap in every other row. Rows
  shorter than two tap distances are now removed (``-row_min_width 28``), and
  the slots carry only wiring.

Figures
-------

=====================================  ==================
figure                                 value
=====================================  ==================
synthesized standard cells             43,229 (301,608 um2)
flip-flops, clock gates                6,040, 46
cells after global placement           49,363 (403,931 um2)
cells after detailed placement         49,961 (410,788 um2)
taps                                   51,073 (63,903 um2)
utilization after detailed placement   48.45%
setup WNS / TNS, ss_100C_1v60          -1.649 ns / -18.18 ns
hold WNS, ss_100C_1v60                 +0.538 ns
global placement run time              20.5 min on 4 threads
=====================================  ==================

Timing is from ``scripts/report_timing.tcl`` on the placed database with
``constraints/func.sdc`` (5% derates, 10% on the SRAMs, 3% setup
uncertainty, scan flops and clock gates in), ideal clocks and placement
parasitics. The SRAM figures rest on their typical view and are estimates.

Worst paths
-----------

Every failing endpoint is a ``p1_elapsed`` register of
``u_policer.u_update``. The path starts at a policer macro's falling clock
edge and runs through the elapsed-time subtraction into stage P1::

   u_policer.pol_mem2.macro/dout0[1]  (clk fall, 6.060)   6.539
   place22063 (buf_12), then 18 gates of the subtract   12.680
   u_policer.u_update.p1_elapsed[22]$_DFFE_PN_/D        12.941
   required (12.121 - 0.364 uncertainty - 0.466 setup)  11.291
   slack                                                -1.649

The read data leave the macro 0.48 ns after the falling edge (typical view,
10% derate), so the 24-bit subtraction has about 4.8 ns, and synthesis built
it as a chain of about 18 two-input gates. The ten worst endpoints are
``p1_elapsed[9]`` to ``p1_elapsed[23]``, from -0.76 to -1.65 ns. This is a
matter for the RTL (a faster subtractor, or the difference split over P1 and
P2), since the macro's clock edge and pin are fixed. The crossings
(``set_max_delay 12``) have 9.4 ns of slack and the register port 18.4 ns.

Findings and fixes
------------------

* ``buffer_ports`` chose ``clkdlybuf4s15_1``, a delay cell, for 244 input
  and 137 output port buffers. ``BUFFER_PORTS_ARGS`` now names
  ``buf_4``.
* ``scan_en`` drives every scan flop's ``SCE`` after stitching, but the
  flow's SDC held it at 0, so repair left the net unbuffered
  (``SCE ... 0.75  257.16 -256.41 (VIOLATED)`` on 6,040 pins). The flow now
  reads ``constraints/flow.sdc``, which is ``func.sdc`` with ``scan_en`` and
  ``test_mode`` free and given an input delay. Sign-off keeps its case
  analysis.
* The early sign-off run first failed ``sdc``: the clock and reset ports had
  no driving cell, and the scan ports (in both modes) and the functional
  ports in shift mode had no ``[[timing.port]]`` budget. Both SDCs now give
  every input a driver and ``signoff/orontes_tm.toml`` lists the budgets.
  The second early run gave ``SIGNOFF PARTIAL`` with lock, exceptions,
  constrained, sdc and the tap rule passing.
* The placed utilization, 48.45%, was already above the 48% target before
  the clock tree and hold repair. The synthesized area had grown by 1.36
  (scan flops, port buffers, repair), against the 1.25 that the outline
  allowed. ``CELL_GROWTH`` is now 1.5.
* ``scan_replace`` maps ``dfrtp`` to ``sdfrbp``, which has an unused
  inverted output, and ignores ``set_dont_use``. The 1,457 such flops cost
  about 3,600 um2 against ``sdfrtp``. Not changed.

Checks
------

The CI checks passed on this run: both modes' constraints read without a
warning and ``check_setup`` was clean, and ``scripts/check_floorplan.py``
found the utilization, macros, rows, pins, layers, supplies and nine chains
(744 or 745 flops on each ``clk`` chain, 85 on ``cfg_clk``) as intended. Each
check was also run once on a damaged input, made from the development top's
placed database or a copy of an SDC, none of which is kept:

* An SDC that names a port that does not exist (``core_rst_n``): the
  constraint check failed on ``[WARNING STA-0366] port 'core_rst_n' not
  found``.
* An SDC without the scan ports' delays: the constraint check failed on
  ``There are 18 unconstrained endpoints``.
* A placed database with one policer macro turned to R90, ``reg_ack`` moved
  to the west edge and one cell's ``VPWR`` disconnected: the floorplan check
  failed on the orientation, the long side, the cluster's arrangement, the
  halo, the pin side and the supply pins. It also found the placer's repair
  buffers off the grid, so the stitch script now ends with
  ``global_connect``.
* A placed database with one scan flop's ``SCD`` disconnected: the floorplan
  check failed on the broken chain, the 101 flops left off it and the
  unbalanced chain lengths.

Not checked in this run: routing, the clock tree, hold at the fast corner,
and the shift mode's timing beyond its constraints.
