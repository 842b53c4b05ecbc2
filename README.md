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

The routed block of run 20 (RTL of commit de89976, flow of commit b518732):
the four policer macros west of centre around the 366 um policer channel,
the six shaper macros east of it, the ingress band on the west edge and the
release logic on the east edge, with the clock trunk up the middle channel.
Macros, cell outlines and signal wiring are drawn at this scale; the dotted
background is the tap cells. Drawn by `scripts/layout_picture.py
--routing`.

## Targets and results

Figures come from the run named in each row; `runs/` has the record of each
run. Timing is sign-off's, in both modes with scan flops, clock gates, 5%
OCV, the locked uncertainties and the kit's extraction (maximum RC at ss,
minimum at ff), unless the row says otherwise. The SRAMs have only a
typical view, so every timing, power and IR figure that involves them is an
estimate. Run 20's sign-off ran from a clean clone of commit 20110ff on the
run's final database; the run itself went stage by stage (its record names
the commit of each stage), not as one `make signoff`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 82.5 MHz (12.121 ns) | setup met in both modes; worst +0.145 ns at ss (estimate) | r20 |
| hold | not negative at ss and ff | met; worst +0.075 ns at ff | r20 |
| clock tree | SRAM clock pins on the register tree, root at the south mouth, port skew and clock-pin slew within sign-off's limits | designed trunk and taps; all 20 SRAM pins on the register tree; port skew and clock-pin slew pass at every corner; clk insertion 3.140 to 3.552 ns at ss (skew 0.412 ns, 12 ps over the clocking section's budget of 0.40 ns, so `scripts/clock_tree_report.tcl` fails there) and 1.211 to 1.403 ns at ff (0.192 ns), with the flow's extraction | r20 |
| standard cells | about 36,000 | 42,445 synthesized at `INGRESS_DEPTH` 4 (44,781 at 8); 55,096 routed, with 5,847 antenna diodes and 808 SRAM pin buffers | r05, r20 |
| outline | die at most 6,817,800 um2, 3:2, long edges north and south | die 3195.30 x 2132.48 um (6,813,913 um2), core 3184.12 x 2121.60 um | r20 |
| utilization | 48% on the routed block | 48.18%, 437,771 um2 of standard cells (cells, taps and macros over the core, `scripts/utilization.py`) | r20 |
| accepted descriptors | at least 41 M/s | 41.09 M/s (`FIGURE accept_mdps`) | bench, r20's sign-off |
| released descriptors | at least 41 M/s | 41.07 M/s (`FIGURE release_mdps`) | bench, r20's sign-off |
| mutants | 26 of 30, 14 of 20 | 28 of 30 caught, 16 of 20 in control logic; of the six survivors four are proved equivalent or set apart by proofs in `tests/formal`, one holds under the release-spacing rule and one is open (`runs/m02_mutants.rst`) | r20's sign-off |
| coverage | 90% of lines and branches | passed in CI and in sign-off | r20 |
| full scan | eight chains on clk, one on cfg_clk | 8 x 663 or 664 flops and 85 flops, all shift correctly on the final netlist (`scripts/scan_shift.sh`) | r20 |
| global route | no overflow | none | r20 |
| detailed route | no violations | none, after 9 iterations and two bounded antenna rounds | r20 |
| antenna | clean | clean in sign-off | r20 |
| electrical | 0.75 ns slew, Liberty capacitance and fanout | capacitance and fanout clean; 448 pins over the slew limit at ss and 4 at tt, on three long output nets and eleven long nets with many diodes | r20 |
| static IR drop | 3% per rail | 0.05% (VDD) and 0.05% (VSS), fed at the block's met5 pins (estimate) | r20 |
| power | -- | 147.5 mW at tt on the bench's workload, about 94.5 mW of it in the SRAMs (estimate) | r20 |
| DRC, LVS | clean | clean (SRAMs as black boxes) | r20 |
| complete sign-off run | verdict in both modes | SIGNOFF FAIL with run 18's pending list: 25 checks passed (DRC, LVS, IR drop, equivalence, gate simulation, crossings, mutants and coverage among them); antenna, slack and clocks failed only because their pending rows had nothing left under them, electrical on slew. Those four checks run again with the list cleared: antenna, slack and clocks PASS, electrical OPEN (slew) | r20, commit 20110ff |

The sign-off figures of the last complete run are in `runs/signoff.csv`
(written by `signoff run --record`). Flat timing across a hierarchy does
not apply: the block is one flat level.

## Status

Closed: the specification (doc/), the reference model, the full RTL of
every unit with all ten macros, the bench's ten runs, the mutant and
coverage checks (both in CI), both modes' constraints, and the flow to GDS:
the outline held at the specification's die area, scan flops swapped and
nine chains stitched, a buffer at every SRAM pin, a designed clock tree
with the SRAM clock pins on the register tree and a skew and insertion
budget that the clock tree report enforces, global routing without
overflow, antenna repair and a repair of slew, capacitance and timing after
it, detailed routing without violations or antenna misses, and a complete
sign-off run in both modes. The RTL is frozen (specification, section RTL
freeze). `make ci` passes. The lending revision's RTL change, its
specification, model option, bench runs and sign-off variant are in place
(`eco/`, `make eco-rtl`, `make eco-synth`).

Open, and the design is not signed off (each item in `signoff/pending`):

* 448 pins miss the 0.75 ns slew limit at ss on run 20: three `drop_desc`
  output nets of about 1.9 mm from their buffers to the east pins, and
  eleven single-sink nets of 1,000 to 1,300 um carrying 11 to 66 antenna
  diodes each, all of which the global routes' estimate passed. The flow
  now also splits nets longer than 800 um before detailed routing
  (`flow/pre_drt.tcl`); that change has not yet reached a sign-off run.
* `make signoff` has not been run from a clean checkout in one piece: runs
  18 to 20 ran their stages one at a time from the committed scripts.
* The timing repair round on the routed database (`make timing_repair`)
  improved hold, slew and antennas on run 18 but not setup, port skew or
  capacitance, and stays out of the path to GDS
  (`runs/r18_timing_repair_round.rst`).
* The lending revision's physical change (a script on the base's routed
  database) and its sign-off are not done yet.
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
* Mutant 99 survives on an argument only, mutant 0 is proved only under
  the rule that a flow is never released twice within three slots, and
  mutant 100 differs from the design only on undefined SRAM read data
  (`runs/m02_mutants.rst`).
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
b326a56 it passed in a clean clone in 29 minutes on this machine's 15
cores, with a detailed route running beside it at 8 threads (the
function checks took 7 minutes, the flow through global placement the
rest); on an idle machine it took 21 to 25 minutes in earlier runs.

Other targets, each restarting from the database of the stage before and
running again only when the content of its inputs changes: `make synth`,
`make floorplan`, `make global_place`, `make place`, `make cts`, `make grt`,
`make route` (detailed routing and filler cells), `make timing_repair`
(a repair round on the routed database against the kit's extraction at
both corners, with incremental routing, written beside the route and not
used by the later stages), `make finish` (final database, netlist, SPEF
and GDS), `make eco-rtl` and `make eco-synth` (the lending revision's RTL,
patched from `eco/lending_rule.patch` into a copy, and its synthesis),
`make eco` (the lending revision's physical ECO on the base's routed
database, then fill, final database and GDS in `build/eco/layout`),
`make signoff` (`make signoff-base`, then `make signoff-eco`: each builds
its revision to GDS, runs `signoff run --record` in both modes and the
project's scripts: scan shift through every chain of the final netlist,
the clock tree's skew and insertion at both corners, utilization and the
3:2 outline), `make views` (hand-off views of each revision in
`build/views/base` and `build/views/lending`: GDS, LEF abstract, Liberty
at ss_100C_1v60 and ff_n40C_1v95, each written by an OpenROAD run of its
own, netlist, SPEF at maximum and minimum RC, both modes' SDC and the
register map generated from the interface document) and `make scan-sim`.
The flow runs on 8 threads (`NUM_CORES` in `flow/config.mk`); its results
repeat exactly only at a fixed count.
