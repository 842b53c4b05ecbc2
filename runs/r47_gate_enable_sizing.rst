Runs 47 to 49: gate enable sizing in the clock balance, the clock report's RC corners, the ECO's antenna run
============================================================================================================

Run 45's base missed sign-off by 0.244 ns on one endpoint (time_mem's port
1 clock gate enable), its clock tree report read 0.441 ns of clk skew at
ss, and its lending ECO stopped OpenROAD in the antenna repair
(``runs/r45_mended_rtl_layout.rst``). Runs 47 to 49 answer the three.

Run 48: setup sizing in the clock balance
-----------------------------------------

A copy of run 45's build, with the clock balance of commit f52667e but a
setup target of 0.05 ns (``make signoff-base``, ``NUM_CORES=14``). After the
skew rounds (0.365 ns, 9 cells, as in run 45), the sizing took the named
gate enables and the worst other endpoints, left out the scan enable
endpoints, and found one endpoint under the target. Five steps, each the
one that gained most at that endpoint, in the balance's own timing::

   setup sizing 1: place18310 buf_4 -> buf_6,  time_mem clk1 gate enable at -0.133 ns
   setup sizing 2: _62281_   inv_1 -> inv_2,  at -0.053 ns
   setup sizing 3: place14042 buf_2 -> buf_4, at -0.015 ns
   setup sizing 4: place14042 buf_4 -> buf_6, at +0.029 ns
   setup sizing 5: place14361 buf_2 -> buf_4, at +0.066 ns

The ``or4_1`` of run 45's path is not among the sized cells. The balance's incremental route ended clean. Sign-off::

   SIGNOFF PASS orontes_tm-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup +0.048 ns at ss (``u_merge.merge_next_flow[3]``, a register
path), the time_mem gate enable +0.072 ns, worst hold +0.062 ns at ff,
``power_mw`` 128.314 mW (estimate). Scan shift and utilization passed
(48.36%, outline 1.4984).

The clock tree report
---------------------

Run 48's ``scripts/signoff.sh`` still read the clock tree report with the
flow's ``6_final.spef`` and failed at ss with 0.441 ns, as in run 45. That
SPEF is the flow's own extraction with the kit's nominal OpenRCX rules,
while sign-off times ss with the maximum-RC rules and ff with the
minimum-RC rules. The balance itself measures with the corner rules, and
read 0.365 ns before its reroute. On run 45's final database
(``scripts/clock_tree_check.sh``, which now extracts at each corner's own
RC before the report)::

   ss, maximum RC   clk insertion 3.363 to 3.736 ns, skew 0.373 ns   pass
   ff, minimum RC   clk insertion 1.232 to 1.390 ns, skew 0.158 ns   pass
   ss, nominal RC   clk insertion 3.185 to 3.626 ns, skew 0.441 ns   (the old reading)

So run 45's record, which took the 0.441 ns for a reroute that gave back
what the balance had measured, was wrong about the cause: the reroute moved
the skew by 0.008 ns, and the rest is the RC corner. Wire delay weighs more
on the taps with long ribs than on the delay cells, so the earliest sinks
move most with the RC corner. The check was seen to fail on a missing
database, and it fails at 0.441 ns when given the nominal SPEF.

Run 49: the ECO's antenna run, and a rip-up that failed
-------------------------------------------------------

Run 45's ECO stopped with signal 11 in ``RepairAntennas::setDiodeLoc``
(``dbInst::getBBox``), in the ECO's own OpenROAD run, where the global
router had been started incrementally before the fill and the swept cells
were destroyed. That was taken for the cause at first, and the antenna
rounds and the fill were moved to a run of their own
(``scripts/eco_antennas.tcl``), which reads the routed ECO afresh. On a
test database (run 45's routed base with the diodes of 400 nets removed,
61 nets then over the rule) the repair there inserted 76 diodes without
stopping. Run 47's ECO then stopped the same way in the new run (7 nets
over the rule). The cause is a name clash: the repair names a new diode
``ANTENNA_n`` with n one more than the number of diodes in the block, the
ECO's sweep had removed 4 of the base's ``ANTENNA_1`` to ``ANTENNA_4727``,
so the name was taken, no instance was made, and the repair used it. On
run 47's routed ECO, in runs of their own: without placeholders the repair
stopped; with an unplaced placeholder under each of the 4 free names it
inserted 9 diodes (``ANTENNA_4728`` to ``ANTENNA_4736``). The test database
above had freed hundreds of names, so it could not show the clash. Each
repair in the ECO's runs now has such placeholders, destroyed right after
it (``scripts/repair_common.tcl``); the run of its own stays.

Run 49 ran ``make build/eco/layout/5_route.odb`` on a copy of run 45's build
at 8 threads, with the balance's setup target at 0.10 ns (so its base is
neither run 48's nor run 47's). Its ECO route found no antenna violation,
so the new antenna run was not exercised. The route ended with one met1
short 0.3 um above desc_mem1's top edge, near its north-west corner::

   violation type: Short
     srcs: net:net17379 net:net19521
     bbox = (1732.5200, 1270.6800) - (1732.6600, 1270.8200) on Layer met1

Two rip-up rounds rerouted the short's two nets alone (no cell lies within
2 um of the spot) and the router put them back the same way, so the stage
failed (``FLW-0976``). On its unclean database, in OpenROAD runs of their
own:

* Clearing every net whose guides pass within 2 um (37 nets) left 213
  violations after 8 iterations. Dropped.
* A fresh incremental global route of the two nets (made dirty by
  reconnecting a pin) kept their 26 guides and left 31 violations after 3
  iterations. Dropped.
* The same first round as the ECO's, in a run of its own, ended clean.

Run 47: the base from an empty build
------------------------------------

``NUM_CORES=14 SIGNOFF_JOBS=5 make signoff`` from an empty build of a clean
clone of commit 33922b3. Synthesis to the detailed route repeated run 45
(every stage's inputs are the same, and so were its violation counts). The
clone was pulled before the clock balance, and the make stopped and started
again in it, three times:

* At f52667e (setup target 0.10 ns) the sizing took a sixth step
  (``_62281_`` ``inv_2`` to ``inv_4``, the gate enable at +0.101 ns), and
  the balance's incremental route ended with a met2 short at desc_mem1's
  north-west corner. The first rip-up round left 2 violations.
* At c124a00 (the spots barred from the second round) the balance ran
  again: 1 violation after the route, 2 after the first round and 3 during
  the second, with the spots barred. It was stopped. At that corner the
  routes run on the free tracks between the macro's edge and its ring (about
  1.4 um), one met2 net up the west edge inside the macro and one along
  its top edge, and they cross at the corner.
* At d0927d2 the target is back at 0.05 ns. The balance repeated run 48
  step for step; its database is byte for byte run 48's, and its
  incremental route ended clean.

The clone was pulled to b30d629 (a third rip-up round that also bars a
macro's free edge near a violation) while that balance ran. The balance had
read d0927d2's files, and its route ended clean, so the rip-up rounds that
b30d629 changes did not run in it. The ECO stage began at b30d629.

Run 47's lending revision
-------------------------

``make signoff-eco`` in run 47's clone at cbb7bbc (the base's balance ran
again there, since ``scripts/eco_ripup.tcl`` had changed, and wrote the
same ``5_route.odb`` byte for byte; the base's final database was not
rebuilt). The ECO (``scripts/eco_lending.tcl``): 204 cells added, 12 moved,
19 removed, 24 cells of the base resized, 389 nets of new cells on their
own guides with no detour; its detailed route ended with no violation. The
antenna run (``scripts/eco_antennas.tcl``) found 7 nets over the rule, and
with the diode name placeholders the repair inserted 9 diodes; the route
after it went from 173 violations to none, and no rip-up was needed. The
routed repair (``scripts/eco_repair.tcl``) found 8 slew violations and
added 4 cells and changed 16 of the base's, 236 cells added or changed in
all (the revision may change 250); its route was at 184 violations after
its third iteration when the work landed. The closure round, the
finishing stages and the revision's sign-off had not run.

The antenna run's report reads "0 of 1761716 fill cells of the base again
in their places": ``scripts/eco_lending.tcl`` writes each saved fill cell
as a bare list of four words, so the antenna run reads the four words as
four entries and matches none. The count is wrong; the fill itself is the
filler's and is not affected. Not yet mended.
