Run 24: make signoff on run 23's build, the lending revision to GDS
===================================================================

Run 23's clone moved to commit da4b550 (the ECO's fill after routing by
the filler alone, commits 2c900df and d8a2cf7) with its build kept, and
``NUM_CORES=10 SIGNOFF_JOBS=5 make signoff`` started there. Every stamp of
the base matched, so no stage of the base ran again; the base's sign-off
and ``scripts/signoff.sh`` ran again, and the ECO's stamp had changed, so
the ECO, the revision's finish and its sign-off ran. RTL of commit de89976
(frozen). No stage was run by hand. ``make views`` ran after it in the same
clone at commit 1168709, which changes only the views' scripts.

Base
----

The base's sign-off gave the figures of runs 22 and 23 to the digit
(``runs/signoff.csv`` unchanged): ``SIGNOFF PASS orontes_tm-base: 29
passed; not applicable: frozen, rebuilt, levels, faults, record`` (the
lock check passed here, with the locked limits beside the clone), and
``scripts/signoff.sh: 5 passed, 0 failed``.

Lending ECO
-----------

The ECO (``scripts/eco_lending.tcl``) repeated run 23 to the count: 153
cells added, none moved, worst setup slack +0.13 ns after its sizing on
placement parasitics, and three detailed routes around two antenna
repairs:

::

   route 1: 3,159, 953, 868, 256, 83, 69, 60, 60, 0
   antenna: 22 nets, 64 diodes
   route 2: 1,706, 550, 496, 202, 79, 64, 64, 1, 1, 1, 1, 0
   antenna: 5 nets, 5 diodes
   route 3: 299, 52, 53, 32, 24, 19, 19, 0
   antenna: 0 nets
   5_eco: no routing violations left
   [INFO DPL-0001] Placed 439823 filler instances.
   eco: 439318 of 439824 fill cells of the base again in their places

The rip-up pass had nothing to do. The filler, run alone after the new
cells' padding was taken off, passed the placement check, and the
database was written. The stage took 2 h 05 min (12 min to the global
route, 1 h 53 min of detailed routing) at 10 threads, beside the base's
sign-off. The flow's finishing stages then wrote the revision's GDS in 8
minutes.

Lending sign-off
----------------

``signoff run signoff/orontes_tm.toml -D variant=eco --record -j 5``:

::

   FAIL  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 372 pins over; worst eco_copy__70595_/A2 13.83 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 36 pins over; worst eco_copy__70081_/Y 480.7 fF (at most 50.36)
         (the same in the shift mode, and at tt and ff with fewer pins)
   FAIL  slack        40 of 42 items passed
         fail setup/func/ss_100C_1v60: -12.731 ns, u_reg_core.request_addr[10]$_DFF_P_/Q to
              u_reg_core.core_rdata[3]$_SDFF_PP0_/D; 81 of 11318 endpoints miss
         fail setup/func/tt_025C_1v80: -0.90406 ns, the same path; 54 endpoints miss

   PASS  drc          3 of 3 items passed, 3622 s
   PASS  lvs          11 of 11 items passed, 2307 s
   SIGNOFF FAIL orontes_tm-eco (not signed off): 28 passed; failed: slack,
     electrical; not applicable: rebuilt, levels, faults, record

Its figures went to ``runs/signoff.csv`` beside the base's (``--record``):
setup -12.731 ns at ss, hold +0.084 ns, 449,476 um2 of cells, 2,826,810 um
of wire (52 mm more than the base), 148.4 mW (estimate), 153 cells
changed. The revision's own scripts after it: ``scan shift: PASS (9
chains, 5399 flops, 89 s)``, the six new flops included; clk insertion
3.228 to 3.595 ns at ss (skew 0.367 ns, within 0.40 ns), cfg_clk skew
0.024 ns; at ff clk skew 0.161 ns. 55,845 standard cells (153 from the ECO, 69 diodes), 48.35%.

Every other check that ran passed, among them lock, design, size,
structure, equiv, bench, crossings, placement, coverage, antenna, grid,
power, parasitics, corners, frozen (the base's ports, pins, pin order,
outline and clock tree held), exceptions, constrained, clocks, sdc,
gatesim, ir, routing, macros, rtl, mutants and lvs. Hold passed at every
corner.

Cause
-----

The failing paths pass through four nets of new cells that the router
took round a macro:

=====================  ===========  ==========  =============================
net                    span (um)    wire (um)   pins
=====================  ===========  ==========  =============================
``eco__13723_``        192          2,874       nor2_1 to a221oi_1
``eco__13715_``        269          2,875       nor2_1 to two o21a_1
``eco_lend_net_063``   241          2,732       lending select, o21ai_2 to nor2_1
``eco_lend_net_069``   244          2,623       lending select, a21oi_2 to o21bai_2
=====================  ===========  ==========  =============================

(Routed length from the final database, span from the pins' cells.) The
cells stand in the middle channel between pol_mem1 (east edge at x =
1,499 um) and desc_mem1 (west edge at x = 1,731 um), around y = 1,140 to
1,350 um, and these nets run north and south there. Their global route
guides already went round the macros (guides of 2.6 to 3.4 mm on the
database written after the global route, ``5_eco_grt.odb``), so the
detailed router only followed them. A nor2_1 at the head of 480 fF gives
the 13.8 ns slew. The sizing step's +0.13 ns was computed on placement
parasitics, which do not see the detour.

Tried at the global route
-------------------------

Each of these ran the ECO to its global route alone (about 15 minutes),
with the detour check below counting the nets of new cells whose guides
exceed three times their span and 200 um and reach more than 300 um beyond
their pins' box (a route round a macro, which are 400 to 680 um across):

=======================================================  =======
change                                                   detours
=======================================================  =======
none (run 24's own global route)                         12
gates pulled again to the centre of their nets' pins     11
as above, with the layer adjustments at zero             1
as above, and nets within 20 um of new cells rerouted    1
=======================================================  =======

The second row moves each new gate four more times to the square with room
nearest the centre of its nets' pins; the span of the new gates' nets fell
from 32,299 to 29,138 um, and the detours stayed. The third row also sets
the flow's layer adjustments (met1 0.45, met2 0.25, met3 and met4 0.1,
which keep tracks free for pin access when a block is routed from nothing)
to zero for the incremental route, where the base's wires already hold
their tracks. With the adjustments at zero alone the guides of three nets
still ran 3.4 to 3.6 mm (measured by the sum of their boxes, before the
check was written). The script now does both. One net still detours: bit
20 of the base's ``p2_threshold_value``, which the lending select now
reads too (2,677 um of guides for 85 um of span, 696 um beyond its pins,
round desc_mem1 from beside its north-west corner). Two more nets run
long within reach of their pins: the new flops' scan enable net (1,421 um
for 229 um, 176 um beyond) and bit 23 of ``p2_threshold_value`` (973 um
for 247 um, 193 um beyond). A full run of the ECO with these changes has
not been made; with one detour left, the check below stops it before its
detailed route.

In the fourth row the wires of the 3,442 nets on cells within 20 um of a
new cell were taken too, so the global route could place them all again (the script does not do
this), and one lending-select net (``eco_lend_net_063``, 2,608 um
of guides for 177 um of span) went round desc_mem1 instead. The global
route's final congestion markers of the third row all lie in x = 1,600 to
1,720 um, y = 1,187 to 1,283 um, at the policer channel's east mouth
beside desc_mem1's north-west corner, where the base's registers of the
bucket update stand and where the edges are full (capacity 0 or 1 left).
The lending select reads those registers, so its nets start in that
region whatever the placement of its gates.

The ECO now checks the guides after its global route and stops before the
first detailed route when a net of a new cell detours
(``FLW-0982``). On run 24's global route the check names 12 nets and fails;
with the length rule alone it also named the scan enable net, whose 40
pins spread its guides without a detour.

Views
-----

``make views`` (commit 1168709) wrote both revisions' views:
``views: PASS (base revision in build/views/base)`` and
``views: PASS (lending revision in build/views/lending)``. The lending
revision's views come from a database that fails sign-off and are not for
hand-off.
