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

The routed base of run 23 (`make signoff` from an empty build of commit
fec8205; RTL of commit de89976): the four policer macros west of centre
around the 366 um policer channel, the six shaper macros east of it, the
ingress band on the west edge and the release logic on the east edge,
with the clock trunk up the middle channel. Macros, cell outlines and
signal wiring are drawn at this scale; the dotted background is the tap
cells. Drawn by `scripts/layout_picture.py --routing`.

## Targets and results

Figures come from the run named in each row; `runs/` has the record of each
run. Timing is sign-off's, in both modes with scan flops, clock gates, 5%
OCV, the locked uncertainties and the kit's extraction (maximum RC at ss,
minimum at ff), unless the row says otherwise. The SRAMs have only a
typical view, so every timing, power and IR figure that involves them is an
estimate. The base's figures come from run 23: `make signoff` from an
empty build of a clean clone of commit fec8205, every stage from synthesis
to sign-off (`runs/r23_release_run.rst`). Its figures equal run 22's, the
earlier sign-off of the base, and run 24 signed the same database off
again. The lending revision's figures come from run 24: `make signoff` on
run 23's build at commit da4b550, which ran the revision's ECO, finish and
sign-off (`runs/r24_lending_run.rst`). The revision fails sign-off.
Runs 25 to 27 changed the revision's flow (direct guides for detoured
nets, and a repair stage on the routed revision's extraction) and did not
reach a sign-off verdict of the revision; their figures are the flow's own
and are in `runs/`; run 28 was stopped in its detailed route. Run 30
moved the revision's repair before the ECO's own route; it was tried on
the base's global route only (`runs/r30_repair_before_route.rst`), and the
revision has not been routed with it.

| target | specification | base, run 23 | lending revision, run 24 |
|---|---|---|---|
| core clock | 82.5 MHz (12.121 ns) | setup met in both modes; worst +0.107 ns at ss (estimate) | **missed**: -12.731 ns at ss, 81 endpoints, through four nets of new cells routed 2.6 to 2.9 mm round a macro; -0.904 ns at tt (estimate) |
| hold | not negative at ss and ff | met; worst +0.082 ns at ff | met; +0.084 ns |
| clock tree | SRAM clock pins on the register tree, port skew and clock-pin slew within sign-off's limits, skew and insertion within the clocking section's budget | port skew (0.149 ns) and clock-pin slew (100 ps) pass at every corner; clk insertion 3.214 to 3.560 ns at ss (skew 0.346 ns) and 1.248 to 1.409 ns at ff (0.161 ns), within the budget of 0.40 ns, with the flow's extraction, after the clock balance on the detailed route (run 21: 0.441 ns at ss) | six new flops on existing leaves, the tree otherwise frozen (sign-off's frozen check passes); clk skew 0.367 ns at ss, 0.161 ns at ff |
| standard cells | about 36,000 | 42,445 synthesized at `INGRESS_DEPTH` 4; 55,623 routed, with 5,924 antenna diodes and 808 SRAM pin buffers | 42,531 synthesized; 55,845 routed: 153 cells added by the ECO, none moved, 69 more diodes |
| ECO size | at most 250 cells added or moved | -- | 153 added, 0 moved (sign-off's count) |
| outline | die at most 6,817,800 um2, 3:2, long edges north and south | die 3195.30 x 2132.48 um (6,813,913 um2), core 3184.12 x 2121.60 um | unchanged |
| utilization | 48% on the routed block | 48.33%, 448,215 um2 of standard cells (`scripts/utilization.py`) | 48.35%, 449,476 um2 |
| accepted descriptors | at least 41 M/s | 41.09 M/s (`FIGURE accept_mdps`) | the throughput run passes in the revision's bench |
| released descriptors | at least 41 M/s | 41.07 M/s (`FIGURE release_mdps`) | as above |
| mutants | 26 of 30, 14 of 20 | 28 of 30 caught, 16 of 20 in control logic; of the six survivors four are proved equivalent or set apart by proofs in `tests/formal`, and two are proved equivalent only under rules of the release requests (`runs/m02_mutants.rst`) | passes in sign-off |
| coverage | 90% of lines and branches | passed in CI and in sign-off | passes in sign-off |
| equivalence | final netlist equals the synthesized one and the RTL | equiv and rtl pass | equiv, rtl and gatesim (the bench with the lending cases, on the netlist) pass in sign-off on the revision's final netlist |
| full scan | eight chains on clk, one on cfg_clk | 9 chains, 5,393 flops, all shift correctly on the final netlist (`scripts/scan_shift.sh`) | 9 chains, 5,399 flops, all shift correctly on the revision's final netlist |
| global route | no overflow | none | the incremental route ends with overflow, which it is allowed; its guides took 12 nets of new cells round macros |
| detailed route | no violations | none, after three passes (14, 12 and 8 iterations) around two antenna rounds, and after the clock balance's incremental route (2 iterations) | none, after three incremental routes (9, 12 and 8 iterations) around two antenna repairs (64 and 5 diodes); 2,826,810 um of wire, 52 mm more than the base |
| antenna | clean | clean in sign-off | clean in sign-off |
| electrical | 0.75 ns slew, Liberty capacitance and fanout | clean at every corner (the slew misses of run 20 are gone) | **missed**: 372 slew and 36 capacitance pins at ss, on the same detoured nets |
| static IR drop | 3% per rail | 0.047% (VDD) and 0.046% (VSS), fed at the block's met5 pins (estimate) | passes (estimate) |
| power | -- | 148.3 mW at tt on the bench's workload, 94.5 mW of it in the SRAMs (estimate) | 148.4 mW (estimate) |
| DRC, LVS | clean | clean (SRAMs as black boxes) | clean (SRAMs as black boxes) |
| complete sign-off run | SIGNOFF PASS in both modes | `make signoff` from an empty build of commit fec8205: SIGNOFF PASS, 28 checks passed; `scripts/signoff.sh` 5 passed, 0 failed, so the base is signed off. `signoff run --release` on the same build: SIGNOFF PASS, 30 checks passed (lock and record included); run 24 signed it off again: SIGNOFF PASS, 29 checks, `scripts/signoff.sh` 5 passed | `make signoff`, run 24: SIGNOFF FAIL, 28 checks passed; failed: slack, electrical |

The sign-off figures of run 23 are in `runs/signoff.csv` (written by
`signoff run --record`, and equal to run 22's), with the lending
revision's of run 24 beside them. Flat timing across a hierarchy does not apply:
the block is one flat level.

## Status

Release 1.0 is not made: the lending revision fails sign-off. This
README will name release 1.0 and its commit once both revisions pass. The
base is signed off on run 23, one `make signoff` from an empty build of
commit fec8205 (SIGNOFF PASS, and every project script of
`scripts/signoff.sh` passes), and again in run 24 on the same build. It
passes the release bars too (`signoff run --release` on run 23's build:
SIGNOFF PASS, 30 checks; again in run 25 on the same database at commit
117d57d: SIGNOFF PASS, 30 checks, record 17 of 17).

Closed: the specification (doc/), the reference model, the full RTL of
every unit with all ten macros, the bench's runs, the mutant and coverage
checks (both in CI), both modes' constraints, and the base's flow to GDS
and sign-off from a clean checkout (`make signoff`): the outline held at
the specification's die area, scan flops swapped and nine chains
stitched, a buffer at every SRAM pin, a designed clock tree with the SRAM
clock pins on the register tree and its delay cells balanced again on the
detailed route, global routing without overflow, antenna repair, repair
of slew, capacitance and timing after the diodes with nets over 800 um
split, detailed routing without violations or antenna misses, and every
sign-off check of the base. The RTL is frozen (specification, section RTL
freeze). `make ci` passes. The lending revision's RTL change,
specification, model option, bench runs and sign-off variant are in
place, and in run 24 the revision was built to GDS by `make signoff` and
passed 28 of sign-off's checks, DRC, LVS, antenna, frozen, equiv and
gatesim among them, and its scan shift; it fails slack and electrical
(below). `make views` wrote both revisions' views in run 24 (`views:
PASS` for each); the lending revision's come from a database that fails
sign-off.

Open (the base passes, so `signoff/pending` has no row; the lending
revision is not signed off):

* The lending revision fails sign-off (run 24: setup -12.731 ns at ss and
  372 slew pins, on nets of new cells that the incremental global route
  sent round a macro). Since then: the ECO gives a net that still detours
  direct guides (run 25: its routes clean in 59 minutes), and a repair stage
  (`scripts/eco_repair.tcl`) times the routed revision on its extraction
  with sign-off's rules and repairs slew, capacitance, setup and hold
  against the functional constraints, holding every net that does not reach
  an ECO cell, with the ECO's detour check on its own incremental route
  (runs 26 to 28). In run 27 the repair's estimate read +0.106 ns, but its
  route sent 7 nets round a macro and the flow's finish report read -5.30
  ns; run 28 gave those nets direct guides, and its detailed route was
  still at 16 violations after 32 iterations when it was stopped
  (`runs/r28_repair_with_direct_guides.rst`).
  The policer channel's east mouth, where the registers that the lending
  select reads stand, has no routing capacity left at the global route,
  and every change there (the ECO's cells, the repair's buffers) crowds it
  further.
* The timing repair round on the routed database (`make timing_repair`)
  stays out of the path to GDS (`runs/r18_timing_repair_round.rst`).
* The synthesized cell count is 18% above the planned 36,000 at the
  smallest legal ingress depth. The difference comes from the 512 calendar
  bitmap flops and their decode, the two refill multipliers, enable
  registers built from a multiplexer in front of a plain scan flop (enable
  flops are barred because their scan versions are slower), and the
  counters of the register map. Nothing was padded or cut.
* One flow can be released at most once in seven slots (5.89 M/s); the
  interface states this limit.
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
  only.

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
placed database. It ends with a line `ci: N passed, N failed`. On commit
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
extraction, fill, final database and GDS in `build/eco/final`),
`make signoff` (`make signoff-base` and `make signoff-eco` side by side,
under make -j2, with 7 cores for each sign-off run: each builds
its revision to GDS, runs `signoff run --record` in both modes and the
project's scripts: scan shift through every chain of the final netlist,
the clock tree's skew and insertion at both corners, utilization and the
3:2 outline), `make views` (hand-off views of each revision in
`build/views/base` and `build/views/lending`: GDS, LEF abstract, Liberty
at ss_100C_1v60 and ff_n40C_1v95, each written by an OpenROAD run of its
own, netlist, SPEF at maximum and minimum RC, both modes' SDC and the
register map generated from the interface document) and `make scan-sim`.
The flow runs on 8 threads (`NUM_CORES` in `flow/config.mk`); its results
repeat exactly only at a fixed count. Run 23 ran
`NUM_CORES=10 SIGNOFF_JOBS=5 make signoff`, and every figure up to the
clock balance came out as in runs 21 and 22 at 8 threads.
