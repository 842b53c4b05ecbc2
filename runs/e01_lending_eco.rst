ECO 1: the lending revision as a physical ECO
============================================

The lending revision is made by ``make eco`` (``scripts/eco_lending.tcl``
with ``scripts/eco_patch.tcl``) on the base's routed database. The
revision's netlist comes from ``make eco-rtl eco-synth`` (42,531 cells), and
the lending select from ``eco/lend_select.v``, which ``make`` maps to gates
with Yosys and ABC. The script was developed on run 21's clock tree
database (``4_cts.odb``, commit 1bcad6c), where everything up to routing
can be checked. 4 threads.

Functional patch
----------------

No tool computes the patch, so the script compares the two netlists by
simulation. Registers, macro outputs and ports of both take the same
values, registers matched by name or, where the revision's synthesis
merged them under another name (20 in the shaper's queue), by their
next-state function. Random values rarely hit the decodes of the 12-bit
register address or the carry chains of the bucket update, so the pattern
set has blocks of its own for rare inputs, for buses equal bit by bit
(also at a byte offset), for nearly equal buses, for nearly all inputs at 0
or 1, and for each input alone at 1 (31,744 patterns in all).

The first version of the script kept the base's logic and fed it copies of
the revision's changed values (anchors), which made 112 cells. It matched
the revision on all patterns, but sign-off's equivalence check found 74
registers of the bank and the bucket update whose next states differ, and
an own SAT miter of the two netlists gave the case: the threshold equal to
the bank less length, with a strict class. The anchors had been chosen by
their values on the patterns, which never held that case together with a
strict class. We therefore changed the method for the lending decision:

* The bank and bucket registers (``u_bank.bank_value*`` and
  ``u_policer.u_update.result_*``, 118 registers) are held out of the
  simulated patch.
* The base's lending decision is found by its function (the net whose
  value is the signed compare of ``p2_threshold_value`` and ``p2_bank`` on
  every pattern; its fan-in holds exactly those 48 registers) and all its
  loads move to the revision's select, which takes the base's decision as
  one input, so the base's comparator stays as it is.
* The select (``eco/lend_select.v``) compares the threshold with the bank
  less length as a five-level prefix tree. ABC maps it for delay at ss and
  sizes it (105 cells, 1.9 ns alone). A first mapping as a ripple compare
  (71 cells, 4.5 ns) missed setup by 3.18 ns on the tree database.

::

   eco: 7466 register, macro and port inputs, 4 of them changed
   eco: 118 registers held out for a patch by hand
   eco: 4 targets fixed at their pins, 14 revision cells copied, 9 made
   eco: 44 cells added, 0 dead cells removed
   eco: lending decision on 7 nets, 1 of them computed apart
   eco: lending select of 105 cells, 0 cells of the base's decision removed
   eco: 7630 register, macro and port inputs checked, 0 differ from the revision

The remaining 44 cells are the six new flops (``lend_strict[3:0]`` and the
two stages of the synchronizer that samples ``cfg_rst_n`` on ``clk``), their
write and clear logic, and the four read-data bits of LEND_CTRL.

Placement, clock, scan and timing
---------------------------------

Each new cell starts at the mean of the placed pins on its nets and is
legalised with every base cell locked and one free site on either side.
The new flops hang on the nearest leaf of the clk tree that passes no clock
gate and join the chain of the nearest scan flop on clk. The new cells are
then sized against placement parasitics with every other cell held by
``dont_touch`` (``repair_timing -sequence sizeup``): on the tree database
this took the worst path, from ``p2_threshold_value[14]`` through the base's
comparator and the select's output to ``u_bank.bank_value[20]``, from
-0.210 to +0.026 ns by upsizing the select's output gate.

Sign-off's logic checks on the tree database with the patch (the
revision's variant of ``signoff/orontes_tm.toml``, ``--only``):

=========  ===================================  ==========================
check      first version (anchors, 112 cells)   lending select (149 cells)
=========  ===================================  ==========================
equiv      FAIL, 74 registers differ            PASS (ripple and prefix)
rtl        FAIL, the same 74 registers          PASS (ripple and prefix)
gatesim    --                                   PASS (ripple and prefix)
structure  FAIL, 7 loops through cloned         PASS
           buffers (fixed: a new buffer keeps
           its input)
frozen     PASS (6 clock sinks excepted)        PASS
crossings  PASS                                 PASS
placement  PASS                                 PASS
=========  ===================================  ==========================

On run 21's routed database
---------------------------

``make eco`` in a clean clone of commit 22bc371, with the base's build
copied from run 21, 8 threads. The patch and placement came out as on the
tree database (153 cells added, none moved, worst slack +0.11 ns on
placement parasitics after sizing, 2,355 fill cells taken out around the
new cells). The script then took the wires off the 267 nets whose pins had
changed and off 1,240 nets on the cells beside the new ones. The
incremental detailed route started from 8,886 violations and fell slowly:

::

   Number of violations after iterations 0 to 8: 8,886, 4,019, 3,516, 2,595, 1,889, 1,405, 1,119, 965, 951

A variant that kept the neighbours' wires (4 threads) started from 3,065
violations in its first iteration and was stopped to free the cores. The
route did not end before work stopped, so the revision has no final
database, GDS, sign-off run or views yet. The violations' places were not
read.

On run 22's routed database
---------------------------

Run 21's trials showed two things. Every detailed-route iteration took 5 to
14 minutes with the base's 439,824 fill cells in the database, where the
flow's own route, made before fill, takes 2 to 5; and clearing the
neighbours' wires only raised the count the router started from. Commit
3c9dbd4 therefore takes all fill out before the new cells are placed and
puts the base's fill back in its places after routing (new fill only in the
gaps that the new cells leave), keeps the neighbours' wires, and routes
through ``scripts/incremental_route.tcl``, which it shares with the clock
balance. With 8 threads on run 22's base (run 21's route with the clock
balance; its ``5_route.odb`` is byte for byte that of the build that
``make signoff-base`` signed off), the detailed route was much quicker per iteration but still
slow to converge:

::

   Number of violations after iterations 0 to 10: 4,682, 2,518, 2,407, 2,139, 1,808, 1,693, 1,392, 1,154, 967, 953, 837

The router's report after the second iteration (read from a separate run
of the first two iterations on the database before detailed routing,
4 threads) put the violations where the new cells stand: 2,518 in all,
1,284 of them met1 shorts and 490 met2 shorts, nearly all between x =
1,450 and 1,800 um and y = 1,100 and 1,400 um, 117 of them against
desc_mem1's obstruction. There the base's cells fill 60 to 79% of the
area. Commit 673d63a moves each new gate to the nearest 20 um square, within
200 um of its centre, that cells fill less than half, 10 um or more from
every macro (108 of the 147 gates moved; the six flops stay by their clock
leaves). The worst setup slack after the sizing step stayed at +0.13 ns
on placement parasitics. With 6 threads:

::

   Number of violations after iterations 0 to 8: 3,159, 953, 868, 256, 83, 69, 60, 60, 0

The antenna check then found 22 nets, the repair put in 64 diodes, and the
next detailed route stopped at once: ``[ERROR DRT-0352] Input route guides
are congested``. The incremental global route ends with overflow
(GRT-0115) and is allowed to, but the repair's own global route was not,
and marked the guides congested. Commit ed91701 lets every antenna repair
of the ECO allow that congestion, as the flow's repair before detailed
routing already does.

At commit ed91701 the ECO ran again on the same base (6 threads): 153 cells
added, none moved, worst setup slack +0.13 ns after sizing; the first
detailed route went to zero in nine iterations, the antenna check found 22
nets and the repair put in 64 diodes, and the detailed route after it read

::

   Number of violations after iterations 0 to 8: 1,706, 550, 496, 202, 79, 64, 64, 1, 1

when the machine it ran on was shut down; the run did not finish, and no
ECO database, GDS or sign-off verdict came from it.

In run 23
---------

``make signoff`` from an empty build (``runs/r23_release_run.rst``) ran
the ECO at commit fec8205 on a base whose figures equal run 22's, at 10
threads. It repeated the run above to the count (153 cells added, none
moved, the first route clean after nine iterations, 22 antenna nets and 64
diodes, a second route at one violation from its 7th iteration on), and
then went further: the second route ended clean after its 11th iteration,
the antenna repair put in 5 more diodes, and the third route ended clean
after its 7th, with no antenna violation left. The rip-up pass found
nothing to do.

The stage then failed at its fill, which had never run before. The base's
fill put back in its places stood in the padding of 27 new cells, and the
filler, which does not count fill already placed, filled every gap a
second time (``Overlap check failed (439601)``, ``DPL-0033``). The ECO now
takes the new cells' padding off after routing and runs the filler alone.
On the base's routed database that gives back every one of its 439,824
fill cells by name, master and place. It has not run in the ECO.

In run 24
---------

``make signoff`` on run 23's build at commit da4b550
(``runs/r24_lending_run.rst``) ran the ECO again with the fill fix. Its
routes repeated run 23's to the count and ended clean, the filler alone
gave back 439,318 of the base's 439,824 fill cells in their places and the
placement check passed, and the revision reached GDS. Sign-off failed on
slack (-12.731 ns at ss) and electrical (372 slew pins, 36 capacitance
pins at ss): four nets of new cells in the middle channel, 190 to 270 um
across, were routed 2.6 to 2.9 mm round a macro, because their global
route guides already went that way. DRC, LVS, antenna, equivalence, gate
simulation, frozen and 22 other checks passed, and the revision's nine
scan chains shift. The ECO now sets the flow's global routing layer
adjustments to zero, pulls connected new gates together, and stops before
its detailed route if the guides of a net of a new cell run more than
three times its span and 200 um and more than 300 um beyond its pins; at
the global route these leave 1 such net of 12.

In runs 25 to 27
----------------

Run 25 (``runs/r25_direct_guides.rst``) gave the one net that still
detoured at the global route direct guides: on each routing layer one box
over its pins' box and a gcell round it, the pin access guides kept. The
check then found no detour, and the three detailed routes ended clean in
59 minutes (run 24: 2 h 05 min). The flow's finish report on that revision
still missed setup by 3.05 ns, with 248 slew pins: the new flop
``lend_strict[1]`` and six gates of the lending select, spread over 260 by
270 um at the policer channel's east mouth, drove their nets with the
weakest cells, and the sizing step (setup only, placement parasitics) did
not see it.

The revision is therefore repaired on its routed database
(``scripts/eco_repair.tcl``, commits 82bb7c7 to cbb4327): extraction with
sign-off's rules in runs of their own, then slew, capacitance, setup and
hold repair as the base's timing repair round does, with every clock net
and every net without a pin on a cell of the ECO held, so that buffers go
only on the new cells' nets; cells of the base may be resized on the
failing paths. Pins are not swapped (a swap disconnects a held net's pins,
ODB-0372). The cells that the repair adds or changes count with the ECO's
against the 250 (FLW-0985). The changed nets and the nets on their
neighbours are routed again, with the ECO's antenna repair and rip-up, and
the filler runs again. Repair before the detailed route, on the global
routes, was tried first and dropped: the global routes give the base's nets
no parasitics (+1.21 ns where the extraction gives -3.57 ns), and
``repair_design`` stopped on RSZ-3006 with the base's cells held.

Run 26 (``runs/r26_repair_on_flow_constraints.rst``) repaired against the
flow's constraints, which let ``scan_en`` switch, and its setup repair
stopped on 194 scan enable endpoints that sign-off times only in the shift
mode. Run 27 (``runs/r27_repair_on_functional_constraints.rst``)
repaired against the functional mode's constraints with a 0.1 ns margin
(+0.106 ns on its estimate), but its own incremental global route sent 7
nets of new and resized cells round a macro, and the flow's finish report
read -5.30 ns. The repair now runs the ECO's detour check and gives up to
10 nets direct guides (``scripts/eco_guides.tcl``, run 28).

What failed or was not checked
------------------------------

* The simulated patch is checked only by simulation: it passed 31,744
  patterns while wrong, and only sign-off's equivalence check showed it.
  The held-out registers rest on the select, which sign-off's equivalence
  check proves.
* The lending select's net is found by its values on the patterns, and the
  check that its fan-in holds only the two buses is not in the script.
* The checks above ran on the tree database before the sizing step, which
  swaps masters of the select's gates only.
* In run 24 the revision reached GDS and failed sign-off on slack and
  electrical (detoured nets of new cells). A detoured net now gets direct
  guides, a local overflow that the detailed router has to settle; only up
  to five such nets are allowed.
* The ECO's own sizing works on placement parasitics; the repair stage
  after it times the routed revision on its extraction, but the nets it
  changes are then estimated from placement, so its last figures before
  sign-off are estimates.
* The repair times the functional mode only; the shift mode is left to
  sign-off.
* New gates may be placed up to 200 um from where their nets' pins put
  them, which lengthens their wires.

Release 1.0 (runs 31 and 32)
----------------------------

The ECO now repairs slew, capacitance, setup by sizing and hold on
placement parasitics before its one route (run 30's change), the routed
repair follows it, and a closure round (``scripts/eco_closure.tcl``,
commit c0f8a1b) repairs on the repaired revision's extraction what is
left over a limit, setup by sizing alone. In run 31 the revision failed
sign-off by -0.079 ns on one endpoint and on the slew of one rerouted
net; in run 32 the closure round resized three cells and the revision
passed sign-off: +0.073 ns at ss, 198 cells added and 16 moved
(``runs/r31_lending_closure.rst``). The ECO's placement estimate (+0.166
ns) was 1.7 ns optimistic against the routed revision's extraction
(-1.581 ns), so the routed rounds did the closing.
