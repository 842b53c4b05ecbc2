Runs 52, 53 and 55: moves of added cells, and the ECO's direct boxes at desc_mem1's corner
==========================================================================================

The lending revision on run 47's base, continued from
``runs/r50_lending_detours.rst``. Each run is a clone with run 47's base
taken over by hard links, so that only ``make signoff-eco`` ran. The
detailed router's violation counts came out the same at 14, 7 and 6
threads on the same inputs (run 51, run 52, and run 54, a clone of
476a5d6 that was stopped in its 7th iteration once run 52 showed that
its moves would not differ), and run 55's counts at 12 threads equal run
50's at 14 up to the end of its route.

Moves of added cells (commits a0bd3a6 and 476a5d6)
--------------------------------------------------

Run 50 ended with one met1 short between the D and SCE pins of the new
flop ``lend_strict[1]``, with new gates of the lending select in the rows
above and below, and its three rip-up rounds rerouted the same nets to the
same short. A reroute does not change a cell's pin access, so
``scripts/eco_moves.tcl`` moves an added cell whose box meets a violation
just past the violation on its row, legalizes it alone with two free sites
either side, gives its nets guides over its old and new place, and routes
again, up to two rounds, before the rip-up rounds. The repair rounds use it
too, on the cells that they count.

Two trials in a scratch folder on run 50's unclean database (not runs):

* The flop (2.76 um) and the ``o21ai_2`` below its D pin (1.84 um) moved:
  the reroute went from 510 violations to 75 in three iterations, and then
  one worker of the next (a guides tiles iteration) ran alone for over 35
  minutes. It was stopped. The flop's move had taken the wires of its
  clock leaf, scan enable and reset nets.
* The gate alone moved: 263, 38, 29, 5 and then no violations, in 4
  minutes 50 seconds.

Commit 476a5d6 therefore leaves a cell on a net of more than 24 pins
where it is.

Run 52 (commit a0bd3a6, ten gcells, boxes cut at macros)
--------------------------------------------------------

The same inputs as run 51, at 7 threads. The detailed route repeated run
51's counts to its end at 6 violations. None of them met an added cell, so
nothing moved. Its first rip-up round (20 nets) came back to 6, as run
51's had, then the second, with the six spots barred, back to the same 6, and the
third (58 nets, seven spots and desc_mem1's free edge near them barred),
again to the same 6. The stage stopped (FLW-976). All six lie within 20 um
of desc_mem1's north-west corner (x 1,731.44, y 1,270.40), on nets of the
base:

::

   violation type: Short
   	srcs: net:net16212 net:net15727
   	bbox = (1730.5950, 1271.0200) - (1730.7350, 1271.1600) on Layer met1
   violation type: Short
   	srcs: net:net15727 net:net19174
   	bbox = (1735.7550, 1290.0150) - (1735.8950, 1290.2450) on Layer met1

The other four are a met1 short and spacing between ``net16212`` and
``net17379`` at (1,725.8, 1,266.5), just west of the macro's edge. The
ECO's boxes of ``eco_lend_net_069`` and of the clock leaf net, cut back
to desc_mem1's west and top edges, both end at that corner.

Run 53 (ten gcells replaced by three, boxes cut at macros)
----------------------------------------------------------

A branch of a0bd3a6 with three gcells round the pins (not on main). The boxes of the
clock leaf net ``clknet_leaf_69_clk_tap_registers_net`` and of
``eco_lend_net_069`` were cut back to desc_mem1's top edge and west edge.
The detailed route ended with four shorts, all within 1.5 um of
desc_mem1's north-west corner (x 1,731.44, y 1,270.40), on nets of the
base (an SRAM address buffer's net and a 26-pin net among them):

::

   violation type: Short
   	srcs: net:net18962 net:net20921
   	bbox = (1729.3000, 1271.7000) - (1729.4400, 1271.8400) on Layer met1
   violation type: Short
   	srcs: net:net15727 net:net18985
   	bbox = (1732.9800, 1271.0200) - (1733.1200, 1271.1600) on Layer met2

None met an added cell. The first rip-up round (5 nets) went from 83
violations at its 3rd iteration into a guides tiles iteration that ran on
one worker for about an hour, and the run was stopped.

Run 55 (commit 1841465, three gcells, no cut at macros)
-------------------------------------------------------

A net whose box would meet a macro keeps its global route guides again,
as in run 50, so that no direct box reaches desc_mem1's edge; the repair
rounds keep the cut boxes. Three nets kept their guides
(``eco_lend_net_069``, the clock leaf net and ``net17059``), 25 got direct
boxes, and the detailed route's first counts (3,702, 1,694, 1,549) are run
50's, to the same one short at the flop's D and SCE pins at the end of
its 20 iterations. The move round moved the ``o21ai_2`` below the D pin
1.84 um, as in the trial, and left the flop, which is on the clock leaf,
scan enable and reset nets. The reroute went 282, 46, 18, then its 3rd
iteration (guides tiles) ran on one worker for 43 minutes, and it ended
with the same short, which now meets no added cell that may move. The
three rip-up rounds (9 nets each, the spot barred from the second) left
it, as run 50's had, and the stage stopped (FLW-976):

::

   violation type: Short
   	srcs: net:eco__01577_ net:net19650
   	bbox = (1707.5900, 1319.6400) - (1707.9100, 1319.7800) on Layer met1

The trial at 4 threads on run 50's database, with the same move, had
ended clean, so the router's result at this spot turns on small
differences, and the move of the gate is not a fix by itself. The next
step is a new place for the flop itself, which the moves leave alone
because of its large nets, or a wider gap round it when the ECO places
the new cells.

Guides tiles iterations
-----------------------

In every run the long single-worker iterations were the router's guides
tiles iterations (its last iterations, and the first few of a rip-up
round); their cpu time equals their elapsed time. Run 51's 12th and 13th
took 26 and 21 minutes, its first rip-up round's 5th 25 minutes. Run 50's
route, with three direct boxes fewer near the corner, took 28 minutes in
all.
