Run 41: a setup margin in the repair ahead of the detailed route
=================================================================

Run 41 is ``make route`` (14 threads) on run 40's build, which had
repeated run 39 from an empty build of commit e43964b through the global
route. Two files were changed in that clone and nowhere else: the clock
balance of commit 05df78c (with its slew guard), and, in
``flow/pre_drt.tcl``, the setup repair on the final global routes with
``-setup_margin 0.15`` in place of 0. The stamps up to the global route
matched, so the run began at the route stage.

Why: in run 39 the enable of pol_mem1's port 0 clock gate passed that
repair and failed sign-off by 0.121 ns after the detailed route; a margin
there would leave room for what the route costs.

=====================================  ============================================
stage                                  result
=====================================  ============================================
repair on the final global routes      final worst slack +0.028 ns on the global
                                       routes' wires, 3 endpoints still under the
                                       0.15 ns margin (worst
                                       ``u_shaper.u_departure.s2_product[19]``);
                                       after the incremental route -0.00 ns (run
                                       39: 0.000 and -0.07 ns)
detailed route, first pass             clean after 17 iterations (run 39: 12)
detailed route after the antenna       3 violations left after the 20th and last
repair                                 iteration of the second pass; a third pass
                                       began at 602 and ended with 3 violations
                                       (run 39's second and third passes each
                                       ended clean after 12 iterations)
routed, before the clock balance       worst setup -0.005 ns and hold +0.068 ns in
                                       the flow's figures on the kit's extraction
                                       (run 39: -0.119 and +0.071 ns); clk skew
                                       0.655 ns at ss
=====================================  ============================================

The margin took the routed setup from -0.119 to -0.005 ns in the flow's
figures, which matched sign-off within 2 ps on run 39, but the route then
ended with 3 violations, and the run was stopped in its clock balance, so
it gives no sign-off figure. The margin is not on main: the repair could
not reach it on the global routes' wires, and the route that followed did
not end clean.
