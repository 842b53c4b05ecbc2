Runs 47 (lending revision), 50 and 51: the ECO's local detours through the policer's mouth
==========================================================================================

The lending revision on run 47's base (``runs/r47_gate_enable_sizing.rst``).
Every figure below is from the runs' own logs or, where marked, from the
project's scripts read in a scratch folder on the runs' databases; nothing
here is a sign-off of the revision.

Run 47's ECO at commit cbb7bbc
------------------------------

``make signoff-eco`` in run 47's clone (``NUM_CORES=14``), after the base's
sign-off:

* ECO (``scripts/eco_lending.tcl``): 204 cells added, 12 moved, 19
  removed, 24 cells of the base resized; -0.065 ns on placement parasitics
  after its repair; its route ended clean. Antenna run: 9 diodes on 7 nets.
* Routed repair (``scripts/eco_repair.tcl``) read the routed revision at
  maximum RC: **-3.862 ns** (TNS -242.2 ns) and 141 slew and 13
  capacitance violations. It added 4 cells and changed 16 of the base (236
  counted of the 250), and its route ended clean.
* Closure round (``scripts/eco_closure.tcl``) read the repaired revision at
  -1.081 ns (TNS -33.9 ns), hold +0.064 ns, 54 slew and 3 capacitance
  violations on 14 nets. Its sizing reached +0.048 ns before routing with
  30 slew violations left, and changed 24 more cells: 260 counted, and the
  stage stopped (FLW-985).

Cause, read on the databases
----------------------------

The worst path ran from ``p2_threshold_value[4]`` (a flop of the bucket
update by desc_mem1's north-west corner) through the new lending select to
``result_committed[20]``. That flop's output net has five pins within
118 um of each other but 1,211 um of route (248 fF, a 2.15 ns slew at
maximum RC), out west along pol_mem1's edge to y = 1,581 um and back. The
routes follow the ECO's global route: on its guides, 27 nets of new cells
run more than 300 um beyond the rectilinear spanning tree of their pins,
and 40 more than 150 um (0.6 to 1.2 mm of guides for 100 to 360 um of
tree). The detour check of the time flagged a net only when its guides
also reached more than 300 um beyond its pins' box, meant for routes round
a macro, and passed all of them.

The base's wiring on met2 to met4 in its preferred direction, as a share
of the tracks in 60 um squares, reaches 55 to 61% over the policer's mouth
(x 1,640 to 1,740 um, y 1,300 to 1,420 um), the highest of the block; 99%
of the squares read under 47%. Most of the ECO's new gates stand there,
beside the flops they read.

A trial in a scratch folder (not a run) ran the ECO to its global route
with new gates kept out of squares over 45%: 227 cells added instead of
204, and 31 nets still more than 300 um over their tree, since the flops
that the nets start from stand in the crowded squares. It was dropped.

The detour check (commit eab9ded)
---------------------------------

A net of new cells now detours when its guides exceed twice the spanning
tree of its pins and 150 um; on run 47's ECO global route that flags 28
nets, and up to 40 may get direct guides (``scripts/eco_guides.tcl``).

* Run 47's clone at eab9ded, ECO stage again (``NUM_CORES=14``): the
  detailed route went from 3,724 violations to 672 at its 7th iteration,
  then one worker of the 14th iteration ran alone for about 55 minutes;
  the route ended with 3, and the first rip-up round started again at 665.
  It was stopped at 95.
* Two detailed routes on the same global route in a scratch folder (6
  threads, 20 iterations): with ten gcells round the pins instead of
  three, 38 violations at the 15th iteration, then a stall in that
  iteration (stopped); with met1 left out of the boxes, the router refused
  the guides (DRT-0218, guides not connected to the pins).

Run 50 (commit 3b1b63a)
-----------------------

A clone of 3b1b63a with run 47's base taken over by hard links, so that
only the ECO ran (``NUM_CORES=14 SIGNOFF_JOBS=12 make signoff-eco``). The
three detoured nets whose boxes met desc_mem1 kept their global route
guides. The detailed route reached one violation at its 15th iteration and
kept it to its 20th; three rip-up rounds each started again near 265 and
ended at the same one, and the stage stopped (FLW-976):

::

   violation type: Short
   	srcs: net:eco__01577_ net:net19650
   	bbox = (1707.5900, 1319.6400) - (1707.9100, 1319.7800) on Layer met1

These are the D and SCE nets of the new flop ``u_reg_core.lend_strict[1]``,
placed among the direct boxes of the mouth (two of them belong to the
gates directly above and below it). Run 47's first ECO route, with the same
placement and the detoured guides, ended clean.

Run 50's unclean database, extracted at maximum RC by
``scripts/extract_spef.tcl`` and timed at ss in a scratch OpenSTA script
(functional constraints, propagated clocks): -1.276 ns, and every one of
the 68 failing register endpoints passes ``eco_lend_cell_111``, which
drives ``eco_lend_net_069``, one of the three kept nets (1,282 um routed
for a 160 um tree, 243 fF, a 2.59 ns slew). 82 pins were over the 0.75 ns
slew limit in that report. Only 4 nets of new cells ran more than 300 um
over their tree, against 23 in run 47's first ECO route.

Commit d9de458 therefore cuts a direct box back to a macro's edge where it
meets one (on run 50's global route, ``eco_lend_net_069`` and a clock leaf
net get cut boxes and ``net17059`` keeps its guides), and gives the ECO's
boxes ten gcells round the pins.

Run 51 (commit d9de458)
-----------------------

The same set-up as run 50, from commit d9de458. 28 nets detoured at the
global route; 27 got direct boxes (``eco_lend_net_069`` and the clock leaf
net cut back at desc_mem1's top edge) and ``net17059`` kept its guides.
The detailed route went from 3,733 violations to 65 at its 12th iteration
(one worker of that iteration ran alone for about 15 minutes) and ended
its 20 iterations with 6. The first rip-up round (20 nets) started again
at 396 and stood at 6 from its 4th iteration on. The run was still in
that round when the work landed, and its stage had not finished, so no
timing of it was read.
