Runs
====

Each run of the flow that decided something has a record in this folder.
Timing is setup and hold at ss_100C_1v60 in the functional mode, from
``scripts/report_timing.tcl`` on the last database that the run reached, with
ideal clocks and placement parasitics until the clock tree and routing
exist. Area is the standard-cell area without taps, and utilization counts
cells, taps and macros over the core. Figures that rest on the SRAMs'
typical view are estimates. For the runs that were stopped in global
routing, timing is after the clock tree and its repair, and the overflow is
that of the last report (after 25, 10, 20 and 20 extra iterations for runs
6, 7, 8 and 9, and the router's final figure from run 10 on). Run 14's
and run 18's timing is read from their global routes with propagated
clocks, and run 14's DRC figure is the detailed router's count after the
9th iteration. Run 18's second row is sign-off's, on its GDS: setup at ss
with the kit's maximum-RC extraction, hold at ff (met at ss), and the
router's DRC count. Run 19's row is read from its global routes after the
antenna repair with the stock tree, its area after detailed placement
(pl). Run 20's to run 23's first rows are the flow's final report with its
own extraction, their second sign-off's as for run 18. Run 23's ECO row gives the ECO's own slack after sizing on placement
parasitics (pl) and the router's count at the end of its last route; run 24's row is
sign-off's on the lending revision's GDS (it fails). Runs 25 and 27's
lending rows are the flow's finish report (its constraints, with scan_en
free, and its extraction); run 26's is the repair's own estimate before
its route (pl), which was stopped. Runs 31 and 32's rows are sign-off's on the GDS (setup at ss
in both modes, hold at ff); run 32 is run 31's build with the closure
round added. Runs 33 to 35's and run 38's global route rows are the flow's own
figures after its repair at the global route, and run 39's first row the clock
balance's figures on the routed database before it resized anything; its
second row is sign-off's on the base after the build was continued at
commit e43964b (it fails on slack and electrical). Run 40's row is its
clock balance's figures before resizing, and run 41's the same on its
routed database, with the router's final count. Runs 42 to 45's global
route rows are the flow's report after its repair at the global route, and
run 42's second row its clock balance's figures before resizing. Run 45's
second row is sign-off's on the base's GDS, as for runs 31 and 32. Run 47's
lending row is its closure round's reading of the repaired routed revision
(maximum RC at ss, hold at ff) and the router's count, and run 50's is the
project's extraction and a scratch timing script at ss on its ECO route,
which ended with one violation. Run 58's ECO row is its routed repair's
reading of the ECO's routed revision (maximum RC at ss, hold at ff) and
the router's count after ``scripts/eco_settle.tcl``; run 57's row is
sign-off's on a rehearsal whose ECO stage was not made by the flow, and
run 58's second row sign-off's on the revision's GDS. Runs 11 and
12 were stopped in global routing and left no figure of their own.

=====  ====================  ========  ========  =======  ==========  ===  ====================  ======  =====================
run    stage reached         WNS (ns)  TNS (ns)  hold     overflow    DRC  area (um2), util      cells   commit
=====  ====================  ========  ========  =======  ==========  ===  ====================  ======  =====================
r01    detailed placement    -1.649    -18.18    +0.538   not routed  --   410,788, 48.45%       49,961  uncommitted tree
r02    detailed placement    -1.965    -9.135    +0.390   not routed  --   420,175, 47.28%       51,133  uncommitted tree
r03    detailed placement    -0.816    -88.69    +0.396   not routed  --   422,314, 47.31%       51,171  RTL 9ee3b51, flow uncommitted
r04    detailed placement    -0.607    -13.38    +0.396   not routed  --   420,237, 47.17%       50,496  RTL 3d25280, flow uncommitted
r05    detailed placement    -0.393    -2.177    +0.346   not routed  --   389,835, 47.31%       48,155  RTL de89976, flow uncommitted
r06    global route          -0.011    -0.0      +0.050   3,845       --   (from r04)            --      RTL 3d25280, flow uncommitted
r07    global route          -0.002    -0.0      +0.051   11,392      --   --                    --      RTL de89976, flow 8a2f841 + slot
r08    global route          +0.002    0.0       +0.050   513         --   --                    --      RTL de89976, flow 580c4e9
r09    global route          +0.002    0.0       +0.050   530         --   --                    --      RTL de89976, flow 0f27321
r10    global route          --        --        --       572         --   --                    --      RTL de89976, flow 0f27321 + met2 0.25
r13    global route          --        --        --       535         --   --                    --      RTL de89976, flow dd3ef26 less antenna stage
r14    detailed route        -3.360    -358.4    -0.331   535         177  see record            --      RTL de89976, flow dd3ef26
r18    global route          -0.109    -1.228    +0.292   0           --   427,203, 47.86%       53,271  RTL de89976, flow dca16a0
r18    sign-off (GDS)        -0.326    -0.326    -0.004   0           0    427,203, 47.86%       53,271  RTL de89976, flow dca16a0
r19    global route          -0.24     -1.25     +0.02    0           --   384,406, 47.39% (pl)  47,404  RTL de89976, flow 3c30785 to f6dc479
r20    detailed route        -0.01     -0.01     --       0           0    437,771, 48.18%       55,096  RTL de89976, flow b518732
r20    sign-off (GDS)        +0.145    0.0       +0.075   0           0    437,771, 48.18%       55,096  RTL de89976, flow b518732
r21    detailed route        -0.03     -0.15     --       0           0    448,221, 48.34%       55,623  RTL de89976, flow 1bcad6c
r21    sign-off (GDS)        +0.107    0.0       +0.081   0           0    448,221, 48.34%       55,623  RTL de89976, flow 1bcad6c
r22    detailed route        -0.03     -0.16     --       0           0    448,215, 48.33%       55,623  RTL de89976, flow 3c9dbd4 on r21's route
r22    sign-off (GDS)        +0.107    0.0       +0.082   0           0    448,215, 48.33%       55,623  RTL de89976, flow 3c9dbd4 on r21's route
r23    detailed route        -0.03     -0.16     --       0           0    448,215, 48.33%       55,623  RTL de89976, flow fec8205
r23    sign-off (GDS)        +0.107    0.0       +0.082   0           0    448,215, 48.33%       55,623  RTL de89976, flow fec8205
r23    ECO route, lending    +0.13 pl  --        --       --          0    153 cells added       --      patch of eco/, flow fec8205
r24    sign-off, lending     -12.731   --        +0.084   --          0    449,476, 48.35%       55,845  patch of eco/, flow da4b550
r25    finish, lending       -3.05     -170.25   --       --          0    153 cells added       --      patch of eco/, flow 117d57d
r26    repair (pl), lending  -0.321    -15.685   +0.092   --          --   233 cells changed     --      patch of eco/, flow 401103b
r27    finish, lending       -5.30     -340.66   --       --          0    233 cells changed     --      patch of eco/, flow cbb4327
r31    sign-off (GDS)        +0.107    0.0       +0.082   0           0    448,215, 48.33%       55,623  RTL de89976, flow 2d39413
r31    sign-off, lending     -0.079    -0.079    +0.083   --          0    450,172, 48.36%       55,850  patch of eco/, flow 2d39413
r32    sign-off, lending     +0.073    0.0       +0.083   --          0    450,184, 48.36%       55,850  patch of eco/, flow c0f8a1b
r33    global route          -0.125    -0.7      +0.085   0           --   --                    --      RTL 99715cc, flow 9dc922c
r34    global route          -0.010    -0.0      +0.085   0           --   --                    --      9dc922c
r34    detailed route        --        --        --       0           36   stopped               --      9dc922c
r35    global route          +0.002    0.0       +0.080   14 (first)  --   --                    --      9dc922c and trial gates
r36    clock tree            --        --        --       --          --   --                    --      006ea97, stopped
r37    global route          -0.119    -1.1      +0.081   95 (first)  --   --                    --      b03f7b4
r37    detailed route        --        --        --       --          481  17th iteration        --      b03f7b4, stopped
r38    global route          -0.107    -0.87     +0.082   0 (first)   --   --                    --      b03f7b4 + 60 um pinch blockage
r39    detailed route        -0.119    --        +0.071   0           0    --                    --      6410f47; clock skew 0.649 ns
r39    sign-off (GDS)        -0.121    -0.145    +0.079   0           0    451,438, 48.38%       56,374  continued at e43964b; fails
r40    detailed route        -0.119    --        +0.071   0           0    --                    --      e43964b, as r39; stopped
r41    detailed route        -0.005    --        +0.068   --          3    --                    --      r40's build, margin 0.15; stopped
r42    global route          -0.21     -1.32     --       0           --   --                    42,548  9d7aaa3 + gate enable copies
r42    detailed route        -0.114    --        +0.054   0           0    --                    --      as above; clock skew 0.702 ns
r43    global route          -0.35     -2.48     --       --          --   --                    43,605  c928730 + first two calendar mends
r44    global route          -1.52     -8.37     --       --          --   --                    43,515  26ea36f; stopped at the route
r45    global route          -0.05     -0.06     --       0           --   --                    43,515  91b6ba7
r45    sign-off (GDS)        -0.244    -0.244    +0.062   0           0    449,879, 48.36%       55,459  91b6ba7, finished at 4076f0d; fails
r48    sign-off (GDS)        +0.048    0.0       +0.062   --          0    449,893, 48.36%       55,459  r45's route, balance of f52667e at 0.05
r49    ECO route             --        --        --       --          1    --                    --      r45's route, balance at 0.10; ECO fails
r47    sign-off (GDS)        +0.048    0.0       +0.062   0           0    449,893, 48.36%       55,459  33922b3, finished at d0927d2/b30d629
r47    lending closure       -1.081    -33.95    +0.064   --          0    --                    --      cbb7bbc; closure stops at 260 cells
r50    ECO route             -1.276    --        --       --          1    --                    --      3b1b63a on r47's base; ECO stops
r51    ECO route             --        --        --       --          6    --                    --      d9de458 on r47's base; stopped in rip-up
r52    ECO route             --        --        --       --          6    --                    --      a0bd3a6 on r47's base; FLW-976 at the corner
r53    ECO route             --        --        --       --          4    --                    --      a0bd3a6, 3 gcells; stopped in rip-up
r55    ECO route             --        --        --       --          1    --                    --      1841465 on r47's base; FLW-976 at the flop
r56    ECO route             --        --        --       --          1    --                    --      da22f05 on r47's base; stopped in rip-up
r57    sign-off, lending     +0.047    0.0       +0.065   --          0    238 cells counted     --      rehearsal on r50's route read afresh; not of record
r58    ECO route             -1.276    -40.10    +0.065   --          0    204 added, 12 moved   --      2f2bb24 on r47's base; moves in eco_settle.tcl
r58    sign-off, lending     +0.047    0.0       +0.065   --          0    451,736, 48.39%       --      2f2bb24, closure at 10c042d; SIGNOFF PASS
=====  ====================  ========  ========  =======  ==========  ===  ====================  ======  =====================

Records:

* ``r01_first_placement.rst``: first placement of the full RTL, outline and
  flow settings, worst paths in the policer's P1 stage.
* ``r02_flow_constraints.rst``: the flow's own SDC with the scan enable
  free, port buffers, the outline's cell growth, CI run time.
* ``r03_calendar_paths.rst``: the policer's subtract meets timing, the
  calendar's bitmap update fails, ``test_mode`` left unbuffered.
* ``r04_p2_refill.rst``: the calendar meets timing, the policer's P2 refill
  product fails by 0.6 ns, placement stamps hash the floorplan's SDC.
* ``r05_ingress_depth_4.rst``: the RTL's ingress depth of 4, the figures of
  the floorplan section.
* ``r06_first_tree_and_global_route.rst``: the stock clock tree (a separate
  macro tree), setup after the tree, and a global route that did not
  converge between the shaper's channels.
* ``r07_shaper_slot.rst``: a wider slot in the shaper cluster raised the
  overflow, which sits in the middle channel.
* ``r08_middle_channel.rst``: a wider middle channel cut the overflow to
  the policer channel's east mouth, and setup met after the tree.
* ``r09_policer_mouth_and_sram_clocks.rst``: the policer channel sized for
  the nets through its east mouth, which then routed; SRAM clock pins on
  the register tree; the tree's skew.
* ``r10_global_route_closure.rst``: runs 10 to 14 from the tree to a kept
  global route and detailed routing; timing on the global routes; the
  detailed router's violations at the south-east policer macro's corner.
* ``r18_policer_channel_height.rst``: the policer channel sized by the
  global router's horizontal capacity (365.7 um) and its data edges on the
  router's tile lines; global routing without overflow, repair at global
  routing again, antenna repair before detailed routing, detailed routing
  without violations, the complete sign-off run, and a repair round on the
  routed database that made setup worse.
* ``r18_timing_repair_round.rst``: the repair round on run 18's routed
  database, renamed the timing repair round, with new nets estimated from
  their placement; hold, slew and antennas better, setup, port skew and
  capacitance not, so it stays out of the path to GDS.
* ``r19_fixed_outline_and_sram_buffers.rst``: the outline held at the
  specification's die area, a buffer at every SRAM pin, and the repair
  after the diodes, which stopped the antenna repair's OpenROAD run (EST-0104) and moved
  to the detailed routing stage.
* ``r20_designed_clock_tree.rst``: the designed clock tree, repair of slew,
  capacitance and timing after the diodes, bounded antenna rounds after
  detailed routing, and the sign-off run.
* ``r21_release_run.rst``: ``make signoff`` from a clean checkout, nets
  over 800 um split before detailed routing, which cleared the slew
  misses, three detailed routing passes, and a clock tree report 41 ps over
  its budget at ss.
* ``r22_clock_balance.rst``: the clock balance stage on run 21's detailed
  route, which took the clk skew at ss to 0.346 ns, and the base's
  SIGNOFF PASS with every project script passing.
* ``r23_release_run.rst``: ``make signoff`` from an empty build of both
  revisions: the base signed off with every figure as in run 22, and the
  lending revision's ECO routed clean and then stopped at its fill.
* ``r24_lending_run.rst``: ``make signoff`` on run 23's build with the
  ECO's fill fix: the base signed off again, the lending revision reached
  GDS and failed sign-off on slack and slew from four detoured nets, and
  the changes tried at its global route.
* ``r25_direct_guides.rst``: direct guides for the ECO's last detoured
  net; the revision's routes clean in 59 minutes, and the flow's finish
  report on its slews and the lending select's setup miss.
* ``r26_repair_on_flow_constraints.rst``: the repair on the routed
  revision's extraction, against the flow's constraints, which stopped on
  scan enable endpoints.
* ``r27_repair_on_functional_constraints.rst``: the repair against the
  functional constraints, and the seven nets that its global route sent
  round a macro.
* ``r28_repair_with_direct_guides.rst``: the repair with the ECO's detour
  check, nine nets on direct guides, and a detailed route stopped at 16
  violations.
* ``r30_repair_before_route.rst``: the base rebuilt to GDS on a new
  machine, and the ECO's repair before its own route, tried on the base's
  global route only (placement estimates).
* ``r31_lending_closure.rst``: both revisions from an empty build at 14
  threads (the base's figures equal run 23's; base SIGNOFF PASS and
  --release PASS), the revision's two sign-off misses after the routed
  repair, the closure round, and run 32: both revisions SIGNOFF PASS, the
  release runs and the views.
* ``r33_tree_buffers.rst``: the clock tree for gated SRAM ports (each
  port's gate fed from a register tap), the tree builder's buffers judged
  at the tree stage and the global route (``clkbuf_8`` kept), and the pins
  that a tied-off gate held still.
* ``r34_gated_sram_route.rst``: the gated design through detailed routing,
  stopped when the design review found the open word line and the gates'
  slow edge at the SRAM pins.
* ``r35_register_clock_gates.rst``: clock gates on wide hold registers,
  judged at the global route and left out for the clock tree's skew.
* ``r36_wide_clock_gate.rst``: the first candidate of release 1.1 from an
  empty build, stopped when the merge gate's tree delayed every tap over
  the insertion budget, and the gate copies that fixed it.
* ``r37_release_candidate.rst``: release 1.1's candidate from an empty
  build, through the global route (95 overflow at first) into a slow
  detailed route at desc_mem1's north-west corner, where it ended when the
  work landed.
* ``r38_pinch_blockage.rst``: soft blockages of 25, 40 and 60 um at the
  middle channel's pinch by desc_mem1's north-west corner, judged at the
  first global route on run 37's netlist; 60 um kept.
* ``r39_routed_clock_balance.rst``: the pinch blockage from an empty build
  through a clean detailed route, the routed clock tree 0.649 ns wide, and
  the clock balance that sizes tap buffers and tree roots as well (0.370 ns
  on that database).
* ``r41_pre_route_setup_margin.rst``: a setup margin of 0.15 ns in the
  repair ahead of the detailed route (routed setup -0.005 ns, 3 route
  violations left); not on main.
* ``r42_shared_gate_enable.rst``: one OR that drove three SRAM port clock
  gates up to 1.4 mm apart, and its copies beside each gate; the clock
  balance's legalization of resized and crowded tie cells.
* ``r50_lending_detours.rst``: the lending revision on run 47's base: its
  ECO chain stopped at the closure's cell count, the local detours through
  the policer's mouth behind it, the detour check on the pins' spanning
  tree, and runs 50 and 51 with direct guides.
* ``r52_eco_moves.rst``: moves of added cells off the violations that an
  ECO route leaves, the shorts that boxes cut at desc_mem1's edge left at
  its north-west corner (runs 52 and 53), and run 55 with run 50's boxes
  and the moves.
* ``r56_eco_settle.rst``: the ECO's moves of added cells in an OpenROAD
  run of their own (runs 56 and 58), and the closure's second repair of a
  net left over its slew limit, found in a rehearsal of the chain after
  the ECO (run 57).
* ``b01_release_backlog.rst``: bench measurement B1, the slots in which
  the release waits for a join queue of five while a full load builds a
  backlog at ``CAL_SHIFT`` 5 to 7, with the bench patch that makes it.
* ``r47_gate_enable_sizing.rst``: the clock balance's setup sizing of the
  SRAM port gate enables (run 48, then run 47 from an empty build, both
  SIGNOFF PASS on the base), the clock tree check at each corner's own RC,
  the lending ECO's antenna run in an OpenROAD run of its own, and the
  rip-up that failed at desc_mem1's north-west corner (run 49).
* ``r45_mended_rtl_layout.rst``: the five RTL mends laid out from an empty
  build; the base fails sign-off on one endpoint (time_mem's port 1 gate
  enable, -0.244 ns), and run 46's attempts at a setup sizing step in the
  clock balance.
* ``r44_departure_split.rst``: the mended calendar at the global route
  (run 43), and run 44's departure multiplier split across the middle
  macro row, answered by fixing its product registers before placement.
* ``p03_power_release_1_1.rst``: release 1.1's base at sign-off (run 39),
  128.25 mW against 148.33 mW, by part.
* ``e01_lending_eco.rst``: the lending revision as a physical ECO on run
  21's database, the simulated patch that sign-off's equivalence check
  refuted, and the lending select that replaced it.
* ``m01_mutants.rst``: sign-off's mutant check before and after the bench's
  new cases, and the six survivors.
* ``m02_mutants.rst``: the survivors of the later draws, two caught by new
  bench runs, and the other six settled by proofs in ``tests/formal``,
  two of them under stated rules of their inputs.
* ``m03_mutants.rst``: the gated SRAM port clocks of release 1.1, the six
  proofs repaired and passing (the proofs' clock gate model, the word line
  check left out), the read data of a gated port, and two new survivors in
  the clock gating.
* ``p01_power_breakdown.rst``: release 1.0's power by part and by unit
  (``scripts/power_breakdown.py``, ``make power-report``) for both
  revisions, the clock leaves, and an estimate of what gating the SRAM
  port clocks takes off on the workload.
* ``p02_data_buffers.rst``: release 1.0's placement repair buffer trees
  (13.4 mW), which of them placement could shorten (about 1 mW in all),
  and why release 1.1 leaves them.
