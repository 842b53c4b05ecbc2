# Orontes-TM

Orontes-TM is the per-flow three-color policer and traffic shaper that sits in
front of the two 10GbE uplinks of a carrier Ethernet access chip. It merges
four classifier streams, marks every descriptor green, yellow or red with its
flow's single-rate three-color marker (with lending from a shared token bank
by class), drops and reports red descriptors, and releases the rest from
per-flow linked queues at each flow's shaped rate through a 256-slot calendar.
It holds 512 flows in ten SRAM macros and is built as one flat block in
sky130hd at 82.5 MHz.

![placed layout](runs/figures/placed.png)

Placement of run r08 (RTL of commit de89976, flow of commit 580c4e9): the
four policer macros west of centre, the six shaper macros east of it, the
ingress band on the west edge and the release logic on the east edge. The
dotted background is the tap cells. Drawn by `scripts/layout_picture.py`.

## Targets and results

Figures come from the run named in each row; `runs/` has the record of each
run. Timing is at ss_100C_1v60 in the functional mode with scan flops,
clock gates, 5% OCV and 3% setup uncertainty. The SRAMs have only a typical
view, so every timing figure that involves them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 82.5 MHz (12.121 ns) | setup +0.002 ns after the tree and repair (placement parasitics); -3.360 ns, TNS -358.4 ns on the global routes | r09, r14 |
| hold at ss | 50 ps uncertainty | +0.050 ns after the tree and repair; -0.331 ns on the global routes | r09, r14 |
| hold at ff_n40C_1v95 | not negative | -0.275 ns on the global routes | r14 |
| clock tree | SRAM clock pins on the register tree, root at the south mouth | all 20 SRAM pins on the flip-flop tree; clk insertion 4.01 to 5.33 ns, skew 1.33 ns at ss (0.54 ns at ff) | r09 |
| standard cells | about 36,000 | 42,445 synthesized at `INGRESS_DEPTH` 4 (44,781 at 8) | r05, r04 |
| utilization | 48% on the routed block | 47.60% after global routing, 410,040 um2 of standard cells (cells, taps and macros over the core, `scripts/utilization.py`) | r14 |
| outline | 3:2, long edges north and south | die 3202.80 x 2135.20 um | r05 to r14 |
| accepted descriptors | at least 41 M/s | 41.09 M/s (`FIGURE accept_mdps`) | bench, commit de89976 |
| released descriptors | at least 41 M/s | 41.07 M/s (`FIGURE release_mdps`) | bench, commit de89976 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | m01 |
| coverage | 90% of lines and branches | passed in CI | CI |
| full scan | eight chains on clk, one on cfg_clk | 8 x 663 or 664 flops and 85 flops, all shift correctly | CI, placed database |
| global route | no overflow | 535 units, kept (in tiles at the policer macros' edges and corner) | r14 |
| detailed route | no violations | 177 after the 9th iteration, at the south-east policer macro's corner; after 2,006 antenna diodes the router starts over (2,555 after its 7th iteration, unfinished) | r14 |
| static IR drop | 3% per rail | not run yet | -- |
| DRC, LVS | clean | not run yet | -- |
| complete sign-off run | verdict in both modes | not reached: the run was to start on run 14's GDS | -- |

## Status

Closed: the specification (doc/), the reference model, the full RTL of
every unit with all ten macros, the bench's eight runs, the mutant and
coverage checks (both in CI), both modes' constraints, and the flow through
detailed placement with scan flops swapped and nine chains stitched, which
the scan shift simulation passes, the clock tree with the SRAM clock pins on
the register tree, global routing and detailed routing. The RTL is frozen
(specification, section RTL freeze). `make ci` passes.

Open, and the design is not signed off:

* Timing read from the global routes misses setup by 3.36 ns at ss and hold
  by 0.33 ns at ss and 0.28 ns at ff (run 14). The worst paths run through
  wires of about 3 mm where global routing detoured around congested tiles,
  from the merge register into the policer's P1 stage and from the
  descriptor inputs into the merge. The flow does not repair timing after
  the tree, because every repair at global routing costs another 30
  congestion iterations on the kept overflow; a repair round on the routed
  database is the next step.
* Global routing keeps 535 units of overflow, nearly all in tiles that a
  policer macro's edge or corner blocks, and the detailed router leaves
  about 150 to 190 violations where global routes cut across the
  south-east policer macro's north-east corner (run 14). The antenna repair
  after detailed routing (2,006 diodes) makes the router start over, and its
  second pass converges more slowly.
* No complete sign-off run has been made yet, so no verdict is recorded and
  `signoff/pending` does not exist yet; `make signoff` and `make views` have
  not been run to the end.
* The clock tree's skew at ss is 1.33 ns: the clock gates' branches arrive
  earliest and the shaper's north-east registers latest.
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
* Six mutants survive, argued unreachable in `runs/m01_mutants.rst`, without
  a proof.
* Metal density fill is not inserted (the flow's `USE_FILL` is off); the
  routed block gets filler cells only.

Flat timing across a hierarchy does not apply: the block is one flat
level.

## Using the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `orontes_tm` |
| `doc/` | specification, interface (ports, registers, tables), design review |
| `tb/`, `tests/` | self-checking testbench, directed cases, four-state reset check |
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
placed database. It ends with a line `ci: N passed, N failed`, and took
21 minutes on this machine's 15 cores (commit of the RTL freeze).

Other targets, each restarting from the database of the stage before and
running again only when the content of its inputs changes: `make synth`,
`make floorplan`, `make global_place`, `make place`, `make cts`, `make grt`,
`make route` (detailed routing and filler cells), `make finish` (final
database, netlist, SPEF and GDS), `make signoff` (the flow to GDS, then
`signoff run` in both modes and `scripts/signoff.sh`: scan shift through
every chain of the final netlist, the clock tree's skew and insertion at
both corners, utilization and the 3:2 outline), `make views` (hand-off
views in `build/views`: GDS, LEF abstract, Liberty at ss_100C_1v60 and
ff_n40C_1v95, each written by an OpenROAD run of its own, netlist, SPEF and both modes'
SDC) and `make scan-sim`. The flow runs on 8 threads (`NUM_CORES` in
`flow/config.mk`); its results repeat exactly only at a fixed count.
