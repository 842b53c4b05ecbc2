Run 36: a wide clock gate, and its copies
=========================================

Run 36 was ``NUM_CORES=14 SIGNOFF_JOBS=5 make signoff`` from an empty build
of a clean clone of commit 006ea97, the first candidate for release 1.1:
the SRAM port clocks with the edge after each access and the word line
check, the ``clkbuf_8`` tree with a ``clkbuf_8`` after each SRAM gate, and
the lending ECO's folded scripts. It was stopped after 26 minutes, in the
global route, because its tree stage had already put the clock tree over
its insertion budget:

::

   post_cts: u_merge.u_merge_gate.gate                       48 sinks, mean arrival 4.280 ns, 4.280 ns after delay cells
   post_cts: 92 delay cells, balanced to 4.280 ns

The tree's balance delays every tap and gate to the latest one, and the
clocking section allows 4.0 ns of insertion at ss. Runs 33 and 35 had
balanced to 3.62 to 3.66 ns with 45 to 57 delay cells.

Cause
-----

In run 36's placement, 11 of the 48 flops behind the merge register's
clock gate lay between 800 and 1,445 um east, in the policer channel,
where the merge register feeds the policer macros' address. In run 33's
placement all 48 lay within 351 to 427 um. The gated tree then spans
1.1 mm, and its leaves arrive 0.6 ns after the others. Of the other 29
gates none spans more than 699 um, half-perimeter (the register core's
capture gate, whose flops stand in a column of the middle channel). The placement of
those 11 flops changed with the RTL's hierarchy (the SRAM clocks moved
into ``tm_sram_clocks``), not with any setting.

Fix
---

Commit b03f7b4 copies such a gate in ``flow/pre_cts.tcl``, before the taps
are made: a gate whose registers spread over more than 800 um along either
axis gets one copy for each further 800 um part, with the same clock,
enable and test enable, placed at its part's centre. The copy then joins
the nearest gate tap like any other gate. On run 36's placement, at the
tree stage alone (2 threads):

::

   pre_cts: u_merge.u_merge_gate.gate copied for 11 of its 48 registers
   post_cts: u_merge_u_merge_gate_gate_part_1                11 sinks, mean arrival 3.404 ns, 3.593 ns after delay cells
   post_cts: u_merge.u_merge_gate.gate                       37 sinks, mean arrival 3.585 ns, 3.585 ns after delay cells
   post_cts: 57 delay cells, balanced to 3.647 ns

==================================  ==========  ==========
clock tree report, tree stage       ss          ff
==================================  ==========  ==========
clk insertion                       3.51-3.79   1.37-1.52
clk skew (budget 0.40 ns)           0.272       0.146
==================================  ==========  ==========

The register clock pins' worst slew at tt is 0.138 ns and the SRAM pins'
0.049 ns. Run 37 builds commit b03f7b4 from an empty build.

Not reached in run 36: everything after the global route.
