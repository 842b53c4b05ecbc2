Run 18: the policer channel sized by the global router's capacity
===================================================================

RTL of commit de89976 (frozen), 8 threads. Floorplan to the tree from the
flow of commit d2e5ae6, global routing from commit dca16a0 (the commits
between them change only comments in the earlier stages' files).

The previous floorplan, placed again
------------------------------------

The flow of commit 057c27f was run again through detailed placement on this
machine. On its global placement, a probe moved the four policer macros so
that their data edges (the south pair's top edges, the north pair's bottom
edges) stood at chosen offsets above the global router's 6.9 um tile lines,
and ran eight iterations of global routing (4 x 2 threads, a script outside
the flow). The overflow after those eight iterations:

==========================  =====  =========  ==========================
data edges above a line     total  tiles of   rows just outside the
(south, north, um)                 capacity 0 data edges, capacity 0
==========================  =====  =========  ==========================
0.8, 5.16 (the floorplan)   5,223  2,554      952.2 and 1179.9 um
0.0, 0.0                    4,528  2,208      none
6.5, 0.4                    4,861  2,499      none
0.3, 6.6                    4,996  2,579      none
==========================  =====  =========  ==========================

Most of the overflow lay in the policer channel's eastern half (x 1,000 to
1,500 um) on the horizontal layers, and in tiles over the macros next to it,
where routes had been pushed across the macros' edges. The congested tiles
there held 11 to 15 horizontal tracks each, about 1.6 to 2.2 per
micrometre, against the 2.35 per micrometre by which the channel had been
sized for the 524 nets through its east mouth. So the channel was too low
for the traffic through its mouth, which is why run 14's global routes took
the crossing nets around the cluster.

Floorplan
---------

``flow/macros.tcl`` now counts half of the router's raw horizontal capacity
with the layer adjustments of global routing (met1 1.62 and met3 1.32 tracks
per micrometre), 1.47 per micrometre, for the crossing nets, and puts the
policer macros' data edges on tile lines:

::

   macros: policer channel 165.5 um for its pins and logic, 364.3 um for the 524 nets through its east mouth
   macros: u_policer.pol_mem0.macro     R0   at   112.24  1248.90
   macros: u_policer.pol_mem2.macro     MX   at   112.24   466.66
   macros: policer channel 365.7 um (138 live pins, 66424 um2 of logic), slots 22.1 um (12 pins)

The core and die are unchanged (3191.5 x 2124.3 um, 3202.8 x 2135.2 um).
On run 18's own global placement the same eight-iteration probe left 665
units of overflow, against 5,223, with 3,446,329 um of wire against
3,895,188 (12% less).

Placement and tree
------------------

After detailed placement (``scripts/report_timing.tcl``, functional mode,
ideal clocks, placement parasitics, ss): setup -0.084 ns at one endpoint
(TNS -0.084 ns), hold +0.343 ns. Run 9 had -0.126 ns, TNS -0.829 ns. After
the tree and its repair the flow's log gives setup -0.119 ns at 5 endpoints
in the flow's SDC, with 165 hold buffers.

Global routing
--------------

The first attempt stopped in the antenna repair after global routing
(``flow/post_grt.tcl``): the incremental route of its 4th round ended with
``GRT-0232`` (congestion too high) where the diodes crowd the SRAM pins,
since ``repair_antennas`` allows no overflow unless told. With
``-allow_congestion`` there, the stage was run again, with the repair at
global routing switched back on (``SKIP_INCREMENTAL_REPAIR = 0``), since the
route now ends without overflow:

* global route: 0 overflow after the extra iterations, 3,504,144 um;
* repair_design: 306 slew and 39 capacitance violations, 310 buffers and
  263 resized cells;
* repair_timing: setup from -1.531 ns (228 endpoints, the flow's SDC with
  the scan enable free) to +0.001 ns, 434 cells resized, 92 buffers; 34
  hold buffers;
* antenna repair, five rounds: 3,241, 772, 242, 105 and 72 diodes (4,432)
  and 321 jumpers; 9 violations left in ``grt_antennas.log``;
* 17 minutes for the stage.

Timing read from the global routes (``scripts/report_timing.tcl`` with
``TIMING_PARASITICS global_routing``, propagated clocks, functional mode):

====================  ==========  ==========  ==========
figure                ss          ff          run 14, ss
====================  ==========  ==========  ==========
setup WNS (ns)        -0.109      +3.248      -3.360
setup TNS (ns)        -1.228      0.0         -358.4
setup endpoints       25          0           212
hold WNS (ns)         +0.292      +0.051      -0.331
====================  ==========  ==========  ==========

The worst endpoints are ``u_merge.merge_next_flow[8]`` and ``[6]`` (from the
descriptor inputs, -0.11 ns) and the policer's P2 refill registers
(-0.10 ns).

Utilization on the global-route database (``scripts/utilization.py``):
427,203 um2 of standard cells (53,271, diodes included), 47.86% of the core
with taps and macros.

Detailed routing
----------------

Violations after each iteration (8 threads, about 50 minutes):

::

   30702 15703 14602 2977 449 70 34 34 0

The router ended clean after its 9th iteration, with 90 nets (100 pins)
over an antenna ratio in its own check (``drt_antennas.log``); the flow no
longer repairs them there, since a repair restarts the router.

Sign-off before the ECO round
-----------------------------

The detailed route's database went through the finishing stage as it was
(a copy of the run, 6 threads) and the complete ``signoff run`` in both
modes (``scripts/signoff.sh``, ``-j 8``, 55 minutes, 49 of them in DRC):

::

   SIGNOFF FAIL orontes_tm (not signed off): 25 passed; failed: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==========================================================
item                                   figure
=====================================  ==========================================================
antenna                                90 nets over the ratio (worst 722.7 against 400, met3)
slew, func and shift, ss               654 pins over 0.75 ns, worst 2.678 ns on a net with six diodes
capacitance, ss / tt / ff              10 / 4 / 2 pins over; the SRAM outputs ``dout1`` at tt and ff
setup, func, ss                        -0.326 ns, 1 endpoint (calendar ``s1_read``)
hold, func and shift, ff               -0.004 ns, 3 endpoints
clocks, port skew, func, ss            0.677 ns against 0.5 ns (78 of 919 port registers)
clocks, slew, tt                       301.8 ps against 150 ps at one clock pin
=====================================  ==========================================================

DRC, LVS, IR drop, power, routing, grid, crossings, equivalence, gate
simulation and the rest passed. The project's own scripts on the same
database: the scan shift through all nine chains passed; ``clk`` insertion
3.803 to 5.016 ns at ss (skew 1.213 ns), 1.510 to 2.015 ns at ff
(0.504 ns); 427,203 um2 of standard cells, 47.86%.

The flow's ECO script first extracted the parasitics in the same OpenROAD run
with the platform's rules and saw setup +0.003 ns, where sign-off, which
extracts with the kit's maximum-RC rules at ss, saw -0.326 ns. It now reads
SPEF files written with the kit's rules (maximum RC for ss, minimum for ff)
by a separate OpenROAD run, since extracting in the ECO's own run rewrote the
wires and the detailed route then stopped on 80 of them (``DRT-1010``).
With those, the ECO read setup -0.324 ns and hold -0.005 ns, as sign-off
did.

ECO round
---------

``scripts/eco_route.tcl`` on the detailed route (``5_3_fillcell.odb``) with
the kit's extraction, 8 threads:

=============================  ================  ================
figure (worst of ss and ff)    routed            repaired, before
                                                 routing
=============================  ================  ================
setup WNS (ns)                 -0.324            +0.044
setup TNS (ns)                 -1.204            0.0
hold WNS (ns)                  -0.005            +0.050
=============================  ================  ================

``repair_design`` with a 10% margin found 304 slew, 17 capacitance and 10
fanout violations and inserted 97 buffers and resized 183 cells;
``repair_timing`` repaired 19 setup endpoints and inserted 13 hold buffers.
The wires of the 752 nets that changed were removed, and the first attempt
stopped in the detailed route on a reset pin beside a new buffer
(``DRT-1231``, no access point), so the wires of the 3,130 nets on cells
within 5 um of a changed cell go too. The detailed route then ran clean
after ten iterations:

::

   14140 3276 2349 592 151 17 9 3 3 0

Its antenna check found 102 nets (113 pins) over the ratio. An antenna
repair there inserted 337 diodes, and the detailed route after it stopped
at once (``DRT-0352``, input route guides congested), so the ECO round now
checks antennas without repairing them. The round takes about 35 minutes.

The ECO's database went through the finishing stage, and sign-off was
started on it and stopped after its timing checks, once it had shown the
round to be worse:

::

   FAIL  slack        41 of 43 items passed, 455 s
           fail setup/func/ss_100C_1v60: -0.72417 ns (at least 0), u_reg_core.tbl_index[2]$_DFF_PN0_/Q to u_shaper.u_queue.e1_fwd[11]$_DFFE_PP_/D; 17 of 11306 endpoints miss, by 7.548 ns in all

Hold at ff was met. The flow's final report on the same database showed
the cause: slews of up to 6.96 ns at ``u_shaper.rate_mem``'s ``din0``
inputs, each behind a ``clkbuf_1`` that ``repair_design`` had inserted to
split a long wire (57 such wire buffers more than before the round). With
the parasitics read from SPEF, the nets that repair creates carry no wire
load in its estimate, so a unit-size buffer looked strong enough for a
wire of several hundred micrometres, and the real route then gave it that
load. The ECO round is therefore kept out of the path to GDS: ``make eco``
writes ``5_4_eco.odb`` beside the detailed route, and the finishing stage
reads the detailed route itself. Its repair should estimate the new nets
from their placement, or leave slew to resizing, before it is used again.

Sign-off with the pending list
------------------------------

The detailed route's GDS was signed off again with ``signoff/pending`` in
place (``scripts/signoff.sh``, ``-j 10``, 64 minutes, DRC alone 3,862 s):

::

   SIGNOFF OPEN orontes_tm (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The figures are those of the first run, and ``runs/signoff.csv`` holds
them.
