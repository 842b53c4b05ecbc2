Run 20: the designed clock tree and repair after the diodes
===========================================================

RTL of commit de89976 (frozen), 8 threads. Placement of run 19 (flow of
commit 3c30785, outline of 783e3cd). The clock tree from the scripts of
``flow/pre_cts.tcl`` and ``flow/post_cts.tcl`` as they stood when the stage
started, an earlier state of commit b518732 (40 long leaves split where the
committed scripts split more, the same trunk, taps and balancing). Global
routing from commit f6dc479 with the trunk's rule kept (b518732), detailed
routing and finish from b518732, the stages run one by one with the flow's
own commands. Sign-off from a clean clone of commit 20110ff on the run's
final database.

Clock tree
----------

Run 18's stock tree had 1.213 ns of skew at ss, its release band's output
registers 0.68 ns after the port registers' mean, and a root buffer 934 um
from the clk pin, whose net then had a slew of 1.01 ns. The tree is now
designed from the floorplan (the clocking section of the floorplan
document): a root ``clkbuf_16`` at the pin, a trunk north up the middle
channel, a rib to a tap in each region, the tree builder below the taps and
gates, and delay cells that balance the taps, gates and SRAM clock pins at
ss.

::

   pre_cts: tap ingress          at (304, 1043) um, 53 sinks
   pre_cts: tap shaper_0_0       at (2016, 639) um, 1813 sinks
   pre_cts: tap release          at (3145, 871) um, 100 sinks
   post_cts: 40 leaves split
   post_cts: 53 delay cells, balanced to 3.664 ns

``scripts/clock_tree_report.tcl`` on the tree's database (placement
parasitics) and on the final database with the flow's extraction:

=====================  ======================  ======================  ======================
corner                 run 18 (final)          run 20 (after tree)     run 20 (final)
=====================  ======================  ======================  ======================
ss insertion (ns)      3.803 to 5.016          3.427 to 3.785          3.140 to 3.552
ss skew (ns)           1.213                   0.358                   0.412
ff insertion (ns)      1.510 to 2.015          1.347 to 1.508          1.211 to 1.403
ff skew (ns)           0.504                   0.160                   0.192
=====================  ======================  ======================  ======================

On the final database the report fails at ss, 12 ps over the budget of
0.40 ns that the clocking section derives (``clock_tree_report: FAIL: clk
skew 0.412 ns over its budget of 0.40 ns``); routing and extraction moved
the branches apart by 54 ps. The committed scripts, which split more long
leaves than this run's tree did, have not yet been routed.

After the tree's own repair the flow read setup +0.050 ns and hold
+0.081 ns (191 hold buffers, against 391 with the stock tree on run 18).

Repair after the diodes
-----------------------

Global routing ended without overflow (3,510,423 um of wire) and its
repair reached -0.031 ns at one endpoint. The antenna repair then put in
5,598 diodes, and the flow's report after it read -3.72 ns: a rerouted net
behind ``_66396_`` (nand2_4) had grown to 0.46 pF with a slew of 1.95 ns.
``flow/pre_drt.tcl`` now repairs slew, capacitance and timing in the
detailed routing stage's own OpenROAD run before the router starts:

::

   [INFO RSZ-0034] Found 97 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 53 buffers in 42 nets.
   worst slack max -0.04
   worst slack min 0.09
   [INFO GRT-0015] Inserted 115 diodes.
   [INFO ANT-0001] Found 0 pin violations.

Detailed routing
----------------

The router ended clean after its 9th iteration, and the two bounded
antenna rounds after it put in 89 and 30 diodes, each followed by an
incremental route that ended clean:

::

   32426 17874 16211 3474 324 66 23 15 15 0
   2476 545 358 23 7 6 6 0
   590 150 109 35 25 25 0
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took 105 minutes in all (50 for the first pass), with a
clean-clone CI run beside it for half an hour. The flow's final report
(its own extraction) reads worst setup slack -0.01 ns.

=============================  ===================  ===================
figure                         run 18               run 20
=============================  ===================  ===================
die (um)                       3202.8 x 2135.2      3195.3 x 2132.5
standard cells                 53,271               55,096
standard-cell area (um2)       427,203              437,771
utilization                    47.86%               48.18%
diodes                         4,432                5,847
DRT violations at the end      0                    0
OpenROAD antenna nets          90                   0
=============================  ===================  ===================

Sign-off
--------

``scripts/signoff.sh`` in a clean clone of commit 20110ff, with the clone's
build folder pointing at this run, 12 jobs, 66 minutes (DRC 3,810 s, LVS
2,685 s):

::

   PASS  drc          3 of 3 items passed, 3810 s
   FAIL  electrical   15 of 20 items passed, 524 s
           fail slew/func/ss_100C_1v60: 448 pins over; worst drop_desc[45] 1.235 ns (at most 0.75), drop_desc[46] 1.159 ns (at most 0.75)
   SIGNOFF FAIL orontes_tm-base (not signed off): 25 passed; failed: antenna, slack, clocks, electrical
   signoff.sh: clock_tree_slow FAILED (exit 1, log build/signoff_scripts/clock_tree_slow.log)
   signoff.sh: 3 passed, 2 failed

The pending list was still run 18's. Antenna, slack and clocks failed only
because six of its rows had nothing left under them; electrical failed on
slew and on a capacitance row with nothing under it. With those rows taken
out, the four checks were run again on the same database:

::

   PASS  antenna      1 of 1 items passed, 186 s
   OPEN  electrical   15 of 19 items passed, 200 s
   PASS  slack        42 of 42 items passed, 200 s
   PASS  clocks       16 of 16 items passed, 314 s

=============================  ======================  ======================
figure (sign-off)              run 18                  run 20
=============================  ======================  ======================
setup, ss (ns)                 -0.326                  +0.145
hold, ff (ns)                  -0.004                  +0.075
port skew, clk                 0.677 ns over 0.5       passes
clock-pin slew, tt             301.8 ps over 150       passes
antenna nets                   90                      0
slew pins over 0.75 ns, ss     654                     448
capacitance pins               10                      0
die area (um2)                 6,838,620               6,813,913
power, tt (mW, estimate)       145.9                   147.5
IR drop VDD / VSS              0.048% / 0.047%         0.05% / 0.05%
DRC, LVS                       clean                   clean
=============================  ======================  ======================

The slew misses sit on fourteen nets. Three are ``drop_desc`` outputs
driven from buffers about 1.9 mm from their pins on the east edge (the
drop report comes from the policer, west of the middle channel). Eleven
are single-sink nets of 1,000 to 1,300 um into SRAM input buffers, with
11 to 66 antenna diodes each; most of the 448 pins are those diodes. The
repair before detailed routing passed them on the global routes' estimate.
It now also splits nets longer than 800 um (``MAX_WIRE_LENGTH``); on this
run's global routes that buffered 400 nets with 481 buffers, kept setup at
-0.05 ns and hold at +0.09 ns in the flow's estimate, and the two antenna
rounds after it ended at zero. That change has not yet been routed and
signed off.

Scan shift through all nine chains of the final netlist passed
(``scripts/scan_shift.sh``).
