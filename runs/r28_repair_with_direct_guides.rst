Run 28: the revision's repair with the ECO's detour check
=========================================================

Run 27's clone moved to commit 851cabb with its build kept, and
``NUM_CORES=10 make eco`` started there at 01:33; a script waited for it
to end and was to start ``make signoff-eco`` and, beside it, ``signoff run
-D variant=eco --only slack,electrical,frozen,goals,routing,antenna``.
Only the repair's stamp had changed, so the repair, its route and the
finishing stages ran, on run 25's routed revision.

Repair
------

The repair repeated run 27's to the figure: -3.568 ns and 253 slew pins
on the routed revision's extraction; 47 buffers in 67 nets and 77 cells
resized for slew, 6 more resized for setup; +0.106 ns and no slew or
capacitance violation on its estimate; 47 cells added and 33 of the base
changed, 233 with the ECO's. Its incremental global route then detoured
9 nets of new or resized cells (run 27's final database showed 7 of them),
which the check gave direct guides:

::

   eco: guides of 399 nets of new cells read, 9 detours
   eco:   detour: net20588 2518 um of guides for 107 um of span, 725 um beyond its pins
   eco:   detour: net16940 2594 um of guides for 520 um of span, 719 um beyond its pins
   eco:   detour: net20614 2932 um of guides for 231 um of span, 729 um beyond its pins
   eco:   detour: net20616 2677 um of guides for 169 um of span, 729 um beyond its pins
   eco:   detour: eco__13544_ 2822 um of guides for 105 um of span, 776 um beyond its pins
   eco:   detour: net20593 2767 um of guides for 160 um of span, 794 um beyond its pins
   eco:   detour: net14530 3402 um of guides for 256 um of span, 787 um beyond its pins
   eco:   detour: lend_strict\[1\] 2677 um of guides for 157 um of span, 732 um beyond its pins
   eco:   detour: net20606 2857 um of guides for 183 um of span, 693 um beyond its pins
   eco: guides of 399 nets of new cells read, 0 detours

Route
-----

The detailed route of the changed nets converged more slowly than run
27's, where the same area held the detours' wires elsewhere:

::

   route 1: 7,606, 2,869, 2,428, 1,078, 623, 532, 389, 333, 239, 232, 107,
            73, 73, 15, 15, 15, 9, 9, 9, 5, 5 (ended with 5)
   antenna: 9 violations, 12 diodes
   route 2: 516, 216, 211, 109, 82, 61, 36, 36, 16, 16, 16 (at 03:30)

The run was stopped there, two hours after it started, with route 2 still
at 16 violations, so that the work could land; the stop ends it. It left
no GDS, no finish report and no sign-off. The direct guides keep the nine
nets short, but they put their wires back into the policer channel's east
mouth, where the global route had found no room for them, and the detailed
router needs many more iterations to fit them (run 27, whose nets went
round the macros, ended route 1 at 0 after 13 iterations).
