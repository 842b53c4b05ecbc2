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

The routed block of run 18 (RTL of commit de89976, flow of commit dca16a0,
detailed route before the ECO round): the four policer macros west of centre
around the 366 um policer channel, the six shaper macros east of it, the
ingress band on the west edge and the release logic on the east edge. Macros,
cell outlines and signal wiring are drawn at this scale; the dotted background is the tap
cells. Drawn by `scripts/layout_picture.py --routing`.

## Targets and results

Figures come from the run named in each row; `runs/` has the record of each
run. Timing is sign-off's, at ss_100C_1v60 in the functional mode with scan
flops, clock gates, 5% OCV, 3% setup uncertainty and the kit's maximum-RC
extraction, unless the row says otherwise. The SRAMs have only a typical
view, so every timing figure that involves them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 82.5 MHz (12.121 ns) | setup -0.326 ns at one endpoint (calendar `s1_read`), all other 11,305 endpoints met | r18 |
| hold at ss | 50 ps uncertainty | met | r18 |
| hold at ff_n40C_1v95 | not negative | -0.004 ns at three endpoints (register core) | r18 |
| clock tree | SRAM clock pins on the register tree, root at the south mouth | all 20 SRAM pins on the flip-flop tree; clk insertion 3.803 to 5.016 ns at ss (skew 1.213 ns), 1.510 to 2.015 ns at ff (0.504 ns); port skew 0.677 ns at ss against 0.5 | r18 |
| standard cells | about 36,000 | 42,445 synthesized at `INGRESS_DEPTH` 4 (44,781 at 8); 53,271 routed, with 4,432 antenna diodes | r05, r18 |
| utilization | 48% on the routed block | 47.86%, 427,203 um2 of standard cells (cells, taps and macros over the core, `scripts/utilization.py`) | r18 |
| outline | 3:2, long edges north and south | die 3202.80 x 2135.20 um, core 3191.5 x 2124.3 um; at 48% the core would be 3184.2 x 2122.8 um | r18 |
| accepted descriptors | at least 41 M/s | 41.09 M/s (`FIGURE accept_mdps`) | bench, commit de89976 |
| released descriptors | at least 41 M/s | 41.07 M/s (`FIGURE release_mdps`) | bench, commit de89976 |
| mutants | 26 of 30, 14 of 20 | 26 of 30 caught (4 proved equivalent, 1 set aside), 16 of 20 in control logic | r18 |
| coverage | 90% of lines and branches | passed in CI and in sign-off | r18 |
| full scan | eight chains on clk, one on cfg_clk | 8 x 663 or 664 flops and 85 flops, all shift correctly on the final netlist | r18 |
| global route | no overflow | none | r18 |
| detailed route | no violations | none after the 9th iteration | r18 |
| antenna | clean | 90 nets over the ratio | r18 |
| electrical | 0.75 ns slew, Liberty capacitance | 654 pins over the slew limit at ss, 10 over capacitance | r18 |
| static IR drop | 3% per rail | 0.048% (VDD), 0.047% (VSS), fed at the block's met5 pins | r18 |
| power | -- | 145.9 mW at tt on the bench's workload, 94.6 mW of it in the SRAMs (estimate) | r18 |
| DRC, LVS | clean | clean (SRAMs as black boxes) | r18 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all eight files written by `make views`'s script from run 18's final database; the Liberty timing of SRAM paths is an estimate | r18 |
| complete sign-off run | verdict in both modes | SIGNOFF OPEN: 25 checks passed; antenna, slack, clocks and electrical open, each miss in `signoff/pending` (the first run, before the list existed, gave SIGNOFF FAIL on the same four) | r18, flow of commit dca16a0 |

The sign-off figures of the last complete run are in `runs/signoff.csv`
(written by `signoff run --record`). Flat timing across a hierarchy does
not apply: the block is one flat level.

## Status

Closed: the specification (doc/), the reference model, the full RTL of
every unit with all ten macros, the bench's eight runs, the mutant and
coverage checks (both in CI), both modes' constraints, and the flow to GDS:
scan flops swapped and nine chains stitched, the clock tree with the SRAM
clock pins on the register tree, global routing without overflow, detailed
routing without violations, and a complete sign-off run in both modes with
DRC, LVS, IR drop, equivalence and gate simulation clean. The RTL is frozen
(specification, section RTL freeze). `make ci` passes.

Open, and the design is not signed off (each item in `signoff/pending`):

* Setup misses by 0.326 ns at one calendar endpoint and hold by 0.004 ns
  at three at ff. The ECO round (`make eco`, scripts/eco_route.tcl) reads
  the kit's extraction as sign-off does and repaired both before routing on
  run 18, but its wire buffers on SPEF-annotated nets left long wires on
  unit-size drivers, and after routing setup was -0.724 ns at 17 endpoints.
  It is kept out of the path to GDS until its repair estimates new nets from
  their placement.
* 654 pins miss the 0.75 ns slew limit at ss, mostly on nets where the
  antenna repair added diodes after the repair at global routing, and ten
  miss their capacitance limit (SRAM read outputs among them).
* 90 nets break the antenna rule after detailed routing. The flow repairs
  antennas on the global routes only (4,432 diodes); a repair after
  detailed routing starts the router over, and one after the ECO round
  stopped the detailed router on congested guides.
* Port skew on clk is 0.677 ns at ss against 0.5 ns: the release band's
  output registers on the east edge are clocked late. One calendar clock pin
  has a slew of 302 ps at tt against 150 ps.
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
* Metal density fill is not inserted (the flow's `USE_FILL` is off), and
  sign-off's DRC did not check density; the routed block gets filler cells
  only.
* `make signoff` has not been run from a clean checkout in one piece: run 18
  ran its stages one at a time from the committed scripts (its record says
  which commit each stage came from).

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
placed database. It ends with a line `ci: N passed, N failed`. On commit
b326a56 it passed in a clean clone in 29 minutes on this machine's 15
cores, with a detailed route running beside it at 8 threads (the
function checks took 7 minutes, the flow through global placement the
rest); on an idle machine it took 21 to 25 minutes in earlier runs.

Other targets, each restarting from the database of the stage before and
running again only when the content of its inputs changes: `make synth`,
`make floorplan`, `make global_place`, `make place`, `make cts`, `make grt`,
`make route` (detailed routing and filler cells), `make eco` (a repair
round on the routed database against the kit's extraction at both corners,
with incremental routing, written beside the route and not used by the
later stages), `make finish` (final database, netlist, SPEF and GDS), `make signoff` (the flow to GDS, then `signoff run --record` in both
modes and `scripts/signoff.sh`: scan shift through
every chain of the final netlist, the clock tree's skew and insertion at
both corners, utilization and the 3:2 outline), `make views` (hand-off
views in `build/views`: GDS, LEF abstract, Liberty at ss_100C_1v60 and
ff_n40C_1v95, each written by an OpenROAD run of its own, netlist, SPEF and both modes'
SDC) and `make scan-sim`. The flow runs on 8 threads (`NUM_CORES` in
`flow/config.mk`); its results repeat exactly only at a fixed count.
