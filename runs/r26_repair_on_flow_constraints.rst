Run 26: the revision's repair on its extraction, with the flow's constraints
=========================================================================

Run 25's clone moved to commit 401103b with its build kept, and
``NUM_CORES=10 SIGNOFF_JOBS=5 make signoff`` started there. The ECO's stamp
matched run 25's, so the ECO did not run again; the new stage
``scripts/eco_repair.tcl`` (``make eco``, in ``build/eco/final``) ran on
run 25's routed revision, beside the base's sign-off.

The first attempt, at commit 82bb7c7, stopped as it should on an unread
line of the ECO's cell report (``FLW-0985 ... unread line ...: clock
u_reg_core.lend_strict\[0\]...``); 401103b reads the clock, scan and
removed lines.

Repair
------

Extraction with sign-off's rules took about a minute at each corner. The
repair read the flow's constraints (``constraints/flow.sdc``: the
functional mode with ``scan_en`` free):

::

   eco_repair: routed revision
   worst slack max -3.568
   tns max -227.455
   eco_repair: 253 slew and 20 capacitance violations
   eco_repair: 153 cells of the ECO; 50025 clock nets and nets without a pin on them held
   [INFO RSZ-0034] Found 82 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 77 instances.
   [INFO RSZ-0038] Inserted 47 buffers in 67 nets.
   [INFO RSZ-0094] Found 194 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 3 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0033] No hold violations found.
   eco_repair: repaired, before routing
   worst slack max -0.321
   tns max -15.685
   eco_repair: 0 slew and 0 capacitance violations
   eco_repair: 50 cells added, 30 cells of the base changed; with the ECO's, 233 cells added or changed
   eco_repair: 286 nets new or changed, wires of 1251 more nets on neighbouring cells removed

The same slew repair, timed on the functional constraints in run 27, left
the lending path at -0.178 ns. Here the setup repair worked on the worst endpoint, the scan enable pin of
``u_shaper.u_queue.store_data[30]`` (-0.321 ns), among 194 such endpoints
on the scan enable net, and left the rest. The flow's constraints let
``scan_en`` switch so that the flow buffers its net; sign-off times the
scan enable paths in the shift mode only, where the base passes them with
9.1 ns to spare. So the repair spent itself on paths that sign-off does not
time so, and left the functional paths that it does.

The detailed route of the changed nets went 7,840, 2,595, 2,179, 1,032,
467, 357, 234, 161, 157 in its first nine iterations, about four minutes
each. The run was stopped there (not converged, and its repair aimed at
the wrong paths) for run 27, which repairs against the functional mode's
constraints. It left no GDS and no verdict. The base's sign-off beside it
was stopped with it.
