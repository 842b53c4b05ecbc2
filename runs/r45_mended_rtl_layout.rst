Run 45: the mended RTL laid out, base sign-off one endpoint short
===================================================================

Run 45 is ``NUM_CORES=14 SIGNOFF_JOBS=5 make signoff`` from an empty build
of a clean clone of commit 91b6ba7 (the five RTL mends, the gate enable
copies of run 42 and the departure's product registers fixed before
placement). Its clone was brought to commit 4076f0d during the detailed
route, before the clock balance stage began; that commit changes only the
clock balance (the legalization of resized and crowded tie cells, and the
rip-up of the route's last violations), so every stage up to the route ran
the files of 91b6ba7 and the later stages those of 4076f0d.

============================================  ==============================
stage                                         result
============================================  ==============================
synthesis                                     43,515 cells (sign-off's size
                                              check counts 40,943 without
                                              buffers and ties, bar 54,000)
repair at the global route                    -0.05 ns, TNS -0.06 ns,
                                              no overflow (run 44: -1.52 ns)
repair ahead of the detailed route            0.00 ns on the global routes
detailed route, three passes                  1 met2 short left after the
                                              first pass's 20 iterations,
                                              2 after the second, at
                                              desc_mem1's north-west corner
clock balance                                 routed skew 0.705 ns, 0.365 ns
                                              after 11 cells resized; the 2
                                              violations ripped up and
                                              routed clean
============================================  ==============================

Sign-off of the base, on its GDS::

   SIGNOFF FAIL orontes_tm-base (not signed off): 28 passed; failed: slack
   fail setup/func/ss_100C_1v60: -0.24371 ns (at least 0),
     u_timebase.now[0]$_DFF_PN0_/Q to u_shaper.time_mem.u_clocks.u_clk1_gate.gate/GATE;
     1 of 11386 endpoints miss, by 0.2437 ns in all

Every other check passed: hold +0.062 ns at ff, electrical clean at every
corner, port skew 0.171 ns at ss, clock-pin slew 135.9 ps at tt, DRC, LVS
(SRAMs as black boxes), antenna, routing, equivalence, gatesim, mutants and
coverage, and the power goal at 128.31 mW (estimate). The project's
scripts: scan shift passed on 9 chains and 5,423 flops, utilization passed
at 48.36% with the outline at 1.4984, and ``scripts/clock_tree_report.tcl``
failed at ss with 0.441 ns of clk skew (3.185 to 3.626 ns) against the
clocking section's 0.40 ns, with 0.173 ns at ff.

The lending revision
--------------------

The revision's ECO ran on run 45's routed base (``scripts/eco_lending.tcl``):
204 cells added, 12 moved and 19 removed, 24 cells of the base resized by
its repair, 389 nets of new cells on their own guides with no detour. Its
detailed route ended clean (53 violations, then none), and the antenna
check that follows found 11 violations. ``repair_antennas`` then stopped
OpenROAD::

   [INFO GRT-0012] Found 11 antenna violations.
   Signal 11 received
    4# grt::RepairAntennas::insertDiode(odb::dbNet*, odb::dbMTerm*, odb::dbITerm*, ...)

so the revision was not finished and has no sign-off on the new base.

The miss
--------

The failing path is time_mem's port 1 clock gate enable, which the calendar
computes from ``now`` through an ``or4_1`` of 1.38 ns (flow's extraction)::

   1  0.010  0.260  1.379  12.894 v _62278_/X (sky130_fd_sc_hd__or4_1)

The gate's clock pin is reached 0.6 ns before the registers' clock, as at
every SRAM port gate. The repair ahead of the detailed route had passed it
on the global routes' wires.

The clock tree
--------------

The balance measured 0.365 ns on the route's extraction, with the wires of
the nets it resized taken from before the resize. On the final database
the earliest sink (``u_policer.u_update.p1_word[17]``, 3.185 ns) is where it
was before the balance, so the reroute of the resized cells' nets gave
back what the balance had measured. This was not examined further.

What was tried after
--------------------

Run 46 ran the clock balance again, with a setup sizing step, on a copy of
run 45's build up to the detailed route (8 threads). None of it is on main:

* ``repair_timing -sequence sizeup`` outside the balance's incremental
  route stopped OpenROAD with signal 11 in the global router's callback
  (``grt::GlobalRouter::addDirtyNet``), and inside it with ``GRT-0029``
  (``Pin rebuffer19812/X does not have geometries below the max routing
  layer``).
* A step of its own that tries each cell of a failing endpoint's path at
  the next drive strength then stopped with signal 11 when it read a path
  found before a size change. Once it took the endpoints first, it sized
  one buffer of the ``scan_en`` tree four times (``rebuffer19812``, ``buf_2``
  to ``buf_12``, that endpoint from -0.184 to -0.026 ns in the flow's
  constraints, which sign-off passes anyway) and never reached the
  time_mem gate enable: ``find_timing_paths`` returned no clock gating
  check among the failing paths.

The run was stopped there, and the miss stays open.
