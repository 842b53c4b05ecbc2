Runs 56 to 58: the ECO's moves of added cells in an OpenROAD run of their own
===============================================================================

The lending revision on run 47's base, continued from
``runs/r52_eco_moves.rst``. Each run is a clone with run 47's base taken
over by hard links, so that only ``make signoff-eco`` ran, at
``NUM_CORES=12`` unless stated.

Run 56 (commit da22f05): rip-up rounds first, then the move, in one run
-----------------------------------------------------------------------

Run 55 had moved the gate below ``lend_strict[1]``'s D pin straight after
the ECO route, and the short at the flop's D and SCE pins stayed. Two
trials of the same move on run 50's database as its three rip-up rounds
had left it (``5_eco_unclean.odb``, read afresh) routed clean, at 4 and at
12 threads: 263, 38, 29, 5 and then no violations. Commit da22f05 made
the ECO take that order: the rip-up rounds, then, if violations remain,
the moves and the rip-up rounds again (``eco_moves::clean``).

Run 56's route and its three rip-up rounds repeated run 50's counts (3,702,
1,694, 1,549 ... one short at the flop). The move was the trials' (the
``o21ai_2`` ``eco_lend_cell_157``, 1.84 um west), but the reroute in the
same OpenROAD run started at 264 violations, not 263, and ended with the
same short::

   violation type: Short
   	srcs: net:eco__01577_ net:net19650
   	bbox = (1707.5900, 1319.6400) - (1707.9100, 1319.7800) on Layer met1

The logs of that reroute and of the trials show the same pin access
counts (10,253 access points generated, 166,097 pins), the same 423,323
guides and the same track assignment, so what differs between the
database in memory and the same database written and read again was not
found. Run 56 was stopped in its second set of rip-up rounds.

Commit 2f2bb24: ``scripts/eco_settle.tcl``
------------------------------------------

``scripts/eco_lending.tcl`` now ends after its rip-up rounds: clean, it
writes ``5_eco_routed.odb``; if violations remain, the rounds have written
``5_eco_unclean.odb`` and it writes no routed database. ``make eco`` then
runs ``scripts/eco_settle.tcl`` in an OpenROAD run of its own: it reads
the unclean database afresh, moves the added cells at the violations (up
to two rounds) and runs the rip-up rounds, which fail the stage if any
violation is left. The routed repair rounds keep rip-up, moves and rip-up
in their own run.

``eco_settle.tcl`` was tried through the flow's ``run`` target (3 threads)
on run 50's database and reports, before run 58 reached that stage: 263,
38, 29, 5, 0 violations, "no routing violations left", and
``5_eco_routed.odb`` written.

Run 57: the chain after the ECO, on that trial's database (not a run of record)
-------------------------------------------------------------------------------

To see the routed repair and closure before run 58's ECO ended, a clone of
da22f05 took the trial's clean database as its ``5_eco_routed.odb``, a
cells report made by comparing it with the base (204 added, 12 moved) and
the base's fill, then ran the antenna stage by hand and
``NUM_CORES=4 make signoff-eco``. Its ECO stage was not made by the flow,
so it signs off nothing; it only shows what the rounds after the ECO do
with this route.

* Antennas: one round, 6 diodes; 439,700 of 440,429 fill cells of the
  base back in their places.
* Routed repair: the revision read -1.276 ns (TNS -40.1 ns) at maximum RC,
  85 slew and 1 capacitance violations; after the repair +0.102 ns on
  placement of the changes, 4 cells added and 14 of the base changed, 234
  cells counted with the ECO's (the specification allows 250). Its route
  ended clean after two antenna rounds.
* Closure round: the repaired revision read +0.015 ns at maximum RC and
  14 slew violations on four nets (``_03382_``, ``_18013_``,
  ``eco__15339_``, ``net17059``); it resized 3 cells and 1 more for setup,
  236 cells in all, and its route ended clean.
* Sign-off of the revision: 29 checks passed and ``electrical`` failed
  with two pins of one net over the slew limit at ss, in both modes::

     fail slew/func/ss_100C_1v60: 2 pins over; worst wire21035/A 0.8109 ns (at most 0.75), _41511_/Y 0.8108 ns (at most 0.75)

  Setup +0.047 ns, hold +0.065 ns, 227 cells in sign-off's ECO count.

The net ``_18013_`` runs from the base's ``o311ai_4`` ``_41511_`` at
(1,839, 1,460) to the ECO's buffer ``wire21035`` at (1,749, 1,484), 35 fF
of extracted wire (3.6 fF in the base, where it drove a ``buf_2`` close
by). The closure's ``repair_design`` could not size the driver up, as it
is the largest ``o311ai``, and put no buffer, since the resizer places
buffers where its own wire estimate breaks the limit, not where the
extraction does. Commit 10c042d gives a freed net that is still over a
limit after the closure's repair a second ``repair_design`` with
``-max_wire_length 60``, every other net held.

The rehearsal's closure was run again with that script alone changed:
``_18013_`` was the one net still over, got 2 buffers, and the round
counted 238 cells; its route ended clean, and in the revision's sign-off
``electrical`` passed (19 of 19 items).

Run 58 (commit 2f2bb24, brought to 10c042d before its closure round)
--------------------------------------------------------------------

``NUM_CORES=12 SIGNOFF_JOBS=12 make signoff-eco``. The clone was brought
to 10c042d, which changes only ``scripts/eco_closure.tcl``, while its
routed repair ran, so that the closure round's stamp and script are that
commit's.

* ECO: its route and three rip-up rounds repeated run 50's (FLW-976 in
  the log) and wrote a ``5_eco_unclean.odb`` byte for byte the same as run
  50's. ``scripts/eco_settle.tcl`` moved ``eco_lend_cell_157`` 1.84 um
  west; the reroute went 263, 38, 29, 5 and then no violations, and its
  ``5_eco_routed.odb`` is byte for byte the trials' and the rehearsal's.
  204 cells added, 12 moved, 19 removed.
* Antennas: one round, 6 diodes; 439,700 of 440,429 fill cells of the
  base back in their places.
* Routed repair and closure: as in the rehearsal (the same figures,
  above); the closure's second repair put 2 buffers on ``_18013_``, 238
  cells counted.
* Sign-off (``make signoff-eco``)::

     SIGNOFF PASS orontes_tm-eco: 30 passed; not applicable: rebuilt, levels, faults, record
     figures: ... setup_slack_ns=0.047286 hold_slack_ns=0.06497 ... power_mw=128.38 ... eco_cells_changed=229
     scan shift: PASS (9 chains, 5429 flops, 44 s)
     clock clk     registers   5364  insertion least 3.367 mean 3.580 greatest 3.762 ns  skew 0.395 ns
     clock clk     registers   5364  insertion least 1.232 mean 1.326 greatest 1.390 ns  skew 0.158 ns
     utilization: PASS 48.39% within 47.0 to 49.0%, outline 1.4984 within 1% of 3:2 with the long edges north and south

  The clock lines are the clock tree check at ss and at ff; the skew at
  ss is 0.005 ns inside the clocking section's 0.40 ns. Power and the
  figures that rest on the SRAMs are estimates (typical-only views).
* ``make views`` on the same build: ``views: PASS`` for the base and for
  the lending revision.
* ``signoff run signoff/orontes_tm.toml -D variant=eco --release`` on the
  same build, its figures the same as above (``record``: 18 of 18 items
  passed)::

     SIGNOFF PASS orontes_tm-eco: 31 passed; not applicable: rebuilt, levels, faults
