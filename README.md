# Orontes-TM

Orontes-TM is the per-flow three-color policer and traffic shaper that sits in
front of the two 10GbE uplinks of a carrier Ethernet access chip. It merges
four classifier streams, marks every descriptor green, yellow or red with its
flow's single-rate three-color marker (with lending from a shared token bank
by class), drops and reports red descriptors, and releases the rest from
per-flow linked queues at each flow's shaped rate through a 256-slot calendar.
It holds 512 flows in ten SRAM macros and is built as one flat block in
sky130hd at 82.5 MHz.

![routed layout](runs/figures/routed.png)

The routed base of run 47 (the design on main, from an empty build of
commit 33922b3, finished at commits d0927d2 and b30d629; SIGNOFF PASS):
the four policer macros west of centre around the
policer channel, the six shaper macros east of it in three rows, the
ingress band on the west edge and the release logic on the east edge,
with the clock trunk up the middle channel. Macros, cell outlines and
signal wiring are drawn; the dotted background is the tap cells. Drawn by
`scripts/layout_picture.py --routing` from the base's final DEF.

## Release 1.0

Release 1.0 is the design, constraints and flow of commit c0f8a1b. Every
figure below comes from its build: run 31 (`NUM_CORES=14 SIGNOFF_JOBS=5
make signoff` from an empty build of a clean clone of commit 2d39413) and
run 32 (`make signoff` again on that build at commit c0f8a1b, which adds
the lending revision's closure round; every stamp up to the routed repair
matched, so only the closure round, the revision's finish and the two
sign-offs ran). The commits after c0f8a1b up to d5976a3 change only this README,
the integration notes and `runs/`; the later ones are the work described
under Since release 1.0, and the targets table below stays release 1.0's.

* Base: `SIGNOFF PASS orontes_tm-base: 29 passed` (runs 31 and 32), and
  `signoff run --release`: `SIGNOFF PASS orontes_tm-base: 30 passed`
  (run 31).
* Lending revision: `SIGNOFF PASS orontes_tm-eco: 30 passed` (run 32),
  and `signoff run -D variant=eco --release`: `SIGNOFF PASS orontes_tm-eco: 31 passed` (run 32).
* The project's scripts pass on both (scan shift through every chain,
  the clock tree at both corners, utilization and outline).
* `make views` wrote both revisions' hand-off views (run 32).

Records: `runs/r31_lending_closure.rst`, and the figures of
`signoff run --record` in `runs/signoff.csv`.

To build release 1.0, check out commit c0f8a1b (or d5976a3, which adds
only these notes and records) and run `make signoff`. A later
`NUM_CORES=14 SIGNOFF_JOBS=5 make signoff` from an empty build of a clean
checkout of d5976a3 took 156 minutes and ended with exit status 0: both
revisions gave SIGNOFF PASS (29 and 30 checks) with every figure as below,
the project's scripts passed on both, and `runs/signoff.csv` was left
unchanged.

## Since release 1.0

The design on main has changed in two ways since release 1.0, and no
release has been made of it:

* Power recovery on the locked workload, with the goal of sign-off's
  `power_mw` at most 133.5 mW on both revisions (a `[[goal]]` of
  `signoff/orontes_tm.toml`): gated SRAM port clocks and a lighter clock
  tree (below).
* Five RTL mends, each with a bench test that fails on the RTL before it
  and passes now:
  1. calendar_mem was read and written on one row at one edge when a fine
     and a far operation, or a table 4 read, followed a head write of the
     same word. Such an operation now waits one cycle (shaper section of
     the specification). The other nine macros' port pairs were checked
     for the same meeting by reading their units and in stress runs
     outside the bench (96 runs of a million cycles over every
     `CAL_SHIFT`, with table accesses and core resets): none met, where
     calendar_mem met in 58 of the 96 before its mend and in none after.
  2. At `CAL_SHIFT` 0 the calendar position fell behind `now` for good. A
     step now also passes the next slot when that slot is due and empty.
  3. A table write held across a core reset ran again with TBL_DATA
     cleared. It now runs as a read, so the record keeps its reset value.
  4. At `CAL_SHIFT` 5 to 7 release slots were lost while flows were due. A
     due join that finds the departure queue full now waits for a place,
     unless the join queue holds five or more.
  5. The committed refill saturated at 65,536 bytes, so the excess bucket
     was not refilled after a gap. It now saturates at 2^25 - 1 units
     (131,072 bytes), above the largest CBS + EBS.

  The tests run inside the bench's `shaper`, `reset_core` and
  `policer_state` runs (the lending revision's design file adds two runs
  to the base's ten, and the bench allows twelve).

The new layout is run 47 (`NUM_CORES=14 SIGNOFF_JOBS=5 make signoff` from
an empty build of commit 33922b3; its clone was brought to commit b30d629
before the clock balance's last start, so every stage from the clock
balance on ran the files of d0927d2 and later, and the ECO those of
b30d629; `runs/r47_gate_enable_sizing.rst`). Stages up to the detailed route
repeated run 45 (`runs/r45_mended_rtl_layout.rst`). The layout needed these
physical changes on the way, each found by reading the paths or the
violations of a run that was stopped:

* Synthesis merged the port 0 enable logic of three policer macros, and
  once their clock gates stood at the pins one OR fed gates 1.4 mm apart.
  Each such gate now gets its own copy of the driver
  (`flow/post_cts.tcl`, `runs/r42_shared_gate_enable.rst`). This was the
  -0.121 ns of run 39's sign-off.
* The departure's multiplier was split across the middle shaper macro
  row (-1.52 ns at the global route in run 44). Its product registers are
  now fixed on the operands' side before placement
  (`flow/pre_global_place.tcl`, `runs/r44_departure_split.rst`).
* The clock balance legalizes the cells it resizes and tie cells that a
  diode crowds, and rips up and reroutes the violations that the detailed
  route leaves (run 45 ended its passes with a met2 short at desc_mem1's
  north-west corner).
* Every SRAM port clock gate's enable has 0.6 to 0.8 ns less of the period
  than a register path, since the gate's clock leaves the tree early, and
  the repair ahead of the detailed route judges it on estimated wires. Run
  45 missed sign-off by 0.244 ns at time_mem's port 1 gate enable. The
  clock balance now sizes the data path of every endpoint under 0.05 ns of
  setup in its own timing, the gate enables named (five size steps on four cells in run 47).
* The project's clock tree check (`scripts/clock_tree_check.sh`) reads the
  clock tree report with parasitics extracted at each corner's own RC, as
  sign-off times them (maximum RC at ss, minimum at ff). It had read the
  flow's nominal extraction at both, which gave run 45's 0.441 ns at ss;
  the same database reads 0.373 ns at ss with maximum RC.
* OpenROAD's antenna repair names a new diode after the number of diodes
  in the block, and stops with signal 11 when that name is taken. The
  lending ECO's sweep removes 4 of the base's diodes, and run 47's ECO
  stopped there, as run 45's had. Each repair in the ECO's runs now has placeholders under the
  freed names (`scripts/repair_common.tcl`), and the ECO's antenna repair
  and fill run in an OpenROAD run of their own (`scripts/eco_antennas.tcl`).
  The rip-up after an incremental route now bars the violation's spot from
  its second round, and a macro's free edge near it in a third
  (`scripts/eco_ripup.tcl`).
* The lending ECO's detour check (`scripts/eco_guides.tcl`) flags a net of
  new cells whose global route guides exceed twice the rectilinear
  spanning tree of its pins and 150 um, and up to 40 such nets get direct
  guides: a box three gcells round the pins' cells. In the ECO a net whose
  box would meet a macro keeps its global route's guides; in the repair
  rounds the box is cut back to the macro's edge. The old rule passed
  local detours through the policer's mouth
  (`runs/r50_lending_detours.rst`), and cut boxes in the ECO brought
  routes to desc_mem1's north-west corner, where runs 52 and 53 left
  shorts (`runs/r52_eco_moves.rst`).
* An added cell at a violation that the ECO's rip-up rounds leave moves
  just past it on its row, and the route runs again, since a reroute does
  not change a cell's pin access (run 50's last short). In the ECO the
  moves run in an OpenROAD run of their own on the database that the
  rip-up rounds wrote (`scripts/eco_settle.tcl`): made in the same run,
  the same move left the short (runs 55 and 56), and on the database read
  afresh it routed clean. The routed repair rounds make their moves in
  their own run (`scripts/eco_moves.tcl`).
* The closure round gives a net that its repair leaves over a slew or
  capacitance limit a second repair with buffers every 60 um of its
  Steiner tree (`scripts/eco_closure.tcl`): the resizer buffers where its
  own wire estimate breaks the limit, not the extraction.

Base, run 47, sign-off on its GDS:

    SIGNOFF PASS orontes_tm-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup +0.048 ns at ss (a register path; time_mem's port 1 gate
enable +0.072 ns), worst hold +0.062 ns at ff, and `power_mw` 128.31 mW
against the goal of 133.5 mW (estimate). The project's scripts pass: scan
shift (9 chains, 5,423 flops), the clock tree check (clk skew 0.373 ns at
ss and 0.158 ns at ff against the clocking section's 0.40 ns) and
utilization (48.36%, outline 1.4984).

`signoff run signoff/orontes_tm.toml --release` on run 47's build (clone
at commit d9de458, which changes only the lending ECO's scripts, the
documents and `runs/` after the base's stages):

    SIGNOFF PASS orontes_tm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lending revision on run 47's base is signed off by run 58
(`NUM_CORES=12 SIGNOFF_JOBS=12 make signoff-eco` in a clone of commit
2f2bb24 with run 47's base taken over by hard links, brought to 10c042d
before its closure round; `runs/r56_eco_settle.rst`):

    SIGNOFF PASS orontes_tm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Worst setup +0.047 ns at ss, worst hold +0.065 ns at ff, 229 cells in
sign-off's ECO count (238 in the stages' own count, which adds the cells
resized in place) against the specification's 250, and `power_mw` 128.38
mW (estimate). The project's scripts pass on it: scan shift (9 chains,
5,429 flops), the clock tree check (clk skew 0.395 ns at ss and 0.158 ns
at ff against the clocking section's 0.40 ns) and utilization (48.39%,
outline 1.4984). `make views` wrote both revisions' hand-off views on that
build (views: PASS for each). Its patch applies to the mended RTL (`make
eco-rtl`) and its bench passes (16 of 16). How its physical ECO got there
(`runs/r50_lending_detours.rst`, `runs/r52_eco_moves.rst`):

* Run 47's ECO chain (commit cbb7bbc) routed clean, but the routed
  revision read -3.862 ns at maximum RC with 141 slew violations; the
  routed repair and the closure round brought it to +0.048 ns before the
  closure's route, with 260 cells counted against the specification's
  250, and the closure stopped there.
* The cause: 27 nets of new cells routed 0.6 to 1.2 mm round through the
  policer's mouth by desc_mem1's north-west corner, where the base's
  wiring uses up to 61% of the tracks above met1, for 100 to 360 um of
  spanning tree. The detour check, made for routes round a macro, passed
  them.
* The detour check now measures guides against the pins' spanning tree,
  and detoured nets get direct guides. Run 50 (commit 3b1b63a) routed
  with them to one met1 short at a new flop's D and SCE pins, which three
  rip-up rounds left (FLW-976); its routed database read -1.276 ns, all
  of it through one net kept on its detoured guides
  (`eco_lend_net_069`, whose box would meet desc_mem1).
* Boxes cut back to a macro's edge, so that such nets get direct guides
  too, brought routes to desc_mem1's north-west corner. Runs 51 and 52
  (ten gcells round the pins) ended their routes with 6 violations and
  run 53 (three gcells) with 4, all within 20 um of that corner and on
  nets of the base. Run 52's three rip-up rounds ended at the same six
  (FLW-976), and run 53 was stopped in its first (`runs/r52_eco_moves.rst`).
* Run 55 (commit 1841465) has run 50's boxes again, and an added cell at
  a violation now moves off it (`scripts/eco_moves.tcl`): its route
  repeated run 50's to the one short, and the gate beside the flop moved
  1.84 um. The reroute's third iteration ran on one worker for 43
  minutes and ended with the same short, at no added cell now, and its
  three rip-up rounds left it (FLW-976). A trial of the same move on run
  50's database at 4 threads had routed clean.
* Run 56 (commit da22f05) made the move after the three rip-up rounds,
  in the same run, and the short stayed. The trials had read that
  database afresh, and routed clean at 4 and at 12 threads; what differs
  in memory was not found (`runs/r56_eco_settle.rst`).
* Run 58 (commit 2f2bb24, brought to 10c042d before its closure round)
  makes the move in a run of its own (`scripts/eco_settle.tcl`): its ECO
  route and rip-up rounds wrote a database byte for byte the same as run
  50's, and the move's reroute ended with no violation. Its routed
  repair counted 234 cells, and its closure round 238 with two buffers
  on the one net that its repair left over the slew limit. A rehearsal
  of the chain after the ECO on the same route (run 57) failed sign-off
  only on that net's slew before commit 10c042d and passed `electrical`
  after it. Run 58's sign-off passed (above).
* The detailed router's guides tiles iterations run on one worker for
  up to an hour in these ECO routes, which sets the pace of every try.

`signoff run signoff/orontes_tm.toml -D variant=eco --release` on run
58's build (clone at commit 10c042d):

    SIGNOFF PASS orontes_tm-eco: 31 passed; not applicable: rebuilt, levels, faults

Power by part of the base in sign-off (`scripts/power_breakdown.py`),
release 1.0 (run 31) against run 39 (commit e43964b, before the RTL
mends, which did not pass sign-off) and run 47, in mW. Every SRAM figure
rests on the macros' typical-only views and is an estimate:

| part | release 1.0 | run 39 | run 47 |
|---|---|---|---|
| SRAM fixed share (5 mW per macro) | 50.000 | 50.000 | 50.000 |
| SRAM clock pins | 44.173 | 27.473 | 27.516 |
| SRAM other | 0.293 | 0.295 | 0.285 |
| clock tree buffers, gates, loads and delay cells | 19.037 | 15.282 | 16.154 |
| scan flops | 15.755 | 15.820 | 15.876 |
| data buffers | 14.113 | 14.421 | 13.587 |
| logic | 4.956 | 4.962 | 4.895 |
| total | 148.327 | 128.252 | 128.314 |

The changes, in the order of release 1.0's power report
(`runs/p01_power_breakdown.rst`, made by `make power-report`):

* SRAM port clocks (44.2 mW in release 1.0). The macros' Liberty charges
  every clock edge, selected or not. Each port clock now goes through a
  clock gate (`rtl/tm_sram_clocks.sv`) that opens at the port's accesses,
  at the edge after each access and through reset and the table clear.
  The edge after an access closes the macro's word line, which a stopped
  clock would leave open (`doc/design_review.rst`, C1); an assertion
  checks it in every bench run. From the bench's edge counts the port
  clocks fall to about 27.5 mW; sign-off read 27.47 mW on run 39's base
  (estimates, on the macros' typical-only views).
* The clock tree (17.8 mW in its buffers). The tree builder uses
  `clkbuf_8` instead of `clkbuf_16`, 3.2 mW less in the tree stage's
  estimate (`runs/r33_tree_buffers.rst`). A `clkbuf_8` after each SRAM
  gate drives the pin, and a clock gate whose registers spread over
  800 um is copied (`runs/r36_wide_clock_gate.rst`).
* Register clocks (15.7 mW in the flops). Clock gates on wide hold
  registers were judged at the global route and left out: timing held,
  but the clk skew was 0.451 ns against the clocking section's 0.40 ns
  (`runs/r35_register_clock_gates.rst`, about 7 mW estimated).
* Data buffers (13.7 mW). Read but not changed: placement could take
  about 1 mW off their nets, with timing and congestion risks
  (`runs/p02_data_buffers.rst`).
* The lending ECO's repeated code is folded into shared procedures
  (`scripts/repair_common.tcl`) and one Makefile shape; on release 1.0's
  build the folded scripts wrote the same databases and netlist, byte for
  byte.

## Targets and results

Timing is sign-off's, in both modes with scan flops, clock gates, 5% OCV,
the locked uncertainties and the kit's extraction (maximum RC at ss,
minimum at ff), unless the row says otherwise. The SRAMs have only a
typical view, so every timing, power and IR figure that involves them is
an estimate. The base's figures from run 31 equal run 23's at 10 threads
in every recorded figure (`signoff run --record` left the base's rows of
`runs/signoff.csv` unchanged).
The table is release 1.0's; run 47's and run 58's figures for the design
on main are given under Since release 1.0. `runs/signoff.csv` holds run
47's recorded figures for the base and run 58's for the lending revision.

| target | specification | base, release 1.0, runs 31 and 32 (commit 2d39413) | lending revision, release 1.0, run 32 (commit c0f8a1b) |
|---|---|---|---|
| core clock | 82.5 MHz (12.121 ns) | setup met in both modes; worst +0.107 ns at ss (estimate) | setup met in both modes; worst +0.073 ns at ss (estimate) |
| hold | not negative at ss and ff | met; worst +0.082 ns at ff (estimate) | met; worst +0.083 ns at ff (estimate) |
| clock tree | SRAM clock pins on the register tree, port skew and clock-pin slew within sign-off's limits, skew and insertion within the clocking section's budget | port skew and clock-pin slew pass at every corner; clk insertion 3.214 to 3.560 ns at ss (skew 0.346 ns) and 1.248 to 1.409 ns at ff (0.161 ns), within the budget of 0.40 ns, with the flow's extraction | six new flops on existing leaves, the tree otherwise frozen (sign-off's frozen check passes); clk skew 0.361 ns at ss (3.224 to 3.586 ns), 0.161 ns at ff; sign-off's port skew 0.139 ns |
| standard cells | about 36,000 | 42,445 synthesized at `INGRESS_DEPTH` 4; 55,623 routed, with 5,924 antenna diodes and 808 SRAM pin buffers | 42,531 synthesized; 55,850 routed |
| ECO size | at most 250 cells added or moved | -- | 198 added and 16 moved, 214 (sign-off's count); 226 with the cells resized in place (the stages' own count) |
| outline | die at most 6,817,800 um2, 3:2, long edges north and south | die 3195.30 x 2132.48 um (6,813,913 um2), core 3184.12 x 2121.60 um | unchanged |
| utilization | 48% on the routed block | 48.33%, 448,215 um2 of standard cells (`scripts/utilization.py`) | 48.36%, 450,184 um2 |
| accepted descriptors | at least 41 M/s | 41.09 M/s (`FIGURE accept_mdps`) | 41.09 M/s in the revision's bench |
| released descriptors | at least 41 M/s | 41.07 M/s (`FIGURE release_mdps`) | 41.07 M/s |
| mutants | 26 of 30, 14 of 20 | 28 of 30 caught, 16 of 20 in control logic; of the six survivors four are proved equivalent or set apart by proofs in `tests/formal`, and two are proved equivalent only under rules of the release requests (`runs/m02_mutants.rst`) | passes in sign-off |
| coverage | 90% of lines and branches | passes in CI and in sign-off | passes in sign-off |
| equivalence | final netlist equals the synthesized one and the RTL | equiv and rtl pass | equiv, rtl and gatesim (the bench with the lending cases, on the netlist) pass |
| full scan | eight chains on clk, one on cfg_clk | 9 chains, 5,393 flops, all shift correctly on the final netlist (`scripts/scan_shift.sh`) | 9 chains, 5,399 flops, all shift correctly on the revision's final netlist |
| global route | no overflow | none | the incremental routes end with overflow, which they are allowed; the detour check found no detoured net of a new cell |
| detailed route | no violations | none | none, after the ECO's route, the routed repair's and the closure round's (7 iterations) |
| antenna | clean | clean in sign-off | clean in sign-off |
| electrical | 0.75 ns slew, Liberty capacitance and fanout | clean at every corner | clean at every corner |
| static IR drop | 3% per rail | 0.047% (VDD) and 0.046% (VSS), fed at the block's met5 pins (estimate) | 0.047% (VDD) and 0.046% (VSS) (estimate) |
| power | -- | 148.3 mW at tt on the bench's workload, 94.5 mW of it in the SRAMs (estimate) | 148.4 mW (estimate) |
| DRC, LVS | clean | clean (SRAMs as black boxes) | clean (SRAMs as black boxes) |
| complete sign-off run | SIGNOFF PASS in both modes | SIGNOFF PASS, 29 checks passed; `scripts/signoff.sh` 5 passed, 0 failed; `--release`: SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks passed, every project script passes; `--release`: SIGNOFF PASS, 31 checks |

Flat timing across a hierarchy does not apply: the block is one flat
level.

## Status

Release 1.0 is signed off and made (above). On main the base is signed
off, with the release bars too (run 47), and the lending revision on it
too (run 58; see Since release 1.0). Closed:
the specification (doc/), the reference model, the full RTL of every unit
with all ten macros, the bench's runs, the mutant and coverage checks
(both in CI), both modes' constraints, the base's flow to GDS and
sign-off from a clean checkout, the lending revision's RTL patch,
specification, model option, bench runs and sign-off variant, its
physical ECO with its repair and closure rounds, and the hand-off views
and integration notes (`doc/integration.rst`). The RTL was frozen
(specification, section RTL freeze) and has changed since by the gated SRAM
port clocks and the five mends above. `make ci` passes.

How the lending revision closed, in short (`runs/`): run 24's ECO routed
nets of new cells round a macro and failed by 12.7 ns; direct guides for
detoured nets (run 25) and a repair on the routed revision's extraction
(runs 26 to 28) followed; run 30 moved a repair before the ECO's one
route; in run 31 the revision then failed by 0.079 ns on one endpoint and
on the slew of one net, both left by the routed repair, and the closure
round of run 32 removed both with three cells resized. On run 47's base,
detoured nets through the policer's mouth (run 47), one short at a new
flop's pins (runs 50 to 56) and one net left over the slew limit (run
57) were worked off in turn, and run 58 signed the revision off.

Open items and known weaknesses:

* The lending revision's clk skew at ss is 0.395 ns in the clock tree
  check (run 58), 0.005 ns inside the clocking section's budget; its ECO
  put new flops on existing leaves and left the tree otherwise as it was.
* The base's setup margin is thin: +0.048 ns at ss in sign-off (run 47),
  and the SRAM port gate enables have 0.6 to 0.8 ns less of the period
  than register paths. The clock balance's sizing holds them at 0.05 ns
  in its own timing; at 0.10 ns it took one more step, after which its
  reroute left a short that its rip-up did not remove (run 47).
* desc_mem1's north-west corner is a routing hot spot: nets run on the
  free tracks between the macro's edge and its ring, and the detailed
  route there left shorts in runs 45 and 47, fixed by the balance's
  rip-up; the lending ECO on another balance of the same route (run 49)
  failed there after two rip-up rounds. The rip-up bars the spot from
  its second round and the macro's free edge in a third; in run 52 the
  three rounds ended at the same six violations there.
* The clock tree is within its budget only at the sign-off corners'
  own RC (0.373 ns at ss with maximum RC, run 47's base); ss cells with
  the nominal extraction, which no sign-off corner times, read 0.441 ns
  against 0.40 ns. Clock-pin slew is 135.9 ps in sign-off against 150 ps.
  The tap balance at the tree stage misses the routed arrivals of the
  taps with long ribs by up to 0.4 ns, and the routed clock balance takes
  that up by sizing cells in place.
* The SRAM word line check runs only in the bench. Sign-off's mutants read
  the RTL without assertions and the kit's SRAM model does not model a
  word line, so a mutant that dropped the edge after an access would
  survive; the draw has not landed there. The check covers port 0 writes
  only, not a port 1 read of a row whose port 0 word line is open, and the
  transistor-level simulation behind it is not in the repository.
* The mutant check stands exactly at its bar on the gated RTL (26 of 30;
  `runs/m03_mutants.rst`). Its two new survivors are in the clock gating
  (a port 1 gate held open, which only adds deselected edges, and
  `scan_en` stuck at 0 in the test enable, which shows only in a mode that
  the interface forbids), and neither has a proof.
* The four gates of the policer's unused port 1 get full clock feeds that
  run in every cycle (about 0.3 mW; design review C3).
* Clock gates on wide hold registers (about 7 mW estimated) and placement
  changes for the repair buffers' long nets (about 1 mW) were judged and
  left out (`runs/r35_register_clock_gates.rst`,
  `runs/p02_data_buffers.rst`).
* The routed repair (`scripts/eco_repair.tcl`) times the nets of the
  buffers that it adds with no wire: OpenROAD here takes a read SPEF as
  the whole of a corner's parasitics. Its estimate read +0.102 ns in run
  31 and sign-off -0.079 ns; the closure round repairs setup by sizing
  alone for that reason.
* A net that a repair routes again can detour within the detour check's
  allowance (twice its spanning tree and 150 um), and the check reads only
  nets of new and resized cells: hold_desc[14] in run 31 (6 fF in the
  base, 76 fF after) was a neighbour's net. The closure round repairs what
  such a detour leaves over a limit.
* The lending ECO's direct guides crowd the policer's mouth: in its
  routes since run 47 one worker of the router's guides tiles iterations
  ran alone for 15 to 60 minutes. In the ECO a net whose box would meet a
  macro keeps its detoured guides (`eco_lend_net_069`, a clock leaf net
  and `net17059` in runs 50 and 55), so the repair rounds must take up
  their delay, and their own cut boxes can reach desc_mem1's north-west
  corner, where the ECO's cut boxes left shorts (runs 51 to 53).
* A move of an added cell off a violation (`scripts/eco_moves.tcl`) keeps
  a cell on a net of more than 24 pins in place, so a violation at a new
  flop moves only the gates beside it.
* The same move on the same database routed clean when the database was
  read afresh and left the short when it was made in the run that wrote
  it (run 56); the cause was not found, so the ECO makes its moves in a
  run of their own. The ECO's log then shows the first rip-up rounds'
  FLW-976 line and the stage's result is `scripts/eco_settle.tcl`'s. The
  routed repair rounds still make their moves in their own run, and no
  route of theirs has needed one yet.
* The closure round's buffers on a net left over a limit (every 60 um of
  its Steiner tree) are timed, in that round, on placement estimates; the
  extraction of sign-off is what checks them.
* The ECO's placement estimate is far from its routes: +0.166 ns before
  its route and -1.581 ns on the extraction of the routed revision in run
  31.
* The policer channel's east mouth, by desc_mem1's north-west corner,
  where the registers that the lending select reads stand, has no routing
  capacity left at the global route, and every change there crowds it
  further.
* The ECO's own simulation check can pass a wrong patch; sign-off's
  equiv, rtl and gatesim checks on the revision are what settle it.
* ECO gates can move up to 200 um from their centres.
* The ECO's antenna run reported a wrong count of the base's fill cells
  back in their places (0 of 1,761,716 in run 47), since the saved list
  had no braces round each entry. It is written as list elements since
  commit eab9ded, and run 58's antenna run read 439,700 of 440,429 back
  in their places.
* The message code FLW-974 stands for two errors: the clock balance's count
  of SRAM gate enables and the rip-up's missing router report. Renumbering
  the balance's would rerun the base's clock balance, so it waits for the
  next layout of the base.
* The rip-up and reroute pass (`scripts/eco_ripup.tcl`) cleared the
  detailed route's leftovers in the clock balance of runs 45, 47 and 48,
  failed in run 49's ECO, and failed in a stopped start of run 47's
  balance (`runs/r47_gate_enable_sizing.rst`).
* The timing repair round on the routed database (`make timing_repair`)
  stays out of the path to GDS (`runs/r18_timing_repair_round.rst`).
* The synthesized cell count (sign-off's synth_cells, 43,505 on main, run 47) is 21% above the
  planned 36,000 at the smallest legal ingress depth, inside sign-off's
  size bar of 54,000 (1.5 times the plan). The calendar's mends added
  about 1,000 cells. The difference comes from the 512 calendar
  bitmap flops and their decode, the two refill multipliers, enable
  registers built from a multiplexer in front of a plain scan flop (enable
  flops are barred because their scan versions are slower), and the
  counters of the register map. Nothing was padded or cut.
* One flow can be released at most once in seven slots (5.89 M/s); the
  interface states this limit.
* A table write that reaches the core during a core reset's table clear,
  and not only one caught in flight, runs as a read: the record keeps its
  reset value, not TBL_DATA's cleared zeros (the registers section states
  the rule). A TBL_DATA write, a core reset and then the TBL_CMD write
  still writes the cleared TBL_DATA.
* The bench's check of release slots lost at `CAL_SHIFT` 7 (at most 16 of
  4,096) reads 13 when it runs after the shaper case; over 40 periods the
  rate is 7 to 18 of 10,240.
* At `CAL_SHIFT` 6 and 7 the release waits for a join queue of five in
  some slots while a full load builds a backlog on an empty calendar: 0.979
  to 0.990 releases a slot at 7 over 10,240 slots from 6,000 cycles, and
  0.994 to 0.998 once the backlog has built up (bench measurement B1,
  `runs/b01_release_backlog.rst`; the specification's shaper section states
  it). The bench's own tests do not cover it.
* desc_mem0 and desc_mem1 have no guard against a read and a write of one
  row at one edge; they rely on a flow never being released in two
  adjacent slots (the shaper section). In scan shift every port clock
  runs with enables from scan data, so such meetings can occur there,
  where memory contents do not matter.
* The departure's product registers stand at fixed places chosen from the
  floorplan (`flow/pre_global_place.tcl`); a change of the shaper's macro
  rows must move them too.
* At a calendar slot width of one or two cycles (`CAL_SHIFT` 0 or 1) the
  calendar cannot keep up with a full load; the reset value is 2.
* Mutants 0 and 99 are proved equivalent only under rules of the release
  requests, which the calendar's behaviour gives but which were not proved:
  a flow is never released twice within three slots, and a release is
  requested only while more descriptors are queued than there are releases
  in flight. Mutant 100 differs from the design only on undefined SRAM read
  data (`runs/m02_mutants.rst`).
* Metal density fill is not inserted (the flow's `USE_FILL` is off), and
  sign-off's DRC did not check density; the routed block gets filler cells
  only, and density fill is left to the chip (`doc/integration.rst`).
* The handed-off SDC names a reference register chosen with both corners
  loaded; one-corner runs on run 31's base gave the same mean arrivals,
  but not the same register (`runs/r31_lending_closure.rst`).

## Using the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `orontes_tm` |
| `doc/` | specification, interface (ports, registers, tables), design review, integration notes |
| `tb/`, `tests/` | self-checking testbench, directed cases, four-state reset check, formal proofs of mutant equivalence (`tests/formal`) |
| `eco/` | the lending revision: RTL patch, its design file, its bench cases' generator and the lending select that the physical ECO places |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of the functional and scan shift modes, and the flow's copy |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, grid, pin, scan and clock scripts |
| `scripts/` | CI steps, the checks of the placed design, sign-off scripts (scan shift, clock tree, utilization) and the hand-off views |
| `signoff/` | sign-off configuration; the limits file is the specification's and is not edited here |
| `runs/` | table of flow runs and a record of each run that decided something |

Tools needed: the `signoff` command (the project's sign-off; only its
`SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys (with its built-in `read_slang`), Verilator, Icarus Verilog, KLayout with
its Python module, GNU make, Python 3 and the sky130A PDK with the
`sky130_sram_macros` views, at `$PDK_ROOT` and `$FLOW_HOME`.

The test command that CI runs is

    make ci

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks and the four-state reset simulation in Icarus beside the flow through global
placement. After the flow it checks that the registered bank less length
survives synthesis, the constraints of both modes, the floorplan and scan
targets of the placed database, shifts patterns through all nine scan
chains (`scripts/scan_shift.sh`), and runs `signoff run --early` on the
placed database. It ends with a line `ci: N passed, N failed`. On commit c0f8a1b it passed in a clean clone in about 16 minutes beside
a sign-off run (`ci: 3 passed, 0 failed`); on commit
09453d1 it passed in a clean clone in 19 minutes (about 1,120 s) on this
machine's 15 cores with nothing else running; on commit 36369db in 17
minutes (1,040 s); on commit 689ea8d in 24
minutes (1,414 s) beside a detailed route at 10 threads; on commit
673d63a in about 24 minutes beside two ECO routes; on commit d9aa51f it took 26 minutes
(1,571 s) beside two sign-off runs and an ECO route, and on an idle
machine 21 to 25 minutes in earlier runs.

Other targets, each restarting from the database of the stage before and
running again only when the content of its inputs changes: `make synth`,
`make floorplan`, `make global_place`, `make place`, `make cts`, `make grt`,
`make route` (detailed routing, the clock balance that sizes the tree's
delay cells again against the kit's extraction and routes their nets
again, and filler cells), `make timing_repair`
(a repair round on the routed database against the kit's extraction at
both corners, with incremental routing, written beside the route and not
used by the later stages), `make finish` (final database, netlist, SPEF
and GDS), `make eco-rtl` and `make eco-synth` (the lending revision's RTL,
patched from `eco/lending_rule.patch` into a copy, and its synthesis),
`make eco` (the lending revision's physical ECO on the base's routed
database in `build/eco/layout`, then its repair on the routed revision's
extraction in `build/eco/final`, then the closure round on the repaired
revision's extraction, fill, final database and GDS in
`build/eco/closure`),
`make signoff` (`make signoff-base` and `make signoff-eco` side by side,
under make -j2, with 7 cores for each sign-off run: each builds
its revision to GDS, runs `signoff run --record` in both modes and the
project's scripts: scan shift through every chain of the final netlist,
the clock tree's skew and insertion at both corners, utilization and the
3:2 outline), `make views` (hand-off views of each revision in
`build/views/base` and `build/views/lending`: GDS, LEF abstract, Liberty
at ss_100C_1v60 and ff_n40C_1v95, each written by an OpenROAD run of its
own, netlist, SPEF at maximum and minimum RC, both modes' SDC and the
register map generated from the interface document), `make power-report`
(sign-off's power of each revision by part, by unit, by clock leaf and by
SRAM port, in `build/power/base.rst` and `build/power/lending.rst`) and
`make scan-sim`.
The flow runs on 8 threads (`NUM_CORES` in `flow/config.mk`); its results
repeat exactly only at a fixed count. Run 23 ran
`NUM_CORES=10 SIGNOFF_JOBS=5 make signoff`, and every figure up to the
clock balance came out as in runs 21 and 22 at 8 threads. Run 31 ran
`NUM_CORES=14 SIGNOFF_JOBS=5 make signoff` from an empty build; the
base's sign-off figures came out as in run 23, and the whole of run 31,
both revisions to GDS and sign-off, took about 2 h 40 min on this
machine's 15 cores.
