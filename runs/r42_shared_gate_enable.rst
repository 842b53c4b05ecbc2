Run 42: a shared enable at three SRAM port clock gates
=======================================================

Run 42 is an empty build of commit 9d7aaa3 (release 1.1's flow, the RTL
before the calendar, refill and table-write mends) on 8 threads, made to
find why the enable of pol_mem1's port 0 clock gate failed run 39's
sign-off by 0.121 ns. It was read at the tree stage, continued from the
tree stage with the change below, and routed on 10 threads.

Cause
-----

At the tree stage the path to that gate (placement parasitics, ss) ended
in one ``or2_2`` with a slew of 1.5 ns at the gate's input, and the gate's
setup time at that slew was 0.93 ns::

   3  0.347  1.497  1.876  13.611 v _57530_/X (sky130_fd_sc_hd__or2_2)
             1.498  0.025  13.636 v u_policer.pol_mem2.u_clocks.u_clk0_gate.gate/GATE
                          -0.932  13.717   library setup time

Synthesis had merged the identical enable logic of port 0 of pol_mem0,
pol_mem1 and pol_mem2, so one OR and one ``p0_en_last`` register drove
three gates (pol_mem3 kept its own). The tree stage then moved each gate to its
macro's clock pin, 92 to 1,505 um apart, and the OR stayed beside pol_mem0.
Every gate enable that the table clear's ``clear_active`` reaches came from
the middle channel at x = 1,506 um, went 1.3 mm west to that OR, and for
pol_mem1 came 1.3 mm back east. The repair at the global route buffered
the OR's net (four ``buf_16``, ``buf_8`` and ``buf_6`` stages) but could not
undo the detour.

Fix
---

``flow/post_cts.tcl``, once the gates stand at their pins: every gate whose
enable driver also feeds a gate at another macro, except the one nearest
that driver, gets its own copy of the driver beside it, and a copy of an
inverter in front of it. Each copy takes its input from the net ahead of
the repair buffers. A net that repair has already split with buffers is
left alone. The copies are combinational, so the netlist stays equivalent
to the synthesized one.

=================================================  ==============  ==============
gate enable, slack at the tree stage (pl, ss)      before          with copies
=================================================  ==============  ==============
pol_mem0 port 0 (keeps the OR)                     +0.091 ns       -0.052 ns
pol_mem1 port 0                                    +0.221 ns       +2.966 ns
pol_mem2 port 0                                    +0.082 ns       +2.517 ns
repair at the global route, final worst setup      -0.135 ns       -0.023 ns
=================================================  ==============  ==============

pol_mem0's gate keeps the OR, and its enable still comes 1.4 mm from the
middle channel. At the repair ahead of the detailed route the run reached
+0.003 ns on the global routes (-0.00 ns after the incremental route).

The route
---------

The detailed route ended clean in all three passes (13 iterations, then
clean after the antenna repair's passes). The clock balance then stopped
in its closing ``check_placement``::

   [WARNING DPL-0011] Padding check failed (1).
    u_shaper.desc_mem0.macro_74
   [ERROR DPL-0033] detailed placement checks failed.

The balance had sized ``clk_tap_ingress_gates`` from ``clkbuf_1`` to
``clkdlybuf4s15_1``, a wider cell, beside a tie cell that keeps a free site
on either side. The balance now legalizes the cells it resized with every
other cell locked, before their nets are routed again
(``scripts/clock_balance.tcl``).

The routed tree was 0.702 ns wide at ss (run 39: 0.649 ns), and the balance
stopped at 0.429 ns, 0.029 ns over the clocking section's budget, because
the latest sink (``u_shaper.u_queue.e2_old_tail[4]``, 3.917 ns) lies on a
leaf that the balance may not size and every further choice cost setup.
The run gives no sign-off figure: its RTL is not the design's, and it
was used for the two fixes above.
