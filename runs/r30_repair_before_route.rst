Run 30: the lending ECO repairs before its route (global route only)
====================================================================

A new machine, so everything was rebuilt from an empty build of commit
4cbdd33: ``NUM_CORES=14 make route`` and ``make finish`` in a clean clone
with ``build/`` linked to an empty folder under /var/cache. The base
reached its final database and GDS (synthesis to global route in 38
minutes; detailed route clean, no antenna violations). Its sign-off was
not run in this run, and neither was the lending revision's ECO.

The ECO's change (this commit) was tried on the base's global route only
(``5_1_grt.odb`` as the ECO's starting database, the script cut before its
wires are removed; no detailed route), so the figures below are placement
estimates, not sign-off's:

::

   eco: 44 cells added, 0 dead cells removed
   eco: lending select of 105 cells
   eco: patched and placed, before the repair (placement parasitics)
   worst slack max -2.193, tns max -111.224, worst slack min 0.074
   eco: 259 slew and 11 capacitance violations
   eco: repaired, before routing (placement parasitics)
   worst slack max 0.106, tns max 0.000, worst slack min 0.074
   eco: 75 slew and 0 capacitance violations
   eco: the repair resized 23 cells of the base
   eco: 190 cells added, 10 moved, 0 removed; 23 cells of the base resized

Where the 75 slew violations that remain stand was not read; the held
nets of the base, estimated from placement, are the likely place, but
that is not shown.

Two earlier tries in the same run:

- The repair on the base's extraction with the changed nets estimated
  (read_spef, then ``est::estimate_parasitic_net`` on each changed net):
  after read_spef the wire capacitance of lend_strict[3] and of the
  lending select's nets read 0, before and after the per-net estimate,
  and ``estimate_parasitics -placement`` followed by read_spef gave 0
  again. OpenROAD here takes a read SPEF as the whole of a corner's
  parasitics. The routed repair (scripts/eco_repair.tcl) reads SPEF in
  the same way, so the buffers that it adds time with no wire on their
  nets; its estimates in runs 27 and 28 are optimistic on those nets.
- The repair with every cell of the base held except the drivers of the
  new cells' nets stopped in repair_design on RSZ-3006 (class_thr[73]);
  the cells are now held only for the setup repair.
