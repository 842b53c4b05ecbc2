Run 27: the revision's repair against the functional constraints
===============================================================

A third clone at commit cbb4327, its build a copy of run 25's (the base's
stages and the ECO's routed revision), ran ``NUM_CORES=10 make eco``. Only
the repair's stamp had changed, so the repair, its route and the finishing
stages ran. The first attempt, at commit 0451c20, stopped on ``ODB-0372
Attempt to disconnect iterm _66281_/A of dont_touch net _10506_``: the
setup repair swapped the pins of a gate on a held net. It had reached
+0.09 ns by then. Commit cbb4327 turns pin swaps off.

Repair
------

Against the functional mode's constraints (``constraints/func.sdc``, as
sign-off times that mode), setup margin 0.1 ns:

::

   eco_repair: routed revision
   worst slack max -3.568
   tns max -205.150
   eco_repair: 253 slew and 20 capacitance violations
   [INFO RSZ-0034] Found 82 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 77 instances.
   [INFO RSZ-0038] Inserted 47 buffers in 67 nets.
   [INFO RSZ-0094] Found 10 endpoints with setup violations.
   [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0033] No hold violations found.
   eco_repair: repaired, before routing
   worst slack max 0.106
   worst slack min 0.092
   eco_repair: 0 slew and 0 capacitance violations
   eco_repair: 47 cells added, 33 cells of the base changed; with the ECO's, 233 cells added or changed
   eco_repair: 291 nets new or changed, wires of 1264 more nets on neighbouring cells removed

After the slew repair the worst endpoint was ``u_bank.bank_value[14]``
at -0.178 ns; the setup repair took it to +0.106 ns by upsizing six cells.
The cells of the base that changed are all resized in place: scan flops
to a stronger drive (bits of ``p2_threshold_value``, ``bank_base``,
``descriptor``, ``request_addr`` and the register core, which feed the
lending select) and gates such as ``_52291_`` (nand3_1 to nand3_4).

Route and finish
----------------

::

   route 1: 8,063, 2,718, 2,346, 1,274, 488, 321, 242, 171, 162, 129, 26, 26, 0
   antenna: 7 violations, 9 diodes
   route 2: 524, 131, 120, 57, ..., 0
   antenna: 1 violation, 1 diode
   route 3: 35, 0
   5_6_eco_repair: no routing violations left

The routes took 1 h 10 min at 10 threads (about 4 minutes an
iteration), the stage 1 h 20 min. The repair's last report (changed nets
estimated from placement) still read +0.106 ns and no slew or capacitance
violation.

The flow's finish report on the GDS did not agree: worst setup -5.30 ns
(TNS -340.66 ns), 72 slew and 7 capacitance pins over, the worst path
again from ``lend_strict[1]`` to ``u_bank.bank_value[14]``, and slews of
4.4 to 5.05 ns on ``lend_strict[1]``'s own output (an sdfrbp_2 whose
loads lie within 80 um of it) and on the repair's new buffers. The guides
left on the final database explain it. Read with the ECO's detour check,
7 nets of new or resized cells ran round a macro:

::

   eco:   detour: net20588 2518 um of guides for 107 um of span, 725 um beyond its pins
   eco:   detour: net16940 2594 um of guides for 520 um of span, 719 um beyond its pins
   eco:   detour: eco__13544_ 2822 um of guides for 105 um of span, 776 um beyond its pins
   eco:   detour: net20593 2767 um of guides for 160 um of span, 794 um beyond its pins
   eco:   detour: net14530 3402 um of guides for 256 um of span, 787 um beyond its pins
   eco:   detour: lend_strict\[1\] 2677 um of guides for 157 um of span, 732 um beyond its pins
   eco:   detour: net20606 2857 um of guides for 183 um of span, 693 um beyond its pins

The repair's estimate (placement) cannot see a detour, and the repair had
no detour check. Its sign-off was not run; commit 851cabb gives the repair
the ECO's check and direct guides (run 28). The build folder of this run
was emptied by run 28, so the figures above come from the logs and reports
as they were read before it.
