Runs 31 and 32: both revisions from an empty build, and the lending revision's closure round
============================================================================================

Run 31
------

A new machine, so nothing was carried over. ``NUM_CORES=14 SIGNOFF_JOBS=5
make signoff`` ran in a clean clone of commit 2d39413 with ``build/``
linked to an empty folder under /var/cache. Times are the files' and the
logs' own:

=====================================  ======================
stage                                  done at (from 14:53)
=====================================  ======================
synthesis (base and revision)          14:54
global route                           15:12
detailed route                         16:03
clock balance, fill, final GDS         16:10
base sign-off                          about 16:40
ECO (patch, repair, one route, fill)   16:31
routed repair and its route            16:55
revision's GDS                         16:59
revision's sign-off                    about 17:30
=====================================  ======================

The base
~~~~~~~~

``SIGNOFF PASS orontes_tm-base: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``, and ``scripts/signoff.sh``: 5 passed,
0 failed. ``signoff run --record`` left ``runs/signoff.csv`` unchanged
for the base, so every recorded figure equals run 23's at 10 threads:
setup +0.1067 ns at ss, hold +0.0819 ns at ff, 448,215 um2 of cells,
about 2,775,000 um of wire, 148.33 mW. The clock tree report gave clk
insertion 3.214 to 3.560 ns at ss (skew 0.346 ns), as in run 23; scan
shift passed through all nine chains (5,393 flops).

``signoff run signoff/orontes_tm.toml --release -j 5`` on the same build,
in a folder of its own, after the base's sign-off had recorded its
figures:

::

   SIGNOFF PASS orontes_tm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The revision
~~~~~~~~~~~~

The ECO (``scripts/eco_lending.tcl``) on the base's routed database:

::

   eco: patched and placed, before the repair (placement parasitics)
   worst slack max -2.130, tns max -102.005, worst slack min 0.074
   eco: 191 slew and 13 capacitance violations
   eco: repaired, before routing (placement parasitics)
   worst slack max 0.166, tns max 0.000, worst slack min 0.074
   eco: 15 slew and 0 capacitance violations
   eco: the repair resized 23 cells of the base
   eco: 193 cells added, 9 moved, 0 removed; 23 cells of the base resized
   eco: guides of 366 nets of new cells read, 0 detours

Its one incremental route ended clean (19 diodes in its antenna round),
and 439,212 of the base's 439,824 fill cells went back in their places.

The routed repair (``scripts/eco_repair.tcl``) read the routed revision's
extraction at -1.581 ns (tns -60.4 ns) with 80 slew violations, so the
ECO's placement estimate (+0.166 ns) had been 1.7 ns optimistic on the
new cells' routes. It resized 23 cells and put 5 buffers on 20 nets in
its slew repair, resized 5 cells for setup, and reached +0.102 ns on its
own estimate; 224 cells added or changed in all. It removed the wires of
92 changed nets and of 508 nets on neighbouring cells, and its route
ended clean (8 diodes).

Sign-off of the revision:

::

   SIGNOFF FAIL orontes_tm-eco (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record
   fail setup/func/ss_100C_1v60: -0.079391 ns (at least 0), u_reg_core.lend_strict[1]$_DFFE_PN0P_/Q to u_bank.bank_value[14]$_DFF_PN0_/D; 1 of 11318 endpoints miss
   fail slew/func/ss_100C_1v60: 4 pins over; worst u_policer.u_update.p2_threshold_value[20]$_DFFE_PP_/SCD 1.354 ns (at most 0.75)

DRC, LVS, antenna, frozen, equiv, gatesim, rtl, mutants and the cell goal
(``eco_cells_changed`` 213) passed, and so did the scan shift (nine
chains, 5,399 flops), the clock tree report (skew 0.362 ns at ss, 0.161
ns at ff) and utilization (48.36%).

What the two misses were, read from sign-off's reports and the databases:

- The setup path runs from lend_strict[1] through the lending select and
  two buffers that the routed repair added (wire20607, a clkbuf_8 driving
  242 fF, and wire20606). The routed repair times the nets of its own
  buffers with no wire (OpenROAD here takes a read SPEF as the whole of a
  corner's parasitics), so its +0.102 ns was optimistic on them.
- The slew miss is one net, u_shaper.u_queue.hold_desc[14], driven by an
  sdfxtp_1. Its four pins lie within 25 um of each other, and its
  extracted capacitance was 6 fF in the base and 76 fF in the revision.
  The routed repair had resized p2_threshold_value[20] (one of its loads,
  by desc_mem1's north-west corner, the channel mouth with no track left)
  and moved it 14 um, so the net's wire was removed and routed again, with
  a detour that stays inside the 300 um that the detour check allows.

Run 30's open question was also read in this run. The ECO script, cut
after its repair, was run on run 31's base global route in a scratch
folder: the 75 slew violations that remain after the repair on placement
estimates are all on three held nets of the base in the shaper
(calendar_mem ``dout1[4]`` and queue_mem ``addr1[4]`` and ``addr1[2]``),
69 of them on the antenna diodes of those nets; none is on a net of a new
cell. Their routes are clean at the base's sign-off.

Closure round (commit c0f8a1b)
------------------------------

``scripts/eco_closure.tcl``, a stage after the routed repair, in
``build/eco/closure``, which now holds the revision's final database. It
reads the repaired revision's extraction, where every net has its wire,
frees only the nets over a slew or capacitance limit on it (the base's
nets were clean at the base's sign-off), repairs setup by sizing alone
with 0.05 ns of margin, so that it makes no net whose wire it cannot
see, and routes what changed.

Run 32
------

``NUM_CORES=14 SIGNOFF_JOBS=5 make signoff`` again on run 31's build, at
commit c0f8a1b. Every stamp up to the routed repair matched, so no stage
of run 31 ran again; the closure round, the revision's finish and both
sign-offs ran.

::

   eco_closure: repaired and routed revision
   worst slack max -0.075, tns max -0.075, worst slack min 0.094
   eco_closure: 4 slew and 0 capacitance violations
   eco_closure: 224 cells added, moved or changed before this round
   eco_closure: 1 nets over a slew or capacitance limit: {u_shaper.u_queue.hold_desc\[14\]}
   eco_closure: closure round, before routing
   worst slack max 0.073, tns max 0.000, worst slack min 0.094
   eco_closure: 0 slew and 0 capacitance violations
   eco_closure: 3 cells added or changed in this round; 2 of them new to the count, 226 cells added, moved or changed in all
   eco_closure: 9 nets new or changed, wires of 57 more nets on neighbouring cells removed

The three changes: hold_desc[14] sdfxtp_1 to sdfxtp_4 (slew), wire20607
clkbuf_8 to buf_12 and _67537_ inv_4 to clkinv_4 (setup). The route
ended clean after 7 iterations with no antenna violation, and the round
took about 10 minutes.

Sign-off, from ``make signoff``'s closing lines:

::

   base: SIGNOFF PASS orontes_tm-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   lending revision: SIGNOFF PASS orontes_tm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

with every project script passing on both (scan shift, clock tree at
both corners, utilization). ``scripts/signoff.sh`` again gave the base's
figures of run 31. The revision's figures, sign-off's unless named:

=================================  ==============================================
figure                             lending revision, run 32
=================================  ==============================================
setup, worst, both modes           +0.073 ns at ss (the closure round's own
                                   estimate was +0.073 ns) (estimate: SRAM views)
hold, worst                        +0.083 ns at ff (estimate: SRAM views)
cells added and moved              198 added, 16 moved, 214 of the 250
                                   (sign-off's count, which does not count a cell
                                   resized in place); the stages' own count of
                                   cells added, moved or resized is 226
standard cells, area               55,850 cells, 450,184 um2, 48.36%
wire                               about 2,810,400 um, about 35,500 um more than the base
clk skew, flow's extraction        0.361 ns at ss (3.224 to 3.586 ns),
                                   0.161 ns at ff
sign-off's clock figures           clock skew 0.324 ns, port skew 0.139 ns
static IR drop                     0.047% on VDD, 0.046% on VSS (estimate)
power, tt, bench workload          148.41 mW (estimate)
scan shift                         9 chains, 5,399 flops, pass
DRC, LVS, antenna, routing         pass (SRAMs as black boxes in LVS)
=================================  ==============================================

``signoff run signoff/orontes_tm.toml -D variant=eco --release -j 8`` on
the same build, after the revision's sign-off had recorded its figures:

::

   SIGNOFF PASS orontes_tm-eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed, 18 of 18 figures within 2% of ``runs/signoff.csv``.

``make views`` on run 32's build wrote both revisions' views (``views:
PASS`` for each) while the revision's sign-off ran; the lending
revision's come from the database that passes.

The SDC reference register
--------------------------

``scripts/views_sdc.tcl`` chooses the register whose clock pin the
handed-off SDC names with both corners loaded. On run 31's base it was
run again in a scratch folder with one corner loaded at a time: the mean
clock arrivals of the registers were the same to the picosecond (clk
3.334 ns at ss and 1.242 ns at ff, cfg_clk 0.680 and 0.268 ns). Each
one-corner run chose a different register, nearest the mean at its own
corner, as sign-off does; the two-corner choice (u_shaper.u_release.
req_length[5] for clk) lies within 2 ps of the mean at both corners. The
chosen pin's own arrival was not read in the one-corner runs.
